# ==============================================================================
# views_check_lef.tcl : read the LEF abstract back in a fresh session
# ==============================================================================

set problems {}
proc problem {text} {
    lappend ::problems $text
    puts "views_check_lef: $text"
}

set edges {west east south north}
foreach edge $::env(EDGE_PINS) {
    if {$edge ni $edges} { error "EDGE_PINS: $edge is not one of $edges" }
}

# ------------------------------------------------------------------------------
# Die
# ------------------------------------------------------------------------------

set handle [open $::env(DEF) r]
set units 0
while {[gets $handle line] >= 0} {
    regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
    if {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} { break }
}
close $handle
if {![info exists points] || !$units} { error "$::env(DEF) has no DIEAREA or UNITS" }
if {![regexp {^\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*$} $points -> x0 y0 x1 y1]} {
    error "the die of $::env(DEF) is not a rectangle: $points"
}
set die_width  [expr {double($x1 - $x0) / $units}]
set die_height [expr {double($y1 - $y0) / $units}]

# ------------------------------------------------------------------------------
# Ports of the netlist
# ------------------------------------------------------------------------------

# The declarations follow the module header, so reading stops at the first
# wire or instance.
set handle [open $::env(NETLIST) r]
set header {}
set declared {}
set ports {}
set text ""
set done 0
while {!$done && [gets $handle line] >= 0} {
    append text " " [regsub {//.*$} $line ""]
    while {[set end [string first ";" $text]] >= 0} {
        set statement [string trim [string range $text 0 $end]]
        set text [string range $text [expr {$end + 1}] end]
        if {[regexp {^module\s+(\S+)\s*\((.*)\)\s*;$} $statement -> module names]} {
            if {$module ne $::env(DESIGN)} { error "$::env(NETLIST) holds the module $module, not $::env(DESIGN)" }
            set header [lmap name [split $names ,] { string trim $name }]
        } elseif {![llength $header]} {
            error "$::env(NETLIST) does not begin with a module header: [string range $statement 0 60]"
        } elseif {[regexp {^(input|output|inout)\s+(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(\S+)\s*;$} $statement -> direction left right name]} {
            if {$left eq ""} {
                dict set ports $name $direction
            } else {
                for {set bit [expr {min($left, $right)}]} {$bit <= max($left, $right)} {incr bit} {
                    dict set ports $name\[$bit\] $direction
                }
            }
            lappend declared $name
        } else {
            set done 1
            break
        }
    }
}
close $handle
if {![llength $declared] || [lsort $declared] ne [lsort $header]} {
    error "$::env(NETLIST): the header's ports and the declared ones differ"
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

utl::teeStringBegin
set failed [catch {
    read_lef $::env(TECH_LEF)
    read_lef $::env(LEF)
} message]
set text [utl::teeStringEnd]
if {$failed} { error "reading $::env(LEF): $message" }
if {[regexp -line {^\[(ERROR|WARNING) [^\]]*\].*$} $text line]} { error "reading $::env(LEF): $line" }

set library [lindex [[ord::get_db] getLibs] end]
set masters [$library getMasters]
if {[llength $masters] != 1 || [[lindex $masters 0] getName] ne $::env(DESIGN)} {
    error "$::env(LEF) holds [llength $masters] macros ([lmap master $masters {$master getName}]), not $::env(DESIGN) alone"
}
set master [lindex $masters 0]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width  [expr {double([$master getWidth]) / $dbu}]
set height [expr {double([$master getHeight]) / $dbu}]
if {[$master getType] ne "BLOCK"} { problem "the macro is of CLASS [$master getType], not BLOCK" }
if {$width != $die_width || $height != $die_height} {
    problem [format "SIZE %g BY %g is not the die's %g by %g um" $width $height $die_width $die_height]
}

# Signal pins
set supplies [list $::env(POWER) POWER $::env(GROUND) GROUND]
set pins 0
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[dict exists $supplies $name]} { continue }
    incr pins
    if {![dict exists $ports $name]} {
        problem "PIN $name is no port of the netlist"
        continue
    }
    set direction [string tolower [$mterm getIoType]]
    if {$direction ne [dict get $ports $name]} {
        problem "PIN $name has DIRECTION [string toupper $direction], the netlist's port is [dict get $ports $name]"
    }
    if {![llength [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]]} {
        problem "PIN $name has no shape"
    }
}
foreach name [dict keys $ports] {
    if {[$master findMTerm $name] eq "NULL"} { problem "no PIN $name for the netlist's port" }
}

# Supply pins
set reports {}
dict for {name use} $supplies {
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        problem "no PIN $name"
        continue
    }
    if {[$mterm getSigType] ne $use} { problem "PIN $name is USE [$mterm getSigType], not USE $use" }
    set boxes [concat {*}[lmap mpin [$mterm getMPins] {$mpin getGeometry}]]
    set layers [lsort -unique [lmap box $boxes {[$box getTechLayer] getName}]]
    if {![llength $boxes]} {
        problem "PIN $name has no shape"
        continue
    }
    if {$layers ne "met5"} { problem "PIN $name has shapes on $layers, not on met5 alone" }

    # Shapes reaching each die edge, and the gap left by the nearest one
    foreach edge $edges {
        set reaching 0
        set gap {}
        foreach box $boxes {
            switch $edge {
                west  { set inside [$box xMin] }
                east  { set inside [expr {[$master getWidth] - [$box xMax]}] }
                south { set inside [$box yMin] }
                north { set inside [expr {[$master getHeight] - [$box yMax]}] }
            }
            if {$inside <= 0} { incr reaching }
            lappend gap $inside
        }
        set gap [expr {max(0.0, double([tcl::mathfunc::min {*}$gap]) / $dbu)}]
        puts [format "views_check_lef: %-5s %-5s edge %3d of %3d shapes reach it, nearest %8.2f um inside" \
            $name $edge $reaching [llength $boxes] $gap]
        if {$edge in $::env(EDGE_PINS) && !$reaching} {
            problem "PIN $name reaches no $edge edge, its nearest shape ends [format %.2f $gap] um inside"
        }
    }
}

if {[llength $problems]} {
    error "$::env(LEF) fails [llength $problems] checks"
}
puts "views_check_lef: [file tail $::env(LEF)] $::env(DESIGN) [format %.2f $width] x [format %.2f $height] um as the die,\
    $pins signal pins as the netlist's ports, $::env(POWER) and $::env(GROUND) on met5"
