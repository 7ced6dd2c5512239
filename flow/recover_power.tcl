# ===========================================================================
# recover_power.tcl   Power recovery on the routed database
# ===========================================================================

# For a level that recovers power in the layout. After routing and the
# slew and hold repair, the cells of paths with setup slack to spare are
# made smaller, keeping RECOVER_SETUP_MARGIN ps of setup slack at SS on
# the extracted wires, and only the cells and nets that changed are
# placed and routed again, as in eco.tcl. Hold is then repaired again to
# the level's margin, since a smaller cell can also be a faster one on a
# short path. Clock nets, the spare cells and the macro clock buffers are
# not touched.

source [file join [file dirname [info script]] open_stage.tcl]

set block [ord::get_db_block]

# The flow's barred cells stay barred
set_dont_use $::env(RECOVER_DONT_USE)

# Scan enable at 0, as in the functional mode
set_case_analysis 0 [get_ports scan_en]

proc figures {} {
  list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow] \
    [sta::max_slew_violation_count]
}

# ---------------------------------------------------------------------------
# Cells and nets before
# ---------------------------------------------------------------------------

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]/[$inst getOrient]"
  }
  return [lsort $pins]
}

set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set cells [dict create]
set area_before 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
  incr area_before [expr {[$master getWidth] * [$master getHeight]}]
}

# The macro clock buffers and the spares keep their sizes. Clock nets are
# left alone by the repair.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [string match *macro_clock_buffer* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

lassign [figures] setup_before hold_ff_before hold_ss_before slew_before
report_power -scene typical > $out/power_before.txt

# ---------------------------------------------------------------------------
# Recovery
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_timing -recover_power 100 -setup_margin $::env(RECOVER_SETUP_MARGIN) -skip_vt_swap -verbose
lassign [figures] setup_mid hold_ff_mid hold_ss_mid slew_mid
if {min($hold_ff_mid, $hold_ss_mid) < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# ---------------------------------------------------------------------------
# Placement and routing of what changed
# ---------------------------------------------------------------------------

set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "Power recovery: $changed cells new or resized"

set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "Power recovery: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/recover_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# After
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------------------
# Flip-flops of the regular threshold
# ---------------------------------------------------------------------------

# The flip-flops are LVT, and most of their power is drawn in their clock
# pins on every edge. The RVT scan flip-flop has the same footprint and
# pins, and its clock pin draws about 4% less energy per edge at TT
# (Liberty, SDFHx1). Each flip-flop whose setup slack at SS, at its data
# input and at its output, is at least RECOVER_FLOP_MARGIN ps takes the RVT
# master in place, on the same wires. Then every swapped flip-flop on a
# path with less than the setup margin, or with less than the hold margin
# at its data input, takes its LVT master back, until none is left. The
# spare flip-flops keep theirs.
set lvt_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set rvt_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
if {$lvt_flop eq "NULL" || $rvt_flop eq "NULL"} {
  error "recover_power: SDFHx1_ASAP7_75t_L or SDFHx1_ASAP7_75t_R is not loaded"
}
proc pin_slack {pin kind} {
  set slack [get_property [get_pins $pin] slack_$kind]
  if {$slack eq "INF" || $slack eq ""} {
    return 1e9
  }
  return $slack
}
proc flop_setup_slack {name} {
  expr {min([pin_slack $name/D max], [pin_slack $name/QN max])}
}
set swapped {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $lvt_flop || [string match spare_* [$inst getName]]} {
    continue
  }
  if {[flop_setup_slack [$inst getName]] >= $::env(RECOVER_FLOP_MARGIN)} {
    $inst swapMaster $rvt_flop
    lappend swapped $inst
  }
}
set candidates [llength $swapped]
set restored 0
for {set pass 0} {$pass < 5} {incr pass} {
  set kept {}
  set back 0
  foreach inst $swapped {
    set name [$inst getName]
    if {[flop_setup_slack $name] < $::env(RECOVER_SETUP_MARGIN) ||
        [pin_slack $name/D min] < $::env(ECO_HOLD_MARGIN)} {
      $inst swapMaster $lvt_flop
      incr back
    } else {
      lappend kept $inst
    }
  }
  set swapped $kept
  incr restored $back
  if {$back == 0} {
    break
  }
}
puts "Power recovery: [llength $swapped] flip-flops of the regular threshold ($candidates candidates, $restored restored)"

lassign [figures] setup_after hold_ff_after hold_ss_after slew_after
report_power -scene typical > $out/power_after.txt
set area_after 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  incr area_after [expr {[$master getWidth] * [$master getHeight]}]
}
set dbu [$block getDefUnits]
set summary [open $out/summary.txt w]
puts $summary "changed_cells     $changed"
puts $summary "rvt_flops         [llength $swapped]"
puts $summary "rerouted_nets     $rerouted"
puts $summary [format "setup_ss_before   %.1f" $setup_before]
puts $summary [format "setup_ss_after    %.1f" $setup_after]
puts $summary [format "hold_ff_before    %.1f" $hold_ff_before]
puts $summary [format "hold_ff_after     %.1f" $hold_ff_after]
puts $summary [format "hold_ss_after     %.1f" $hold_ss_after]
puts $summary "slew_before       $slew_before"
puts $summary "slew_after        $slew_after"
puts $summary [format "area_before_um2   %.1f" [expr {double($area_before) / $dbu / $dbu}]]
puts $summary [format "area_after_um2    %.1f" [expr {double($area_after) / $dbu / $dbu}]]
close $summary
write_db $::env(ECO_DB_OUT)
