# ==============================================================================
# views_check_lib.tcl : read a Liberty view back in a fresh session
# ==============================================================================

# The library must read without error and hold one cell of the design's name
# whose ports are the LEF abstract's pins, with timing arcs.
set lib $::env(LIB)
if {![file exists $lib] || [file size $lib] == 0} { error "$lib is missing or empty" }
utl::teeStringBegin
set failed [catch {read_liberty $lib} message]
set text [utl::teeStringEnd]
if {$failed} { error "reading $lib: $message" }
if {[regexp -line {^\[(ERROR|WARNING) [^\]]*\].*$} $text line]} { error "reading $lib: $line" }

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
set arcs [llength [$cell timing_arc_sets]]
if {$arcs == 0} { error "$lib has no timing arc" }
puts "views_check_lib: [file tail $lib] [llength $ports] ports, $arcs arc sets"
