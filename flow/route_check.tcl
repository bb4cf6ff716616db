# ==============================================================================
# route_check.tcl : every connected net has a wire
# ==============================================================================

# In run 25 the hold round's second clock pass made a gate feed before the
# incremental global route was opened, the router never saw its new net
# (clk_feed_1_net, from the feed to a clock gate), and the net was left with
# no wire. The flow's own timing read it as an ideal wire and passed; only
# sign-off's parasitics check found it. Each stage that routes on the routed
# database therefore ends by listing the nets with two or more pins and no
# wire, and stops if there is one.
proc unrouted_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        lappend found [$net getName]
    }
    return $found
}

proc require_routed {stage} {
    set found [unrouted_nets]
    if {[llength $found]} {
        error "$stage: [llength $found] connected nets have no wire: [join [lrange $found 0 19] {, }]"
    }
    utl::report "$stage: every connected net has a wire"
}
