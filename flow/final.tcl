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

# The repair round's incremental routes move clock trunks that they were not
# asked to route: in run 18 they left clk_south_head_net open (sign-off's
# routing and parasitics checks; the ECO's router stopped on it with
# DRT-0206), as an ECO round had left clk_root_net. The nets under a
# non-default rule (the spine, the root and the south feed) are therefore
# routed again whole before fill.
set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set trunks [concat [trunk_nets] [access_nets]]
global_route -start_incremental
foreach net $trunks {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
route_detailed 6_trunks_drc.rpt
puts "final: [llength $trunks] nets under a non-default rule routed again: [join [lmap net $trunks { $net getName }]]"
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
