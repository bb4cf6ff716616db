# ==============================================================================
# route_common.tcl : routed extraction, antenna rounds and reports
# ==============================================================================

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# The first iterations keep the same costs, so the count falls late: at 20%
# of each layer held back in global routing the router left 79,712
# violations after its third iteration, 15,396 after its fourth and none
# after its thirteenth (one hour at eight threads).
set route_iterations 64

# The clock trunks: the nets under a non-default rule (the root, the spine
# and the south feed).
proc trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { lappend nets $net }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Kept wires
# ------------------------------------------------------------------------------

# The detailed router reads a routed wire back at its layer's default width,
# not at the width of the net's rule. The staggered double-width runs of a
# trunk then look like single-width wires too close together: on run 28's
# final database, with nothing changed, it reported 303 spacing violations
# (285 within a trunk), and from its fourth iteration it ripped the trunks up
# and laid them again, leaving clk_spine_r1_net and clk_south_head_net open
# (run 32). It also removes every wire and writes each net back, and gives
# the trunks' default-width pieces at the pins the rule's width.
#
# So around a detailed route on a routed database the wires that must stay
# are held: those of the trunks and of the nets given. A trunk becomes a
# special net, which the router neither routes nor writes back. Its wire is
# taken off it meanwhile, since the router removes every wire that it finds,
# and a copy of its shapes as special wiring keeps the new routes clear of
# it. Every other held net loses its guides, since the router rips up no net
# without guides, and is written back as it was read. The guides are not
# restored.
proc hold_wires {nets} {
    set chosen {}
    foreach net $nets { dict set chosen $net 1 }
    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set trunk [expr {[$net getNonDefaultRule] ne "NULL"}]
        if {!$trunk && ![dict exists $chosen $net]} continue
        $net clearGuides
        if {!$trunk} continue
        set wire [$net getWire]
        copy_to_special_wire $net
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    return $held
}

proc release_wires {held} {
    foreach pair $held {
        lassign $pair net wire
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        $net clearSpecial
        $wire attach $net
    }
}

proc copy_to_special_wire {net} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [wire_shapes [$net getWire]] {
        lassign $shape kind object x0 y0 x1 y1
        if {$kind eq "via"} {
            odb::dbSBox_create $swire $object $x0 $y0 COREWIRE
            continue
        }
        # A shape type other than NONE is read without end extensions, so
        # each rectangle keeps its size.
        set dx [expr {$x1 - $x0}]
        set dy [expr {$y1 - $y0}]
        odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 COREWIRE [expr {$dx >= $dy ? 1 : 2}] [expr {min($dx, $dy)}]
    }
}

# The shapes of a wire: {rect layer x0 y0 x1 y1} for a segment or a patch,
# and {via via x y} for a via. The path iterator leaves out the patches,
# and the decoder gives their offsets to C++ only, so these are read from
# the wire's own entries: a RECT (14) and its three operands.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path  [odb::new_dbWirePath]
    set item  [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set point [odb::dbWirePathShape_point_get $item]
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lappend shapes [list via $via [$point getX] [$point getY]]
            } else {
                lappend shapes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }

    set offsets {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 31) == 14} {
            lappend offsets [lmap step {0 1 2 3} { $wire getData [expr {$index + $step}] }]
        }
    }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    while {[set code [$decoder next]] != 12} {
        switch $code {
            0 - 1 - 2 - 3 { set layer [$decoder getLayer] }
            4 { set point [$decoder getPoint] }
            5 { set point [lrange [$decoder getPoint_ext] 0 1] }
            8 {
                lassign $point x y
                lassign [lindex $offsets 0] dx0 dy0 dx1 dy1
                set offsets [lrange $offsets 1 end]
                lappend shapes [list rect $layer [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
    }
    return $shapes
}

# The rectangles of a wire with its vias opened up, each as
# {shape layer x0 y0 x1 y1}, where shape counts the wire's shapes.
proc wire_rects {wire} {
    set rects {}
    set index 0
    foreach shape [wire_shapes $wire] {
        lassign $shape kind object x0 y0 x1 y1
        incr index
        if {$kind eq "rect"} {
            lappend rects [list $index [$object getName] $x0 $y0 $x1 $y1]
            continue
        }
        foreach box [$object getBoxes] {
            lappend rects [list $index [[$box getTechLayer] getName] [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMax] + $x0}] [expr {[$box yMax] + $y0}]]
        }
    }
    return $rects
}

# On a routed database the router can stop with DRT-1231 at a pin that the
# round did not touch: the repair round on run 14's layout stopped so at the
# RESET_B pins of range_limit[276] and u_window.state[13], as the ECO had on
# the same layout, and with those two nets' wires removed, at the RESET_B
# pin of staging_write_mask[7], also with the reset nets held from repair.
# A second detailed_route in the same session routed the whole block again
# (24,332 violations at 30% of its first iteration). So the stage lists the
# nets of those pins beside its output and stops, and flow/run_again.sh runs
# it again, when the incremental round removes their wires with those of the
# nets that it changed.
proc stage_log {} {
    if {[catch {file readlink /proc/[pid]/fd/1} path] || ![file isfile $path]} { return "" }
    return $path
}

proc access_file {} {
    return "$::env(OUTPUT).access_nets"
}

# Nets listed by an earlier run of the stage
proc access_nets {} {
    set nets {}
    if {![file exists [access_file]]} { return $nets }
    set channel [open [access_file]]
    foreach name [split [string trim [read $channel]] "\n"] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} { error "[access_file] names $name, which is not in the database" }
        lappend nets $net
    }
    close $channel
    puts "route: [llength $nets] nets from [access_file] routed again: [join [lmap net $nets { $net getName }]]"
    return $nets
}

