# ===========================================================================
# handoff_views.tcl   LEF abstract of a revision
# ===========================================================================

read_db $::env(VIEW_DB)

# The abstract keeps the shapes near the pins and merges the rest into
# blockages. Its M8 and M9 blockages are taken off afterwards by
# handoff_lef.tcl, since the supply pins are the only metal there.
write_abstract_lef $::env(VIEW_LEF)
