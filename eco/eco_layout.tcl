# ==============================================================================
# eco_layout.tcl : reserve ECO cells placed and routed into the base layout
# ==============================================================================

set ::clock_tree_built 1
set eco_dir [file dirname [file normalize [info script]]]
source [file join [file dirname $eco_dir] flow load.tcl]
source [file join $flow_dir route_settings.tcl]
source [file join $flow_dir route_common.tcl]
source [file join $flow_dir route_check.tcl]
load_stage $::env(INPUT)

set block [ord::get_db_block]
set db    [ord::get_db]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use {*probe* *lpflow*}

# ------------------------------------------------------------------------------
# Incremental round
# ------------------------------------------------------------------------------

# Rising-edge arrival at ss of each register clock leaf, on the base's own
# extraction of its final stage, read before any edit; a new register takes
# a late leaf near it (below).
estimate_parasitics -placement
read_corner_spefs [file rootname $::env(INPUT)]
sta::worst_slack_cmd max
set leaf_arrival {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaf_arrival [$net getName]]} continue
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin [[$inst findITerm CLK] getName]] vertices] 0] rise 1]
    if {![dict exists $found clk slow]} continue
    dict set leaf_arrival [$net getName] [expr {[dict get $found clk slow] * 1e9}]
}
if {[dict size $leaf_arrival] < 100} { error "eco_layout: clock arrival read on only [dict size $leaf_arrival] leaves" }
utl::report "eco_layout: arrival read on [dict size $leaf_arrival] clock leaves of clk"

remove_fillers
global_route -start_incremental

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

# pins of each base net, to tell at routing which nets changed
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]]
}
set base_pins {}
foreach net [$block getNets] { dict set base_pins [$net getName] [net_pins $net] }

source $::env(EDITS)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco_layout: no instance $name in the base database" }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "eco_layout: [$inst getName]/$pin has no net" }
    return [$iterm getNet]
}

proc new_net {name} {
    set full eco_reserve_[string trim $name _]
    set net [$::block findNet $full]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $full] }
    return $net
}

# Base points are read before any rewiring, so that each names its old net.
set touched {}
set taps {}
proc resolve {word} {
    lassign $word kind name pin
    if {$kind eq "new"} { return [new_net $name] }
    return [pin_net [find_inst $name] $pin]
}

foreach cell [concat $eco_cells $eco_flops] {
    foreach {pin word} [lindex $cell 2] {
        if {[lindex $word 0] eq "base"} {
            dict set base_nets $word [resolve $word]
        }
    }
}

# rewired loads
foreach entry $eco_replaced {
    lassign $entry name kind inst_name pin
    set inst [find_inst $inst_name]
    set old [pin_net $inst $pin]
    set net [new_net $name]
    if {$kind eq "pin"} {
        set iterms [list [$inst findITerm $pin]]
    } else {
        set iterms {}
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} { lappend iterms $iterm }
        }
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend touched $old $net
    utl::report "eco_layout: [llength $iterms] loads of [$old getName] moved to [$net getName]"
}

# A tap on a register output may move to any copy of that output in its
# buffer tree; a tap on a next state stays at its register.
proc connect_cell {inst connections} {
    foreach {pin word} $connections {
        set net [expr {[lindex $word 0] eq "base" ? [dict get $::base_nets $word] : [resolve $word]}]
        [$inst findITerm $pin] connect $net
        lappend ::touched $net
        if {[lindex $word 0] eq "base"} {
            lassign $word kind name base_pin
            set movable [expr {$base_pin in {Q X Y}}]
            dict lappend ::taps [$inst getName] [list [$inst findITerm $pin] $movable [find_inst $name]]
        }
    }
}

# gates
set new_insts {}
foreach cell $eco_cells {
    lassign $cell name master_name connections
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    connect_cell $inst $connections
    lappend new_insts $inst
}