# The trunks, and the routed nets given, keep their wires through the route
# (hold_wires, above); on a database without wires nothing is held.
proc route_detailed {drc_report {kept_nets {}}} {
    set block [ord::get_db_block]
    set log [stage_log]
    set offset [expr {$log ne "" ? [file size $log] : 0}]
    set held [hold_wires $kept_nets]
    if {[llength $held]} { utl::report "route: [llength $held] clock trunks held" }
    if {![catch {detailed_route -output_drc [file join $::env(REPORT_DIR) $drc_report] \
            -droute_end_iter $::route_iterations -verbose 1} message]} {
        release_wires $held
        return
    }
    if {![string match *DRT-1231* $message]} { error $message }
    if {$log eq ""} { error "DRT-1231, and the stage's log cannot be read to find its pins" }
    flush stdout
    set channel [open $log]
    seek $channel $offset
    set text [read $channel]
    close $channel
    set names {}
    foreach {line pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        set cut [string last / $pin]
        set inst [$block findInst [string range $pin 0 $cut-1]]
        if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the database" }
        set net [[$inst findITerm [string range $pin $cut+1 end]] getNet]
        if {$net ne "NULL"} { dict set names [$net getName] 1 }
    }
    if {![dict size $names]} { error "DRT-1231, and no pin of it was found in $log" }
    # A net listed before gains nothing from another run, since its wires
    # are already removed, so the stage stops on it.
    set listed [lmap net [access_nets] { $net getName }]
    set repeated {}
    foreach name [dict keys $names] {
        if {$name in $listed} { lappend repeated $name }
    }
    if {[llength $repeated]} {
        error "DRT-1231 again on nets [join $repeated] already listed in [access_file]"
    }
    set channel [open [access_file] a]
    foreach name [dict keys $names] { puts $channel $name }
    close $channel
    error "DRT-1231: nets [join [dict keys $names]] listed in [access_file]; the stage runs again with their wires removed"
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

# Sign-off extracts each corner with the PDK's OpenRCX rules and these cut
# resistances in ohms. The platform's own rules and via values (0.38 on via3,
# 0.006 on via4) read setup 0.44 ns better at ss on the routed layout of
# run 13.
set rcx_rules_dir  $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rules   {slow max typical nom fast min}
set signoff_corner {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set cut_resistance {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38}

# The extractor keeps the cut resistances of its first call in a session, so
# they are set ahead of it. Extraction rewrites the wires that it reads and
# loses the router's patches, so it is called only once the database has been
# written, and the session writes nothing after it.
proc extract_corners {stem} {
    set tech [ord::get_db_tech]
    dict for {layer ohms} $::cut_resistance {
        [$tech findLayer $layer] setResistance $ohms
    }
    dict for {corner rules} $::corner_rules {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $::rcx_rules_dir/rules.openrcx.sky130A.$rules.calibre
        write_spef ${stem}_$corner.spef
        read_spef -corner $corner ${stem}_$corner.spef
    }
}

# A pattern whose word CORNER stands for the sign-off corner name reads
# sign-off's own parasitics, and a stem reads the flow's.
proc read_corner_spefs {stem {pattern ""}} {
    dict for {corner name} $::signoff_corner {
        if {$pattern ne ""} {
            set path [string map [list CORNER $name] $pattern]
        } else {
            set path ${stem}_$corner.spef
        }
        if {![file exists $path]} { error "no parasitics for the $corner corner: $path" }
        read_spef -corner $corner $path
    }
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

proc count_violators {check corner} {
    sta::redirect_string_begin
    report_check_types $check -violators -scenes $corner
    return [regexp -all -line {VIOLATED} [sta::redirect_string_end]]
}

# One line a corner for the log, and the full checks in the report.
proc report_routed_timing {name label} {
    dict for {corner rules} $::corner_rules {
        utl::report [format "%s %-7s setup %7.3f ns  hold %7.3f ns  slew %3d  cap %3d" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min] \
            [count_violators -max_slew $corner] [count_violators -max_capacitance $corner]]
    }
    report_to $name {
        report_tns
        report_check_types -max_slew -max_capacitance -max_fanout -violators
        report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
        report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
    }
}
