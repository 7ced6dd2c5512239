# ===========================================================================
# handoff_liberty.tcl   Liberty timing model of one corner
# ===========================================================================

# Each corner is written in a session of its own, with only that corner's
# libraries read. With several corners loaded, the fast model took the
# slow corner's clock to output.

foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_db $::env(MODEL_DB)

# The constraints are the mode's own without a driving cell on the clock
# ports, which the model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

read_spef $::env(MODEL_SPEF)

write_timing_model -library_name $::env(MODEL_NAME) -cell_name brambling $::env(MODEL_OUT)
