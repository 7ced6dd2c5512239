# ===========================================================================
# brambling_1250.mk   Layout settings of the 1.25 GHz speed grade
# ===========================================================================

# The grade is the base revision's RTL built again for a 0.800 ns clock.
# Every setting is the base's unless it is given again below.

include $(FLOW_DIR)/config.mk

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The base's effective target is kept, so that the netlist does not grow:
# 800 - 25 - 110 = 665 ps.
export SDC_FILE            = $(CONSTRAINTS_DIR)/brambling_1250_func.sdc
export SYNTH_MARGIN_PS     = 110

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The base revision's outline, so that either grade drops into the same
# place in the chip. It is never sized from a utilization.
export DIE_AREA            = 0 0 259.740 129.870
export CORE_AREA           = 1.080 1.080 258.660 128.790

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

export FUNCTIONAL_SDC      = $(CONSTRAINTS_DIR)/brambling_1250_func.sdc
