# ==============================================================================
# clock_trim.tcl : balance delays taken out of late clock branches
# ==============================================================================

# The tree stage balances on global routes, and on run 18's routed layout the
# padded branches came out latest at ss: 4.05 ns against the 3.8 ns limit,
# with skew at 0.83 ns, while the unpadded branches ended near 3.8 ns. So on
# the routed database each balance delay whose whole branch is later than
# trim_high is taken out, from the root down, as long as the branch's
# earliest sink stays at or above trim_low. A clock gate whose branch is
# still late gets a feed buffer of its own from the net above its driver:
# in run 18 the gate u_regs.gen_range[6].gen_field[0] hung 560 um from its
# driver with 19 other loads, and took 0.88 ns from a 0.59 ns input slew.
# The feed buffer stands beside that driver, so that the long wire to the
# gate hangs on the feed buffer alone. In run 20 it stood beside the gate,
# and the 560 um wire then hung on the net above the driver, which feeds the
# whole east quadrant: every leaf there came about 0.2 ns later than the
# trim measured (clk_tree_2_0 output 2.691 against 2.491 ns at ss).
# The high mark leaves 0.15 ns for the routes that the round changes.
set trim_high [expr {$insertion_limit - 0.15}]
set trim_low  [expr {$insertion_limit - $skew_limit + 0.05}]

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[string match *__diode_* [[[$iterm getInst] getMaster] getName]]} continue
        lappend loads $iterm
    }
    return $loads
}

proc clock_output {inst} {
    set master [[$inst getMaster] getName]
    if {[string match *__clkbuf_* $master]} { return [[$inst findITerm X] getNet] }
    if {[string match *__sdlclkp_* $master]} { return [[$inst findITerm GCLK] getNet] }
    return ""
}

# Balance delays from the net down, and the register and SRAM clock pins
proc clock_tree_below {net} {
    set delays {}
    set sinks {}
    set nets [list $net]
    while {[llength $nets]} {
        set next {}
        foreach current $nets {
            foreach iterm [clock_loads $current] {
                set inst [$iterm getInst]
                set output [clock_output $inst]
                if {$output eq ""} {
                    lappend sinks [$iterm getName]
                    continue
                }
                if {$output eq "NULL"} continue
                if {[string match clk_delay_* [$inst getName]]} { lappend delays $inst }
                lappend next $output
            }
        }
        set nets $next
    }
    return [list $delays $sinks]
}

proc slow_arrival {name} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "clock_trim: no pin $name" }
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $found clk slow]} { error "clock_trim: no clk arrival at $name" }
    return [expr {[dict get $found clk slow] * 1e9}]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "clock_trim: net [$net getName] has no driver"
}

# A clkbuf_16 beside the gate's driver, driven from that driver's input net
proc feed_gate {gate} {
    set block [ord::get_db_block]
    set clock [$gate findITerm CLK]
    set driver [net_driver [$clock getNet]]
    if {![string match *__clkbuf_* [[$driver getMaster] getName]]} { return 0 }
    set name clk_feed_$::clock_feed_count
    incr ::clock_feed_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm X] connect $net
    $clock disconnect
    $clock connect $net
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    return 1
}
set clock_feed_count 0

proc trim_clock_delays {high low} {
    set block [ord::get_db_block]
    sta::worst_slack_cmd max
    # Each sink at the arrival of the rising edge. The midpoint of early and
    # late arrival, which the trim read through run 22, is the rising edge
    # at a register but mixes the falling edge in at an SRAM clock pin (0.35
    # to 0.48 ns earlier at ss in run 22), so the read-ahead SRAMs kept
    # balance delays while their rising edge came at 4.06 ns.
    set latency {}
    dict for {pin corners} [dict get [::clock_arrival::latencies {}] clk] {
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $found clk slow]} { error "clock_trim: no rising clk arrival at [get_full_name $pin]" }
        dict set latency [[sta::sta_to_db_pin $pin] getName] [expr {[dict get $found clk slow] * 1e9}]
    }
    set before [tcl::mathfunc::max {*}[dict values $latency]]
    set early  [tcl::mathfunc::min {*}[dict values $latency]]

    set removed 0
    set saved 0.0
    foreach delay [lindex [clock_tree_below [[$block findBTerm clk] getNet]] 0] {
        set name [$delay getName]
        set input  [[$delay findITerm A] getNet]
        set output [[$delay findITerm X] getNet]
        set sinks [lindex [clock_tree_below $output] 1]
        if {![llength $sinks]} continue
        set values [lmap sink $sinks { dict get $latency $sink }]
        set latest   [tcl::mathfunc::max {*}$values]
        set earliest [tcl::mathfunc::min {*}$values]
        if {$latest <= $high} continue
        set stage [expr {[slow_arrival $name/X] - [slow_arrival $name/A]}]
        if {$earliest - $stage < $low} continue

        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $delay} { $iterm disconnect; $iterm connect $input }
        }
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $output
        foreach sink $sinks { dict set latency $sink [expr {[dict get $latency $sink] - $stage}] }
        incr removed
        set saved [expr {$saved + $stage}]
    }
    set fed {}
    dict for {sink value} $latency {
        if {$value <= $high} continue
        set leaf [net_driver [[$block findITerm $sink] getNet]]
        set gate $leaf
        if {[$leaf findITerm A] ne "NULL"} { set gate [net_driver [[$leaf findITerm A] getNet]] }
        if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
            utl::report [format "clock_trim: %s still at %.3f ns, with no gate above its leaf %s" $sink $value [$leaf getName]]
            continue
        }
        if {[dict exists $fed [$gate getName]]} continue
        dict set fed [$gate getName] 1
        if {![feed_gate $gate]} {
            utl::report "clock_trim: gate [$gate getName] is driven by no clock buffer and keeps its feed"
            continue
        }
        utl::report [format "clock_trim: gate %s fed from above its driver, for %s at %.3f ns" [$gate getName] $sink $value]
    }

    set after [tcl::mathfunc::max {*}[dict values $latency]]
    set low_after [tcl::mathfunc::min {*}[dict values $latency]]
    utl::report [format "clock_trim: %d balance delays removed (%.2f ns in all); latest sink at ss %.3f -> %.3f ns, earliest %.3f -> %.3f ns, before any feed (estimate)" \
        $removed $saved $before $after $early $low_after]
    return $removed
}
