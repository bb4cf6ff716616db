# ==============================================================================
# views_spef.tcl : parasitics of one corner for the hand-off views
# ==============================================================================

# Extracted as sign-off extracts them: the kit's OpenRCX rules for the corner,
# and the via resistances that the kit documents set on the cut layers first,
# since the rules hold none and the database holds the flow's estimates.

set_thread_count $::env(NUM_THREADS)
read_db $::env(INPUT)

set tech [ord::get_db_tech]
foreach {name ohms} $::env(VIA_RES) {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} { error "no cut layer $name" }
    $layer setResistance $ohms
    puts "views_spef: $name [format %.2f $ohms] ohm per cut"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).tmp

# An extraction that found no routed net still writes a header.
set handle [open $::env(OUTPUT).tmp r]
set nets 0
while {[gets $handle line] >= 0} {
    if {[string match {\*D_NET *} $line]} { incr nets }
}
close $handle
if {$nets == 0} { error "no routed net in [file tail $::env(OUTPUT)]" }
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "views_spef: $::env(CORNER) $nets nets"
