# ===========================================================================
# Makefile   Brambling-EHP build, test and sign-off targets
# ===========================================================================

SHELL   := /bin/bash
TOP     := brambling
BUILD   := build
SIGNOFF ?= signoff
JOBS    ?= 8

.PHONY: all ci ci-steps bench mutants coverage function eco-function signoff clean

all: bench

# ---------------------------------------------------------------- flow
include mk/flow.mk
include mk/checks.mk
include mk/eco.mk
include mk/meco.mk
include mk/meco_layout.mk
include mk/proof.mk
include mk/grade.mk
include mk/spares.mk
include mk/lp.mk

# ---------------------------------------------------------------- function
bench:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench --out $(BUILD)/signoff/bench

mutants:
	$(SIGNOFF) run signoff/$(TOP).toml --only mutants -j $(JOBS) --out $(BUILD)/signoff/mutants

coverage:
	$(SIGNOFF) run signoff/$(TOP).toml --only coverage -j $(JOBS) --out $(BUILD)/signoff/coverage

function:
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/function

# The ECO revision's patched RTL, model and testbench
eco-function: eco-source
	$(SIGNOFF) run signoff/$(TOP)_eco.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/eco_function

# ---------------------------------------------------------------- CI
# Every step runs even when an earlier one fails, so that one landing shows
# every failure. The speed grade's steps and the power recovery
# revision's run beside the base's, each lane at a thread count of its
# own, and the last line counts all three lanes.
CI_STEPS := function eco-function flow-ci spare-report-place check-floorplan-spares-test reset-xcheck \
            reset-xcheck-test scan-shift scan-shift-test check-slvt check-slvt-test eco-count-test \
            eco-clock-leaves-test mutant-proofs mutant-proofs-test port-budgets-test
CI_GRADE_STEPS   := grade-sources-check grade-sources-check-test bench-1250 flow-ci-1250 spare-report-place-1250 \
                    meco-function meco-map-check-test meco-routes-test spare-report-test clock-arrival-test \
                    clock-advance-test
CI_GRADE_THREADS := 4

# The power recovery revision's lane: its bench, the mutants of its patch,
# the four-state reset run and the flow through placement with the
# floorplan check and the spare report
CI_LP_STEPS   := bench-lp lp-reset-xcheck flow-ci-lp lp-mutants lp-mutants-test
CI_LP_THREADS := 4

ci:
	@mkdir -p $(BUILD)/ci
	@$(MAKE) --no-print-directory ci-lane CI_LANE=grade CI_LANE_STEPS="$(CI_GRADE_STEPS)" \
	  FLOW_THREADS=$(CI_GRADE_THREADS) JOBS=$(CI_GRADE_THREADS) > $(BUILD)/ci/lane_grade.txt 2>&1 & grade=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE=lp CI_LANE_STEPS="$(CI_LP_STEPS)" \
	  FLOW_THREADS=$(CI_LP_THREADS) JOBS=$(CI_LP_THREADS) LP_MUTANTS_PARALLEL=2 > $(BUILD)/ci/lane_lp.txt 2>&1 & lp=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE=base CI_LANE_STEPS="$(CI_STEPS)" > $(BUILD)/ci/lane_base.txt 2>&1; \
	wait $$grade; wait $$lp; \
	cat $(BUILD)/ci/lane_base.txt $(BUILD)/ci/lane_grade.txt $(BUILD)/ci/lane_lp.txt; \
	passed=$$(cat $(BUILD)/ci/lane_base.txt $(BUILD)/ci/lane_grade.txt $(BUILD)/ci/lane_lp.txt | grep -c '^PASS [a-z]'); \
	failed=$$(cat $(BUILD)/ci/lane_base.txt $(BUILD)/ci/lane_grade.txt $(BUILD)/ci/lane_lp.txt | grep -c '^FAIL [a-z]'); \
	steps=$$(echo $(CI_STEPS) $(CI_GRADE_STEPS) $(CI_LP_STEPS) | wc -w); \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0 && test $$passed -eq $$steps

# One lane of CI: its steps in order, each with its log
ci-lane:
	@for step in $(CI_LANE_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    echo "PASS $$step"; \
	  else \
	    echo "FAIL $$step"; tail -40 $(BUILD)/ci/$$step.log | sed 's/^/    /'; \
	  fi; \
	  grep -E '^(PASS|FAIL|SIGNOFF|figures:|PROOF|MUTANT-PROOFS-TEST)' $(BUILD)/ci/$$step.log | tail -20 | sed 's/^/  /'; \
	done

.PHONY: ci-lane

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/checks $(BUILD)/ci $(BUILD)/eco $(BUILD)/meco $(BUILD)/handoff $(BUILD)/proof

include mk/handoff.mk
include mk/advance.mk