# Each flop takes its reset and scan enable from a register of the same module.
set new_flops {}
foreach flop $eco_flops {
    lassign $flop name master_name connections template_name reset_pin
    set template [find_inst $template_name]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    connect_cell $inst $connections
    set template_reset [$template findITerm RESET_B]
    if {$template_reset eq "NULL"} { set template_reset [$template findITerm SET_B] }
    [$inst findITerm $reset_pin] connect [$template_reset getNet]
    [$inst findITerm SCE] connect [pin_net $template SCE]
    dict lappend taps $name [list NULL 0 $template]
    lappend new_insts $inst
    lappend new_flops [list $inst $template]
}
global_connect

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

proc lock_others {insts} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# A cell sits at the weighted mean of its taps on the base (three times) and
# of the new cells it shares a net with. The outputs of the new flops settle
# early in the cycle, so their loads are placed by their other nets, and the
# flops by their data cone and template.
proc neighbours {inst} {
    set flop [string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![string match eco_reserve_* [$net getName]]} continue
        if {$flop && [$iterm isOutputSignal]} continue
        set driver [driver_of $net]
        if {$driver ne "NULL" && $driver ne $inst && [string match sky130_fd_sc_hd__sdf* [[$driver getMaster] getName]]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [dict exists $::positions [[$other getInst] getName]]} {
                lappend others [[$other getInst] getName]
            }
        }
    }
    return $others
}

proc taps_of {inst} {
    return [expr {[dict exists $::taps [$inst getName]] ? [dict get $::taps [$inst getName]] : {}}]
}

# Base loads that a new cell drives weigh as taps do.
proc tap_places {inst} {
    set places {}
    foreach tap [taps_of $inst] {
        lassign $tap iterm movable base
        set place [expr {$movable ? [[driver_of [$iterm getNet]] getLocation] : [$base getLocation]}]
        lappend places $place $place $place
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {$load eq $iterm || [dict exists $::positions [[$load getInst] getName]]} continue
            set place [[$load getInst] getLocation]
            lappend places $place $place $place
        }
    }
    return $places
}

proc place_new_cells {} {
    foreach inst $::new_insts { dict set ::positions [$inst getName] {} }
    for {set pass 0} {$pass < 20} {incr pass} {
        foreach inst $::new_insts {
            set points [tap_places $inst]
            foreach other [neighbours $inst] {
                set place [dict get $::positions $other]
                if {$place ne ""} { lappend points $place }
            }
            if {![llength $points]} continue
            set x 0.0
            set y 0.0
            foreach point $points {
                set x [expr {$x + [lindex $point 0]}]
                set y [expr {$y + [lindex $point 1]}]
            }
            dict set ::positions [$inst getName] [list [expr {round($x / [llength $points])}] [expr {round($y / [llength $points])}]]
        }
    }
}

# The non-inverting buffer tree below a net, itself included.
proc buffer_tree {net} {
    set tree [list $net]
    for {set index 0} {$index < [llength $tree]} {incr index} {
        foreach iterm [[lindex $tree $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {__(clk)?buf_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [lsearch -exact $tree $output] < 0} { lappend tree $output }
            }
        }
    }
    return $tree
}

# Each register-output tap moves to the copy whose driver is nearest.
proc retap {} {
    set moved 0
    foreach inst $::new_insts {
        lassign [dict get $::positions [$inst getName]] x y
        foreach tap [taps_of $inst] {
            lassign $tap iterm movable base
            if {!$movable} continue
            set best ""
            foreach net [buffer_tree [dict get $::tap_roots $iterm]] {
                lassign [[driver_of $net] getLocation] net_x net_y
                set length [expr {abs($net_x - $x) + abs($net_y - $y)}]
                if {$best eq "" || $length < $best_length} {
                    set best $net
                    set best_length $length
                }
            }
            if {$best ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $best
                lappend ::touched $best
                incr moved
            }
        }
    }
    return $moved
}

