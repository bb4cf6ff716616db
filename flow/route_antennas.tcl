# ==============================================================================
# route_antennas.tcl : antenna rounds on the detailed routes
# ==============================================================================

# Each round puts diodes on the detailed routes of the nets that break the
# rule and routes those nets again. A round that leaves as many nets as the
# one before ends the repair, since every further round costs another pass
# of the router over the whole block. The kit's repair_antennas crashed in
# the repair round of run 18 (signal 11 in RepairAntennas::setDiodeLoc, at
# 211 nets), so the diodes are placed here: one beside each gate pin that
# the checker names, and beside the macro's edge for an SRAM pin, with every
# other cell locked while they are legalized. The checker's report names a
# pin under its net and marks each layer over the ratio (VIOLATED).
#
# An SRAM data, address or control pin carries 0.06 um2 of gate area, and
# run 18 left three nets into such pins (din0 of u_staging_sram_2) at a met4
# ratio of 12,427 to 13,648 against 4,895 with five diodes each. Such a pin
# gets a buffer beside the macro's edge instead of a diode: the long route
# then ends at the buffer's input (0.7425 um2 on buf_8), which later rounds
# may give diodes like any other gate pin, and the buffer drives the pin over
# a short stub. Clock pins are left to diodes.
set antenna_buffer sky130_fd_sc_hd__buf_8

# Nets over the ratio and their pins, from the checker's verbose report
proc antenna_violations {} {
    set path [file join $::env(REPORT_DIR) antenna_round.txt]
    utl::redirectFileBegin $path
    set count [check_antennas -verbose]
    utl::redirectFileEnd
    set channel [open $path]
    set text [read $channel]
    close $channel
    set violations {}
    set net ""
    set pin ""
    foreach line [split $text "\n"] {
        if {[regexp {^Net: (\S+)} $line -> name]} {
            set net $name
            set pin ""
            dict set violations $net {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> name]} {
            set pin $name
        } elseif {$net ne "" && $pin ne "" && [string match *(VIOLATED)* $line]} {
            if {$pin ni [dict get $violations $net]} { dict lappend violations $net $pin }
        }
    }
    if {[dict size $violations] != $count} {
        error "antennas: the checker counts $count nets and its report names [dict size $violations]"
    }
    return $violations
}

# A point beside a pin: outside the nearest edge of a macro, or at the cell
proc diode_point {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {![[$inst getMaster] isBlock]} { return [list [$box xMin] [$box yMin]] }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set gap [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set edges [list \
        [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
    return [lrange [lindex [lsort -integer -index 0 $edges] 0] 1 2]
}

# A buffer beside an SRAM input pin, which then drives the pin alone. Its new
# net has no wire and is routed with the round's nets.
proc buffer_macro_pin {iterm round} {
    set block [ord::get_db_block]
    set net [$iterm getNet]
    set name antenna_buf_r${round}_$::antenna_buffer_count
    incr ::antenna_buffer_count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::antenna_buffer] $name]
    set stub [odb::dbNet_create $block ${name}_net]
    $stub setSigType SIGNAL
    $iterm disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $stub
    $iterm connect $stub
    $buffer setLocation {*}[diode_point $iterm]
    $buffer setPlacementStatus PLACED
    utl::report "antennas: $name drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from [$net getName]"
    return $buffer
}
set antenna_buffer_count 0

proc repair_routed_antennas {rounds drc_report} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    set violations [antenna_violations]
    set count [dict size $violations]
    utl::report "antennas: $count nets after the route"
    for {set round 1} {$round <= $rounds && $count > 0} {incr round} {
        global_route -start_incremental
        set added {}
        set nets {}
        set buffered 0
        dict for {name pins} $violations {
            set net [$block findNet $name]
            if {$net eq "NULL"} { error "antennas: no net $name" }
            lappend nets $net
            if {![llength $pins]} { error "antennas: the report names no pin of $name" }
            foreach pin $pins {
                set cut [string last / $pin]
                set inst [$block findInst [string range $pin 0 $cut-1]]
                if {$inst eq "NULL"} { error "antennas: no instance for $pin" }
                set iterm [$inst findITerm [string range $pin $cut+1 end]]
                if {$iterm eq "NULL"} { error "antennas: no pin $pin" }
                if {[[$inst getMaster] isBlock] && [$iterm isInputSignal] && [$net getSigType] ne "CLOCK"} {
                    lappend added [buffer_macro_pin $iterm $round]
                    incr buffered
                    continue
                }
                set diode [odb::dbInst_create $block $master antenna_r${round}_[llength $added]]
                [$diode findITerm DIODE] connect $net
                $diode setLocation {*}[diode_point $iterm]
                $diode setPlacementStatus PLACED
                lappend added $diode
            }
        }
        set locked {}
        foreach inst [$block getInsts] {
            if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement -verbose
        global_connect
        # The clock trunks are held (flow/route_common.tcl): laid again by
        # an incremental route, one was left open (clk_south_head_net in
        # run 18). A trunk that gained a diode is routed again.
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route -end_incremental
        route_detailed $drc_report
        set violations [antenna_violations]
        set remaining [dict size $violations]
        utl::report "antennas: round $round added [expr {[llength $added] - $buffered}] diodes and $buffered SRAM pin buffers, left $remaining of $count nets"
        if {$remaining >= $count} {
            set count $remaining
            break
        }
        set count $remaining
    }
    return $count
}
