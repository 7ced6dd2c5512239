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
# every failure. The last line counts them.
CI_STEPS := function eco-function flow-ci reset-xcheck reset-xcheck-test scan-shift scan-shift-test \
            check-slvt check-slvt-test eco-count-test eco-clock-leaves-test

ci:
	@mkdir -p $(BUILD)/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step > $(BUILD)/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); echo "PASS $$step"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$step"; tail -40 $(BUILD)/ci/$$step.log; \
	  fi; \
	  grep -E '^(PASS|FAIL|SIGNOFF|figures:)' $(BUILD)/ci/$$step.log | tail -20; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

clean:
	rm -rf $(BUILD)/signoff $(BUILD)/flow $(BUILD)/checks $(BUILD)/ci $(BUILD)/eco $(BUILD)/handoff

include mk/handoff.mk
