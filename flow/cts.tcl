# ==============================================================================
# cts.tcl : clock spine, balanced tree and leaves
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] load.tcl]
source [file join $flow_dir clock_settings.tcl]
load_stage $::env(INPUT)

set_routing_layers -signal $min_route_layer-$max_route_layer -clock $min_clock_layer-$max_route_layer
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc is_gate {inst} {
    return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

# ------------------------------------------------------------------------------
# Partitions
# ------------------------------------------------------------------------------

# An item is {iterm x y weight height}. The height counts the cells from the
# item's clock pin down to its registers: 0 for a register or SRAM pin, 2 for
# a gate with leaves below it and 3 for a gate with one more level.
proc item {iterm weight height} {
    set box [$iterm getBBox]
    return [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $weight $height]
}

proc weight_of {items} {
    set total 0
    foreach entry $items { incr total [lindex $entry 3] }
    return $total
}

# Split items into parts of equal weight, cutting the longer side each time.
proc bisect {items parts} {
    if {$parts <= 1 || [llength $items] <= 1} { return [list $items] }
    set xs [lmap entry $items { lindex $entry 1 }]
    set ys [lmap entry $items { lindex $entry 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set items [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    set first [expr {$parts / 2}]
    set share [expr {double([weight_of $items]) * $first / $parts}]
    set sum 0
    set cut 0
    foreach entry $items {
        if {$cut > 0 && $sum + [lindex $entry 3] / 2.0 > $share} break
        incr sum [lindex $entry 3]
        incr cut
    }
    if {$cut >= [llength $items]} { set cut [expr {[llength $items] - 1}] }
    return [concat [bisect [lrange $items 0 $cut-1] $first] [bisect [lrange $items $cut end] [expr {$parts - $first}]]]
}

# A child node stands where its parent's position, held inside the box of
# the child's sinks, puts it, so that every path from the tree's centre to a
# sink runs the shortest way. At the weighted centres, a quarter's centre lay
# 940 um west of the tree's centre with one of its sixteenths 475 um back
# east (run 28), and the tree stage read 4.28 ns at ss against 3.69 ns this
# way on the same placement (run 31).
proc nearest_point {x y items} {
    set xs [lmap entry $items { lindex $entry 1 }]
    set ys [lmap entry $items { lindex $entry 2 }]
    return [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
                 [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
}

proc centre {items} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach entry $items {
        lassign $entry iterm ix iy weight
        set x [expr {$x + $ix * $weight}]
        set y [expr {$y + $iy * $weight}]
        set total [expr {$total + $weight}]
    }
    return [list [expr {round($x / $total)}] [expr {round($y / $total)}]]
}

# Leaves whose registers lie far apart drove the clock pins at up to 451 ps
# at tt on routed wires (run 14: 225 of 937 leaves spanned more than 200 um,
# the widest 1.4 mm in the south band). A leaf is halved until the half
# perimeter of its registers' box is at most leaf_span.
proc span_of {items} {
    set xs [lmap entry $items { lindex $entry 1 }]
    set ys [lmap entry $items { lindex $entry 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc within_span {items} {
    if {[llength $items] <= 1 || [span_of $items] <= $::leaf_span * $::dbu} { return [list $items] }
    set groups {}
    foreach half [bisect $items 2] { lappend groups {*}[within_span $half] }
    return $groups
}

# Registers in groups of at most leaf_fanout, each within leaf_span
proc leaf_groups {registers} {
    set parts [expr {int(ceil(double([llength $registers]) / $::leaf_fanout))}]
    set groups {}
    foreach group [bisect $registers $parts] { lappend groups {*}[within_span $group] }
    return $groups
}

proc leaf_count {items} {
    set registers {}
    set count 0
    foreach entry $items {
        if {[[[[lindex $entry 0] getInst] getMaster] getName] eq $::sram_master} { incr count } else { lappend registers $entry }
    }
    if {[llength $registers]} { incr count [llength [leaf_groups $registers]] }
    return $count
}

proc within_leaf_limit {items} {
    if {[llength $items] <= 1 || [leaf_count $items] <= $::leaf_node_limit} { return [list $items] }
    set groups {}
    foreach half [bisect $items 2] { lappend groups {*}[within_leaf_limit $half] }
    return $groups
}

# Gates within gate_reach of the first of a group share its feed, in groups
# of at most gate_group_size.
proc gate_groups {gates} {
    set groups {}
    foreach entry [lsort -integer -index 1 $gates] {
        set placed 0
        for {set index 0} {$index < [llength $groups]} {incr index} {
            set first [lindex $groups $index 0]
            set distance [expr {abs([lindex $first 1] - [lindex $entry 1]) + abs([lindex $first 2] - [lindex $entry 2])}]
            if {$distance <= $::gate_reach * $::dbu && [llength [lindex $groups $index]] < $::gate_group_size} {
                lset groups $index [concat [lindex $groups $index] [list $entry]]
                set placed 1
                break
            }
        }
        if {!$placed} { lappend groups [list $entry] }
    }
    return $groups
}

# ------------------------------------------------------------------------------
# Buffers and repeaters
# ------------------------------------------------------------------------------

set clock_master [$db findMaster $tree_buffer]
set buffer_count 0

proc clock_buffer {name input x y} {
    set buffer [odb::dbInst_create [ord::get_db_block] $::clock_master $name]
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    $buffer setLocation [expr {round($x - [$::clock_master getWidth] / 2)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    incr ::buffer_count
    return $output
}

# Points spaced evenly along a path that runs first in y and then in x
proc path_points {x0 y0 x1 y1 count} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    set points {}
    for {set stage 1} {$stage <= $count} {incr stage} {
        set along [expr {$length * $stage / ($count + 1)}]
        if {$along <= abs($y1 - $y0)} {
            lappend points [list $x0 [expr {$y0 + ($y1 > $y0 ? $along : -$along)}]]
        } else {
            set rest [expr {$along - abs($y1 - $y0)}]
            lappend points [list [expr {$x0 + ($x1 > $x0 ? $rest : -$rest)}] $y1]
        }
    }
    return $points
}

proc repeaters_for {x0 y0 x1 y1 reach} {
    set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
    return [expr {max(0, int(ceil(double($length) / ($reach * $::dbu))) - 1)}]
}

proc repeated_wire {name net x0 y0 x1 y1 count} {
    set stage 1
    foreach point [path_points $x0 $y0 $x1 $y1 $count] {
        set net [clock_buffer ${name}_r$stage $net {*}$point]
        incr stage
    }
    return $net
}

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

# A net that reaches a node feeds one buffer there for each child, so that a
# buffer drives a single wire to its child. Every register lies the same
# number of cells below the root, so a gate joins the net of the level where
# its own height fits. Large gates are children of the centre, with a feed
# buffer shared by the gates within gate_reach. The leaves at the last level
# hold at most leaf_fanout registers around a buffer at their centre, and an
# SRAM clock pin is a leaf of its own.
proc grow {name input x y items fanouts} {
    set stages [expr {[llength $fanouts] + 1}]
    set rest {}
    set gates {}
    foreach entry $items {
        set height [lindex $entry 4]
        if {$height == $stages} {
            [lindex $entry 0] connect $input
        } elseif {$height == $stages - 1 && $height > 2} {
            lappend gates $entry
        } elseif {$height > $stages} {
            error "[[lindex $entry 0] getName] needs $height levels below $name, which has $stages"
        } else {
            lappend rest $entry
        }
    }

    set group 0
    foreach part [gate_groups $gates] {
        lassign [centre $part] child_x child_y
        set net [clock_buffer ${name}_g$group $input $x $y]
        set count [repeaters_for $x $y $child_x $child_y $::tree_reach]
        set net [repeated_wire ${name}_g$group $net $x $y $child_x $child_y $count]
        foreach entry $part { [lindex $entry 0] connect $net }
        incr group
    }
    if {![llength $rest]} return

    if {![llength $fanouts]} {
        set macro_pins {}
        set registers {}
        foreach entry $rest {
            if {[[[[lindex $entry 0] getInst] getMaster] getName] eq $::sram_master} {
                lappend macro_pins [list $entry]
            } else {
                lappend registers $entry
            }
        }
        set groups $macro_pins
        if {[llength $registers]} {
            set groups [concat [leaf_groups $registers] $macro_pins]
        }
        set leaf 0
        foreach group $groups {
            set net [clock_buffer ${name}_$leaf $input {*}[centre $group]]
            foreach entry $group { [lindex $entry 0] connect $net }
            incr leaf
        }
        return
    }

    # Above the leaves, a part is halved again while it needs more than
    # leaf_node_limit leaves, so that no node drives more leaves than that
    # where its registers lie sparse: nodes with 19 and more leaves over wide
    # regions set the latest sink at 4.19 ns at ss, 0.4 ns after the other
    # branches (second tree of run 18). The extra children cost only their
    # buffers' inputs at the parent.
    set groups [bisect $rest [lindex $fanouts 0]]
    if {[llength $fanouts] == 1} {
        set groups [concat {*}[lmap group $groups { within_leaf_limit $group }]]
    }

    set part 0
    foreach group $groups {
        if {![llength $group]} continue
        lassign [nearest_point $x $y $group] child_x child_y
        set net [clock_buffer ${name}_$part $input $x $y]
        set count [repeaters_for $x $y $child_x $child_y $::tree_reach]
        set net [repeated_wire ${name}_$part $net $x $y $child_x $child_y $count]
        grow ${name}_$part $net $child_x $child_y $group [lrange $fanouts 1 end]
        incr part
    }
}

# ------------------------------------------------------------------------------
# Sinks
# ------------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set registers {}
set gate_pins {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
        lappend gate_pins $iterm
    } elseif {[[$inst getMaster] getName] eq $sram_master} {
        lappend registers [item $iterm $macro_weight 0]
    } else {
        lappend registers [item $iterm 1 0]
    }
}
foreach iterm [$clock_net getITerms] { $iterm disconnect }

# ------------------------------------------------------------------------------
# Gates
# ------------------------------------------------------------------------------

# Each gate gets its own leaves, and one more level when its registers are
# too many for a single net or lie so far apart that they need more than
# gate_fanout leaves: a gate of 32 registers that drove ten leaves across the
# core set the latest sink at 5.26 ns at ss, against 3.8 ns elsewhere (first
# tree of run 18). All gates take the largest size.
set gates {}
set deep 0
set index 0
foreach iterm $gate_pins {
    set inst [$iterm getInst]
    set output [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach load [$output getITerms] {
        if {![$load isOutputSignal]} { lappend sinks [item $load 1 0] }
    }
    foreach entry $sinks { [lindex $entry 0] disconnect }
    $inst swapMaster [$db findMaster $gate_cell]
    lassign [centre $sinks] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    if {[llength $sinks] > $gate_leaf_limit || [llength [leaf_groups $sinks]] > $gate_fanout} {
        grow clk_gate_$index $output $x $y $sinks [list $gate_fanout]
        lappend gates [item $iterm [llength $sinks] 3]
        incr deep
    } else {
        grow clk_gate_$index $output $x $y $sinks {}
        lappend gates [item $iterm [llength $sinks] 2]
    }
    incr index
}

# ------------------------------------------------------------------------------
# Root and spine
# ------------------------------------------------------------------------------

# The flops below the read-ahead row form a tree of their own from the root,
# since a tree across the row would put nodes on the macros.
set south_edge [[$block getDieArea] yMax]
foreach inst [sram_instances] { set south_edge [expr {min($south_edge, [[$inst getBBox] yMin])}] }
set south {}
set central {}
foreach entry [concat $registers $gates] {
    if {[lindex $entry 2] < $south_edge} { lappend south $entry } else { lappend central $entry }
}

set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set site [[lindex [$block getRows] 0] getSite]
set root_y [expr {[[$block getCoreArea] yMin] + 2 * [$site getHeight]}]
set root_net [clock_buffer clk_root $clock_net $pin_x $root_y]

# One spine runs north from the root through the west row end and then east
# to the weighted centre of the central registers.
lassign [centre $central] centre_x centre_y
set spine_repeaters [repeaters_for $pin_x $root_y $centre_x $centre_y $spine_reach]
set spine_net [repeated_wire clk_spine $root_net $pin_x $root_y $centre_x $centre_y $spine_repeaters]
grow clk_tree $spine_net $centre_x $centre_y $central $central_fanouts

# The south tree takes the spine's repeaters and one for each level that it
# has fewer, the first beside the root so that the root drives only the
# spine's wire. Every register then lies the same number of cells below the
# root.
if {[llength $south]} {
    if {[llength $south_fanouts] > [llength $central_fanouts]} { error "the south tree is deeper than the central one" }
    lassign [centre $south] south_x south_y
    set south_repeaters [expr {$spine_repeaters + [llength $central_fanouts] - [llength $south_fanouts]}]
    set south_net [clock_buffer clk_south_head $root_net $pin_x $root_y]
    if {$south_repeaters > 1} {
        set south_net [repeated_wire clk_south $south_net $pin_x $root_y $south_x $south_y [expr {$south_repeaters - 1}]]
    }
    grow clk_south_tree $south_net $south_x $south_y $south $south_fanouts
}

puts [format "cts: %d registers and SRAM pins, %d gates (%d deep), %d south, centre at %.1f %.1f um, %d spine repeaters, %d clock buffers" \
    [llength $registers] [llength $gates] $deep [llength $south] [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}] \
    $spine_repeaters $buffer_count]

# Clock buffers take legal sites before the pclk tree is built around them.
detailed_placement

# ------------------------------------------------------------------------------
# pclk
# ------------------------------------------------------------------------------

clock_tree_synthesis \
    -clk_nets [[[$block findBTerm pclk] getNet] getName] \
    -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list $tree_buffers \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 80 \
    -apply_ndr none

# The session's parasitic estimate is left inconsistent by the tree builder
# (EST-0104 on the next estimate), so the tree is finished in a new session.
write_stage $::env(OUTPUT)
