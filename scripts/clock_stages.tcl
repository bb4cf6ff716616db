# ==============================================================================
# clock_stages.tcl : clk path stages and insertion figures by corner
# ==============================================================================

# INPUT=build/rmap_target/6_final.odb CORNER=ss_100C_1v60 \
#     SPEF=build/signoff/full-rmap_target/parasitics/CORNER.spef \
#     SRAM_LIB=build/rmap_target/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
#     REPORT_DIR=build/clock_dev openroad -exit scripts/clock_stages.tcl
#
# TRANSITIONS="0 0.05 0.1 0.15 0.2 0.25 0.3 0.5 0.75 1.0 1.5" \
#     INPUT=build/rmap_target/6_final.odb CORNER=ss_100C_1v60 \
#     SPEF=build/signoff/full-rmap_target/parasitics/CORNER.spef \
#     SRAM_LIB=build/rmap_target/macros/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib \
#     REPORT_DIR=build/clock_dev openroad -exit scripts/clock_stages.tcl

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow settings.tcl]
source [file join $root_dir flow clock_settings.tcl]

proc stop {message} {
    puts "clock_stages: FAIL $message"
    exit 1
}

foreach name {INPUT SPEF CORNER SRAM_LIB REPORT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "no $name given" }
}
set corner   $::env(CORNER)
set mode     [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set database $::env(INPUT)
set spef     [string map [list CORNER $corner] $::env(SPEF)]
set sdc      [file join $root_dir constraints rmap_target_$mode.sdc]
set liberty  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
foreach path [list $database $spef $sdc $liberty $::env(SRAM_LIB)] {
    if {![file exists $path]} { stop "missing $path" }
}
set sweep [expr {[info exists ::env(TRANSITIONS)] ? $::env(TRANSITIONS) : ""}]
foreach value $sweep {
    if {![string is double -strict $value] || $value < 0} { stop "transition '$value' is not a time in ns" }
}
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 2}]
file mkdir $::env(REPORT_DIR)

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------

suppress_message STA 1212
read_liberty $liberty
read_liberty $::env(SRAM_LIB)
read_db $database
read_spef $spef

# The sweep replaces the SDC's driving cell on clk by a set transition, since
# OpenSTA ignores set_input_transition on a port that has a driving cell. The
# copy is the one the Liberty views are written from.
if {[llength $sweep]} {
    set sdc_read [file join $::env(REPORT_DIR) clock_stages_${mode}_no_driver.sdc]
    if {[catch {exec python3 [file join $root_dir flow views_sdc.py] $sdc $sdc_read} message]} {
        stop "writing $sdc_read: $message"
    }
} else {
    set sdc_read $sdc
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc_read} message]} { stop "reading $sdc_read: $message" }

set clock_pin [sta::get_port_pin [get_ports clk]]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Rising clk edge at a pin in ns, late (max) or early (min), each with its own
# derate as sign-off applies them.
proc arrival {pin side} {
    set found [::clock_arrival::edges [lindex [$pin vertices] end] rise $side]
    foreach {name time} $found {
        if {[lindex $name 0] eq "clk" && [lindex $name 2] eq "rise"} { return [expr {$time * 1e9}] }
    }
    stop "no rising clk arrival at [get_full_name $pin]"
}

proc slew {pin} {
    return [expr {[sta::Vertex_slew [lindex [$pin vertices] end] rise max] * 1e9}]
}

# {pin {late early}} for every clk sink, registers and SRAM clock pins alike,
# as the project's clock check finds them.
proc sinks {} {
    sta::worst_slack_cmd max
    set found [::clock_arrival::latencies {}]
    if {![dict exists $found clk]} { stop "clk reaches no register, or its tree is not propagated" }
    set times {}
    foreach pin [dict keys [dict get $found clk]] {
        dict set times $pin [list [arrival $pin max] [arrival $pin min]]
    }
    return $times
}

# Balance delays on the path to a sink, midway between late and early, each
# cell read once.
set balance_pattern clk_delay_*
proc balance_delay {sink} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] end] rise max]
    if {$path eq "NULL"} { stop "no clk path to [get_full_name $sink]" }
    set total 0.0
    foreach pin [$path pins] {
        if {[$pin is_top_level_port] || ![$pin is_driver]} continue
        set name [get_full_name [$pin instance]]
        if {![string match $::balance_pattern $name]} continue
        if {![info exists ::balance_cells($name)]} {
            set input [get_pins $name/A]
            set ::balance_cells($name) [expr {([arrival $pin max] + [arrival $pin min] - [arrival $input max] - [arrival $input min]) / 2}]
        }
        set total [expr {$total + $::balance_cells($name)}]
    }
    return $total
}