set tap_roots {}
dict for {name list} $taps {
    foreach tap $list {
        set iterm [lindex $tap 0]
        if {$iterm ne "NULL"} { dict set tap_roots $iterm [$iterm getNet] }
    }
}
set positions {}
for {set round 0} {$round < 3} {incr round} {
    place_new_cells
    utl::report "eco_layout: [retap] taps moved to nearer copies"
}
place_new_cells
foreach inst $new_insts {
    set place [dict get $positions [$inst getName]]
    if {$place eq ""} { error "eco_layout: [$inst getName] has no placed neighbour" }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
}

proc clock_nets {} {
    set nets {}
    foreach net [$::block getNets] {
        if {[$net getSigType] eq "CLOCK"} { lappend nets $net }
    }
    return $nets
}

# Every base wire is held through the detailed routes (Routing, below), so
# new cells are kept off the li1 and met1 shapes of every routed net by
# placement blockages while they are legalized. A cell under a held wire
# leaves shorts that the router cannot clear (run 32: with every routed net
# held, 104 violations, 81 of them shorts on met1, after 14 iterations), and
# a net whose wire is removed only because a cell was placed over it got no
# guides from the incremental global route (run 38: 16 nets left without
# wire). The shapes are read once for each placement, binned in tiles of
# 100 um, and those of the tiles within 150 um of a new cell are blocked.
set wire_tile  [expr {100 * [$block getDbUnitsPerMicron]}]
set wire_reach [expr {150 * [$block getDbUnitsPerMicron]}]

proc read_wire_sites {} {
    set ::wire_bins {}
    set ::blocked_tiles {}
    set ::blocked_rects {}
    set ::wire_blockages {}
    set count 0
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        foreach rect [wire_rects [$net getWire]] {
            lassign $rect shape layer x0 y0 x1 y1
            if {$layer ni {li1 met1}} continue
            incr count
            for {set tx [expr {$x0 / $::wire_tile}]} {$tx <= $x1 / $::wire_tile} {incr tx} {
                for {set ty [expr {$y0 / $::wire_tile}]} {$ty <= $y1 / $::wire_tile} {incr ty} {
                    dict lappend ::wire_bins $tx,$ty [list $x0 $y0 $x1 $y1 [$net getName]]
                }
            }
        }
    }
    utl::report "eco_layout: $count li1 and met1 wire shapes read in [dict size $::wire_bins] tiles"
}

proc tiles_near {x0 y0 x1 y1 reach} {
    set tiles {}
    for {set tx [expr {($x0 - $reach) / $::wire_tile}]} {$tx <= ($x1 + $reach) / $::wire_tile} {incr tx} {
        for {set ty [expr {($y0 - $reach) / $::wire_tile}]} {$ty <= ($y1 + $reach) / $::wire_tile} {incr ty} {
            lappend tiles $tx,$ty
        }
    }
    return $tiles
}

proc block_wire_sites {insts} {
    set added 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        foreach tile [tiles_near $x $y $x $y $::wire_reach] {
            if {[dict exists $::blocked_tiles $tile]} continue
            dict set ::blocked_tiles $tile 1
            if {![dict exists $::wire_bins $tile]} continue
            foreach rect [dict get $::wire_bins $tile] {
                set box [lrange $rect 0 3]
                if {[dict exists $::blocked_rects $box]} continue
                dict set ::blocked_rects $box 1
                lappend ::wire_blockages [odb::dbBlockage_create $::block {*}$box]
                incr added
            }
        }
    }
    return $added
}

proc clear_wire_sites {} {
    foreach blockage $::wire_blockages { odb::dbBlockage_destroy $blockage }
    set ::wire_blockages {}
    set ::blocked_tiles {}
    set ::blocked_rects {}
}

# The base nets whose li1 or met1 shapes, as read, lie under a new cell; the
# nets in skip are routed again anyway.
proc nets_under {insts skip} {
    set names {}
    foreach inst $insts {
        set box [$inst getBBox]
        set bx0 [$box xMin]; set by0 [$box yMin]; set bx1 [$box xMax]; set by1 [$box yMax]
        foreach tile [tiles_near $bx0 $by0 $bx1 $by1 0] {
            if {![dict exists $::wire_bins $tile]} continue
            foreach rect [dict get $::wire_bins $tile] {
                lassign $rect x0 y0 x1 y1 name
                if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0 && ![dict exists $skip $name]} {
                    dict set names $name [$inst getName]
                }
            }
        }
    }
    return $names
}

