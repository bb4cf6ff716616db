# ==============================================================================
# cts_balance.tcl : spine rule and delay balancing
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_settings.tcl]
source [file join $flow_dir route_settings.tcl]
load_stage $::env(INPUT)
source [file join $flow_dir corner_rc.tcl]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc is_clock_buffer {inst} {
    return [string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]
}

proc is_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Spine rule
# ------------------------------------------------------------------------------

# The spine from the pin to the tree's centre carries every sink's delay, so
# its nets take double width and spacing. They are a handful of nets, where
# the rule on thirty trunks overflowed layer assignment 306 times (run 12).
create_ndr -name clock_spine \
    -width   {met1 0.28 met2 0.28 met3 0.60 met4 0.60} \
    -spacing {met1 0.28 met2 0.28 met3 0.60 met4 0.60}
set spine_nets {}
foreach net [$block getNets] {
    if {[regexp {^(clk|clk_root_net|clk_spine_r\d+_net|clk_south_(head|r\d+)_net)$} [$net getName]]} {
        assign_ndr -ndr clock_spine -net [$net getName]
        lappend spine_nets [$net getName]
    }
}
puts "cts_balance: spine rule on [llength $spine_nets] nets"

detailed_placement

# ------------------------------------------------------------------------------
# Parasitics from global routes
# ------------------------------------------------------------------------------

# Branches are balanced on global routes rather than on placement estimates,
# which read 0.8 ns less insertion delay than the routed layout (run 13).
set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4

proc route_estimate {} {
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# ------------------------------------------------------------------------------
# Branch balancing
# ------------------------------------------------------------------------------

# Arrival of the rising clock at ss, midway between early and late
proc arrival {iterm} {
    set pin [sta::find_pin [$iterm getName]]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} { error "no clk arrival at [$iterm getName]" }
    set value [expr {[dict get $found clk slow] * 1e9}]
    if {[dict exists $::trunk_early [$iterm getName]]} {
        set value [expr {$value - [dict get $::trunk_early [$iterm getName]]}]
    }
    return $value
}

# Clock nets and sinks one level below a clock net
proc fanout_of {net} {
    set nets {}
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm X] getNet]
        } elseif {[is_gate $inst]} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            lappend sinks $iterm
            continue
        }
        if {$output ne "NULL"} { lappend nets $output }
    }
    return [list $nets $sinks]
}

# Sinks behind a clock net, through clock buffers and gates
proc sinks_behind {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            lassign [fanout_of $current] below found
            lappend next {*}$below
            lappend sinks {*}$found
        }
        set nets $next
    }
    return $sinks
}

# Units of a level: the clock buffers at a depth below the root, or the
# buffers that drive registers. Each is {input sinks}.
proc units_at {level} {
    set found {}
    set nets [list [[ord::get_db_block] findNet clk_root_net]]
    set depth 1
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            lassign [fanout_of $net] below sinks
            lappend next {*}$below
            set driver [driver_of $net]
            if {$driver eq "" || ![is_clock_buffer $driver]} continue
            if {$level eq "leaf" && [llength $sinks]} {
                dict set found [$driver getName] [list [$driver findITerm A] $sinks]
            }
        }
        if {$level ne "leaf" && $depth == $level} {
            foreach net $nets {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] || ![is_clock_buffer [$iterm getInst]]} continue
                    set inst [$iterm getInst]
                    dict set found [$inst getName] [list $iterm [sinks_behind [[$inst findITerm X] getNet]]]
                }
            }
            return $found
        }
        set nets $next
        incr depth
    }
    return $found
}

set delay_count 0
proc delay_ahead {iterm master stages} {
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $iterm disconnect
    for {set stage 0} {$stage < $stages} {incr stage} {
        set buffer [odb::dbInst_create [ord::get_db_block] $master clk_delay_$::delay_count]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create [ord::get_db_block] clk_delay_net_$::delay_count]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        incr ::delay_count
    }
    $iterm connect $net
}

# Trunk allowances
set trunk_early {}
foreach {name allowance} $trunk_allowance {
    set trunk [$block findNet $name]
    if {$trunk eq "NULL"} { error "no trunk net $name" }
    foreach sink [sinks_behind $trunk] { dict set trunk_early [$sink getName] $allowance }
}

# The target is the latest sink before any delay is added, since a unit
# that overshoots it cannot be taken back. A stage is taken at more than its
# delay, so that each round falls short and the next adds the rest.
route_estimate
set balance_report [open [file join $::env(REPORT_DIR) 4_2_cts_branches.txt] w]
puts $balance_report [format "%-6s %-5s %-40s %6s %8s %8s %7s" level round unit sinks min_ns max_ns stages]
set target ""
foreach {level buffer stage_ns margin rounds} $balance_levels {
    set master [$db findMaster $buffer]
    for {set round 1} {$round <= $rounds} {incr round} {
        sta::worst_slack_cmd max
        set spans {}
        set latest 0.0
        dict for {name entry} [units_at $level] {
            lassign $entry input sinks
            if {![llength $sinks]} continue
            set values [lmap sink $sinks { arrival $sink }]
            set low  [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set latest [expr {max($latest, $high)}]
            lappend spans [list $name $input [llength $sinks] $low $high]
        }
        if {![llength $spans]} { error "no clock buffers at level $level" }
        if {$target eq ""} { set target $latest }

        set added 0
        foreach span $spans {
            lassign $span name input count low high
            set stages [expr {max(0, int(floor(($target - $high - $margin) / $stage_ns)))}]
            puts $balance_report [format "%-6s %-5d %-40s %6d %8.3f %8.3f %7d" $level $round $name $count $low $high $stages]
            if {$stages < 1} continue
            delay_ahead $input $master $stages
            incr added $stages
        }
        puts [format "cts: level %s round %d, %d units, target %.3f ns, latest sink %.3f ns, %d delay buffers added" \
            $level $round [llength $spans] $target $latest $added]
        if {!$added} break
        detailed_placement
        route_estimate
    }
}
close $balance_report

# ------------------------------------------------------------------------------
# Latency and skew
# ------------------------------------------------------------------------------

check_placement -verbose
global_connect

# Every register and SRAM clock pin counts as a sink, at the midpoint of its
# early and late arrival.
set summary [open [file join $::env(REPORT_DIR) 4_2_cts_latency.txt] w]
puts $summary [format "%-6s %-6s %6s %10s %10s %10s %10s" clock corner sinks min_ns max_ns mean_ns skew_ns]
dict for {clock pins} [::clock_arrival::latencies {}] {
    set by_corner {}
    dict for {pin corners} $pins {
        dict for {corner seconds} $corners { dict lappend by_corner $corner $seconds }
    }
    dict for {corner values} $by_corner {
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        puts $summary [format "%-6s %-6s %6d %10.3f %10.3f %10.3f %10.3f" $clock $corner [llength $values] \
            [expr {$low * 1e9}] [expr {$high * 1e9}] [expr {$mean * 1e9}] [expr {($high - $low) * 1e9}]]
    }
}
close $summary

report_to 4_2_cts_timing.txt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}
write_stage $::env(OUTPUT)
