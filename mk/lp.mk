# ===========================================================================
# lp.mk   Power recovery revision: patched sources, flow and checks
# ===========================================================================

# Included by the top Makefile after mk/flow.mk, mk/checks.mk and
# mk/eco.mk. The power recovery revision's RTL is the base revision's with
# lp/rtl.patch (macro clock gates) and lp/enables.patch (register enables)
# applied to a copy; its model and testbench are the base's,
# unpatched. Its layout is built by the shared flow targets for
# LEVEL=brambling_lp, whose settings and build folder are its own.

LP          := brambling_lp
LP_BUILD    := build/lp
LP_SRC      := $(LP_BUILD)/src
LP_PATCHES  := lp/rtl.patch lp/enables.patch
LP_FLOW     := build/flow/$(LP)
LP_CHECKS   := build/checks/$(LP)
LP_RTL      := $(addprefix $(LP_SRC)/,rtl/brambling_pkg.sv $(filter-out rtl/brambling_pkg.sv,$(sort $(wildcard rtl/*.sv))))
LP_MAKE      = $(MAKE) --no-print-directory LEVEL=$(LP) FLOW_RTL="$(LP_RTL)" CHECK_BUILD=$(LP_CHECKS) \
               LEVEL_CTS_HOOKS="flow/cts_lp.tcl flow/post_cts_lp.tcl"

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The copy's design file names the copy's RTL and the base's model and
# testbench, so that sign-off reads the patched design from the project's
# root and the testbench as it is locked.
$(LP_SRC)/design.json: $(BASE_SOURCES) $(LP_PATCHES)
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp --parents $(BASE_SOURCES) $(LP_SRC)
	rm -rf $(LP_SRC)/model $(LP_SRC)/tb
	for patch in $(LP_PATCHES); do patch -s -p1 -d $(LP_SRC) < $$patch || exit 1; done
	sed -i -E 's#"(rtl/[^"]*)"#"$(LP_SRC)/\1"#' $(LP_SRC)/design.json
	find $(LP_SRC) -name '*.orig' -delete

lp-source: $(LP_SRC)/design.json
.PHONY: lp-source

# ---------------------------------------------------------------------------
# Flow
# ---------------------------------------------------------------------------

LP_STAGES := synth floorplan pdn place cts grt route eco final equivalence early \
             check-floorplan classes spare-report-place

$(addsuffix -lp,$(LP_STAGES)): $(LP_SRC)/design.json
	$(LP_MAKE) $(@:-lp=)

flow-ci-lp: synth-lp floorplan-lp pdn-lp place-lp check-floorplan-lp early-lp spare-report-place-lp
.NOTPARALLEL: flow-ci-lp

.PHONY: $(addsuffix -lp,$(LP_STAGES)) flow-ci-lp

# The revision's layout, for the rules that read it. Inside its own make,
# the flow's rule stands.
ifneq ($(LEVEL),$(LP))
$(LP_FLOW)/final/brambling.gds: FORCE $(LP_SRC)/design.json
	$(LP_MAKE) final
endif

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

# The locked testbench, unedited, on the patched RTL
bench-lp: $(LP_SRC)/design.json
	$(SIGNOFF) run signoff/$(LP).toml --only lock,design,bench -j $(JOBS) --out build/signoff/$(LP)_bench

# The four-state reset run on the patched RTL
lp-reset-xcheck: $(LP_SRC)/design.json
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(LP_RTL)" CHECK_BUILD=$(LP_CHECKS)

.PHONY: bench-lp lp-reset-xcheck

# ---------------------------------------------------------------------------
# Mutants of the patch
# ---------------------------------------------------------------------------

# Each gate enable of the patch stuck at 0 and at 1, with the locked
# testbench run unedited on each mutated copy (scripts/lp_mutants.py).
LP_MUTANTS          := tests/cases/lp_mutants/mutants.txt
LP_MUTANTS_PARALLEL ?= 3

lp-mutants: $(LP_SRC)/design.json
	python3 scripts/lp_mutants.py $(LP_MUTANTS) $(LP_SRC) $(LP_BUILD)/mutants $(JOBS) $(LP_MUTANTS_PARALLEL)

# A mutant that the list expects to be killed but that survives must fail
# the script: the head buffer's read enable stuck at 1, listed as killed.
lp-mutants-test: $(LP_SRC)/design.json
	@mkdir -p $(LP_CHECKS)
	sed 's/^\(buffer_read_enable_1 .*; \)survives$$/\1killed/' $(LP_MUTANTS) > $(LP_CHECKS)/mutants_wrong.txt
	@! cmp -s $(LP_MUTANTS) $(LP_CHECKS)/mutants_wrong.txt || { echo "LP-MUTANTS-TEST FAIL: nothing changed"; exit 1; }
	@python3 scripts/lp_mutants.py $(LP_CHECKS)/mutants_wrong.txt $(LP_SRC) $(LP_BUILD)/mutants_test $(JOBS) 1 \
	  buffer_read_enable_1 > $(LP_CHECKS)/mutants_wrong.log; status=$$?; cat $(LP_CHECKS)/mutants_wrong.log; \
	  test $$status -eq 1 && grep -q '^FAIL  lp_mutants  buffer_read_enable_1: survives, expected killed' $(LP_CHECKS)/mutants_wrong.log \
	  || { echo "LP-MUTANTS-TEST FAIL: a survivor listed as killed was not refused"; exit 1; }
	@echo "LP-MUTANTS-TEST PASS: the script refused a survivor listed as killed"

.PHONY: lp-mutants lp-mutants-test

# ---------------------------------------------------------------------------
# Gated macro clocks
# ---------------------------------------------------------------------------

# Each of the 22 macro clock pins driven from its gate through buffers,
# the gate enabled by that macro's access net
macro-clocks-lp:
	python3 scripts/check_macro_clocks.py $(LP_FLOW)/final/brambling.def

# The base's layout, built with the base's clock-tree hooks, which hang
# every macro on the ungated tree, must fail.
macro-clocks-lp-test:
	@mkdir -p $(LP_CHECKS)
	@python3 scripts/check_macro_clocks.py $(FINAL_DIR)/brambling.def > $(LP_CHECKS)/macro_clocks_base.log; \
	  status=$$?; tail -3 $(LP_CHECKS)/macro_clocks_base.log; \
	  test $$status -eq 1 && test $$(grep -c 'not from a clock gate' $(LP_CHECKS)/macro_clocks_base.log) -eq 22 \
	  || { echo "MACRO-CLOCKS-TEST FAIL: the base's layout was not refused at all 22 pins"; exit 1; }
	@echo "MACRO-CLOCKS-TEST PASS: the check refused all 22 macro clock pins of the base's layout"

.PHONY: macro-clocks-lp macro-clocks-lp-test

# ---------------------------------------------------------------------------
# Power at the workload
# ---------------------------------------------------------------------------

# The sign-off's power check alone, for a level's final layout, and the
# table of where the power goes (scripts/power_table.py): the base's alone
# as the baseline, and the lp level's beside the base's.
POWER_OUT := build/signoff/power

power-base:
	$(SIGNOFF) run signoff/brambling.toml --only power -j $(JOBS) --out $(POWER_OUT)/brambling

power-lp: $(LP_SRC)/design.json
	$(SIGNOFF) run signoff/$(LP).toml --only power -j $(JOBS) --out $(POWER_OUT)/$(LP)

power-table-base:
	python3 scripts/power_table.py $(POWER_OUT)/brambling

power-table-lp:
	python3 scripts/power_table.py $(POWER_OUT)/brambling $(POWER_OUT)/$(LP)

# A power report with a line that does not parse must fail the table.
power-table-test:
	@mkdir -p $(LP_CHECKS)/power_bad/power $(LP_CHECKS)/power_bad/activity
	cp $(POWER_OUT)/brambling/report.json $(LP_CHECKS)/power_bad/
	cp $(POWER_OUT)/brambling/activity/activity.tcl $(LP_CHECKS)/power_bad/activity/
	sed '5s/\t[0-9.e-]*$$/\tnot-a-number/' $(POWER_OUT)/brambling/power/instances.tsv > $(LP_CHECKS)/power_bad/power/instances.tsv
	@python3 scripts/power_table.py $(LP_CHECKS)/power_bad > $(LP_CHECKS)/power_bad.log; status=$$?; cat $(LP_CHECKS)/power_bad.log; \
	  test $$status -eq 1 && grep -q '^FAIL  power_table  .*line 5 does not parse' $(LP_CHECKS)/power_bad.log \
	  || { echo "POWER-TABLE-TEST FAIL: a line that does not parse was not refused"; exit 1; }
	@echo "POWER-TABLE-TEST PASS: the table refused a power report with a line that does not parse"

.PHONY: power-base power-lp power-table-base power-table-lp power-table-test

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The project's own checks of the lp level, after its sign-off
LP_OWN_CHECKS := lp-reset-xcheck lp-scan-shift lp-check-slvt lp-spare-report macro-clocks-lp lp-equivalence lp-mutants \
                 clock-arrival

lp-scan-shift lp-check-slvt lp-spare-report:
	$(LP_MAKE) $(@:lp-%=%) CHECK_DEF=$(LP_FLOW)/final/brambling.def

.PHONY: lp-scan-shift lp-check-slvt lp-spare-report

# ---------------------------------------------------------------------------
# Macro clock arrival
# ---------------------------------------------------------------------------

# The clock arrival at each of the 22 macro clock pins of the base's and
# the lp level's final layouts, at SS and FF on the extracted wires, and
# the slack at the enables of the patch's clock gates
LP_GATES := u_policy_lookup.u_*table*.u_gate.u_icg u_head_buffer.u_*_gate.u_icg u_chain_carry.u_gate_state6.u_icg \
            u_option_carry.u_carry_gate.u_icg u_verdict_merge.u_held_gate.u_icg
macro-clock-arrival:
	@for level in brambling $(LP); do \
	  mkdir -p build/flow/$$level/reports/macro_clocks; \
	  REPORT_DIR=build/flow/$$level/reports/macro_clocks \
	    REPORT_DB=build/flow/$$level/orfs/results/asap7/brambling/base/6_final.odb REPORT_WIRES=extracted \
	    REPORT_SDC=$(FUNC_SDC) SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" \
	    TYPICAL_LIBS="$(call corner_libs,TT)" PLATFORM_DIR=$(PLATFORM_DIR) GATE_PATTERNS="$(LP_GATES)" \
	    $(LAYOUT_RUN) flow/report_macro_clocks.tcl > build/flow/$$level/reports/macro_clocks/macro_clocks.log 2>&1 \
	    || { tail -5 build/flow/$$level/reports/macro_clocks/macro_clocks.log; exit 1; }; \
	done
	cat build/flow/$(LP)/reports/macro_clocks/gates.txt
	paste build/flow/brambling/reports/macro_clocks/macro_clocks.txt build/flow/$(LP)/reports/macro_clocks/macro_clocks.txt \
	  | awk '{printf "%-45s base %7s %7s   lp %7s %7s\n", $$1, $$2, $$3, $$6, $$7}'

.PHONY: macro-clock-arrival

# ---------------------------------------------------------------------------
# Equivalence of the final netlist
# ---------------------------------------------------------------------------

# The lp level's final netlist, after the power recovery's resizing and
# threshold swaps, against the patched RTL
lp-equivalence: $(LP_SRC)/design.json
	@test -f $(LP_FLOW)/orfs/results/asap7/brambling/base/6_final.odb || { echo "FAIL  lp_equivalence  no final database"; exit 1; }
	mkdir -p $(LP_CHECKS)
	NETLIST_DB=$(LP_FLOW)/orfs/results/asap7/brambling/base/6_final.odb NETLIST_OUT=$(LP_CHECKS)/brambling.v \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $(LP_CHECKS)/netlist.log 2>&1
	$(call equivalence,$(LP_CHECKS)/equivalence,$(LP_CHECKS)/brambling.v,$(LP_FLOW)/synth/stages,$(LP_RTL))
	@echo "LP-EQUIVALENCE PASS: the lp level's final netlist equals the patched RTL"

.PHONY: lp-equivalence
