# ===========================================================================
# outline.tcl   Die and core sized from the synthesized netlist
# ===========================================================================

# Writes DIE_AREA and CORE_AREA for the layout settings. The die is a 2:1
# rectangle whose core holds the cells and macros at 48% utilization.

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(OUTLINE_LEFS) {
  read_lef $lef
}
read_verilog $::env(OUTLINE_NETLIST)
link_design brambling

# ---------------------------------------------------------------------------
# Areas
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The margin is four rows (1.08 um, also 20 sites), so the core keeps the
# row and site grid of the die. Die heights step by one row, which keeps
# the core on the row grid and the die at exactly 2:1.
set utilization 0.48
set margin 1.08
set row 0.27
set needed [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {2 * $margin + $row}]
while {(2 * $height - 2 * $margin) * ($height - 2 * $margin) < $needed} {
  set height [expr {$height + $row}]
}
set width [expr {2 * $height}]
set core_width [expr {$width - 2 * $margin}]
set core_height [expr {$height - 2 * $margin}]
set reached [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $::env(OUTLINE_OUT) w]
puts $report [format "export DIE_AREA  = 0 0 %.3f %.3f" $width $height]
puts $report [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts $report [format "# cells %.1f um2, macros %.1f um2, core %.1f x %.1f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $reached}]]
close $report
