# ===========================================================================
# report_stage.tcl   Timing by corner, area and cell count of a stage
# ===========================================================================

source [file join [file dirname [info script]] open_stage.tcl]
source [file join [file dirname [info script]] geometry.tcl]

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

# Setup is judged at SS and hold at FF and SS, as in sign-off. TT only
# feeds the clock slew figure of report_clock.tcl.
set setup_wns [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set hold_fast [worst_slack -min -scene fast]
set hold_slow [worst_slack -min -scene slow]
set hold_tns  [total_negative_slack -min -scene fast]

foreach {scene side name} {slow max setup_slow fast min hold_fast slow min hold_slow} {
  report_checks -path_delay $side -scene $scene -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $out/$name.txt
}
foreach scene {slow fast} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -scene $scene > $out/electrical_$scene.txt
}

# ---------------------------------------------------------------------------
# Cells and area
# ---------------------------------------------------------------------------

# Taps, fillers and decaps hold no logic and are counted apart. The
# utilization counts cells, taps and macros, as sign-off does.
set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]
set cells 0
set slvt 0
set clock_buffers 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set output [$inst getFirstOutput]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && [string match BUF* [$master getName]] &&
        [[$output getNet] getSigType] eq "CLOCK"} {
      incr clock_buffers
    }
  }
}
set core_area [expr {([dict get $plan core_ux] - [dict get $plan core_lx]) * ([dict get $plan core_uy] - [dict get $plan core_ly])}]

set summary [open $out/summary.txt w]
puts $summary [format "wns_ps          %.1f" $setup_wns]
puts $summary [format "tns_ps          %.1f" $setup_tns]
puts $summary [format "hold_ff_ps      %.1f" $hold_fast]
puts $summary [format "hold_ss_ps      %.1f" $hold_slow]
puts $summary [format "hold_tns_ps     %.1f" $hold_tns]
puts $summary [format "cells           %d" $cells]
puts $summary [format "clock_buffers   %d" $clock_buffers]
puts $summary [format "cell_area_um2   %.1f" $cell_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts $summary [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]]
close $summary
