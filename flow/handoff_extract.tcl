# ===========================================================================
# handoff_extract.tcl   Extracted parasitics of a revision
# ===========================================================================

# Run by OpenROAD on the final DEF. The layout tool's own extraction lumps
# the coupling capacitance to ground and gave input hold arcs up to 14 ps
# optimistic against the sign-off's timing, which extracts with
# OpenROAD, coupling kept, from the same rules and via resistances.

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# ---------------------------------------------------------------------------
# Via resistances
# ---------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. The platform's RC
# settings give one for each via in kilohms, which the rules' extraction
# reads from the database in ohms.
set settings [open $::env(PLATFORM_DIR)/setRC.tcl]
set vias 0
while {[gets $settings line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      error "handoff_extract: no layer $via in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias == 0} {
  error "handoff_extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# ---------------------------------------------------------------------------
# Extraction
# ---------------------------------------------------------------------------

# The platform's rules hold a single model (DensityModel 0), so one
# extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
