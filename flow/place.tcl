# ==============================================================================
# place.tcl : electrical repair, setup repair and detailed placement
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
load_stage $::env(INPUT)

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set_dont_use {*probe* *lpflow* *dlygate* *clkdlybuf* *dlymetal*}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# One tie cell per load, placed beside it, so that no constant runs far.
repair_tie_fanout sky130_fd_sc_hd__conb_1/HI
repair_tie_fanout sky130_fd_sc_hd__conb_1/LO

estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
report_to 3_2_repair_design.txt {
    report_worst_slack -max
    report_tns
}

repair_timing -setup -setup_margin 0.0 -repair_tns 0 -max_passes 100

# Setup repair can leave slew and load faults on the buffers that it adds.
repair_design -slew_margin 10 -cap_margin 10

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------

# Tie cells and repair buffers join the supplies.
global_connect

estimate_parasitics -placement
report_to 3_place_timing.txt {
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 3
    report_design_area
}
write_worst_paths [file join $::env(REPORT_DIR) worst_paths.txt] 40
write_stage $::env(OUTPUT)
