# ==============================================================================
# views_mode_sdc.tcl : constraints of one mode as the block's SDC view
# ==============================================================================

# The committed SDC of the mode is read on the final layout with every corner
# loaded and its parasitics, so that the port budgets' reference register is
# the one nearest the mean clock arrival at every corner, as the constraints
# choose it. write_sdc then gives the constraints with every name resolved,
# so the view needs neither the project's folders nor the sign-off helper.

set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
set corners {}
foreach {corner libs spef} $::env(CORNER_VIEWS) { lappend corners $corner }
define_corners {*}$corners
foreach {corner libs spef} $::env(CORNER_VIEWS) {
    foreach lib $libs { read_liberty -corner $corner $lib }
}
read_db $::env(INPUT)
foreach {corner libs spef} $::env(CORNER_VIEWS) { read_spef -corner $corner $spef }

set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set text [utl::teeStringEnd]
if {$failed} { error "reading $::env(SDC): $message" }
foreach line [split $text "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} { error "constraint matches nothing: $line" }
}
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }

write_sdc -no_timestamp $::env(OUTPUT).tmp
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "views_mode_sdc: [file tail $::env(OUTPUT)] from $::env(SDC)"
