# ===========================================================================
# handoff_views.tcl   LEF abstract and extracted SPEF of a revision
# ===========================================================================

read_db $::env(VIEW_DB)

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract keeps the shapes near the pins and merges the rest into
# blockages. Its M8 and M9 blockages are taken off afterwards by
# handoff_lef.tcl, since the supply pins are the only metal there.
write_abstract_lef $::env(VIEW_LEF)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform's rules hold a single model (DensityModel 0), so one
# extraction serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(VIEW_SPEF)