# Latest, earliest and mean by the clock check's figure (midway between late
# and early), the same among the SRAM clock pins, and the latest sink with no
# balance delay above it.
proc rank {times} {
    array unset ::balance_cells
    set found {}
    set sum 0.0
    set register_sum 0.0
    set registers 0
    set padded 0
    dict for {pin pair} $times {
        set value [expr {([lindex $pair 0] + [lindex $pair 1]) / 2}]
        set sum [expr {$sum + $value}]
        set kinds {latest earliest}
        if {[[[$pin instance] cell] name] eq $::sram_master} {
            lappend kinds sram_latest sram_earliest
        } else {
            set register_sum [expr {$register_sum + $value}]
            incr registers
        }
        if {[balance_delay $pin] > 0} { incr padded } else { lappend kinds unpadded }
        foreach kind $kinds {
            set sign [expr {[string match *earliest $kind] ? -1 : 1}]
            if {![dict exists $found $kind] || $sign * $value > $sign * [lindex [dict get $found $kind] 1]} {
                dict set found $kind [list $pin $value]
            }
        }
    }
    foreach kind {sram_latest unpadded} {
        if {![dict exists $found $kind]} { stop "no clk sink of the kind $kind" }
    }
    set ranks [dict map {kind entry} $found { lindex $entry 0 }]
    dict set ranks mean [expr {$sum / [dict size $times]}]
    dict set ranks register_mean [expr {$register_sum / $registers}]
    dict set ranks registers $registers
    dict set ranks padded $padded
    return $ranks
}

proc figure {times pin} {
    lassign [dict get $times $pin] late early
    return [list [expr {($late + $early) / 2}] $late $early]
}

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

proc routed_length {net} {
    utl::teeStringBegin
    set failed [catch {report_wire_length -net [get_full_name $net] -detailed_route} message]
    set text [utl::teeStringEnd]
    if {$failed || ![regexp {wire length: ([0-9.]+)um} $text -> length]} {
        stop "no routed length for [get_full_name $net]: $message $text"
    }
    return $length
}

proc location {pin} {
    if {[$pin is_top_level_port]} {
        set box [[sta::sta_to_db_port [$pin port]] getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] ok x y
    if {!$ok} { stop "no location for [get_full_name $pin]" }
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

proc loads {net} {
    set count 0
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        if {[[$pins next] is_load]} { incr count }
    }
    $pins finish
    return $count
}

# One line for each driver on the path from the clk pin to the sink: the cell
# with its input slew and delay, then the net to the next cell on the path.
proc stages {sink} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] end] rise max]
    if {$path eq "NULL"} { stop "no clk path to [get_full_name $sink]" }
    set pins [lreverse [$path pins]]
    if {[lindex $pins 0] ne $::clock_pin} { stop "the path to [get_full_name $sink] starts at [get_full_name [lindex $pins 0]]" }

    set rows {}
    set input ""
    foreach pin $pins {
        if {![$pin is_driver]} { set input $pin; continue }
        set late  [arrival $pin max]
        set early [arrival $pin min]
        if {$input eq ""} {
            set cell port
            set name [get_full_name $pin]
            set in_slew [slew $pin]
            set cell_late 0.0
            set cell_early 0.0
        } else {
            set cell [regsub {^sky130_fd_sc_hd__} [[[$pin instance] cell] name] {}]
            set name [get_full_name [$pin instance]]
            set in_slew [slew $input]
            set cell_late  [expr {$late - [arrival $input max]}]
            set cell_early [expr {$early - [arrival $input min]}]
        }
        set next [lindex $pins [expr {[lsearch -exact $pins $pin] + 1}]]
        set net [expr {[$pin is_top_level_port] ? [[$pin term] net] : [$pin net]}]
        set wire_late  [expr {[arrival $next max] - $late}]
        set wire_early [expr {[arrival $next min] - $early}]
        lassign [location $pin] x0 y0
        lassign [location $next] x1 y1
        lappend rows [dict create name $name cell $cell in_slew $in_slew \
            cell_late $cell_late cell_early $cell_early wire_late $wire_late wire_early $wire_early \
            cap [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}] length [routed_length $net] \
            distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}] fanout [loads $net] out_slew [slew $pin]]
    }
    return [list $rows [slew $sink] [arrival $sink max] [arrival $sink min]]
}

proc write_stages {report title sink} {
    lassign [stages $sink] rows sink_slew late early
    puts $report "$title: [get_full_name $sink]"
    puts $report [format "  %-52s %-9s %7s %7s %7s %7s %7s %7s %7s %7s %9s %11s %6s" \
        instance cell slew_in cell_ns late early wire_ns late early cap_pf length_um distance_um fanout]
    set total 0.0
    foreach row $rows {
        dict with row {
            set cell_nominal [expr {($cell_late + $cell_early) / 2}]
            set wire_nominal [expr {($wire_late + $wire_early) / 2}]
            set total [expr {$total + $cell_nominal + $wire_nominal}]
            puts $report [format "  %-52s %-9s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.4f %9.1f %11.1f %6d" \
                $name $cell $in_slew $cell_nominal $cell_late $cell_early $wire_nominal $wire_late $wire_early $cap $length $distance $fanout]
        }
    }
    puts $report [format "  sink slew %.3f ns, arrival %.3f ns (late %.3f, early %.3f), stages %.3f ns" \
        $sink_slew [expr {($late + $early) / 2}] $late $early $total]
    puts $report ""
}

