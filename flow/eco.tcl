# ===========================================================================
# eco.tcl   Slew repair on the routed database
# ===========================================================================

# Sign-off extracts a few percent more slew than the router's estimate, so
# nets that routing left just within the limit can end just over it. Such
# nets are repaired here on the extracted wires, to a margin below the
# limit, and only the cells and nets that changed are placed and routed
# again.

source [file join [file dirname [info script]] open_stage.tcl]

set block  [ord::get_db_block]
set margin $::env(ECO_SLEW_MARGIN)

# The tester switches scan_en between shift and capture, so its buffer
# tree must meet the slew limit although each mode holds it constant.
unset_case_analysis [get_ports scan_en]

# ---------------------------------------------------------------------------
# Slew before the repair
# ---------------------------------------------------------------------------

report_check_types -max_slew -violators -scene slow > $out/slew_before.txt
set before [sta::max_slew_violation_count]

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
repair_design -slew_margin $margin -cap_margin 0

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
# Slew after the repair
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_check_types -max_slew -violators -scene slow > $out/slew_after.txt
set after [sta::max_slew_violation_count]
set summary [open $out/summary.txt w]
puts $summary "changed_cells   $changed"
puts $summary "rerouted_nets   $rerouted"
puts $summary "slew_before     $before"
puts $summary "slew_after      $after"
close $summary

write_db $::env(ECO_DB_OUT)
