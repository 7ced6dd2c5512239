# ===========================================================================
# eco.tcl   Slew and hold repair on the routed database
# ===========================================================================

# Routing can leave a net just over the slew limit, or a path just short of
# hold, where the global route estimate had them within. Such nets and
# paths are repaired here on the extracted wires, with a margin, and only
# the cells and nets that changed are placed and routed again.

source [file join [file dirname [info script]] open_stage.tcl]

set block  [ord::get_db_block]
set margin $::env(ECO_SLEW_MARGIN)

# The tester switches scan_en between shift and capture, so its buffer
# tree must meet the slew limit although each mode holds it constant.
# Slew is therefore judged and repaired with scan_en live, and hold with
# scan_en at 0 as in the functional mode.

# ---------------------------------------------------------------------------
# Slew and hold before the repair
# ---------------------------------------------------------------------------

unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators -scene slow > $out/slew_before.txt
set before [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
set hold_before [worst_slack -min -scene fast]
set hold_worst  [expr {min($hold_before, [worst_slack -min -scene slow])}]

# ---------------------------------------------------------------------------
# Snapshot of every cell and net
# ---------------------------------------------------------------------------

# A net is routed again when one of its pins belongs to a cell that is new,
# resized or moved, or when its pins change.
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
  if {[$net isSpecial]} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}
set cells [dict create]
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $margin -cap_margin 0
set_case_analysis 0 [get_ports scan_en]

# Hold is repaired only where a path is short of the margin. The repair
# otherwise pads thousands of paths that already meet it.
if {$hold_worst < $::env(ECO_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
} else {
  puts [format "ECO: worst hold slack %.1f ps, no hold repair" $hold_worst]
}

# Cells that kept their master stay where they are while the new and
# resized ones are legalized.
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
puts "ECO: $changed cells new or resized"

# ---------------------------------------------------------------------------
# Routing of the changed nets
# ---------------------------------------------------------------------------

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
puts "ECO: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Slew and hold after the repair
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -violators -scene slow > $out/slew_after.txt
set after [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
set hold_after [worst_slack -min -scene fast]
set summary [open $out/summary.txt w]
puts $summary "changed_cells   $changed"
puts $summary "rerouted_nets   $rerouted"
puts $summary "slew_before     $before"
puts $summary "slew_after      $after"
puts $summary [format "hold_ff_before  %.1f" $hold_before]
puts $summary [format "hold_ff_after   %.1f" $hold_after]
close $summary

write_db $::env(ECO_DB_OUT)
