# ==============================================================================
# route_hold.tcl : hold and antenna round on the repaired routes
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir route_common.tcl]
source [file join $flow_dir route_antennas.tcl]
source [file join $flow_dir route_check.tcl]
load_stage $::env(INPUT)
set started [clock seconds]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

estimate_parasitics -placement
read_corner_spefs [file rootname $::env(INPUT)]
report_routed_timing 5_3_before_hold.txt before

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------

# The repair round repairs hold on estimates for the nets that it changes,
# and on run 20's routes that left -0.132 ns at ss and -0.051 ns at ff. This
# round repairs hold again on the extracted routes, with the same cells held
# as in the repair round. The clock tree is not edited here: the passes that
# trimmed balance delays and fed late leaves on the routed layout (runs 24
# to 28) changed nothing on run 31's tree, whose latest sink stayed under
# their thresholds (3.595 ns against 3.65, 3.654 ns against 3.7), and were
# removed.
foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 1
        }
    }
}
set held_masters {*probe* *lpflow* *dlymetal*}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL"} { lappend held_masters [$master getName] }
    }
}
set_dont_use $held_masters

proc instance_nets {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        dict set found [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
    return $found
}

# The repair round repairs slew and capacitance before its antenna rounds,
# whose diodes and new routes can take a net over a limit again: in run 48
# the net _035676_, a nand2_2 driving a nand2_1 280 um away and the diode
# antenna_r1_70, read 1.07 ns at ss against the SDC's 1.0 ns. Its wire stays
# as routed, so the driver of each output pin over a limit by the extracted
# parasitics takes the next drive strength of its own kind, until the pin
# meets the limit. A register, a clock driver, a cell held from sizing or a
# driver with no stronger kind is reported and left.
proc limit_driver_pins {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[lindex $line end] ne "(VIOLATED)"} continue
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq "" || [get_property $pin direction] ne "output"} continue
        if {$pin ni $pins} { lappend pins $pin }
    }
    return $pins
}

proc stronger_master {master} {
    if {![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive]} { return NULL }
    set found NULL
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp {^(.*_)(\d+)$} [$candidate getName] -> other strength]} continue
            if {$other ne $stem || $strength <= $drive} continue
            if {$found eq "NULL" || $strength < $found_strength} {
                set found $candidate
                set found_strength $strength
            }
        }
    }
    return $found
}

proc size_up_limit_drivers {held_masters} {
    set sized {}
    set left {}
    for {set pass 1} {$pass <= 4} {incr pass} {
        set pins [limit_driver_pins]
        set changed 0
        foreach pin $pins {
            set name [get_full_name $pin]
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [$inst getMaster]
            set held [sta::is_clock $pin]
            foreach pattern $held_masters {
                if {[string match $pattern [$master getName]]} { set held 1 }
            }
            set stronger [expr {$held ? "NULL" : [stronger_master $master]}]
            if {$stronger eq "NULL"} {
                dict set left $name [$master getName]
                continue
            }
            replace_cell [get_full_name [get_cells -of_objects $pin]] [$stronger getName]
            lappend sized "[$inst getName] [$master getName] to [$stronger getName]"
            incr changed
        }
        if {!$changed} break
    }
    foreach line $sized { utl::report "route_hold: sized up $line" }
    dict for {name master} $left { utl::report "route_hold: $name ($master) over a limit, left" }
    return [llength $sized]
}

# The first hold round repairs on estimates for the nets that it changes; in
# run 25 (on run 24's repair round) that left -0.033 ns at ff and -0.002 ns
# at tt once routed. So the stage is written and extracted after each round,
# and a second round repairs hold on that extraction where any corner is
# within 0.02 ns of a miss.
set diode_master [$db findMaster sky130_fd_sc_hd__diode_2]
for {set hold_round 1} {$hold_round <= 2} {incr hold_round} {
    if {$hold_round > 1} {
        estimate_parasitics -placement
        read_corner_spefs [file rootname $::env(OUTPUT)]
        set worst_hold [tcl::mathfunc::min {*}[lmap corner [dict keys $::corner_rules] { sta::worst_slack -corner $corner -min }]]
        set limit_pins [llength [limit_driver_pins]]
        if {$worst_hold >= 0.02 && !$limit_pins} break
        utl::report [format "route_hold: hold round %d, worst hold %.3f ns and %d driver pins over a limit on the extraction" \
            $hold_round $worst_hold $limit_pins]
    }
    set before [instance_nets]

    unset_case_analysis [get_ports {scan_in[*]}]
    global_route -start_incremental

    repair_timing -hold -hold_margin 0.05 -max_buffer_percent 5 -skip_buffer_removal
    set_case_analysis 0 [get_ports {scan_in[*]}]
    utl::report "route_hold: [size_up_limit_drivers $held_masters] drivers sized up for slew or capacitance"

    # Cells that kept their master are locked, so that only new and resized
    # cells are legalized.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked { $inst setPlacementStatus PLACED }

    set changed {}
    dict for {name state} [instance_nets] {
        if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
        foreach net [lindex $state 1] { dict set changed $net 1 }
        if {[dict exists $before $name]} {
            foreach net [lindex [dict get $before $name] 1] { dict set changed $net 1 }
        }
    }
    foreach net [access_nets] { dict set changed [$net getName] 1 }
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    utl::report "route_hold: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $changed] nets routed again"
    global_route -end_incremental
    global_connect
    # The clock trunks keep their wires (route_detailed holds them).
    route_detailed 5_3_route_drc.rpt

    # In run 20 the diode rounds left three flop data pins (a1_end) at met3
    # ratios of up to 2.2 times the limit after four diodes each, so each pin
    # still over the ratio gets a buffer beside it, as an SRAM pin does in the
    # repair round. A clock pin gets a diode.
    for {set round 1} {$round <= 3} {incr round} {
        set violations [antenna_violations]
        utl::report "route_hold: hold round $hold_round, antenna round $round, [dict size $violations] nets over the antenna ratio"
        if {![dict size $violations]} break
        global_route -start_incremental
        set added {}
        set nets {}
        dict for {name pins} $violations {
            set net [$block findNet $name]
            lappend nets $net
            foreach pin $pins {
                set cut [string last / $pin]
                set iterm [[$block findInst [string range $pin 0 $cut-1]] findITerm [string range $pin $cut+1 end]]
                if {[$net getSigType] eq "CLOCK"} {
                    set diode [odb::dbInst_create $block $diode_master antenna_hold${hold_round}_${round}_[llength $added]]
                    [$diode findITerm DIODE] connect $net
                    $diode setLocation {*}[diode_point $iterm]
                    $diode setPlacementStatus PLACED
                    lappend added $diode
                    continue
                }
                set buffer [buffer_macro_pin $iterm hold${hold_round}_$round]
                lappend added $buffer
                lappend nets [[$buffer findITerm X] getNet]
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        check_placement -verbose
        foreach inst $locked { $inst setPlacementStatus PLACED }
        global_connect
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        route_detailed 5_3_route_drc.rpt
    }
    report_to 5_3_antennas.txt {
        check_antennas -verbose
    }

    require_routed route_hold
    write_stage $::env(OUTPUT)
    extract_corners [file rootname $::env(OUTPUT)]
}

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

report_routed_timing 5_3_route_hold.txt after
utl::report "route_hold: [check_antennas] nets over the antenna ratio, [expr {([clock seconds] - $started) / 60}] min"
