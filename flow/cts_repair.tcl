# ==============================================================================
# cts_repair.tcl : setup and hold repair on the built tree
# ==============================================================================

# Port budgets follow the built tree, so the flag is set before the SDC is read.
set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_settings.tcl]
source [file join $flow_dir route_settings.tcl]
load_stage $::env(INPUT)
source [file join $flow_dir corner_rc.tcl]

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Probe cells have their output on met5 only, so repair must not take them
# as buffers. Delay cells serve hold repair only.
set delay_cells {*dlygate* *clkdlybuf* *dlymetal*}
set_dont_use {*probe* *lpflow*}
set_dont_use $delay_cells

# Repair reads parasitics from global routes, on which the tree was
# balanced, so that setup and hold see the skew that routing will give.
set_global_routing_layer_adjustment met1 $route_adjust_met1
set_global_routing_layer_adjustment met2 $route_adjust_met2
set_global_routing_layer_adjustment met3 $route_adjust_met3
set_global_routing_layer_adjustment met4 $route_adjust_met4
global_route -allow_congestion
estimate_parasitics -global_routing
report_to 4_2_before_repair.txt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 100

# Hold is repaired at every corner with 50 ps to spare, and setup may not
# fall below zero for it.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 0.05 -max_buffer_percent 10
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------

global_connect

estimate_parasitics -global_routing
report_to 4_cts_timing.txt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 3
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3
    report_design_area
}
write_worst_paths [file join $::env(REPORT_DIR) 4_cts_worst_paths.txt] 40
write_stage $::env(OUTPUT)
