# ==============================================================================
# route_repair.tcl : ECO repair round on the routed database
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir route_common.tcl]
source [file join $flow_dir route_antennas.tcl]
load_stage $::env(INPUT)
set started [clock seconds]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The session has no global routes of its own: global_route leaves every net
# that has wires alone, and the routes that the router rebuilds from the
# stored guides miss pins of some nets. Repair builds its trees from those
# routes when its parasitics come from routing, and stops (RSZ-0074), and
# buffer removal stops on them too (GRT-0703). Placement estimates are
# therefore made first and then replaced by the extracted parasitics, so that
# repair estimates only the nets that it changes, by Steiner tree.
proc routed_parasitics {} {
    estimate_parasitics -placement
    if {[info exists ::env(REPAIR_SPEF)] && $::env(REPAIR_SPEF) ne ""} {
        read_corner_spefs "" $::env(REPAIR_SPEF)
    } else {
        read_corner_spefs [file rootname $::env(INPUT)]
    }
}
routed_parasitics
report_routed_timing 5_2_before_repair.txt before
utl::report "route_repair: [check_antennas] nets over the antenna ratio before repair"

# ------------------------------------------------------------------------------
# Read data nets
# ------------------------------------------------------------------------------

# dout1 settles half a period after the clock edge, and its wire to the
# capture flop is the whole path, so these nets are kept as routed.
set read_data_nets 0
foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        [$iterm getNet] setDoNotTouch 1
        incr read_data_nets
    }
}
utl::report "route_repair: $read_data_nets read data nets kept"

# Registers keep their size, since a register that changes size reroutes
# its clock net. They are held by their masters, not by dont_touch, which
# stops buffering in front of their pins (RSZ-3006).
set register_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master findMTerm CLK] ne "NULL" || [$master findMTerm GATE] ne "NULL" || [$master findMTerm GATE_N] ne "NULL"} {
            lappend register_masters [$master getName]
        }
    }
}
utl::report "route_repair: [llength $register_masters] register masters kept from sizing"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Each instance with its master, place and nets, to find what repair changed.
proc instance_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend nets [$net getName] }
        }
        dict set states [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $nets]
    }
    return $states
}

remove_fillers
set before [instance_states]

# Delay cells serve hold repair only.
set delay_cells {*dlygate4sd* *clkdlybuf4s*}
set_dont_use [concat {*probe* *lpflow* *dlymetal*} $delay_cells $register_masters]

# scan_in is held low in the func SDC, and repair skips a constant net, so it
# is freed for the repair to reach the long wires from the scan input buffers
# to the chain heads. The reports read it held, as sign-off does.
unset_case_analysis [get_ports {scan_in[*]}]

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10

# The resizer's wire model reads the slew of long routed nets 30 to 40% low
# (0.61 ns where extraction gives 1.0 on a 1.1 mm net), so repair_design
# passes them over. Each data net still over a limit by the extracted
# parasitics is repaired on its own, with its wire cut at every 600 um. The
# clock tree and the read data nets are left out.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set violators [sta::redirect_string_end]
set long_nets {}
foreach line [split $violators "\n"] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [sta::is_clock $pin]} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [[sta::sta_to_db_net $net] isDoNotTouch]} continue
    dict set long_nets [get_full_name $net] $net
}
dict for {name net} $long_nets {
    rsz::repair_net_cmd $net [sta::distance_ui_sta 600] 40 20
}
utl::report "route_repair: [dict size $long_nets] nets over a limit repaired one at a time"

repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100 -skip_buffer_removal
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 5 -skip_buffer_removal
set_case_analysis 0 [get_ports {scan_in[*]}]
report_routed_timing 5_2_repaired_estimate.txt estimate

# Only new and resized cells are legalized, so that their neighbours keep the
# wires they have.
set locked {}
dict for {name state} $before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[[$inst getMaster] getName] ne [lindex $state 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

set after [instance_states]
set counts {new 0 resized 0 moved 0 rewired 0}
set changed_nets {}
dict for {name state} $after {
    if {![dict exists $before $name]} {
        dict incr counts new
    } else {
        set old [dict get $before $name]
        if {$old eq $state} continue
        if {[lindex $old 0] ne [lindex $state 0]} {
            dict incr counts resized
        } elseif {[lrange $old 1 3] ne [lrange $state 1 3]} {
            dict incr counts moved
        } else {
            dict incr counts rewired
        }
        foreach net [lindex $old 4] { dict set changed_nets $net 1 }
    }
    foreach net [lindex $state 4] { dict set changed_nets $net 1 }
}
utl::report "route_repair: instances [join [lmap {kind count} $counts { format "%s %d" $kind $count }] {, }]"
foreach net [access_nets] { dict set changed_nets [$net getName] 1 }

set destroyed 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr destroyed
}
utl::report "route_repair: wires of $destroyed nets removed"
global_route -end_incremental
global_connect

# The router needs guides for every net that has lost its wires.
proc unguided_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL" || [$net getTermCount] < 2} continue
        if {[llength [$net getGuides]] == 0} { incr count }
    }
    return $count
}
set unguided [unguided_nets]
utl::report "route_repair: $unguided nets without wires or guides after the incremental route"
if {$unguided > 0} {
    global_route -allow_congestion
    utl::report "route_repair: [unguided_nets] nets without wires or guides after a global route of the unrouted nets"
}

foreach sram [sram_instances] {
    foreach iterm [$sram getITerms] {
        if {[string match dout1* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
    }
}

# ------------------------------------------------------------------------------
# Detailed route and antennas
# ------------------------------------------------------------------------------

# The clock trunks keep the wires of the routed stage: route_detailed holds
# them (flow/route_common.tcl), unless the round changed one.
#
# A round that changed no instance and removed no wire leaves the routes as
# they are, and the detailed route is skipped: it would read and write back
# the same wires. In run 47 the round changed nothing, its route held the
# five trunks, and the route of the first antenna round, which gave the
# trunk clk_south_r1_net a diode and routed it again, stopped the router
# (DRT-0053, "updateGCWorker cannot find frNet in DRWorker"). Without the
# skipped route the antenna round's route is the session's first.
set changed_count [expr {[dict get $counts new] + [dict get $counts resized] + [dict get $counts moved] + [dict get $counts rewired]}]
if {$changed_count == 0 && $destroyed == 0} {
    utl::report "route_repair: no instance changed and no wire removed, the detailed route is skipped"
} else {
    route_detailed 5_2_route_drc.rpt
}
set antennas [repair_routed_antennas 5 5_2_route_drc.rpt]
utl::report "route_repair: $antennas nets over the antenna ratio after repair"
report_to 5_2_antennas.txt {
    check_antennas -verbose
}

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

write_stage $::env(OUTPUT)
extract_corners [file rootname $::env(OUTPUT)]
report_routed_timing 5_2_route_repair.txt after
write_worst_paths [file join $::env(REPORT_DIR) 5_2_worst_paths.txt] 40
utl::report "route_repair: [expr {([clock seconds] - $started) / 60}] min"
