# ===========================================================================
# geometry.tcl   Spine and slot column bounds
# ===========================================================================

# The spine is a 40 um band at the centre of the core. Four slot columns
# of equal width lie on each side of it, column k holding lanes 8k to 8k+7.
# The M5 straps of the grid are set here too, because the pins keep off
# their tracks. Bounds are in microns.

proc floorplan_geometry {block} {
  set dbu  [$block getDefUnits]
  set die  [$block getDieArea]
  set core [$block getCoreArea]

  dict set plan dbu         $dbu
  dict set plan die_lx      [expr {[$die xMin] / double($dbu)}]
  dict set plan die_ly      [expr {[$die yMin] / double($dbu)}]
  dict set plan die_ux      [expr {[$die xMax] / double($dbu)}]
  dict set plan die_uy      [expr {[$die yMax] / double($dbu)}]
  dict set plan core_lx     [expr {[$core xMin] / double($dbu)}]
  dict set plan core_ly     [expr {[$core yMin] / double($dbu)}]
  dict set plan core_ux     [expr {[$core xMax] / double($dbu)}]
  dict set plan core_uy     [expr {[$core yMax] / double($dbu)}]

  set spine_width 40.0
  set core_width [expr {[dict get $plan core_ux] - [dict get $plan core_lx]}]
  set column_width [expr {($core_width - $spine_width) / 8.0}]
  set spine_lx [expr {[dict get $plan core_lx] + 4 * $column_width}]

  dict set plan spine_lx     $spine_lx
  dict set plan spine_ux     [expr {$spine_lx + $spine_width}]
  dict set plan spine_x      [expr {$spine_lx + $spine_width / 2}]
  dict set plan column_width $column_width
  for {set column 0} {$column < 8} {incr column} {
    if {$column < 4} {
      set lx [expr {[dict get $plan core_lx] + $column * $column_width}]
    } else {
      set lx [expr {[dict get $plan spine_ux] + ($column - 4) * $column_width}]
    }
    dict set plan column_lx $column $lx
    dict set plan column_ux $column [expr {$lx + $column_width}]
  }

  # M5 supply straps: a VDD and a VSS strap in every 2.16 um
  dict set plan m5_width   0.12
  dict set plan m5_spacing 0.12
  dict set plan m5_pitch   2.16
  dict set plan m5_offset  0.48
  return $plan
}
