# ==============================================================================
# final.tcl : fill, final database, DEF and netlist
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir route_common.tcl]
load_stage $::env(INPUT)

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
