# ==============================================================================
# global_place.tcl : global placement
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
load_stage $::env(INPUT)

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_dont_use {*probe* *lpflow* *dlygate* *clkdlybuf* *dlymetal*}

# ------------------------------------------------------------------------------
# High-fanout nets
# ------------------------------------------------------------------------------

# The resets, the scan enable and wide enables reach thousands of pins, and
# the parasitic estimate of such a net stalled the repair after placement for
# over 20 minutes. They are split by fanout here, so that placement places the
# buffers too.
set_max_fanout 24 [current_design]
repair_design -pre_placement

# Every port that switches gets its own buffer, placed beside its pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# A tie cell beside some cells breaks npc.2, so it keeps one site clear.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Routing-driven placement spreads the cells where the router's estimate
# overflows. Without it, global routing left 198 overflows on met3 and met4
# in the central region west of its middle.
global_placement -density $place_density -routability_driven

# ------------------------------------------------------------------------------
# Read capture flops
# ------------------------------------------------------------------------------

# dout1 settles only half a period after the clock edge, so the flop behind
# each dout1 pin is moved to its pin, just inside the central region, and
# legalization finds it a site there. Placement alone pulled the staging flops
# 2.3 mm east to the AXI write data slice.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core_middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set offset [expr {round(($macro_halo + 4.0) * $dbu)}]
set moved 0
foreach sram [sram_instances] {
    set box [$sram getBBox]
    set north [expr {[$box yMin] > $core_middle}]
    foreach iterm [$sram getITerms] {
        if {![string match dout1* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set y [expr {$north ? [$box yMin] - $offset : [$box yMax] + $offset}]
        foreach load [[$iterm getNet] getITerms] {
            set flop [$load getInst]
            if {$flop eq $sram || ![string match sky130_fd_sc_hd__sdf* [[$flop getMaster] getName]]} continue
            $flop setLocation $x $y
            incr moved
        }
    }
}
puts "global_place: $moved read capture flops moved to their dout1 pins"

# Repair buffered six of these nets after their flops had moved (run 13).
# The flop sits beside its pin, so no later stage may buffer the net.
set held 0
foreach net [read_data_nets] {
    $net setDoNotTouch 1
    incr held
}
puts "global_place: $held read data nets held from repair"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

source [file join $flow_dir scan_chains.tcl]

# ------------------------------------------------------------------------------
# Reports and checkpoint
# ------------------------------------------------------------------------------

# Buffers added before placement join the supplies.
global_connect

estimate_parasitics -placement
report_to 3_1_place_gp_timing.txt {
    report_worst_slack -max
    report_tns
    report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3
}
write_stage $::env(OUTPUT)
