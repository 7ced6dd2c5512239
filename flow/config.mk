# ===========================================================================
# config.mk   Layout settings for brambling, by stage
# ===========================================================================

# FLOW_DIR, CONSTRAINTS_DIR, SYNTH_NETLIST and OUTLINE_MK are set by
# mk/flow.mk.

export DESIGN_NAME      = brambling
export DESIGN_NICKNAME  = brambling
export PLATFORM         = asap7

# ---------------------------------------------------------------------------
# Libraries
# ---------------------------------------------------------------------------

# LVT first, as it gives the flip-flops and clock buffers. The platform
# times at its fast corner unless told otherwise.
export ASAP7_USE_VT     = LVT RVT SLVT
export CORNER           = WC

export ADDITIONAL_LEFS  = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                          $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS  = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                          $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(SYNTH_NETLIST)
export SDC_FILE            = $(CONSTRAINTS_DIR)/brambling_func.sdc

# Synthesis raises the setup uncertainty by this margin in ps, for the
# wire and fan-out that its estimate misses: 840 - 25 - 150 = 665 ps.
export SYNTH_MARGIN_PS     = 150

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

include $(OUTLINE_MK)

export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Spare clusters stand on the rows once the taps are in, fixed, ahead of
# global placement.
export POST_TAPCELL_TCL    = $(FLOW_DIR)/spares.tcl

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_check.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL  = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/supply_connect.tcl

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# ---------------------------------------------------------------------------
# Corners
# ---------------------------------------------------------------------------

# Setup is repaired at SS and hold at FF and SS. The macros have a typical
# view only, so it stands in both corners, with the SDC's 10% derate.
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The stages are timed by the project's own reports.
export SKIP_REPORT_METRICS = 1

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree is built of LVT buffers, with its skew bounded, because the
# port registers must stay near the mean arrival. The layout tool's own
# limits on the tree come from the tool layer (LAYOUT_CTS_LIMITS). The
# functional SDC is read again once the tree stands, and timing is
# repaired there.
export PRE_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -root_buf BUFx12_ASAP7_75t_L -tree_buf BUFx12_ASAP7_75t_L \
                                -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
                                $(LAYOUT_CTS_LIMITS)
export SKIP_CTS_REPAIR_TIMING = 1
export FUNCTIONAL_SDC         = $(CONSTRAINTS_DIR)/brambling_func.sdc

# Hold is repaired to this margin in ps at both corners, for the gap
# between the flow's estimates and the extracted sign-off timing.
export HOLD_SLACK_MARGIN      = 5

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/post_global_route.tcl

# Repair keeps 10% of each slew limit in hand, because extraction read an
# inverter's 20 um net 7 ps over the 320 ps limit at SS where the global
# route estimate had it just within. Placement's repair reads this too.
export SLEW_MARGIN            = 10

# ---------------------------------------------------------------------------
# Final layout
# ---------------------------------------------------------------------------

# M8 and M9 get the extraction rules' resistance before the final report.
# Neither macro has a layout in the platform.
export PRE_FINAL_REPORT_TCL   = $(FLOW_DIR)/final.tcl
export GDS_ALLOW_EMPTY        = fake.*