# ------------------------------------------------------------------------------
# Source transition sweep
# ------------------------------------------------------------------------------

proc open_report {name sdc_text} {
    set path [file join $::env(REPORT_DIR) ${name}_${::corner}_${::mode}.txt]
    set report [open $path w]
    puts $report "database   $::database"
    puts $report "parasitics $::spef"
    puts $report "sdc        $sdc_text\n"
    return [list $report $path]
}

if {[llength $sweep]} {
    lassign [open_report clock_source "$sdc_read (no driving cell on clk)"] report report_path
    puts $report [format "%-10s %7s %8s %8s %8s %8s %8s %8s %8s  %s" \
        transition root_in root_out earliest reg_mean latest late sram_min sram_max latest_sink]
    set points {}
    foreach value $sweep {
        set_input_transition $value [get_ports clk]
        set times [sinks]
        set ranks [rank $times]
        set latest [dict get $ranks latest]
        lassign [figure $times $latest] high late
        set low [lindex [figure $times [dict get $ranks earliest]] 0]
        set root [lindex [lindex [stages $latest] 0] 1]
        set sram_low  [lindex [figure $times [dict get $ranks sram_earliest]] 0]
        set sram_high [lindex [figure $times [dict get $ranks sram_latest]] 0]
        set line [format "%-10.3f %7.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f  %s" \
            $value [dict get $root in_slew] [dict get $root out_slew] $low [dict get $ranks register_mean] $high $late \
            $sram_low $sram_high [get_full_name $latest]]
        puts $report $line
        puts "clock_stages: $corner $mode transition $line"
        lappend points $value $high
    }

    # Largest transition at the clk pin that keeps the latest sink within the
    # limit, by linear interpolation between the swept values.
    set verdict [format "latest sink within %.1f ns at every swept transition" $insertion_limit]
    set previous {}
    foreach {value high} $points {
        if {$high > $insertion_limit} {
            if {[llength $previous]} {
                lassign $previous low_value low_high
                set bound [expr {$low_value + ($value - $low_value) * ($insertion_limit - $low_high) / ($high - $low_high)}]
                set verdict [format "latest sink reaches %.1f ns at a clk transition of %.3f ns" $insertion_limit $bound]
            } else {
                set verdict [format "latest sink over %.1f ns at every swept transition" $insertion_limit]
            }
            break
        }
        set previous [list $value $high]
    }
    puts $report "\n$verdict"
    close $report
    puts "clock_stages: $corner $mode $verdict"
    puts "clock_stages: PASSED $corner $mode sweep, $report_path"
    exit 0
}

# ------------------------------------------------------------------------------
# Insertion figures and stages
# ------------------------------------------------------------------------------

lassign [open_report clock_stages $sdc] report report_path

# Each sink is read by the rising edge. The clock check's figure is midway
# between the early and the late arrival; without derates it is the nominal.
foreach derates {derated nominal} {
    if {$derates eq "nominal"} { unset_timing_derate }
    set times [sinks]
    set ranks [rank $times]
    lassign [lindex [stages [dict get $ranks latest]] 0] port root
    puts $report "== $derates, [dict size $times] sinks"
    set line [format "clk pin slew %.3f ns, root input slew %.3f ns, port to root %.3f ns (late %.3f, early %.3f)" \
        [dict get $port in_slew] [dict get $root in_slew] [expr {([dict get $port wire_late] + [dict get $port wire_early]) / 2}] \
        [dict get $port wire_late] [dict get $port wire_early]]
    puts $report $line
    puts "clock_stages: $corner $mode $derates $line"
    puts $report [format "%-13s %8s %8s %8s  %s" sink figure late early pin]
    foreach kind {latest earliest sram_latest sram_earliest unpadded} {
        set pin [dict get $ranks $kind]
        lassign [figure $times $pin] value late early
        set line [format "%-13s %8.3f %8.3f %8.3f  %s" $kind $value $late $early [get_full_name $pin]]
        puts $report $line
        puts "clock_stages: $corner $mode $derates $line"
    }
    set line [format "%-13s %8.3f, %d sinks with a balance delay above them" mean [dict get $ranks mean] [dict get $ranks padded]]
    puts $report $line
    puts "clock_stages: $corner $mode $derates $line"
    set line [format "%-13s %8.3f, %d registers" register_mean [dict get $ranks register_mean] [dict get $ranks registers]]
    puts $report "$line\n"
    puts "clock_stages: $corner $mode $derates $line"

    write_stages $report "latest sink"                       [dict get $ranks latest]
    write_stages $report "earliest sink"                     [dict get $ranks earliest]
    write_stages $report "latest SRAM clock pin"             [dict get $ranks sram_latest]
    write_stages $report "latest sink without balance delay" [dict get $ranks unpadded]
}
close $report
puts "clock_stages: PASSED $corner $mode, $report_path"
