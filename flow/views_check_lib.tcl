# ==============================================================================
# views_check_lib.tcl : read a Liberty view back in a fresh session
# ==============================================================================

# The library must read without error and hold one cell of the design's name
# whose ports are the LEF abstract's pins, with timing arcs. The file and the
# library are named by design, mode and corner, so that views of two modes
# cannot be mistaken for each other.
set lib $::env(LIB)
set library_name $::env(DESIGN)_$::env(MODE)_$::env(CORNER)
if {![file exists $lib] || [file size $lib] == 0} { error "$lib is missing or empty" }
if {[file tail $lib] ne "$library_name.lib"} { error "$lib is not named $library_name.lib" }
utl::teeStringBegin
set failed [catch {read_liberty $lib} message]
set text [utl::teeStringEnd]
if {$failed} { error "reading $lib: $message" }
if {[regexp -line {^\[(ERROR|WARNING) [^\]]*\].*$} $text line]} { error "reading $lib: $line" }

set libraries [get_libs *]
if {[llength $libraries] != 1 || [get_name [lindex $libraries 0]] ne $library_name} {
    error "$lib holds the library [get_name [lindex $libraries 0]], not $library_name"
}
set cells [get_lib_cells -quiet */$::env(DESIGN)]
if {[llength $cells] != 1} { error "$lib holds [llength $cells] cells named $::env(DESIGN)" }
set cell [lindex $cells 0]

set ports {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} { lappend ports [get_name [$members next]] }
        $members finish
    } else {
        lappend ports [get_name $port]
    }
}
$iterator finish

# Pins of the abstract. write_timing_model gives the supplies as plain pins
# without arcs, so they are counted on both sides.
set handle [open $::env(LEF) r]
set pins {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} { lappend pins $pin }
}
close $handle
if {![llength $pins]} { error "$::env(LEF) has no pin" }

set missing [lmap name $pins { expr {$name in $ports ? [continue] : $name} }]
set extra   [lmap name $ports { expr {$name in $pins ? [continue] : $name} }]
if {[llength $missing] || [llength $extra]} {
    error "$lib: [llength $missing] LEF pins missing ([lrange $missing 0 4]), [llength $extra] ports not in the LEF ([lrange $extra 0 4])"
}
set arc_sets [$cell timing_arc_sets]
if {![llength $arc_sets]} { error "$lib has no timing arc" }

# The ports that the mode constrains must carry arcs.
set timed [lsort -unique [lmap arc_set $arc_sets { get_name [$arc_set to] }]]
set required 0
foreach pattern $::env(ARC_PORTS) {
    set matching [lsearch -all -inline -glob $ports $pattern]
    if {![llength $matching]} { error "ARC_PORTS: $pattern matches no port of $lib" }
    set untimed [lmap port $matching { expr {$port in $timed ? [continue] : $port} }]
    if {[llength $untimed]} { error "$lib: no timing arc to [llength $untimed] ports of $pattern ([lrange $untimed 0 4])" }
    incr required [llength $matching]
}
puts "views_check_lib: [file tail $lib] [llength $ports] ports, [llength $arc_sets] arc sets,\
    $required ports of $::env(ARC_PORTS) timed"
