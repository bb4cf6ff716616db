# ==============================================================================
# pin_table.tcl : pin and supply tables of the integration notes
# ==============================================================================

# Reads the pins and met5 supply pins of a database and writes them as RST
# tables between the markers of the integration notes (make pin-table):
#   .. BEGIN generated pin table
#   .. END generated pin table
# Side edges are listed from north to south and the south edge from west to
# east, in the order the pin script places them, each bus in bit order.

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# 1,503.14
proc um {value} {
    set text [format %.2f $value]
    regexp {^(-?\d+)(\.\d+)$} $text -> whole fraction
    while {[regsub {^(-?\d+)(\d{3})} $whole {\1,\2} whole]} {}
    return $whole$fraction
}

# An RST simple table, its columns as wide as their widest cell; alignment is
# a list of l or r.
proc rst_table {header alignment rows} {
    set widths [lmap cell $header { string length $cell }]
    foreach row $rows {
        set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [linsert $rows 0 $header] {
        set cells [lmap width $widths cell $row align $alignment {
            format [expr {$align eq "r" ? "%${width}s" : "%-${width}s"}] $cell
        }]
        lappend lines [string trimright [join $cells "  "]]
        if {[llength $lines] == 2} { lappend lines $rule }
    }
    lappend lines $rule ""
    return $lines
}

# ------------------------------------------------------------------------------
# Signal pins by edge
# ------------------------------------------------------------------------------

set pins {west {} east {} south {} north {}}
set supplies {}
foreach bterm [$block getBTerms] {
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} { dict set supplies [$bterm getName] $bpins; continue }
    if {[llength $bpins] != 1} { error "port [$bterm getName] has [llength $bpins] pins" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set size [format "%s x %s" [um [expr {double([$box getDX]) / $dbu}]] [um [expr {double([$box getDY]) / $dbu}]]]
    if {[$box xMin] == [$die xMin]} {
        dict lappend pins west [list [expr {-$y}] $y [$bterm getName] $layer $size]
    } elseif {[$box xMax] == [$die xMax]} {
        dict lappend pins east [list [expr {-$y}] $y [$bterm getName] $layer $size]
    } elseif {[$box yMin] == [$die yMin]} {
        dict lappend pins south [list $x $x [$bterm getName] $layer $size]
    } elseif {[$box yMax] == [$die yMax]} {
        dict lappend pins north [list $x $x [$bterm getName] $layer $size]
    } else {
        error "port [$bterm getName] is not on the die edge"
    }
}

# Rows: a bus in placement order, or a run of single ports.
set rows {}
set summary {}
set count 0
foreach edge {west east south north} {
    set placed [lsort -real -index 0 [dict get $pins $edge]]
    if {![llength $placed]} continue
    set row {}
    set previous ""
    set steps {}
    foreach pin $placed {
        lassign $pin key position name layer size
        incr count
        if {$previous ne ""} { lappend steps [format %.2f [expr {abs($position - $previous)}]] }
        set previous $position
        if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} { set kind bus } else { set kind single; set bus $name; set bit "" }
        # Single ports share a row while the word before their first
        # underscore is the same (sf0, axi, apb, scan).
        if {$kind eq "single"} { set bus [lindex [split $name _] 0] }
        if {[llength $row] && [dict get $row kind] eq $kind && [dict get $row bus] eq $bus} {
            dict lappend row names $name
            dict set row last $position
            dict set row to $bit
            dict incr row pins
        } else {
            if {[llength $row]} { lappend rows $row }
            set row [dict create edge $edge kind $kind bus $bus names [list $name] first $position last $position \
                from $bit to $bit pins 1 layer $layer]
        }
    }
    lappend rows $row
    # Pitches along the edge, most common first
    set pitches {}
    foreach step $steps { dict incr pitches $step }
    set pitches [lsort -stride 2 -index 1 -integer -decreasing $pitches]
    dict set summary $edge [list [llength $placed] [lindex $placed 0 3] [lindex $placed 0 4] \
        [lindex $pitches 0] [lindex $pitches 2] [lindex $placed 0 1] [lindex $placed end 1]]
}

