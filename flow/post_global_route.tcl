# ===========================================================================
# post_global_route.tcl   Slew and hold repair again on global routes
# ===========================================================================

# Hold repair on the global routes can put a small buffer at the head of a
# long net, such as write data that reaches all four option tables, and
# leave its slew over the limit. Such nets are buffered again here, and
# the routes of what moved are updated.
global_route -start_incremental
repair_design_helper

# Upsizing a driver for slew can speed up a path that hold repair had just
# padded, such as the table write data, so hold is repaired once more.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
