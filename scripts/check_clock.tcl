# ==============================================================================
# check_clock.tcl : clock insertion delay, skew and slew by corner
# ==============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow settings.tcl]
source [file join $root_dir flow clock_settings.tcl]

set failures 0
proc fail {message} {
    puts "check_clock: FAIL $::corner $::mode: $message"
    incr ::failures
}
proc stop {message} {
    puts "check_clock: FAIL $::corner $::mode: $message"
    exit 1
}

foreach name {INPUT CORNER MODE PLATFORM_DIR SRAM_LEF SRAM_LIB REPORT_DIR} {
    if {![info exists ::env($name)]} { puts "check_clock: FAIL no $name given"; exit 1 }
}
set corner $::env(CORNER)
set mode   $::env(MODE)
set database $::env(INPUT)
if {[info exists ::env(NUM_THREADS)]} { set_thread_count $::env(NUM_THREADS) }

set sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : [file join $root_dir constraints rmap_target_$mode.sdc]}]
set liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach path [list $database $sdc $liberty $::env(SRAM_LEF) $::env(SRAM_LIB)] {
    if {![file exists $path]} { stop "missing $path" }
}

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)
read_liberty $liberty
read_liberty $::env(SRAM_LIB)
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
# On the routed database the flow's own extraction gave 1.5 ns less latency
# at ss than sign-off (run 12), so sign-off's parasitics of the corner are
# read where make passes them.
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef [string map [list CORNER $corner] $::env(CLOCK_SPEF)]
    if {![file exists $spef]} { stop "missing $spef" }
    read_spef $spef
    set parasitics "sign-off SPEF $spef"
} elseif {$routed} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} { stop "reading $sdc: $message" }

# ------------------------------------------------------------------------------
# Insertion delay and skew
# ------------------------------------------------------------------------------

# Each sink is a register or SRAM clock pin, at the arrival of the clock's
# rising edge at that pin. Through run 22 this check read the midpoint of
# each pin's early and late arrival: at a register that is the rising edge,
# but at an SRAM clock pin, which has arcs on both edges, it mixed in the
# falling edge and read the pin 0.35 to 0.48 ns early at ss (run 22: 3.580
# against 4.062 ns at u_read_ahead_sram_2 clk0).
set latencies [::clock_arrival::latencies {}]
set report [open [file join $::env(REPORT_DIR) check_clock_${corner}_$mode.txt] w]
puts $report "database   $database"
puts $report "parasitics $parasitics"
puts $report ""
puts $report [format "%-6s %6s %6s %10s %10s %10s %10s  %s" clock sinks srams min_ns max_ns mean_ns skew_ns latest]

foreach clock {clk pclk} {
    if {![dict exists $latencies $clock]} { stop "$clock reaches no register, or its tree is not propagated" }
    set values {}
    set srams 0
    set latest ""
    set high -1e9
    dict for {pin corners} [dict get $latencies $clock] {
        if {[dict size $corners] != 1} { stop "expected one corner, found [dict keys $corners]" }
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $found $clock]} { stop "no rising $clock arrival at [get_full_name $pin]" }
        set value [expr {[lindex [dict get $found $clock] 1] * 1e9}]
        lappend values $value
        if {[[[$pin instance] cell] name] eq $sram_master} { incr srams }
        if {$value > $high} { set high $value; set latest [get_full_name $pin] }
    }
    set low  [tcl::mathfunc::min {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set skew [expr {$high - $low}]
    set line [format "%-6s %6d %6d %10.3f %10.3f %10.3f %10.3f  %s" $clock [llength $values] $srams $low $high $mean $skew $latest]
    puts $report $line
    puts "check_clock: $corner $mode $line"

    if {$clock ne "clk"} continue
    if {$srams != 16} { fail "clk reaches $srams SRAM clock pins, expected 16" }
    if {$high > $insertion_limit} { fail [format "clk insertion delay %.3f ns over %.1f ns at %s" $high $insertion_limit $latest] }
    if {$skew > $skew_limit} { fail [format "clk skew %.3f ns over %.1f ns" $skew $skew_limit] }
}

# ------------------------------------------------------------------------------
# Sink slew
# ------------------------------------------------------------------------------

# Sign-off holds every register and SRAM clock pin to sink_slew_limit at the
# typical corner. The other corners are reported only.
set typical [string match tt_* $corner]
foreach clock {clk pclk} {
    set worst -1.0
    set worst_pin ""
    set over 0
    dict for {pin corners} [dict get $latencies $clock] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || $slew < 0} { stop "no slew at [get_full_name $pin]: '$slew'" }
        if {$slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
        if {$typical && $slew > $sink_slew_limit} {
            incr over
            if {$over <= 10} { fail [format "%s sink slew %.3f ns at %s over %.3f ns" $clock $slew [get_full_name $pin] $sink_slew_limit] }
        }
    }
    if {$over > 10} { fail "[expr {$over - 10}] more $clock sinks over the slew limit" }
    set line [format "%-6s %6d sinks, worst slew %.3f ns at %s" $clock [dict size [dict get $latencies $clock]] $worst $worst_pin]
    puts $report $line
    puts "check_clock: $corner $mode sink slew $line"
}

# ------------------------------------------------------------------------------
# Clock slew
# ------------------------------------------------------------------------------

# The limit is read from the SDC text, since OpenSTA keeps no query for a
# clock-path transition limit.
set slew_limit ""
foreach path [list $sdc [file join $root_dir constraints rmap_target_common.sdc]] {
    set handle [open $path r]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*set_max_transition\s.*-clock_path} $line] && [regexp {\s(\d+\.?\d*)(\s|$)} $line -> value]} {
            set slew_limit [expr {$slew_limit eq "" ? $value : min($slew_limit, $value)}]
        }
    }
    close $handle
}

proc tree_pins {port} {
    set pins {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {[dict exists $seen [$net getName]]} continue
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                lappend pins $iterm
                if {[$iterm isOutputSignal]} continue
                set master [[[$iterm getInst] getMaster] getName]
                if {[regexp {__(clkbuf|clkinv|buf|inv)_\d+$} $master] || [string match *sdlclkp* $master]} {
                    foreach output [[$iterm getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                    }
                }
            }
        }
        set nets $next
    }
    return $pins
}

if {$slew_limit eq ""} {
    puts $report "\nno clock-path transition limit in the SDC"
    puts "check_clock: $corner $mode no clock-path transition limit in the SDC"
} else {
    set over 0
    set worst 0.0
    set checked 0
    foreach port {clk pclk} {
        foreach iterm [tree_pins $port] {
            set pin [sta::find_pin [$iterm getName]]
            if {$pin eq "NULL" || $pin eq ""} continue
            set slew [get_property $pin slew_max]
            incr checked
            set worst [expr {max($worst, $slew)}]
            if {$slew > $slew_limit} {
                incr over
                if {$over <= 10} { fail [format "clock slew %.3f ns at %s over %.3f ns" $slew [$iterm getName] $slew_limit] }
            }
        }
    }
    if {$over > 10} { fail "[expr {$over - 10}] more clock pins over the slew limit" }
    if {!$checked} { fail "no clock pin read for slew" }
    puts $report [format "\nclock slew: %d pins, worst %.3f ns, limit %.3f ns, %d over" $checked $worst $slew_limit $over]
    puts [format "check_clock: %s %s clock slew: %d pins, worst %.3f ns, limit %.3f ns" $corner $mode $checked $worst $slew_limit]
}
close $report

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_clock: FAILED $corner $mode with $failures findings"
    exit 1
}
puts "check_clock: PASSED $corner $mode"