# Every other cell is locked, so that only the new ones are legalized.
proc legalize {} {
    set added [block_wire_sites $::new_insts]
    if {$added} { utl::report "eco_layout: $added more wire shapes kept clear of new cells" }
    set locked [lock_others $::new_insts]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
read_wire_sites
legalize

# ------------------------------------------------------------------------------
# Clock leaves
# ------------------------------------------------------------------------------

# A leaf is the net of a clock buffer that drives register clock pins, traced
# through buffers to its port.
proc clock_port {net} {
    for {set level 0} {$level < 32} {incr level} {
        if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(clk)?(buf|inv)_\d+$} [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__sdf* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { dict set leaves [$net getName] [list $net [$iterm getInst]] }
    }
}

proc distance {first second} {
    lassign [$first getLocation] x0 y0
    lassign [$second getLocation] x1 y1
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

# Each new register takes, of the leaves of its clock within leaf_reach of
# it, the one whose registers see the latest edge at ss; with none within
# reach, the nearest. On run 28's base the nearest leaf of read_ahead_reserve
# (clk_tree_0_3_7_1) came 50 ps earlier than the leaf of the register that
# starts its worst path (u_window.state[10]), and the path missed setup by
# 0.019 ns at ss; the paths that start at the new register had 3.37 ns to
# spare and the hold of its input 1.88 ns, so a later leaf costs nothing
# there.
set leaf_reach 100.0
set clock_report {}
foreach pair $new_flops {
    lassign $pair flop template
    set root [clock_port [[$template findITerm CLK] getNet]]
    set best ""
    set nearest ""
    foreach {name leaf} $leaves {
        lassign $leaf net driver
        if {![regexp {__clk(buf|inv)_} [[$driver getMaster] getName]]} continue
        if {[clock_port $net] ne $root} continue
        set length [distance $flop $driver]
        if {$nearest eq "" || $length < $nearest_length} {
            set nearest $net
            set nearest_length $length
        }
        if {$length > $leaf_reach * [$block getDbUnitsPerMicron] || ![dict exists $leaf_arrival $name]} continue
        if {$best ne "" && [dict get $leaf_arrival $name] <= [dict get $leaf_arrival [$best getName]]} continue
        set best $net
        set best_length $length
    }
    if {$best eq ""} {
        if {$nearest eq ""} { error "eco_layout: no clock leaf of $root for [$flop getName]" }
        set best $nearest
        set best_length $nearest_length
    }
    [$flop findITerm CLK] connect $best
    lappend touched $best
    lappend clock_report [list [$flop getName] [$best getName] $root [format %.1f [expr {$best_length / 1000.0}]]]
    set arrival [expr {[dict exists $leaf_arrival [$best getName]] ? [format "%.3f ns at ss" [dict get $leaf_arrival [$best getName]]] : "arrival not read"}]
    utl::report "eco_layout: [$flop getName] on leaf [$best getName] of $root, [format %.1f [expr {$best_length / 1000.0}]] um from its buffer, $arrival (nearest [$nearest getName])"
}

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each flop joins a chain of its clock at the nearest chain flop, between it
# and the next one, so no chain end or port gate changes. Only the shortest
# chains of that clock are candidates, so that the chains stay within one
# flop of each other: in runs 29 and 32 both new flops went to chain 1 by
# distance alone (1,992 flops against 1,990).
set chain_lines {}
set chains {}
set chain ""
foreach line [split [read [open $::env(CHAINS)]] "\n"] {
    if {[regexp {^chain (\d+)$} $line -> chain]} { dict set chains $chain {}; continue }
    if {$chain ne "" && [regexp {^\s*\d+\s+(\S+)$} $line -> name]} { dict lappend chains $chain $name }
    if {$chain eq ""} { lappend chain_lines $line }
}

foreach pair $new_flops {
    lassign $pair flop template
    set root [clock_port [[$flop findITerm CLK] getNet]]
    set best ""
    set candidates {}
    dict for {index order} $chains {
        set first [[find_inst [lindex $order 0]] findITerm CLK]
        if {[clock_port [$first getNet]] eq $root} { dict set candidates $index [llength $order] }
    }
    if {![dict size $candidates]} { error "eco_layout: no scan chain on the clock of [$flop getName]" }
    set shortest [tcl::mathfunc::min {*}[dict values $candidates]]
    dict for {index order} $chains {
        if {![dict exists $candidates $index] || [dict get $candidates $index] != $shortest} continue
        for {set position 0} {$position < [llength $order] - 1} {incr position} {
            set length [distance $flop [find_inst [lindex $order $position]]]
            if {$best eq "" || $length < $best_length} {
                set best [list $index $position]
                set best_length $length
            }
        }
    }
    lassign $best index position
    set order [dict get $chains $index]
    set previous [find_inst [lindex $order $position]]
    set next [find_inst [lindex $order $position+1]]
    [$flop findITerm SCD] connect [pin_net $previous Q]
    dict lappend taps [$flop getName] [list [$flop findITerm SCD] 0 $previous]
    set data [$next findITerm SCD]
    $data disconnect
    $data connect [pin_net $flop Q]
    lappend touched [pin_net $previous Q] [pin_net $flop Q]
    dict set chains $index [linsert $order $position+1 [$flop getName]]
    utl::report "eco_layout: [$flop getName] in chain $index after [$previous getName] ([llength [dict get $chains $index]] flops; shortest of its clock had $shortest)"
}

set report [open $::env(CHAINS_OUT) w]
foreach line $chain_lines {
    if {[regexp {^(\d+)(\s+\S+\s+)(\d+)(\s.*)$} $line -> index clock count rest]} {
        set line [format "%-6d %-5s %6d%s" $index [string trim $clock] [llength [dict get $chains $index]] $rest]
    }
    if {$line ne ""} { puts $report $line }
}
dict for {index order} $chains {
    puts $report ""
    puts $report "chain $index"
    set position 0
    foreach name $order { puts $report [format "%6d %s" $position $name]; incr position }
}
close $report

# ------------------------------------------------------------------------------
# Tap buffers
# ------------------------------------------------------------------------------

# Repair holds every base net, so a new load far from the driver of the base
# net that it taps would hang an unbuffered branch on that net. Such loads
# move to a new buffer beside the driver, on a net of the ECO's own. The
# buffer is a buf_6 for its input's gate area: the base net is routed again
# whole, and a buf_2 there kept a met3 ratio of 7,113 against 4,373 after
# two diode rounds.
set tap_master [$db findMaster sky130_fd_sc_hd__buf_6]
set tap_reach  [expr {60 * [$block getDbUnitsPerMicron]}]
set far_loads  {}
dict for {name list} $taps {
    foreach tap $list {
        set iterm [lindex $tap 0]
        if {$iterm eq "NULL"} continue
        set net [$iterm getNet]
        set driver [driver_of $net]
        lassign [$driver getLocation] driver_x driver_y
        lassign [[$iterm getInst] getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $tap_reach} { dict lappend far_loads [$net getName] $iterm }
    }
}

set tap_count 0
dict for {name loads} $far_loads {
    set net [$block findNet $name]
    set driver [driver_of $net]
    set buffer [odb::dbInst_create $block $tap_master eco_tap$tap_count]
    set output [new_net tap$tap_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    lappend touched $net $output
    dict set positions [$buffer getName] [$driver getLocation]
    utl::report "eco_layout: [llength $loads] new loads of $name moved to [$buffer getName] beside [$driver getName]"
    incr tap_count
}
global_connect
legalize

# ------------------------------------------------------------------------------
# Repair of the new logic
# ------------------------------------------------------------------------------

# Slew, load and setup are repaired with every base cell and net held, so
# that buffers and sizes change on the new logic only. The registers are
# kept from sizing by their masters instead.
set register_masters {}
foreach lib [$db getLibs] {
    foreach master [$lib getMasters] {
        if {[$master findMTerm CLK] ne "NULL"} { lappend register_masters [$master getName] }
    }
}
set_dont_use $register_masters

set held {}
foreach net [$block getNets] {
    if {![$net isDoNotTouch] && ![string match eco_reserve_* [$net getName]]} {
        $net setDoNotTouch 1
        lappend held $net
    }
}

# A held load stops buffering of its net (RSZ-3006), so the base cells that
# load a new net stay free while slew is repaired, with their own nets
# held, and are held for the setup round, which only sizes.
set base_loads {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[lsearch -exact $new_insts [$load getInst]] < 0} { lappend base_loads [$load getInst] }
        }
    }
}
set base_loads [lsort -unique $base_loads]
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && [lsearch -exact $new_insts $inst] < 0 && [lsearch -exact $base_loads $inst] < 0} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}

