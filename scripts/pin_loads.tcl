# ==============================================================================
# pin_loads.tcl : load of each input port at one corner
# ==============================================================================

set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(INPUT)
read_spef $::env(SPEF)

set scene [sta::cmd_scene]
proc femto {farad} { expr {$farad * 1e15} }

# Rows of the port table in the integration notes, each a list of port
# names without their bit index.
set rows {
    "sf<n>_rx_data"                               {sf*_rx_data}
    "sf<n>_rx_eop, sf<n>_rx_valid, sf<n>_tx_ready" {sf*_rx_eop sf*_rx_valid sf*_tx_ready}
    "axi_wready, axi_awready, axi_arready"         {axi_wready axi_awready axi_arready}
    "axi_bid, axi_bresp, axi_bvalid"               {axi_bid axi_bresp axi_bvalid}
    "axi_rdata"                                    {axi_rdata}
    "axi_rid, axi_rresp, axi_rlast, axi_rvalid"    {axi_rid axi_rresp axi_rlast axi_rvalid}
    "apb_sel, apb_enable, apb_write, apb_addr"     {apb_sel apb_enable apb_write apb_addr}
    "apb_wdata"                                    {apb_wdata}
    "clk"                                          {clk}
    "pclk"                                         {pclk}
    "rst_n"                                        {rst_n}
    "presetn"                                      {presetn}
    "scan_en, scan_mode"                           {scan_en scan_mode}
    "scan_in"                                      {scan_in}
}

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

set inputs {}
foreach object [get_ports -filter "direction == input"] { lappend inputs [list [get_full_name $object] $object] }

set measured {}
set unread {}
foreach input [lsort -dictionary -index 0 $inputs] {
    lassign $input port object
    set net [[[sta::get_port_pin $object] term] net]
    if {$net eq "NULL"} { error "input port $port drives no net" }
    set loads 0
    set iterator [$net pin_iterator]
    while {[$iterator has_next]} {
        set pin [$iterator next]
        if {![$pin is_top_level_port] && [$pin is_load]} { incr loads }
    }
    $iterator finish

    # Ports that the design leaves unread (apb_addr[1:0]) drive nothing.
    if {$loads == 0} { lappend unread $port; continue }
    set wire [femto [$net wire_capacitance $scene max]]
    if {$wire <= 0.0} { error "net of port $port has no parasitics from $::env(SPEF)" }

    set base [regsub {\[\d+\]$} $port ""]
    set row ""
    foreach {label patterns} $rows {
        foreach pattern $patterns { if {[string match $pattern $base]} { set row $label; break } }
        if {$row ne ""} break
    }
    if {$row eq ""} { error "input port $port is in no row of the table" }
    dict lappend measured $row [list $port $loads [femto [$net pin_capacitance $scene max]] $wire \
        [femto [$net capacitance $scene min]] [femto [$net capacitance $scene max]]]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set handle [open $::env(OUTPUT).tmp w]
puts $handle "# Input port loads at $::env(CORNER) in fF, on [file tail $::env(SPEF)] of $::env(INPUT)"
puts $handle [format "%-24s %5s %8s %8s %8s %8s" port loads pin wire least most]
set count 0
foreach {label patterns} $rows {
    if {![dict exists $measured $label]} { error "no input port in the row $label" }
    set members [dict get $measured $label]
    foreach member $members {
        puts $handle [format "%-24s %5d %8.2f %8.2f %8.2f %8.2f" {*}$member]
    }
    set pins  [lmap member $members { lindex $member 2 }]
    set loads [lmap member $members { lindex $member 5 }]
    puts [format "pin_loads: %-12s %-46s %3d ports  pins %6.2f to %6.2f fF  load %6.2f to %6.2f fF" \
        $::env(CORNER) $label [llength $members] \
        [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins] \
        [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
    incr count [llength $members]
}
close $handle
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "pin_loads: $::env(CORNER) $count input ports written to $::env(OUTPUT), unread: [join $unread {, }]"
