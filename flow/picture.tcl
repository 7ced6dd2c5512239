# ===========================================================================
# picture.tcl   Placement picture
# ===========================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set area  [list 0 0 [dict get $plan die_ux] [dict get $plan die_uy]]

# Column and spine bounds as rulers
for {set column 0} {$column < 8} {incr column} {
  foreach x [list [dict get $plan column_lx $column] [dict get $plan column_ux $column]] {
    gui::add_ruler $x [dict get $plan core_ly] $x [dict get $plan core_uy]
  }
}

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2000 $::env(PICTURE_OUT)
exit