set masters {}
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
proc take_new_cells {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::masters [$inst getName]]} continue
        dict set ::masters [$inst getName] [[$inst getMaster] getName]
        lappend ::new_insts $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { lappend ::touched [$iterm getNet] }
        }
        dict set ::positions [$inst getName] [$inst getLocation]
    }
}

# The resizer's wire model reads the slew of long nets low, and a buffer
# that it leaves over a macro is moved off by the legalizer, so each new net
# is cut at 300 um, with wide margins, and repaired again once legalized.
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    repair_design -slew_margin 40 -cap_margin 20 -max_wire_length 300
    take_new_cells
    legalize
}

foreach inst $base_loads {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held $inst
    }
}
# Placement estimates put the base part of the new register's path 0.4 ns
# earlier than sign-off's extraction, so setup is repaired to 0.8 ns.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.8 -skip_buffering -skip_gate_cloning -skip_buffer_removal -max_passes 20
take_new_cells
legalize

foreach inst $base_loads {
    if {[[$inst getMaster] getName] ne [dict get $masters [$inst getName]]} { error "eco_layout: repair resized base cell [$inst getName]" }
}
foreach object $held { $object setDoNotTouch 0 }
unset_dont_use $register_masters
global_connect

foreach inst $new_insts {
    lassign [dict get $positions [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    utl::report [format "eco_layout: %-52s %-28s at %8.2f %8.2f, %6.1f um from its mean" [$inst getName] \
        [[$inst getMaster] getName] [expr {$placed_x / 1000.0}] [expr {$placed_y / 1000.0}] \
        [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / 1000.0}]]
}
clear_wire_sites
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
    }
    return $destroyed
}

