# ==============================================================================
# grid_currents.tcl : supply current by floorplan region
# ==============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
source [file join $root_dir flow settings.tcl]
source [file join $root_dir flow macro_groups.tcl]

proc stop {message} {
    puts "grid_currents: FAIL $message"
    exit 1
}

foreach name {INPUT WATTS} {
    if {![info exists ::env($name)]} { stop "no $name given" }
    if {![file exists $::env($name)]} { stop "missing $::env($name)" }
}
set limits_file [expr {[info exists ::env(LIMITS)] ? $::env(LIMITS) : [file join $root_dir signoff rmap_target.limits.toml]}]
if {![file exists $limits_file]} { stop "missing $limits_file" }
set tile [expr {[info exists ::env(TILE)] ? double($::env(TILE)) : 100.0}]

# ------------------------------------------------------------------------------
# Workload power
# ------------------------------------------------------------------------------

# Sign-off's drop script holds each instance's power in watts, with the
# macros' added power already in it.
set watts ""
set volts ""
set handle [open $::env(WATTS)]
while {[gets $handle line] >= 0} {
    if {[string match {set ::so::watts \[list *\]} $line]} {
        set watts [string range $line [string length {set ::so::watts [list }] end-1]
    } elseif {[regexp {^set ::so::volts "([0-9.]+)"} $line -> value]} {
        set volts $value
    }
}
close $handle
if {$watts eq ""} { stop "$::env(WATTS) has no ::so::watts line" }
if {$volts eq ""} { stop "$::env(WATTS) has no ::so::volts line" }
if {[catch {dict size $watts} count] || $count == 0} { stop "the ::so::watts list of $::env(WATTS) cannot be read" }

set added_mw ""
set handle [open $limits_file]
while {[gets $handle line] >= 0} {
    if {[regexp "^macro_mw\\.$sram_master\\s*=\\s*(\[0-9.\]+)" [string trim $line] -> value]} { set added_mw $value }
}
close $handle
if {$added_mw eq ""} { stop "$limits_file gives no macro_mw for $sram_master" }

# ------------------------------------------------------------------------------
# Regions
# ------------------------------------------------------------------------------

read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

# The halo of each SRAM is the hard placement blockage around it.
proc halo_box {inst} {
    set box [$inst getBBox]
    foreach blockage [[ord::get_db_block] getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] <= [$box xMin] && [$area yMin] <= [$box yMin] &&
            [$area xMax] >= [$box xMax] && [$area yMax] >= [$box yMax] &&
            [$area getDX] - [$box getDX] < [$box getDX]} {
            return [list [um [$area xMin]] [um [$area yMin]] [um [$area xMax]] [um [$area yMax]]]
        }
    }
    stop "no hard placement blockage around [$inst getName]"
}

lassign [sram_groups] staging_names ahead_names
set regions {}
set row_names {}
foreach row {read-ahead staging} names [list $ahead_names $staging_names] {
    set halos {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { stop "no instance $name" }
        lappend halos [halo_box $inst]
    }
    set halos [lsort -real -index 0 $halos]
    set row_y0 [tcl::mathfunc::min {*}[lmap halo $halos { lindex $halo 1 }]]
    set row_y1 [tcl::mathfunc::max {*}[lmap halo $halos { lindex $halo 3 }]]
    dict set rows $row [list $row_y0 $row_y1]
    set edges [list $core_x0]
    foreach halo $halos { lappend edges [lindex $halo 0] [lindex $halo 2] }
    lappend edges $core_x1
    set number 0
    foreach {x0 x1} $edges {
        if {$x1 - $x0 <= 0} continue
        if {$number == 0} {
            set label "$row row, west end"
        } elseif {$number == [llength $halos]} {
            set label "$row row, east end"
        } else {
            set label "$row row, gap $number"
        }
        lappend regions [list $label $x0 $row_y0 $x1 $row_y1]
        incr number
    }
}
lassign [dict get $rows read-ahead] ahead_y0 ahead_y1
lassign [dict get $rows staging] staging_y0 staging_y1
if {$ahead_y1 >= $staging_y0} { stop "the read-ahead row does not lie south of the staging row" }
set regions [linsert $regions 0 [list "south band" $core_x0 $core_y0 $core_x1 $ahead_y0]]
lappend regions [list "central region" $core_x0 $ahead_y1 $core_x1 $staging_y0]
lappend regions [list "north band" $core_x0 $staging_y1 $core_x1 $core_y1]

# ------------------------------------------------------------------------------
# Instances
# ------------------------------------------------------------------------------

