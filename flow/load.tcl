# ==============================================================================
# load.tcl : libraries, corners and constraint reading
# ==============================================================================

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir settings.tcl]
source [file join $flow_dir macro_groups.tcl]
set_thread_count $::env(NUM_THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set platform_dir $::env(PLATFORM_DIR)
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)

# Hold is repaired at the typical corner too, where the tree's spread can
# differ from both ends (run 13 missed hold by more at tt than at ff).
define_corners slow typical fast
read_liberty -corner slow    $::env(LIB_SLOW)
read_liberty -corner slow    $::env(SRAM_LIB)
read_liberty -corner typical $::env(LIB_TYPICAL)
read_liberty -corner typical $::env(SRAM_LIB)
read_liberty -corner fast    $::env(LIB_FAST)
read_liberty -corner fast    $::env(SRAM_LIB)

# ------------------------------------------------------------------------------
# Procedures
# ------------------------------------------------------------------------------

# Read an SDC and stop on any object that it names and the design lacks.
proc read_constraints {sdc} {
    utl::teeStringBegin
    set failed [catch {read_sdc $sdc} message]
    set text [utl::teeStringEnd]
    if {$failed} { error "reading $sdc: $message" }
    foreach line [split $text "\n"] {
        if {[regexp {not found|matches nothing|no .* matched} $line]} {
            error "constraint in $sdc matches nothing: $line"
        }
    }
}

# The flow leaves the scan controls free, so that repair buffers their nets
# like any other (it skips a constant net) and the shift paths are timed too.
# Sign-off holds them in each mode.
proc free_scan_controls {} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
}

# The platform's via resistances lie below the kit's (via3 0.38 against 3.41
# ohm per cut), which sign-off extracts with, so estimates take the kit's.
proc set_via_resistance {} {
    foreach {via ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
        set_layer_rc -via $via -resistance [expr {$ohms * 1e-3}]
    }
}

proc load_stage {database} {
    read_db $database
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_via_resistance
    read_constraints $::env(SDC_FUNC)
    free_scan_controls
}

proc write_stage {database} {
    write_db $database.tmp
    file rename -force $database.tmp $database
}

proc report_to {name script} {
    set path [file join $::env(REPORT_DIR) $name]
    utl::redirectFileBegin $path
    set failed [catch {uplevel 1 $script} message]
    utl::redirectFileEnd
    if {$failed} { error $message }
}

# Worst setup path to each of the worst endpoints, with its logic depth, for
# the RTL authors. Depth counts the cells between the launching and capturing
# registers, and buffers and inverters are counted apart. Reset recovery paths
# are left out.
proc write_worst_paths {path count} {
    set handle [open $path w]
    puts $handle [format "%-8s %-6s %-7s %-60s %s" slack_ns depth buffers startpoint endpoint]
    set written 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count [expr {$count * 20}] -endpoint_path_count 1 -sort_by_slack] {
        if {$written >= $count} break
        if {[$path_end check_role] in {recovery removal}} continue
        set pins [[$path_end path] pins]
        set end_pin [lindex $pins 0]
        set start_pin $end_pin
        set cells {}
        foreach pin $pins {
            set start_pin $pin
            if {[$pin is_top_level_port]} break
            set port [$pin liberty_port]
            if {$port ne "NULL" && [$pin is_load] && [$port name] in {CLK CLK_N clk0 clk1}} break
            lappend cells [get_full_name [$pin instance]]
        }
        set cells [lsort -unique $cells]
        set cells [lsearch -all -inline -not -exact $cells [get_full_name [$end_pin instance]]]
        if {![$start_pin is_top_level_port]} {
            set cells [lsearch -all -inline -not -exact $cells [get_full_name [$start_pin instance]]]
        }
        set buffers 0
        foreach cell $cells {
            if {[regexp {__(buf|inv|clkbuf|clkinv)_} [get_property [get_cells $cell] ref_name]]} { incr buffers }
        }
        puts $handle [format "%-8.3f %-6d %-7d %-60s %s" [sta::time_sta_ui [$path_end slack]] \
            [expr {[llength $cells] - $buffers}] $buffers [get_full_name $start_pin] [get_full_name $end_pin]]
        incr written
    }
    close $handle
}
