# ==============================================================================
# pdn.tcl : supply connections and power grid
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply connections
# ------------------------------------------------------------------------------

add_global_connection -net VPWR -pin_pattern {^VPWR$}  -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VPWR -pin_pattern {^vccd1$}
add_global_connection -net VGND -pin_pattern {^VGND$}  -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
add_global_connection -net VGND -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VPWR -ground VGND

# ------------------------------------------------------------------------------
# Strap sizes
# ------------------------------------------------------------------------------

# Derived in the Tanigawa-RMAP Floorplan, section 5. The met4 pitch is an
# eighth of the macro pitch, so that every row opening holds exactly one
# VPWR and one VGND strap and the rest of its met4 tracks carry signals.
# The met5 width gives three via4 cuts where a strap crosses an SRAM's met4
# ring, where one cut carried up to 3.3 mA against the kit's 2.49 mA.
set rail_width      0.48
set met4_width      1.60
set met5_width      4.80
set met5_pitch      27.20
set met5_offset     13.60
set straps_per_sram 8

# ------------------------------------------------------------------------------
# Row openings
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]

# west edges of the SRAMs of one row, and the openings that their rows leave
set sram_x {}
set sram_row_y ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set box [$inst getBBox]
    if {$sram_row_y eq ""} { set sram_row_y [$box yMin] }
    if {[$box yMin] == $sram_row_y} { lappend sram_x [expr {double([$box xMin]) / $dbu}] }
}
set sram_x [lsort -real $sram_x]
set sram_width [expr {double([[[ord::get_db] findMaster $sram_master] getWidth]) / $dbu}]
if {[llength $sram_x] != 4} { error "pdn: [llength $sram_x] SRAMs in the row at y = $sram_row_y, 4 expected" }

set macro_pitch [expr {[lindex $sram_x 1] - [lindex $sram_x 0]}]
set met4_pitch  [expr {$macro_pitch / $straps_per_sram}]

set openings [list [list $core_x0 [expr {[lindex $sram_x 0] - $macro_halo}]]]
foreach west [lrange $sram_x 1 end] east [lrange $sram_x 0 end-1] {
    lappend openings [list [expr {$east + $sram_width + $macro_halo}] [expr {$west - $macro_halo}]]
}
lappend openings [list [expr {[lindex $sram_x end] + $sram_width + $macro_halo}] $core_x1]

# The pair is centred on the rows of the first gap, and the pitch repeats it
# in every other opening. pdngen's offset is that of a strap's centre line.
lassign [lindex $openings 1] gap_x0 gap_x1
set pair_span   [expr {$met4_pitch / 2 + $met4_width}]
set first_strap [expr {($gap_x0 + $gap_x1 - $pair_span + $met4_width) / 2}]
set met4_offset [expr {fmod($first_strap - $core_x0, $met4_pitch)}]
utl::report [format "pdn: met4 pitch %.3f um, offset %.3f um, pair span %.2f um in a gap of %.2f um" \
    $met4_pitch $met4_offset $pair_span [expr {$gap_x1 - $gap_x0}]]

foreach opening $openings {
    lassign $opening x0 x1
    set straps 0
    for {set x [expr {$core_x0 + $met4_offset}]} {$x < $core_x1} {set x [expr {$x + $met4_pitch / 2}]} {
        if {$x - $met4_width / 2 >= $x0 && $x + $met4_width / 2 <= $x1} { incr straps }
    }
    if {$straps != 2} { error [format "pdn: the opening from %.2f to %.2f um holds %d met4 straps, 2 expected" $x0 $x1 $straps] }
}

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

# Met5 straps are the block's supply pins. They run to the west and east die
# edges, where the chip grid abuts them.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# The met5 straps cross each SRAM and drop onto its met4 ring.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master \
    -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
