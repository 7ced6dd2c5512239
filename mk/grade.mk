# ===========================================================================
# grade.mk   Targets of the 1.25 GHz speed grade
# ===========================================================================

# Included by the top Makefile after mk/flow.mk and mk/checks.mk. The grade
# is the base revision's RTL built again for its own clock. Each target
# runs the shared target of the same name for LEVEL=brambling_1250, whose
# settings, constraints and build folder are its own.

GRADE         := brambling_1250
GRADE_BUILD   := build/flow/$(GRADE)
GRADE_CHECKS  := build/checks/$(GRADE)
GRADE_MAKE     = $(MAKE) --no-print-directory LEVEL=$(GRADE) CHECK_BUILD=$(GRADE_CHECKS)

GRADE_STAGES  := synth floorplan pdn place cts grt route eco final equivalence early \
                 check-floorplan classes spare-report-place
GRADE_CHECKS_OWN := scan-shift check-slvt

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

$(addsuffix -1250,$(GRADE_STAGES)):
	$(GRADE_MAKE) $(@:-1250=)

# A die that has grown from the base's, as a netlist 3% larger would need
# at 48%, must fail the outline.
GROWN_DIE := tests/cases/check_floorplan/grown_die.sed

check-floorplan-1250-test: place-1250
	sed -f $(GROWN_DIE) $(GRADE_BUILD)/def/3_place.def > $(GRADE_BUILD)/check_floorplan_grown.def
	! cmp -s $(GRADE_BUILD)/def/3_place.def $(GRADE_BUILD)/check_floorplan_grown.def
	$(GRADE_MAKE) check-floorplan FLOORPLAN_DEF=$(GRADE_BUILD)/check_floorplan_grown.def \
	  > $(GRADE_BUILD)/check_floorplan_grown.log 2>&1; test $$? -ne 0
	grep "^FAIL" $(GRADE_BUILD)/check_floorplan_grown.log
	grep -q "^FAIL  outline" $(GRADE_BUILD)/check_floorplan_grown.log

# The grade's routed layout for the README
layout-picture-1250:
	$(GRADE_MAKE) layout-picture LAYOUT_PICTURE=doc/layout_1250.png

.PHONY: layout-picture-1250

flow-ci-1250: synth-1250 floorplan-1250 pdn-1250 place-1250 check-floorplan-1250 check-floorplan-1250-test early-1250
.NOTPARALLEL: flow-ci-1250

.PHONY: $(addsuffix -1250,$(GRADE_STAGES)) check-floorplan-1250-test flow-ci-1250

# The grade's layout, for the rules of the views that read it. Inside the
# grade's own make, the flow's rule stands.
ifneq ($(LEVEL),$(GRADE))
$(GRADE_BUILD)/final/brambling.gds: FORCE
	$(GRADE_MAKE) final
endif

# ---------------------------------------------------------------------------
# What the chip sees
# ---------------------------------------------------------------------------

# The neighbours' port budgets count from the mean clock arrival at the
# port registers, so the grade keeps it within 10 ps of the base's at SS
# and at FF.
ARRIVAL_LIMIT_PS := 10
GRADE_CLOCK      := $(GRADE_BUILD)/reports/final/clock.txt
BASE_CLOCK       := $(REPORTS)/final/clock.txt

clock-arrival-1250: $(GRADE_BUILD)/final/brambling.gds $(FINAL_DIR)/brambling.gds
	tclsh scripts/clock_arrival_compare.tcl $(GRADE_CLOCK) $(BASE_CLOCK) $(ARRIVAL_LIMIT_PS)

