# ==============================================================================
# views_model.tcl : Liberty timing model of the block, one mode and corner
# ==============================================================================

# One mode and corner a session: with several corners loaded, a model takes
# the slow corner's clock-to-output at the fast one too (signoff help
# closing). Only this corner's cell library and the SRAM's view are read, with
# this corner's parasitics and the mode's constraints without a driver on the
# clocks.

set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(INPUT)
read_spef $::env(SPEF)

# Port budgets count from the built tree's mean arrival (constraints/).
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(SDC)} message]
set text [utl::teeStringEnd]
if {$failed} { error "reading $::env(SDC): $message" }
foreach line [split $text "\n"] {
    if {[regexp {not found|matches nothing|no .* matched} $line]} { error "constraint matches nothing: $line" }
}
foreach clock [all_clocks] { if {![$clock is_virtual]} { set_propagated_clock $clock } }
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
# write_timing_model includes the source latency in the model.
set_clock_latency -source 0 [all_clocks]

# The clock ports must have no driver, or every arc carries its delay.
set written [file rootname $::env(REPORT)].sdc
write_sdc -no_timestamp $written
set handle [open $written r]
set constraints [read $handle]
close $handle
file delete $written
foreach clock [all_clocks] {
    foreach port [get_full_name [get_property $clock sources]] {
        if {[regexp "set_driving_cell\[^\n\]*get_ports \\{?[string map {[ \\[ ] \\]} $port]\\}?\\]" $constraints]} {
            error "the clock port $port has a driving cell"
        }
    }
}

# ------------------------------------------------------------------------------
# Clock arrival report
# ------------------------------------------------------------------------------

# The arrival of each clock at its registers (midway between early and late,
# as the port budgets count it) and at the SRAM clock pins, whose load comes
# from the SRAM's typical view at every corner.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros {*}[get_cells [$inst getName]] }
}
set report [open $::env(REPORT).tmp w]
puts $report "# Clock arrival in $::env(MODE) at $::env(CORNER), ns, on [file tail $::env(SPEF)] of $::env(INPUT)"
puts $report [format "%-6s %-10s %6s %8s %8s %8s" clock sinks count least mean most]
foreach clock [all_clocks] {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict size $pins]} { error "clock $name reaches no register" }
    set values {}
    dict for {pin corners} $pins { lappend values {*}[dict values $corners] }
    set mean [lindex [dict values $means] 0]
    puts $report [format "%-6s %-10s %6d %8.3f %8.3f %8.3f" $name registers [llength $values] \
        [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] [sta::time_sta_ui $mean] [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
    set values {}
    foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
        set vertex [lindex [$pin vertices] 0]
        dict for {found corners} [::clock_arrival::at_vertex $vertex rise] {
            if {$found eq $name} { lappend values {*}[dict values $corners] }
        }
    }
    if {[llength $values]} {
        set sum [tcl::mathop::+ {*}$values]
        puts $report [format "%-6s %-10s %6d %8.3f %8.3f %8.3f" $name sram_clock [llength $values] \
            [sta::time_sta_ui [tcl::mathfunc::min {*}$values]] [sta::time_sta_ui [expr {$sum / [llength $values]}]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$values]]]
    }
}
puts $report "# worst setup slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]], worst hold slack [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
close $report
file rename -force $::env(REPORT).tmp $::env(REPORT)

# ------------------------------------------------------------------------------
# Model
# ------------------------------------------------------------------------------

write_timing_model -library_name $::env(DESIGN)_$::env(MODE)_$::env(CORNER) -cell_name $::env(DESIGN) $::env(OUTPUT).tmp
file rename -force $::env(OUTPUT).tmp $::env(OUTPUT)
puts "views_model: $::env(MODE) $::env(CORNER) [file size $::env(OUTPUT)] bytes"
