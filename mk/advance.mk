# ===========================================================================
# advance.mk   Clock edge advance at the chip for every level
# ===========================================================================

ifeq ($(HANDOFF_DIR),)
$(error mk/advance.mk must be included after mk/handoff.mk)
endif

# The views default to the hand-off's own and the clock reports to the
# flow's. Both can point at a release's copies instead.
ADVANCE_VIEWS ?= $(HANDOFF_DIR)
ADVANCE_FLOW  ?= build/flow
ADVANCE_OUT   ?= $(HANDOFF_DIR)/clock_advance.txt

# Every level that has a functional view in ADVANCE_VIEWS is taken, and
# must then have all three corners.
ADVANCE_LEVELS ?= $(strip $(foreach level,$(HANDOFF_KNOWN),$(if $(wildcard $(ADVANCE_VIEWS)/$(level)/brambling_func_*.lib),$(level))))

# The sign-off drives every port with BUFx2_ASAP7_75t_R, which the regular
# threshold's buffer library holds.
advance_driver  = $(filter %_INVBUF_RVT_$(1)_nldm_220122.lib.gz,$(call corner_libs,$(1)))
ADVANCE_DRIVERS = $(foreach corner,$(HANDOFF_CORNERS),$(call advance_driver,$(corner)))

# $(call advance_arguments,LEVEL)
advance_arguments = --level $(1) --constraints $(ADVANCE_VIEWS)/$(1)/brambling.sdc \
  $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(ADVANCE_VIEWS)/$(1)/brambling_func_$(corner).lib \
  --driver-library $(corner)=$(call advance_driver,$(corner))) \
  $(if $(wildcard $(ADVANCE_FLOW)/$(1)/reports/final/clock.txt),--clock-report $(ADVANCE_FLOW)/$(1)/reports/final/clock.txt)

# ---------------------------------------------------------------------------
# Advance of every level
# ---------------------------------------------------------------------------

clock-advance: scripts/clock_advance.py
	@test -n "$(ADVANCE_LEVELS)" || { echo "FAIL  clock_advance  no functional views in $(ADVANCE_VIEWS)"; exit 1; }
	@test $(words $(ADVANCE_DRIVERS)) -eq $(words $(HANDOFF_CORNERS)) \
	  || { echo "FAIL  clock_advance  no buffer library for every corner: $(ADVANCE_DRIVERS)"; exit 1; }
	@mkdir -p $(dir $(ADVANCE_OUT))
	@rm -f $(ADVANCE_OUT).new; failed=0; \
	$(foreach level,$(ADVANCE_LEVELS),python3 scripts/clock_advance.py $(call advance_arguments,$(level)) \
	  >> $(ADVANCE_OUT).new || failed=$$((failed + 1)); echo >> $(ADVANCE_OUT).new;) \
	$(foreach level,$(filter-out $(ADVANCE_LEVELS),$(HANDOFF_KNOWN)),\
	  echo "$(level): no functional views in $(ADVANCE_VIEWS)/$(level)" >> $(ADVANCE_OUT).new;) \
	cat $(ADVANCE_OUT).new; \
	if [ $$failed -ne 0 ]; then \
	  rm -f $(ADVANCE_OUT).new; echo "FAIL  clock_advance  $$failed of $(words $(ADVANCE_LEVELS)) levels"; exit 1; \
	fi; \
	mv $(ADVANCE_OUT).new $(ADVANCE_OUT); \
	echo "PASS  clock_advance  $(words $(ADVANCE_LEVELS)) levels, written to $(ADVANCE_OUT)"

# ---------------------------------------------------------------------------
# Test
# ---------------------------------------------------------------------------

# view.lib holds seven ports of the base's func view at SS, whose advance
# the view check's timing gives as 258.443 and 387.038 ps. no_hold.lib
# lacks the input hold arcs and truncated.lib stops inside a table.
ADVANCE_CASES := tests/cases/clock_advance
ADVANCE_TEST  := build/checks/clock_advance
advance_case   = python3 scripts/clock_advance.py --level $(1) --constraints constraints/brambling_neighbours.sdc \
  --view SS=$(ADVANCE_CASES)/$(1).lib --driver-library SS=$(call advance_driver,SS) > $(ADVANCE_TEST)/$(1).log 2>&1

clock-advance-test: scripts/clock_advance.py
	@mkdir -p $(ADVANCE_TEST)
	@$(call advance_case,view) && grep -q '^  SS  *258.4  scan_in\[4\] fall  *387.0  out_handle\[9\] fall ' $(ADVANCE_TEST)/view.log \
	  || { cat $(ADVANCE_TEST)/view.log; echo "CLOCK-ADVANCE-TEST FAIL: view.lib did not give 258.4 and 387.0 ps"; exit 1; }
	@! $(call advance_case,no_hold) && grep -q 'without a hold or clock to output arc' $(ADVANCE_TEST)/no_hold.log \
	  || { cat $(ADVANCE_TEST)/no_hold.log; echo "CLOCK-ADVANCE-TEST FAIL: a view without hold arcs passed"; exit 1; }
	@! $(call advance_case,truncated) && grep -q 'ends inside a statement\|groups open' $(ADVANCE_TEST)/truncated.log \
	  || { cat $(ADVANCE_TEST)/truncated.log; echo "CLOCK-ADVANCE-TEST FAIL: a truncated view passed"; exit 1; }
	@tail -1 $(ADVANCE_TEST)/view.log; cat $(ADVANCE_TEST)/no_hold.log $(ADVANCE_TEST)/truncated.log
	@echo "CLOCK-ADVANCE-TEST PASS: the script refused a view without hold arcs and a truncated view"

.PHONY: clock-advance clock-advance-test
