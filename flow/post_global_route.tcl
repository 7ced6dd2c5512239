# ===========================================================================
# post_global_route.tcl   Slew repair after hold repair on global routes
# ===========================================================================

# Hold repair on the global routes can put a small buffer at the head of a
# long net, such as write data that reaches all four option tables, and
# leave its slew over the limit. Such nets are buffered again here, and
# the routes of what moved are updated.
global_route -start_incremental
repair_design_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
