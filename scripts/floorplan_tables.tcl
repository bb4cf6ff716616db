# ==============================================================================
# floorplan_tables.tcl : generated tables of the floorplan document
# ==============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow settings.tcl]
source [file join $root_dir flow macro_groups.tcl]

# ------------------------------------------------------------------------------
# Pins, database and table procs from the pin table script
# ------------------------------------------------------------------------------

# pin_table.tcl reads the database and leaves behind its pins by edge ($pins),
# its rows of ports ($rows) and its um and rst_table procs. Its own tables go
# into a scratch file, which is dropped.
set doc $::env(DOC)
set handle [file tempfile scratch pin_table.rst]
puts $handle ".. BEGIN generated pin table\n.. END generated pin table"
close $handle
set ::env(DOC) $scratch
source [file join $root_dir scripts pin_table.tcl]
file delete $scratch
set ::env(DOC) $doc
set pin_rows $rows
set pin_places $pins

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
proc microns {value} { expr {double($value) / $::dbu} }
proc whole {value} { regsub {\.\d+$} [um [expr {round($value)}]] "" }

set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set tables {}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set property [odb::dbDoubleProperty_find $block synth_cell_area]
if {$property eq "NULL"} { error "the database does not record the synthesized cell area" }
set synth_area [$property getValue]