# The grade's port registers 15 ps late at FF must fail.
clock-arrival-1250-test: $(GRADE_BUILD)/final/brambling.gds $(FINAL_DIR)/brambling.gds
	@mkdir -p $(GRADE_CHECKS)
	awk -f tests/cases/clock_arrival/late_fast_ports.awk $(GRADE_CLOCK) > $(GRADE_CHECKS)/clock_late.txt
	@! cmp -s $(GRADE_CLOCK) $(GRADE_CHECKS)/clock_late.txt || { echo "CLOCK-ARRIVAL-TEST FAIL: nothing changed"; exit 1; }
	@tclsh scripts/clock_arrival_compare.tcl $(GRADE_CHECKS)/clock_late.txt $(BASE_CLOCK) $(ARRIVAL_LIMIT_PS) \
	  > $(GRADE_CHECKS)/clock_late.log; status=$$?; cat $(GRADE_CHECKS)/clock_late.log; \
	  test $$status -eq 1 && grep -q '^FAIL  port_clock_arrival' $(GRADE_CHECKS)/clock_late.log \
	  || { echo "CLOCK-ARRIVAL-TEST FAIL: port registers 15 ps late at FF were not refused"; exit 1; }
	@echo "CLOCK-ARRIVAL-TEST PASS: the check refused port registers 15 ps late at FF"

# Room for the ECO in the grade's layout, beside the base's
eco-room-1250: $(GRADE_BUILD)/final/brambling.gds $(FINAL_DIR)/brambling.gds
	@$(MAKE) --no-print-directory eco-room > /dev/null
	@$(GRADE_MAKE) eco-room > /dev/null
	@echo "base revision"; cat $(CHECK_BUILD)/eco_room.txt
	@echo "speed grade"; cat $(GRADE_CHECKS)/eco_room.txt

.PHONY: clock-arrival-1250 clock-arrival-1250-test eco-room-1250

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

bench-1250:
	$(SIGNOFF) run signoff/$(GRADE).toml --only lock,design,bench -j $(JOBS) --out build/signoff/$(GRADE)_bench

.PHONY: bench-1250

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The grade's whole sign-off and the project's own checks of its layout.
# The released revisions' verdicts never read it. make signoff runs the
# same checks after the grade's sign-off, with the comparison of its port
# register clock arrival with the base's.
GRADE_OWN_CHECKS := grade-scan-shift grade-check-slvt grade-spare-report clock-arrival-1250

grade-scan-shift grade-check-slvt grade-spare-report:
	$(GRADE_MAKE) $(@:grade-%=%) CHECK_DEF=$(GRADE_BUILD)/final/brambling.def

signoff-1250: final-1250
	@failed=0; steps=1; \
	$(SIGNOFF) run signoff/$(GRADE).toml --out build/signoff/$(GRADE) -j $(JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	for check in $(filter grade-%,$(GRADE_OWN_CHECKS)); do \
	  steps=$$((steps + 1)); \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "signoff-1250: $$failed of $$steps steps failed"; \
	test $$failed -eq 0

.PHONY: signoff-1250 grade-scan-shift grade-check-slvt grade-spare-report

# ---------------------------------------------------------------------------
# Sources
# ---------------------------------------------------------------------------

# The grade's design description and functional constraints differ from
# the base's only in the period of clk.
GRADE_PERIOD_PS := 800
GRADE_SOURCES   := designs/$(GRADE).json design.json constraints/$(GRADE)_func.sdc constraints/brambling_func.sdc

grade-sources-check:
	python3 scripts/grade_sources_check.py $(GRADE_SOURCES) $(GRADE_PERIOD_PS)

grade-sources-check-test:
	@mkdir -p $(GRADE_CHECKS)
	sed -f tests/cases/grade_sources/uncertainty.sed constraints/$(GRADE)_func.sdc > $(GRADE_CHECKS)/uncertainty.sdc
	@! cmp -s constraints/$(GRADE)_func.sdc $(GRADE_CHECKS)/uncertainty.sdc || { echo "GRADE-SOURCES-TEST FAIL: nothing changed"; exit 1; }
	@python3 scripts/grade_sources_check.py designs/$(GRADE).json design.json $(GRADE_CHECKS)/uncertainty.sdc \
	  constraints/brambling_func.sdc $(GRADE_PERIOD_PS) > $(GRADE_CHECKS)/uncertainty.log; status=$$?; \
	  cat $(GRADE_CHECKS)/uncertainty.log; test $$status -eq 1 && grep -q '^FAIL  grade_sources' $(GRADE_CHECKS)/uncertainty.log \
	  || { echo "GRADE-SOURCES-TEST FAIL: a changed uncertainty was not refused"; exit 1; }
	@echo "GRADE-SOURCES-TEST PASS: the check refused a changed setup uncertainty"

.PHONY: grade-sources-check grade-sources-check-test
