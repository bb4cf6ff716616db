# ==============================================================================
# final.tcl : fill, final database, DEF and netlist
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir route_common.tcl]
source [file join $flow_dir route_check.tcl]
load_stage $::env(INPUT)

# ------------------------------------------------------------------------------
# Clock trunks
# ------------------------------------------------------------------------------

# In run 18 the repair round's detailed route left clk_south_head_net open
# at its driver, a net that it had not been asked to route: the router rips
# up trunks that it reads at the wrong width (flow/route_common.tcl). A trunk
# whose wire joins its pins is therefore kept as it is. Only an open trunk,
# or a net listed by an earlier run of the stage, is routed again, with
# every other wire held. The ECO's database has no guides for its routed
# nets, so such a net is routed globally first.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set open [open_nets [trunk_nets]]
set again [concat [lmap name [dict keys $open] { [ord::get_db_block] findNet $name }] [access_nets]]
if {[llength $again]} {
    puts "final: open trunks: $open"
    global_route -start_incremental
    foreach net $again {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental -allow_congestion
    set unguided 0
    foreach net $again {
        if {![llength [$net getGuides]]} { incr unguided }
    }
    if {$unguided} { global_route -allow_congestion }
    route_detailed 6_trunks_drc.rpt [[ord::get_db_block] getNets]
    puts "final: [llength $again] nets routed again: [join [lmap net $again { $net getName }]]"
    set open [open_nets [trunk_nets]]
    if {[dict size $open]} { error "final: clock trunks still open: $open" }
}
utl::report "final: [llength [trunk_nets]] clock trunks whole, [llength $again] nets routed again"
utl::report "final: [check_antennas] nets over the antenna ratio"
require_routed final

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set stem [file rootname $::env(OUTPUT)]
write_def $stem.def
write_verilog $stem.v
write_stage $::env(OUTPUT)

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract_corners $stem
report_routed_timing 6_final_timing.txt final
report_to 6_final_area.txt {
    report_design_area
}
