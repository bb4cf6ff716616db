# ==============================================================================
# opening_tracks.tcl : routing tracks across the SRAM row openings
# ==============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow settings.tcl]
source [file join $root_dir flow macro_groups.tcl]

proc stop {message} {
    puts "opening_tracks: FAIL $message"
    exit 1
}

if {![info exists ::env(INPUT)]} { stop "no INPUT given" }
if {![file exists $::env(INPUT)]} { stop "missing $::env(INPUT)" }
read_db $::env(INPUT)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]

# ------------------------------------------------------------------------------
# Layers and tracks
# ------------------------------------------------------------------------------

# A track is taken where a wire of minimum width on it would come closer than
# the layer's minimum spacing to a supply shape.
set layers {met2 met3 met4}
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} { stop "no layer $name" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { stop "no track grid on $name" }
    set direction [$layer getDirection]
    if {$direction eq "VERTICAL"} {
        set tracks($name) [lsort -integer -unique [$grid getGridX]]
    } elseif {$direction eq "HORIZONTAL"} {
        set tracks($name) [lsort -integer -unique [$grid getGridY]]
    } else {
        stop "$name has no preferred direction"
    }
    set vertical($name) [expr {$direction eq "VERTICAL"}]
    set clearance($name) [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    if {![llength $tracks($name)]} { stop "the track grid of $name is empty" }
}
foreach {name expected} {met2 1 met3 0 met4 1} {
    if {$vertical($name) != $expected} { stop "$name does not run in the direction that this table assumes" }
}

# ------------------------------------------------------------------------------
# Openings
# ------------------------------------------------------------------------------

lassign [sram_groups] staging_names ahead_names
set openings {}
foreach row {read-ahead staging} names [list $ahead_names $staging_names] {
    set boxes {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { stop "no instance $name" }
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set boxes [lsort -integer -index 0 $boxes]
    set y0 [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]
    set edges [list [$core xMin]]
    foreach box $boxes { lappend edges [lindex $box 0] [lindex $box 2] }
    lappend edges [$core xMax]
    set number 0
    foreach {x0 x1} $edges {
        if {$number == 0} {
            set label "west end"
        } elseif {$number == [llength $boxes]} {
            set label "east end"
        } else {
            set label "gap $number"
        }
        if {$x1 > $x0} { lappend openings [list $row $label $x0 $y0 $x1 $y1] }
        incr number
    }
}

# ------------------------------------------------------------------------------
# Supply shapes
# ------------------------------------------------------------------------------

set row_y0 [tcl::mathfunc::min {*}[lmap opening $openings { lindex $opening 3 }]]
set row_y1 [tcl::mathfunc::max {*}[lmap opening $openings { lindex $opening 5 }]]
foreach name $layers { set shapes($name) {} }
set straps {}
foreach net_name {VPWR VGND} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} { stop "no net $net_name" }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box yMax] < $row_y0 || [$box yMin] > $row_y1} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                lassign [$box getViaXY] x y
                foreach shape [$via getBoxes] {
                    set name [[$shape getTechLayer] getName]
                    if {$name in $layers} {
                        lappend shapes($name) [list [expr {[$shape xMin] + $x}] [expr {[$shape yMin] + $y}] \
                            [expr {[$shape xMax] + $x}] [expr {[$shape yMax] + $y}]]
                    }
                }
                continue
            }
            set name [[$box getTechLayer] getName]
            if {$name ni $layers} continue
            lappend shapes($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            if {$name eq "met4" && [$box getDY] > [$box getDX]} {
                lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Counts
# ------------------------------------------------------------------------------

# Tracks of a layer inside the opening, and those that a supply shape inside
# the opening blocks.
proc count_tracks {name x0 y0 x1 y1} {
    set clear $::clearance($name)
    if {$::vertical($name)} {
        set low $x0; set high $x1; set side_low 0; set side_high 2
    } else {
        set low $y0; set high $y1; set side_low 1; set side_high 3
    }
    set blocking {}
    foreach shape $::shapes($name) {
        lassign $shape sx0 sy0 sx1 sy1
        if {$sx1 <= $x0 || $sx0 >= $x1 || $sy1 <= $y0 || $sy0 >= $y1} continue
        lappend blocking [list [expr {[lindex $shape $side_low] - $clear}] [expr {[lindex $shape $side_high] + $clear}]]
    }
    set all 0
    set taken 0
    foreach track $::tracks($name) {
        if {$track <= $low || $track >= $high} continue
        incr all
        foreach span $blocking {
            if {$track > [lindex $span 0] && $track < [lindex $span 1]} { incr taken; break }
        }
    }
    return [list $all $taken]
}

puts [format "opening_tracks: %s" $::env(INPUT)]
puts [format "opening_tracks: clearance met2 %.3f um, met3 %.3f um, met4 %.3f um from a supply shape to a track" \
    [um $clearance(met2)] [um $clearance(met3)] [um $clearance(met4)]]
puts ""
puts [format "%-10s %-9s %9s %9s %7s | %-17s | %-11s | %-24s" "" "" "" "" "" \
    "met2, vertical" "met3, along" "met4, vertical"]
puts [format "%-10s %-9s %9s %9s %7s | %5s %5s %5s | %5s %5s | %5s %5s %5s %6s" \
    row opening x0 x1 width tracks taken free tracks taken tracks taken free straps]
set sums {}
foreach opening $openings {
    lassign $opening row label x0 y0 x1 y1
    set values {}
    foreach name $layers { lappend values {*}[count_tracks $name $x0 $y0 $x1 $y1] }
    lassign $values met2 met2_taken met3 met3_taken met4 met4_taken
    set count 0
    foreach strap $straps {
        set centre [expr {([lindex $strap 0] + [lindex $strap 2]) / 2}]
        if {$centre > $x0 && $centre < $x1 && [lindex $strap 1] <= $y0 && [lindex $strap 3] >= $y1} { incr count }
    }
    set met2_free [expr {$met2 - $met2_taken}]
    set met4_free [expr {$met4 - $met4_taken}]
    puts [format "%-10s %-9s %9.2f %9.2f %7.2f | %5d %5d %5d | %5d %5d | %5d %5d %5d %6d" \
        $row $label [um $x0] [um $x1] [um [expr {$x1 - $x0}]] $met2 $met2_taken $met2_free $met3 $met3_taken \
        $met4 $met4_taken $met4_free $count]
    set row_values [list [expr {$x1 - $x0}] $met2 $met2_taken $met3 $met3_taken $met4 $met4_taken $count $met2_free $met4_free]
    if {![dict exists $sums $row]} { dict set sums $row [lrepeat 10 0] }
    dict set sums $row [lmap sum [dict get $sums $row] value $row_values { expr {$sum + $value} }]
}
dict for {row values} $sums {
    lassign $values width met2 met2_taken met3 met3_taken met4 met4_taken count met2_free met4_free
    puts [format "%-10s %-9s %9s %9s %7.2f | %5d %5d %5d | %5d %5d | %5d %5d %5d %6d" \
        $row all "" "" [um $width] $met2 $met2_taken $met2_free $met3 $met3_taken $met4 $met4_taken $met4_free $count]
}
puts "opening_tracks: done"