# Every base wire but those of the changed nets is held through the
# detailed routes (flow/route_common.tcl): the trunks as special wiring, the
# other nets without guides, so that the router neither rips them up nor
# moves them.
proc route_round {round} {
    set held 0
    foreach net [$::block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr held }
    }
    utl::report "eco_layout: route round $round holds the wires of $held nets"
    route_detailed eco_route_drc_$round.rpt [$::block getNets]
}

# Only the changed nets lose their wires. With congestion allowed, the
# incremental global route reroutes those nets alone: otherwise it removes
# the wires of every net that crosses an overflowed cell and routes them
# again. No other net may have wire under a new cell.
# A net that a new load joined before it moved to a nearer copy of the
# signal ends with its base pins, and keeps its wire.
set access [lmap net [access_nets] { $net getName }]
set kept {}
set changed {}
foreach net [lsort -unique [concat $touched [access_nets]]] {
    set name [$net getName]
    if {$name ni $access && [dict exists $base_pins $name] && [net_pins $net] eq [dict get $base_pins $name]} {
        lappend kept $net
        continue
    }
    dict set changed $name 1
}
set touched [lmap name [dict keys $changed] { $block findNet $name }]
utl::report "eco_layout: [llength $kept] nets that the edits touched end with their base pins and keep their wires"
set under [nets_under $new_insts $changed]
if {[dict size $under]} {
    error "eco_layout: [dict size $under] base nets have li1 or met1 wire under a new cell: [lrange [dict keys $under] 0 9]"
}
utl::report "eco_layout: no base net but the changed ones has wire under a new cell"
set destroyed [destroy_wires $touched]
utl::report "eco_layout: [llength $new_insts] cells added, wires of $destroyed nets removed"

