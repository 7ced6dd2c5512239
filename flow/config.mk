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
