# ===========================================================================
# pdn.tcl   Power grid: rails, M5 straps, M8 and M9 mesh
# ===========================================================================

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width [dict get $plan m5_width] -spacing [dict get $plan m5_spacing] \
  -pitch [dict get $plan m5_pitch] -offset [dict get $plan m5_offset]

# M8 pairs stand 10.8 um apart over the whole core, the head buffer row
# included. M5 is too resistive to carry the row's current over tens of
# microns, and the via stacks that meet M8 there take four M6 tracks a strap.
# VDD and VSS lie 5.4 um apart, as on M9.
set width  0.48
set pitch  10.8
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 2.0

# Over the head buffer row a second set of pairs, a quarter pitch above the
# first, doubles the M8 straps that meet each macro's grid.
set core_ly [dict get $plan core_ly]
set row_low  [dict get $plan core_uy]
set row_high [dict get $plan core_ly]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    set box [$inst getBBox]
    set row_low  [expr {min($row_low, [$box yMin] / double([dict get $plan dbu]) - 2.0 - $core_ly)}]
    set row_high [expr {max($row_high, [$box yMax] / double([dict get $plan dbu]) + 2.0 - $core_ly)}]
  }
}
set extra [expr {2.0 + $pitch / 4}]
set first [expr {int(ceil(($row_low - $extra) / $pitch))}]
set last  [expr {int(floor(($row_high - $width - $pitch / 2 - $extra) / $pitch))}]
add_pdn_stripe -grid core -layer M8 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch \
  -offset [expr {$extra + $first * $pitch}] -number_of_straps [expr {$last - $first + 1}]
add_pdn_stripe -grid core -layer M9 -width $width -spacing [expr {$pitch / 2 - $width}] -pitch $pitch -offset 2.0

# Cut pitches above M5 keep the via arrays within the V6, V7 and V8
# spacing rules, which the default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Macro grids
# ---------------------------------------------------------------------------

# The macros' supply pins run east-west on M4. Each table gets four M5
# straps per net of its own across them, which meet M8 above it. The grids
# cut the core straps 1.8 um from a macro, inside its 2 um halo, so that
# the first rail beyond the halo still meets them.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.8 1.8 1.8 1.8}
add_pdn_stripe -grid tables -layer M5 -width 0.504 -spacing 1.584 -pitch 4.18 -offset 0.5
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2

# The head buffer macros get the same wide straps, four per net across
# their 8.36 um, which meet the M8 pairs that cross the row. With only the
# core's 0.12 um straps over them, sign-off read 3.8% drop at these macros.
define_pdn_grid -name head_buffer -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.8 1.8 1.8 1.8}
add_pdn_stripe -grid head_buffer -layer M5 -width 0.504 -spacing 0.54 -pitch 2.09 -offset 0.5
add_pdn_connect -grid head_buffer -layers {M4 M5}
add_pdn_connect -grid head_buffer -layers {M5 M8} -cut_pitch 0.078 -max_rows 2 -max_columns 2
