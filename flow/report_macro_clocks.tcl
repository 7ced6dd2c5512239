# ===========================================================================
# report_macro_clocks.tcl   Clock arrival at each macro clock pin
# ===========================================================================

# Sourced through open_stage.tcl on a saved stage: writes macro_clocks.txt
# in REPORT_DIR, the rising clk arrival at each of the 22 macro clock pins
# (clk of the tables, wclk and rclk of the head buffer macros), midway
# between early and late, at SS and FF, with its driver. A pin with no
# arrival, or a count other than 22, is an error. It also writes
# gates.txt: the setup and hold slack, over the loaded corners, at the
# enable of each clock gate whose name GATE_PATTERNS matches (none when
# it is empty), in the functional constraints.

source [file join [file dirname [info script]] open_stage.tcl]

proc arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "report_macro_clocks: no rising clk arrival at [get_full_name $pin] in $scene"
  }
  expr {($early + $late) / 2.0}
}

set rows {}
foreach inst [get_cells -filter "ref_name =~ fake*" *] {
  foreach name {clk wclk rclk} {
    set pins [get_pins -quiet [get_full_name $inst]/$name]
    if {[llength $pins] == 0} {
      continue
    }
    set pin [lindex $pins 0]
    set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    lappend rows [list [get_full_name $pin] [arrival $pin slow] [arrival $pin fast] \
      [get_full_name [$driver instance]]]
  }
}
if {[llength $rows] != 22} {
  error "report_macro_clocks: found [llength $rows] macro clock pins, expected 22"
}
set out [open $::env(REPORT_DIR)/macro_clocks.txt w]
puts $out [format "%-45s %8s %8s  %s" pin ss_ps ff_ps driver]
foreach row [lsort -index 0 $rows] {
  lassign $row name slow fast driver
  puts $out [format "%-45s %8.1f %8.1f  %s" $name $slow $fast $driver]
}
close $out

set out [open $::env(REPORT_DIR)/gates.txt w]
puts $out [format "%-50s %10s %10s" gate setup_ps hold_ps]
foreach pattern [expr {[info exists ::env(GATE_PATTERNS)] ? $::env(GATE_PATTERNS) : ""}] {
  foreach gate [get_cells -filter "ref_name =~ ICG*" $pattern] {
    set enable [get_pins [get_full_name $gate]/ENA]
    puts $out [format "%-50s %10.1f %10.1f" [get_full_name $gate] \
      [get_property $enable slack_max] [get_property $enable slack_min]]
  }
}
close $out
