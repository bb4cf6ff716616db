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

# ------------------------------------------------------------------------------
# Whole nets
# ------------------------------------------------------------------------------

# A net is whole when its wire joins all of its pins. Every wire shape, via
# and pin is a node, and two nodes are joined when their shapes touch on a
# layer. The pins that the wire leaves apart from the driver are returned.
proc open_pins {net} {
    set shapes {}
    set node 0
    if {[$net getWire] ne "NULL"} {
        set shapes [wire_rects [$net getWire]]
        set node [expr {[llength $shapes] ? [lindex $shapes end 0] : 0}]
    }

    set pins {}
    set driver ""
    foreach iterm [$net getITerms] {
        incr node
        dict set pins [$iterm getName] $node
        if {[$iterm isOutputSignal]} { set driver $node }
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            lappend shapes [list $node [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    foreach bterm [$net getBTerms] {
        incr node
        dict set pins [$bterm getName] $node
        if {[$bterm getIoType] eq "INPUT"} { set driver $node }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [list $node [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    for {set index 1} {$index <= $node} {incr index} { set parent($index) $index }
    set shapes [lsort -index 1 $shapes]
    set count [llength $shapes]
    for {set first 0} {$first < $count} {incr first} {
        lassign [lindex $shapes $first] node_a layer x0 y0 x1 y1
        for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
            lassign [lindex $shapes $second] node_b other u0 v0 u1 v1
            if {$other ne $layer} break
            if {$u0 > $x1 || $u1 < $x0 || $v0 > $y1 || $v1 < $y0} continue
            set root_a [find_root parent $node_a]
            set root_b [find_root parent $node_b]
            if {$root_a != $root_b} { set parent($root_a) $root_b }
        }
    }

    if {$driver eq ""} { set driver [lindex [dict values $pins] 0] }
    set open {}
    dict for {name pin} $pins {
        if {[find_root parent $pin] != [find_root parent $driver]} { lappend open $name }
    }
    return $open
}

proc find_root {array_name node} {
    upvar 1 $array_name parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Nets among those given whose wire leaves a pin apart, as name and pins.
proc open_nets {nets} {
    set found {}
    foreach net $nets {
        set open [open_pins $net]
        if {[llength $open]} { dict set found [$net getName] $open }
    }
    return $found
}