foreach region $regions { dict set region_mw [lindex $region 0] 0.0; dict set region_cells [lindex $region 0] 0 }
set sram_rows {}
set central [lsearch -index 0 -inline $regions "central region"]
lassign [lrange $central 1 4] central_x0 central_y0 central_x1 central_y1
set tiles [dict create]
set total_mw 0.0
set unpowered 0
set outside {}
set found 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
        incr unpowered
        continue
    }
    incr found
    set mw [expr {1000.0 * [dict get $watts $name]}]
    set total_mw [expr {$total_mw + $mw}]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend sram_rows [list $name [um [$box xMin]] [um [$box yMin]] $mw]
        continue
    }
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set placed ""
    foreach region $regions {
        lassign $region label x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} { set placed $label; break }
    }
    if {$placed eq ""} {
        lappend outside $name
        continue
    }
    dict set region_mw $placed [expr {[dict get $region_mw $placed] + $mw}]
    dict incr region_cells $placed
    if {$placed eq "central region"} {
        foreach offset_x [list 0.0 [expr {$tile / 2}]] {
            foreach offset_y [list 0.0 [expr {$tile / 2}]] {
                set key [list $offset_x $offset_y [expr {int(floor(($x - $central_x0 - $offset_x) / $tile))}] \
                    [expr {int(floor(($y - $central_y0 - $offset_y) / $tile))}]]
                dict set tiles $key [expr {([dict exists $tiles $key] ? [dict get $tiles $key] : 0.0) + $mw}]
            }
        }
    }
}
if {$found != [dict size $watts]} {
    stop "[expr {[dict size $watts] - $found}] instances of the workload are not in the database"
}
if {[llength $outside]} { stop "[llength $outside] cells lie in no region, such as [lindex $outside 0]" }
if {[llength $sram_rows] != 8} { stop "[llength $sram_rows] SRAMs with power, 8 expected" }

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc milliamps {mw} { return [expr {$mw / $::volts}] }

puts [format "grid_currents: %s, workload of %s" $::env(INPUT) $::env(WATTS)]
puts [format "grid_currents: total %.2f mW, %.2f mA in each rail at %.2f V; %d instances with power, %d without" \
    $total_mw [milliamps $total_mw] $volts $found $unpowered]
puts ""
puts [format "%-28s %9s %9s %9s %9s %7s %9s %8s %9s" region x0 y0 x1 y1 cells mW mA mA/mm2]
set logic_mw 0.0
foreach region $regions {
    lassign $region label x0 y0 x1 y1
    set mw [dict get $region_mw $label]
    set logic_mw [expr {$logic_mw + $mw}]
    set area [expr {($x1 - $x0) * ($y1 - $y0) / 1e6}]
    puts [format "%-28s %9.2f %9.2f %9.2f %9.2f %7d %9.3f %8.3f %9.3f" $label $x0 $y0 $x1 $y1 \
        [dict get $region_cells $label] $mw [milliamps $mw] [expr {[milliamps $mw] / $area}]]
}
foreach row {read-ahead staging} {
    set mw 0.0
    set width 0.0
    foreach region $regions {
        if {[string match "$row row*" [lindex $region 0]]} {
            set mw [expr {$mw + [dict get $region_mw [lindex $region 0]]}]
            set width [expr {$width + [lindex $region 3] - [lindex $region 1]}]
        }
    }
    puts [format "%-28s %9s %9s %9.2f %9s %7s %9.3f %8.3f" "$row openings, all" "" "" $width "" "" $mw [milliamps $mw]]
}
puts [format "%-28s %9s %9s %9s %9s %7s %9.3f %8.3f" "logic, all" "" "" "" "" "" $logic_mw [milliamps $logic_mw]]
puts ""

puts [format "%-40s %9s %9s %9s %9s %9s %9s" SRAM x y "sign-off mW" "mA" "workload mW" "mA"]
set sram_mw 0.0
foreach sram [lsort -index 0 $sram_rows] {
    lassign $sram name x y mw
    set sram_mw [expr {$sram_mw + $mw}]
    set own [expr {$mw - $added_mw}]
    puts [format "%-40s %9.2f %9.2f %9.3f %9.3f %9.3f %9.3f" $name $x $y $mw [milliamps $mw] $own [milliamps $own]]
}
puts [format "grid_currents: SRAMs %.3f mW, %.3f mA, each taken with %.1f mW added to its workload power" \
    $sram_mw [milliamps $sram_mw] $added_mw]
puts ""

set central_mw [dict get $region_mw "central region"]
set central_area [expr {($central_x1 - $central_x0) * ($central_y1 - $central_y0) / 1e6}]
set densest ""
dict for {key mw} $tiles {
    lassign $key offset_x offset_y column row
    set x0 [expr {$central_x0 + $offset_x + $column * $tile}]
    set y0 [expr {$central_y0 + $offset_y + $row * $tile}]
    if {$x0 < $central_x0 || $y0 < $central_y0 || $x0 + $tile > $central_x1 || $y0 + $tile > $central_y1} continue
    if {$densest eq "" || $mw > [lindex $densest 0]} { set densest [list $mw $x0 $y0] }
}
if {$densest eq ""} { stop "the central region holds no whole $tile um tile" }
lassign $densest tile_mw tile_x tile_y
set tile_area [expr {$tile * $tile / 1e6}]
puts [format "grid_currents: central region %.3f mA over %.4f mm2, %.3f mA/mm2" \
    [milliamps $central_mw] $central_area [expr {[milliamps $central_mw] / $central_area}]]
puts [format "grid_currents: densest %.0f um tile at (%.2f, %.2f) to (%.2f, %.2f), %.3f mW, %.4f mA, %.3f mA/mm2" \
    $tile $tile_x $tile_y [expr {$tile_x + $tile}] [expr {$tile_y + $tile}] $tile_mw [milliamps $tile_mw] \
    [expr {[milliamps $tile_mw] / $tile_area}]]
puts "grid_currents: done"