set sram_area 0.0
set cell_area 0.0
set sram_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
        incr sram_count
    } elseif {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set formula [expr {($synth_area + $sram_area) / $utilization}]
set core_area [expr {$core_width * $core_height}]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

set table {}
lappend table [list "Standard-cell area, synthesized" "[whole $synth_area] um2"]
lappend table [list "SRAM area, $sram_count macros" "[whole $sram_area] um2"]
lappend table [list "Core area at [format %.0f [expr {100 * $utilization}]]%" "[whole $formula] um2"]
lappend table [list "Core, width x height" "[um $core_width] x [um $core_height] um"]
lappend table [list "Core area" [format "%s um2, %+.2f%% of the formula" [whole $core_area] [expr {100 * ($core_area / $formula - 1)}]]]
lappend table [list "Die, width x height" "[um $die_width] x [um $die_height] um"]
lappend table [list "Die aspect ratio" [format %.4f [expr {$die_width / $die_height}]]]
lappend table [list "Placed cells and SRAMs" [format "%.1f%% of the core" [expr {100 * ($cell_area + $sram_area) / $core_area}]]]
dict set tables outline [rst_table {Quantity Value} {l l} $table]

# ------------------------------------------------------------------------------
# Macro rows
# ------------------------------------------------------------------------------

lassign [sram_groups] staging_names ahead_names
proc by_x {names} {
    set keyed [lmap name $names { list [[[[ord::get_db_block] findInst $name] getBBox] xMin] $name }]
    return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

set table {}
set row_boxes {}
set columns {}
foreach row {Staging Read-ahead} names [list [by_x $staging_names] [by_x $ahead_names]] {
    set bottoms {}
    set xs {}
    foreach name $names {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        set pin [$inst findITerm {dout1[0]}]
        if {$pin eq "NULL"} { error "$name has no pin dout1\[0\]" }
        set pin_box [$pin getBBox]
        if {[$pin_box yMin] == [$box yMin]} {
            set edge south
        } elseif {[$pin_box yMax] == [$box yMax]} {
            set edge north
        } else {
            error "dout1\[0\] of $name is on neither the north nor the south edge"
        }
        lappend table [list $row "``$name``" [$inst getOrient] [um [microns [$box xMin]]] [um [microns [$box yMin]]] $edge]
        lappend bottoms [$box yMin]
        lappend xs [$box xMin]
    }
    if {[llength [lsort -unique $bottoms]] != 1} { error "the $row row's macros stand at different heights" }
    dict set row_boxes $row [list [microns [$box yMin]] [microns [$box yMax]]]
    lappend columns $xs
}
if {[lindex $columns 0] ne [lindex $columns 1]} { error "the two rows' macros stand in different columns" }
dict set tables macros [rst_table {Row Instance Orientation "x (um)" "y (um)" "``dout1`` edge"} {l l l r r l} $table]

# ------------------------------------------------------------------------------
# Regions, row ends and gaps
# ------------------------------------------------------------------------------

lassign [dict get $row_boxes Staging] staging_y0 staging_y1
lassign [dict get $row_boxes Read-ahead] ahead_y0 ahead_y1
set sram_width [microns [[[$block findInst [lindex $staging_names 0]] getMaster] getWidth]]
set macro_x [lmap x [lindex $columns 0] { microns $x }]

# Openings of both rows, west to east: label, west edge, east edge
set openings [list [list "West row end" $core_x0 [lindex $macro_x 0]]]
for {set column 1} {$column < [llength $macro_x]} {incr column} {
    lappend openings [list "Gap, macros [expr {$column - 1}] and $column" \
        [expr {[lindex $macro_x [expr {$column - 1}]] + $sram_width}] [lindex $macro_x $column]]
}
lappend openings [list "East row end" [expr {[lindex $macro_x end] + $sram_width}] $core_x1]

set table {}
foreach {label low high} [list "North band" $staging_y1 $core_y1 "Staging row" $staging_y0 $staging_y1 \
        "Central region" $ahead_y1 $staging_y0 "Read-ahead row" $ahead_y0 $ahead_y1 "South band" $core_y0 $ahead_y0] {
    lappend table [list $label "y [um $low] to [um $high]" "[um [expr {$high - $low}]] high"]
}
foreach opening $openings {
    lassign $opening label low high
    lappend table [list $label "x [um $low] to [um $high]" "[um [expr {$high - $low}]] wide"]
}
dict set tables regions [rst_table {Region "Extent (um)" "Size (um)"} {l l l} $table]

# ------------------------------------------------------------------------------
# Pins by edge
# ------------------------------------------------------------------------------

proc pin_label {row} {
    if {[dict get $row kind] eq "bus"} {
        return "``[dict get $row bus]\[[dict get $row from]:[dict get $row to]\]``"
    }
    return [join [lmap name [dict get $row names] { string cat "``" $name "``" }] ", "]
}

# A run of groups that repeats for ports 0, 1, 2 ... (sf0 to sf3) is written
# once, with <n> in place of the port number.
proc compact_order {labels} {
    set masked [lmap label $labels { regsub -all {``([a-z]+)\d+_} $label {``\1<n>_} }]
    set numbers [lmap label $labels { expr {[regexp {``[a-z]+(\d+)_} $label -> number] ? $number : ""} }]
    set count [llength $labels]
    for {set period 1} {$period < $count} {incr period} {
        if {$count % $period} continue
        set repeats 1
        for {set index 0} {$index < $count} {incr index} {
            if {[lindex $masked $index] ne [lindex $masked [expr {$index % $period}]] ||
                [lindex $numbers $index] ne [expr {$index / $period}]} { set repeats 0; break }
        }
        if {$repeats} {
            return "for n = 0 to [expr {$count / $period - 1}]: [join [lrange $masked 0 [expr {$period - 1}]] {, }]"
        }
    }
    return [join $labels ", "]
}

proc wrap {text width} {
    set lines {}
    set line ""
    foreach word [split $text " "] {
        if {$line ne "" && [string length "$line $word"] > $width} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    lappend lines $line
    return $lines
}

proc most_common {steps} {
    set counts {}
    foreach step $steps { dict incr counts [format %.2f $step] }
    return [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

# Each edge is cut into runs of pins where the step jumps to more than four
# times its usual pitch (the two AXI groups of the east edge).
set table {}
set pin_count 0
foreach edge {west east south north} {
    set placed [lsort -real -index 0 [dict get $pin_places $edge]]
    if {![llength $placed]} { lappend table [list [string totitle $edge] -- none 0 -- --]; continue }
    set steps {}
    foreach previous [lrange $placed 0 end-1] next [lrange $placed 1 end] {
        lappend steps [expr {abs([lindex $next 1] - [lindex $previous 1])}]
    }
    set limit [expr {4 * [most_common $steps]}]
    set runs {}
    set run [list [lindex $placed 0]]
    foreach pin [lrange $placed 1 end] step $steps {
        if {$step > $limit} { lappend runs $run; set run {} }
        lappend run $pin
    }
    lappend runs $run

    set axis [expr {$edge in {west east} ? "y" : "x"}]
    foreach run $runs {
        set positions [lmap pin $run { lindex $pin 1 }]
        set low  [tcl::mathfunc::min {*}$positions]
        set high [tcl::mathfunc::max {*}$positions]
        set run_steps {}
        foreach previous [lrange $positions 0 end-1] next [lrange $positions 1 end] { lappend run_steps [expr {abs($next - $previous)}] }
        set pitch --
        if {[llength $run_steps]} { set pitch [um [most_common $run_steps]] }
        set labels {}
        set grouped 0
        foreach row $pin_rows {
            if {[dict get $row edge] ne $edge || [dict get $row first] < $low - 1e-6 || [dict get $row first] > $high + 1e-6} continue
            lappend labels [pin_label $row]
            incr grouped [dict get $row pins]
        }
        if {$grouped != [llength $run]} { error "$edge edge: [llength $run] pins in a run, $grouped in its rows" }
        incr pin_count [llength $run]
        set text [wrap [compact_order $labels] 54]
        lappend table [list [string totitle $edge] [lindex $run 0 3] [lindex $text 0] [llength $run] $pitch \
            "$axis [um $low] to [um $high]"]
        foreach line [lrange $text 1 end] { lappend table [list "" "" $line "" "" ""] }
    }
}
dict set tables pins [rst_table {Edge Layer Order Pins "Pitch (um)" "Span (um)"} {l l l r r l} $table]

# ------------------------------------------------------------------------------
# Row openings
# ------------------------------------------------------------------------------

proc track_xs {layer} {
    foreach grid [[ord::get_db_block] getTrackGrids] {
        if {[[$grid getTechLayer] getName] eq $layer} { return [lmap x [$grid getGridX] { microns $x }] }
    }
    error "no track grid on $layer"
}
set met2_xs [track_xs met2]
set met4_xs [track_xs met4]
set met4 [[ord::get_db_tech] findLayer met4]

# A met4 track is blocked by a strap when a minimum-width wire on it would
# come closer to the strap than the minimum spacing.
set clearance [expr {[microns [$met4 getSpacing]] + [microns [$met4 getWidth]] / 2}]
set straps {}
foreach net_name {VPWR VGND} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia] || [[$wire getTechLayer] getName] ne "met4"} continue
            lappend straps [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
        }
    }
}

# A net crosses a row when it has pins on both sides of the row's inner edge.
# A pin counts on the outer side only when it lies wholly beyond that edge,
# so that dout1 pins on the edge do not count. The net goes to the opening
# nearest the mean x of its outer pins.
proc nearest_opening {x openings} {
    set best 0
    set best_distance Inf
    set index 0
    foreach opening $openings {
        lassign $opening label low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0.0)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
        incr index
    }
    return $best
}

