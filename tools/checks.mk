# ===========================================================================
# checks.mk   Simulator commands of the project's own checks
# ===========================================================================

# Registers and memories start unknown, which is the simulator's default.
# A run exits non-zero on $error or a failed assertion.

# $(call simulate,TOP,FILE_LIST,LOG,EXTRA)
simulate = poppy sim -f $(2) --top $(1) --seed $(CHECK_SEED) --threads $(CHECK_THREADS) $(4) > $(3) 2>&1

# The kit's cell models run without their timing, so gate-level runs are
# zero delay.

# $(call simulate_gates,TOP,FILE_LIST,LOG,EXTRA)
simulate_gates = $(call simulate,$(1),$(2),$(3),-nospecify $(4))
