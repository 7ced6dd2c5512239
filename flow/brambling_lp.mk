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

# With the base's settings the tree builder gave this netlist a tree one
# level deeper than the base's (10 against 9 levels, 976 buffers), and the
# port registers were clocked at 332.6 ps at SS, 15.9 ps after release
# 1.2's base (run 14c). Sink clusters of up to 64 registers give 906
# buffers, and the port registers at 319.9 ps at SS and 188.7 ps at FF
# (run 14e), within 10 ps of the base's 316.7 and 186.9 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                $(LAYOUT_CTS_LIMITS) -sink_clustering_size 64

# ---------------------------------------------------------------------------
# Power recovery after routing
# ---------------------------------------------------------------------------

# Cells of paths with setup slack are made smaller on the routed database
# (flow/recover_power.tcl), keeping 10 ps of setup slack at SS on the
# extracted wires. The flow's extracted timing read the base's routed
# layout 12 ps worse than sign-off did (18.7 against 30.4 ps in the
# release 1.3 run), so at least 10 ps stays at sign-off.
export RECOVER_SETUP_MARGIN = 10

# The smallest sizes of most gates are the xp sizes, which the rest of the
# flow bars. Barred here too, the recovery resized 1,869 cells (run 14e);
# with them it resized 4,625, took 114 um2 off the cells and 0.43 mW off
# the power at the workload, and routed with no marker (run 14f).
export RECOVER_DONT_USE     = *x1p*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# Flip-flops with at least this setup slack in ps at SS, at their data
# input and output, take the RVT scan flip-flop in place of the LVT one,
# and give it back wherever that leaves less than the setup margin or the
# hold margin (flow/recover_power.tcl). 30 ps covers the RVT flip-flop's
# slower clock to output and setup at SS.
export RECOVER_FLOP_MARGIN  = 30
