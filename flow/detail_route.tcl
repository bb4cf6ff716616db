# ==============================================================================
# detail_route.tcl : detailed routing on met1 to met4
# ==============================================================================

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir route_common.tcl]
load_stage $::env(INPUT)

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use {*probe* *lpflow*}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

route_detailed 5_route_drc.rpt

# ------------------------------------------------------------------------------
# Checkpoint and reports
# ------------------------------------------------------------------------------

# Antennas are repaired in the next stage, after its own route of the
# repaired nets.
report_to 5_route_antennas.txt {
    check_antennas -verbose
}
write_stage $::env(OUTPUT)

extract_corners [file rootname $::env(OUTPUT)]
report_routed_timing 5_route_timing.txt routed
