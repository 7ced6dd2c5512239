# ===========================================================================
# floorplan.tcl   Head buffer and table macro placement
# ===========================================================================

# Head buffer macro u_slotK sits under slot column K, below the port
# register band. The six tables stand on the south edge in three facing
# pairs, the pins of each pair facing one 12 um channel that holds its
# profile select and capture.

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]

# Macro origins stay on the site grid in x. In y they keep to multiples of
# 2.16 um, where both the rows (0.27 um) and the M4 tracks of the macro
# pins (0.048 um) line up.
set site_step 0.054
set row_step  2.16
set halo      2.0

# ---------------------------------------------------------------------------
# Macros by master
# ---------------------------------------------------------------------------

set slots  {}
set tables {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeregfile_64x64 {
      if {![regexp {u_slot([0-7])\.} $name -> slot]} {
        error "floorplan: head buffer macro $name has no slot number"
      }
      dict set slots $slot $inst
    }
    fakeram_256x64 {
      if {![regexp {u_(option_table[0-3]|protocol_table|routing_table)\.} $name -> table]} {
        error "floorplan: table macro $name is not one of the six tables"
      }
      dict set tables $table $inst
    }
  }
}
if {[dict size $slots] != 8 || [dict size $tables] != 6} {
  error "floorplan: found [dict size $slots] head buffer and [dict size $tables] table macros, expected 8 and 6"
}

proc place_on_grid {inst x y orientation halo dbu} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set margin [expr {round($halo * $dbu)}]
  odb::dbBox_create $inst $margin $margin $margin $margin
}

# ---------------------------------------------------------------------------
# Head buffer row
# ---------------------------------------------------------------------------

# Each macro is centred in its column, its top at least 7 um below the
# north edge of the core: a port band of 18 rows and the 2 um halo.
dict for {slot inst} $slots {
  set master [$inst getMaster]
  set width  [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {([dict get $plan column_lx $slot] + [dict get $plan column_ux $slot] - $width) / 2}]
  set x [expr {round(($x - [dict get $plan core_lx]) / $site_step) * $site_step + [dict get $plan core_lx]}]
  set y [expr {floor(([dict get $plan core_uy] - 7.0 - $height) / $row_step) * $row_step}]
  place_on_grid $inst $x $y R0 $halo $dbu
}

# ---------------------------------------------------------------------------
# Table pairs
# ---------------------------------------------------------------------------

# The west table of a pair is mirrored so that its pins face east, into
# the channel. The centre pair sits on the spine, and the other two stand
# 20 um to its west and east.
set table_width [expr {[[[dict get $tables option_table0] getMaster] getWidth] / double($dbu)}]
set channel 12.0
set pair_width [expr {2 * $table_width + $channel}]
set spine_x [dict get $plan spine_x]
set pairs [list \
  [list option_table0  option_table1  [expr {$spine_x - $pair_width - 20.0}]] \
  [list protocol_table routing_table  $spine_x] \
  [list option_table2  option_table3  [expr {$spine_x + $pair_width + 20.0}]]]

set core_lx [dict get $plan core_lx]
set y [expr {ceil([dict get $plan core_ly] / $row_step) * $row_step}]
foreach pair $pairs {
  lassign $pair west east centre
  set west_x [expr {$core_lx + floor(($centre - $channel / 2 - $table_width - $core_lx) / $site_step) * $site_step}]
  set east_x [expr {$core_lx + ceil(($centre + $channel / 2 - $core_lx) / $site_step) * $site_step}]
  place_on_grid [dict get $tables $west] $west_x $y MY $halo $dbu
  place_on_grid [dict get $tables $east] $east_x $y R0 $halo $dbu
}
