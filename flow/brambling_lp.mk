# ===========================================================================
# brambling_lp.mk   Layout settings of the power recovery revision
# ===========================================================================

# The power recovery revision is the base revision's RTL with gated macro
# clocks, built again on the base's outline. Every setting is the base's
# unless it is given again below.

include $(FLOW_DIR)/config.mk

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The base revision's outline, so that the revision drops into the base's
# place in the chip. It is never sized from a utilization.
export DIE_AREA            = 0 0 259.740 129.870
export CORE_AREA           = 1.080 1.080 258.660 128.790

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The macros' clocks come through their gates: each gate is tapped from
# the built tree and drives its macros through buffers of its own.
export PRE_CTS_TCL         = $(FLOW_DIR)/cts_lp.tcl
export POST_CTS_TCL        = $(FLOW_DIR)/post_cts_lp.tcl

# ---------------------------------------------------------------------------
# Power recovery after routing
# ---------------------------------------------------------------------------

# Cells of paths with setup slack are made smaller on the routed database
# (flow/recover_power.tcl), keeping 10 ps of setup slack at SS on the
# extracted wires. The flow's extracted timing read the base's routed
# layout 12 ps worse than sign-off did (18.7 against 30.4 ps in the
# release 1.3 run), so at least 10 ps stays at sign-off.
export RECOVER_SETUP_MARGIN = 10
