# ===========================================================================
# congestion.tcl   Global route congestion picture
# ===========================================================================

# The layout tool's database can't be read here, so the picture routes the
# clock tree stage's DEF again, with the stage's own layer adjustments.

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

source [file join [file dirname [info script]] global_route.tcl]
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -allow_congestion -congestion_report_file $::env(PICTURE_REPORT)

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set area  [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Misc/Scale bar" visible true
save_image -area $area -width 2000 $::env(PICTURE_OUT)
exit
