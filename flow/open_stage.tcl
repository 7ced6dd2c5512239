# ===========================================================================
# open_stage.tcl   A saved stage, timed at SS, FF and TT
# ===========================================================================

# Sourced by the stage reports. REPORT_WIRES names the parasitics that
# the stage has: placement and global_routing are estimates, extracted
# runs the platform's extraction rules on the routed wires. The clock
# tree is built at every stage that these reports read, so the port
# budgets count from it as they do in sign-off.

set corners {slow fast typical}
define_corners {*}$corners
foreach corner $corners variable {SLOW_LIBS FAST_LIBS TYPICAL_LIBS} {
  foreach lib $::env($variable) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REPORT_DB)
file mkdir $::env(REPORT_DIR)

set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

source $::env(PLATFORM_DIR)/setRC.tcl
switch $::env(REPORT_WIRES) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $::env(REPORT_DIR)/extracted.spef
    read_spef $::env(REPORT_DIR)/extracted.spef
  }
  default {
    error "open_stage: REPORT_WIRES is $::env(REPORT_WIRES), not placement, global_routing or extracted"
  }
}

set out $::env(REPORT_DIR)