set crossings {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach iterm [$net getITerms] { lappend boxes [$iterm getBBox] }
    foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
    foreach row {Staging Read-ahead} {
        set outer_x {}
        set inner 0
        foreach box $boxes {
            set beyond [expr {$row eq "Staging" ? [microns [$box yMin]] > $staging_y0 : [microns [$box yMax]] < $ahead_y1}]
            if {$beyond} { lappend outer_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]] } else { incr inner }
        }
        if {![llength $outer_x] || !$inner} continue
        set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$outer_x]] / [llength $outer_x]}]
        dict incr crossings [list $row [nearest_opening $mean $openings]]
    }
}

set table {}
set totals {0 0 0 0 0 0 0}
set index 0
foreach opening $openings {
    lassign $opening label low high
    set met2_tracks [llength [lmap x $met2_xs { if {$x > $low && $x < $high} { set x } else continue }]]
    set met4_tracks [lmap x $met4_xs { if {$x > $low && $x < $high} { set x } else continue }]
    set counts {}
    foreach row {Staging Read-ahead} {
        lassign [dict get $row_boxes $row] row_y0 row_y1
        set inside [lmap strap $straps {
            lassign $strap x0 y0 x1 y1
            if {$x0 >= $low && $x1 <= $high && $y0 <= $row_y0 && $y1 >= $row_y1} { set strap } else continue
        }]
        lappend counts [llength $inside]
    }
    if {[lindex $counts 0] != [lindex $counts 1]} { error "$label: [lindex $counts 0] straps in the staging row, [lindex $counts 1] in the read-ahead row" }
    set free 0
    foreach x $met4_tracks {
        set blocked 0
        foreach strap $inside {
            if {$x > [lindex $strap 0] - $clearance && $x < [lindex $strap 2] + $clearance} { set blocked 1; break }
        }
        if {!$blocked} { incr free }
    }
    set free [expr {$free + $met2_tracks}]
    set nets {}
    foreach row {Staging Read-ahead} {
        lappend nets [expr {[dict exists $crossings [list $row $index]] ? [dict get $crossings [list $row $index]] : 0}]
    }
    set values [list [expr {$high - $low}] $met2_tracks [llength $met4_tracks] [llength $inside] $free {*}$nets]
    set totals [lmap total $totals value $values { expr {$total + $value} }]
    lappend table [list $label [um [lindex $values 0]] {*}[lrange $values 1 end]]
    incr index
}
lappend table [list "All openings" [um [lindex $totals 0]] {*}[lmap value [lrange $totals 1 end] { whole $value }]]
dict set tables openings [rst_table {Opening "Width (um)" met2 met4 Straps Free Staging Read-ahead} {l r r r r r r r} $table]

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Straps and rails by layer, kind and net; met2 and met3 carry only the pads
# of the via stacks (DRCFILL).
set shapes {}
foreach net_name {VGND VPWR} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [[$wire getTechLayer] getName]
            set kind [$wire getWireShapeType]
            if {$kind ni {STRIPE FOLLOWPIN DRCFILL}} { error "$net_name has a $kind shape on $layer" }
            dict lappend shapes [list [[$wire getTechLayer] getRoutingLevel] $layer $kind $net_name] \
                [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
    }
}

