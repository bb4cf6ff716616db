# ==============================================================================
# views_netlist.tcl : netlist view with supply ports and connections
# ==============================================================================

set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT)
write_verilog -include_pwr_gnd $::env(OUTPUT).tmp
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "views_netlist: [file tail $::env(OUTPUT)] [file size $::env(OUTPUT)] bytes"