# The incremental global route removes the wire of every net whose pins were
# touched, even one that ends with its base pins, so the kept wires are
# detached while it runs and attached again after it.
set aside {}
foreach net $kept {
    set wire [$net getWire]
    if {$wire eq "NULL"} { error "eco_layout: [$net getName] lost its wire before the global route" }
    $wire detach
    lappend aside [list $net $wire]
}
global_route -end_incremental -allow_congestion -congestion_report_file [file join $::env(REPORT_DIR) eco_congestion.rpt]
foreach pair $aside {
    lassign $pair net wire
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    $wire attach $net
}
route_round 0

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# The whole block is judged after each route: a new register's scan enable
# and reset join base nets that are not rerouted whole. In run 35 a check of
# the rerouted nets alone missed net2655, whose new branch to a scan enable
# pin left met2 over the side-area ratio. A diode goes beside each pin that
# the check names.
proc antenna_pins {name} {
    report_to $name {
        check_antennas -verbose
    }
    set file [open [file join $::env(REPORT_DIR) $name]]
    set pins {}
    set found ""
    set net ""
    set pin ""
    foreach line [split [read $file] "\n"] {
        regexp {^Net:\s+(\S+)} $line -> net
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match "*(VIOLATED)*" $line]} { dict set pins $net $pin 1 }
        regexp {ANT-0002\] Found (\d+) net violations} $line -> found
    }
    close $file
    if {$found eq "" || $found != [dict size $pins]} {
        error "eco_layout: $name gives [dict size $pins] violating nets against the count '$found'"
    }
    return $pins
}

set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
set diode_limit  60
set diodes       {}
set rounds       3
for {set round 1} {1} {incr round} {
    set violations [antenna_pins eco_antennas_$round.txt]
    # The names go out by puts, since the logger reads braces in a message as
    # format fields.
    puts "eco_layout: antenna round $round, [dict size $violations] nets over the ratio: [dict keys $violations]"
    if {![dict size $violations]} break
    if {$round == $rounds} { error "eco_layout: antenna violations left after [expr {$rounds - 1}] diode rounds" }

    global_route -start_incremental
    set added {}
    set violators {}
    dict for {net_name pins} $violations {
        set net [$block findNet $net_name]
        lappend violators $net
        foreach pin_name [dict keys $pins] {
            set slash [string last / $pin_name]
            set inst [find_inst [string range $pin_name 0 $slash-1]]
            set diode [odb::dbInst_create $block $diode_master eco_antenna[expr {[llength $diodes] + [llength $added]}]]
            [$diode findITerm DIODE] connect $net
            $diode setLocation {*}[$inst getLocation]
            $diode setPlacementStatus PLACED
            lappend added $diode
        }
    }
    if {[llength $diodes] + [llength $added] > $diode_limit} {
        error "eco_layout: [expr {[llength $diodes] + [llength $added]}] diodes needed, more than $diode_limit"
    }
    global_connect
    read_wire_sites
    block_wire_sites $added
    set locked [lock_others $added]
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    clear_wire_sites
    check_placement -verbose
    set skip {}
    foreach net $violators { dict set skip [$net getName] 1 }
    set under [nets_under $added $skip]
    if {[dict size $under]} {
        error "eco_layout: [dict size $under] base nets have li1 or met1 wire under a new diode: [lrange [dict keys $under] 0 9]"
    }
    destroy_wires $violators
    global_route -end_incremental -allow_congestion
    route_round $round
    set diodes [concat $diodes $added]
}
utl::report "eco_layout: [llength $diodes] diodes added"

set open [open_nets [trunk_nets]]
if {[dict size $open]} { error "eco_layout: clock trunks left open: $open" }
require_routed eco_layout
write_stage $::env(OUTPUT)