set table {}
foreach key [lsort -index 0 -integer [lsort -index 3 [dict keys $shapes]]] {
    lassign $key level layer kind net_name
    set boxes [dict get $shapes $key]
    if {$kind eq "DRCFILL"} {
        lappend table [list $layer $net_name "via pads" -- -- -- [llength $boxes] --]
        continue
    }
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set vertical [expr {$y1 - $y0 > $x1 - $x0}]
    set centres {}
    set widths {}
    set along {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$vertical} {
            lappend centres [format %.3f [microns [expr {($x0 + $x1) / 2.0}]]]
            lappend widths [um [microns [expr {$x1 - $x0}]]]
            lappend along [microns $y0] [microns $y1]
        } else {
            lappend centres [format %.3f [microns [expr {($y0 + $y1) / 2.0}]]]
            lappend widths [um [microns [expr {$y1 - $y0}]]]
            lappend along [microns $x0] [microns $x1]
        }
    }
    set widths [lsort -unique $widths]
    if {[llength $widths] != 1} { error "$net_name $kind on $layer has widths $widths" }
    set centres [lsort -real -unique $centres]
    set steps {}
    foreach previous [lrange $centres 0 end-1] next [lrange $centres 1 end] { lappend steps [expr {$next - $previous}] }
    set pitch --
    if {[llength $steps]} { set pitch [um [most_common $steps]] }
    set origin [expr {$vertical ? $core_x0 : $core_y0}]
    set axis [expr {$vertical ? "y" : "x"}]
    lappend table [list $layer $net_name [expr {$kind eq "FOLLOWPIN" ? "rails" : "straps"}] $widths $pitch \
        [um [expr {[lindex $centres 0] - $origin}]] [llength $centres] \
        "$axis [um [tcl::mathfunc::min {*}$along]] to [um [tcl::mathfunc::max {*}$along]]"]
}
dict set tables grid [rst_table {Layer Net Kind "Width (um)" "Pitch (um)" "Offset from core (um)" Lines "Extent (um)"} \
    {l l l r r r r l} $table]

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

set handle [open $::env(CHAINS) r]
set report [split [read $handle] \n]
close $handle
if {![regexp {^chain\s+clock\s+flops\s+scan_in\s+scan_out} [lindex $report 0]]} {
    error "$::env(CHAINS) does not start with the chain summary"
}
set table {}
set chained 0
foreach line [lrange $report 1 end] {
    if {[string trim $line] eq ""} break
    if {![regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> chain clock flops input output]} {
        error "$::env(CHAINS): unread line '$line'"
    }
    foreach port [list $input $output] {
        if {[$block findBTerm $port] eq "NULL"} { error "chain $chain: no port $port in the database" }
    }
    lappend table [list $chain $clock [whole $flops] "``$input``" "``$output``"]
    incr chained $flops
}
if {![llength $table]} { error "$::env(CHAINS) lists no chain" }

# The report is written at global placement, so it must still agree with the
# scan flops of this database.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[regexp {^sky130_fd_sc_hd__s(df|edf)} [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$chained != $scan_flops} { error "$::env(CHAINS) chains $chained flops, the database has $scan_flops scan flops" }
dict set tables chains [rst_table {Chain Clock Flops Input Output} {r l r l l} $table]

# ------------------------------------------------------------------------------
# Into the document
# ------------------------------------------------------------------------------

set handle [open $doc r]
set text [read $handle]
close $handle
dict for {name lines} $tables {
    set begin_marker ".. BEGIN generated floorplan table: $name"
    set end_marker ".. END generated floorplan table: $name"
    set begin [string first $begin_marker $text]
    set end [string first $end_marker $text]
    if {$begin < 0 || $end < $begin} { error "$doc has no markers for the $name table" }
    set block_text [join [list $begin_marker "" \
        ".. Written by scripts/floorplan_tables.tcl from [file tail $::env(INPUT)] (make floorplan-tables); do not edit." \
        "" {*}$lines $end_marker] \n]
    set text "[string range $text 0 [expr {$begin - 1}]]$block_text[string range $text [expr {$end + [string length $end_marker]}] end]"
}
set handle [open $doc.tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $doc.tmp $doc
puts [format "floorplan_tables: %d tables written to %s: core %s x %s um, %d SRAMs, %d pins, %d chains of %d flops" \
    [dict size $tables] $doc [um $core_width] [um $core_height] $sram_count $pin_count [llength $table] $chained]
