# ===========================================================================
# report_units.tcl   Cell count and area by top-level unit
# ===========================================================================

foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
read_verilog $::env(REPORT_NETLIST)
link_design brambling

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set units  {}
set areas  {}
set flops  {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    set unit brambling
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr units $unit
  dict set areas $unit [expr {([dict exists $areas $unit] ? [dict get $areas $unit] : 0.0) + $area}]
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    dict incr flops $unit
  }
  if {[$master isBlock]} {
    dict incr macros $unit
  }
}

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-20s %8s %8s %7s %10s" unit cells flops macros area_um2]
set total_cells 0
set total_flops 0
set total_area 0.0
foreach unit [lsort [dict keys $units]] {
  set cells [dict get $units $unit]
  set flop_count  [expr {[dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  set macro_count [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
  puts $report [format "%-20s %8d %8d %7d %10.1f" $unit $cells $flop_count $macro_count [dict get $areas $unit]]
  incr total_cells $cells
  incr total_flops $flop_count
  set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-20s %8d %8d %7s %10.1f" total $total_cells $total_flops "" $total_area]
close $report