set lines {}
lappend lines ".. BEGIN generated pin table"
lappend lines ""
lappend lines "Generated by \`\`scripts/pin_table.tcl\`\` from \`\`[file tail $::env(INPUT)]\`\` (\`\`make pin-table\`\`); do not"
lappend lines "edit. Coordinates are pin centres in um from the die's lower-left corner; the"
lappend lines "die is [um $die_w] x [um $die_h] um. West pins lie at x = 0, east pins at"
lappend lines "x = [um $die_w] and south pins at y = 0. Side edges run from north to south,"
lappend lines "the south edge from west to east."
lappend lines ""
set table {}
dict for {edge values} $summary {
    lassign $values number layer size pitch other first last
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    set pitch_text [um $pitch]
    if {$other ne ""} { set pitch_text "[um $pitch], [um $other]" }
    lappend table [list [string totitle $edge] $layer [string map {" " ""} $size] $number $pitch_text "$axis [um $first] to [um $last]"]
}
lappend lines {*}[rst_table {Edge Layer "Pin (um)" Pins "Pitch (um)" "Span along the edge (um)"} {l l l r l l} $table]

set table {}
foreach row $rows {
    set edge [dict get $row edge]
    set axis [expr {$edge in {west east} ? "y" : "x"}]
    if {[dict get $row kind] eq "bus"} {
        set label "``[dict get $row bus]\[[dict get $row from]:[dict get $row to]\]``"
    } else {
        set label [join [lmap name [dict get $row names] { string cat "``" $name "``" }] ", "]
    }
    if {[dict get $row pins] == 1} {
        set where "$axis [um [dict get $row first]]"
    } else {
        set where "$axis [um [dict get $row first]] to [um [dict get $row last]]"
    }
    lappend table [list [string totitle $edge] $label [dict get $row pins] $where]
}
lappend lines {*}[rst_table {Edge "Ports in placement order" Pins "First to last pin (um)"} {l l r l} $table]

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

set table {}
foreach net [lsort [dict keys $supplies]] {
    set ys {}
    set widths {}
    set xs {}
    set layers {}
    foreach bpin [dict get $supplies $net] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            lappend widths [format %.2f [expr {double([$box getDY]) / $dbu}]]
            lappend xs [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        }
    }
    # A strap's pin has a box along the whole strap and one at each die edge
    # that it reaches, so the straps are counted by centre line.
    set ys [lsort -real -unique $ys]
    set layers [lsort -unique $layers]
    set widths [lsort -unique $widths]
    if {[llength $layers] != 1 || [llength $widths] != 1} { error "$net pins on layers $layers, widths $widths" }
    set pitch [expr {([lindex $ys end] - [lindex $ys 0]) / ([llength $ys] - 1)}]
    lappend table [list $net $layers [llength $ys] [um $widths] [um $pitch] \
        "y [um [lindex $ys 0]] to [um [lindex $ys end]]" \
        "[um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]]"]
}
lappend lines {*}[rst_table {Net Layer Straps "Width (um)" "Pitch (um)" "Centre lines (um)" "Extent in x (um)"} {l l r l l l l} $table]
lappend lines ".. END generated pin table"

# ------------------------------------------------------------------------------
# Into the notes
# ------------------------------------------------------------------------------

set handle [open $::env(DOC) r]
set text [read $handle]
close $handle
set begin [string first ".. BEGIN generated pin table" $text]
set end [string first ".. END generated pin table" $text]
if {$begin < 0 || $end < $begin} { error "$::env(DOC) has no generated pin table markers" }
set end [expr {$end + [string length ".. END generated pin table"]}]
set text "[string range $text 0 [expr {$begin - 1}]][join $lines \n][string range $text $end end]"
set handle [open $::env(DOC).tmp w]
puts -nonewline $handle $text
close $handle
file rename -force $::env(DOC).tmp $::env(DOC)
puts "pin_table: $count pins in [llength $rows] rows and [dict size $supplies] supplies written to $::env(DOC)"
