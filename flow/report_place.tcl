# ===========================================================================
# report_place.tcl   Placed timing, area and constraint checks
# ===========================================================================

# Times the placed design at SS with the committed functional constraints
# (scan flops, clock gates, derates and uncertainty in) on estimated wires
# and ideal clocks. Stops on a constraint that matches nothing and on an
# unconstrained endpoint.

source [file join [file dirname [info script]] geometry.tcl]

set out $::env(REPORT_DIR)
file mkdir $out

foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# Every pattern of a query must match on its own, so that a list with one
# stale name in it is caught too.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    foreach pattern [lindex $args end] {
      if {[llength [::unchecked_QUERY {*}[lrange $args 0 end-1] $pattern]] == 0} {
        error "constraint matches nothing: QUERY $pattern"
      }
    }
    return $found
  }]
}
read_sdc $::env(REPORT_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}

with_output_to_variable setup {check_setup -verbose -unconstrained_endpoints}
set report [open $out/unconstrained.txt w]
puts $report $setup
close $report
if {[regexp {There are ([0-9]+) unconstrained endpoints} $setup -> open_ends]} {
  error "timing: $open_ends unconstrained endpoints, listed in $out/unconstrained.txt"
}

check_placement -verbose -report_file_name $out/placement_faults.txt
if {[file exists $out/placement_faults.txt] && [file size $out/placement_faults.txt] > 0} {
  error "placement: illegal cells or macros, listed in $out/placement_faults.txt"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set wns [worst_slack -max]
set tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/worst_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

# Worst endpoints by unit: the first level of the instance names is the
# RTL unit that holds the start or end register.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  return brambling
}
set report [open $out/worst_units.txt w]
puts $report [format "%9s  %-22s %-22s %s" slack_ps start_unit end_unit endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end   [get_property $path endpoint]
  puts $report [format "%9.1f  %-22s %-22s %s" [get_property $path slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
}
close $report

# ---------------------------------------------------------------------------
# Area and utilization
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set plan  [floorplan_geometry $block]
set dbu   [dict get $plan dbu]
set cells 0
set taps 0
set slvt 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set spine_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    if {$x >= [dict get $plan spine_lx] && $x < [dict get $plan spine_ux]} {
      set spine_area [expr {$spine_area + $area}]
    }
  }
}

# Spine density: cell area over the row area left in the spine band.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set lx [expr {max([$box xMin] / double($dbu), [dict get $plan spine_lx])}]
  set ux [expr {min([$box xMax] / double($dbu), [dict get $plan spine_ux])}]
  if {$ux > $lx} {
    set row_area [expr {$row_area + ($ux - $lx) * ([$box yMax] - [$box yMin]) / double($dbu)}]
  }
}

set core_area [expr {([dict get $plan core_ux] - [dict get $plan core_lx]) * ([dict get $plan core_uy] - [dict get $plan core_ly])}]
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set spine_density [expr {$row_area > 0 ? 100.0 * $spine_area / $row_area : 0}]

set summary [open $out/summary.txt w]
puts $summary [format "wns_ps          %.1f" $wns]
puts $summary [format "tns_ps          %.1f" $tns]
puts $summary [format "cells           %d" $cells]
puts $summary [format "taps            %d" $taps]
puts $summary [format "cell_area_um2   %.1f" $cell_area]
puts $summary [format "macro_area_um2  %.1f" $macro_area]
puts $summary [format "core_um         %.3fx%.3f" [expr {[dict get $plan core_ux] - [dict get $plan core_lx]}] [expr {[dict get $plan core_uy] - [dict get $plan core_ly]}]]
puts $summary [format "utilization_pct %.1f" $utilization]
puts $summary [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "spine_density   %.1f" $spine_density]
close $summary
