# ===========================================================================
# eco.mk   ECO revision: patched sources, netlist patch and layout
# ===========================================================================

# Included by the top Makefile after mk/flow.mk. The ECO revision's RTL,
# model and testbench are the base revision's with the patches in eco/
# applied to a copy, so that the base sources and the base database stay
# as they are.

ECO_BUILD   := build/eco
ECO_SRC     := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
BASE_SOURCES := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv)) design.json

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

# The copy's design file names the copy's files, so that sign-off reads
# the patched sources from the project's root.
$(ECO_SRC)/design.json: $(BASE_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp --parents $(BASE_SOURCES) $(ECO_SRC)
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"((rtl|model|tb)/[^"]*)"#"$(ECO_SRC)/\1"#; s#"spec": "doc/#"spec": "doc/#' $(ECO_SRC)/design.json
	find $(ECO_SRC) -name '*.orig' -delete

eco-source: $(ECO_SRC)/design.json
.PHONY: eco-source

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL and of the netlist patch
# ---------------------------------------------------------------------------

# The patched RTL is synthesized as the base is, for its register names
# and as the reference of the equivalence checks. The ECO layout does not
# use that netlist: it adds the patch module's cells to the base database.
ECO_FLOW     := build/flow/brambling_eco
ECO_RTL       = $(ECO_SRC)/rtl/brambling_pkg.sv $(filter-out %/brambling_pkg.sv,$(sort $(wildcard $(ECO_SRC)/rtl/*.sv)))
ECO_PATCH_V  := $(ECO_BUILD)/patch/option_code_patch.v

eco-synth: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(ECO_FLOW) FLOW_RTL="$(ECO_RTL)"

$(ECO_PATCH_V): eco/option_code_patch.sv eco/option_code_patch.sdc tools/tools.mk
	mkdir -p $(@D)
	$(call synthesize_patch,option_code_patch,$@,eco/option_code_patch.sv,eco/option_code_patch.sdc)
	grep -c '_ASAP7_75t_' $@

eco-patch: $(ECO_PATCH_V)
.PHONY: eco-synth eco-patch

# ---------------------------------------------------------------------------
# ECO layout
# ---------------------------------------------------------------------------

# The ECO stage reads the base revision's final database and writes the
# routed database of a flow variant of its own, whose fill, report and GDS
# steps are the base flow's.
ORFS_RESULTS_ECO := $(FLOW_BUILD)/orfs/results/asap7/brambling/eco
ECO_REPORTS      := $(ECO_FLOW)/reports
ECO_FINAL        := $(ECO_FLOW)/final
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN_NEW ?= 5

$(eval $(call stamp,eco_layout,$(STAMPS)/final.sha $(ECO_PATCH_V) flow/eco_change.tcl flow/open_stage.tcl,$(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN_NEW)))

$(ECO_FINAL)/brambling.gds: $(STAMPS)/eco_layout.sha $(FINAL_DIR)/brambling.gds $(ECO_PATCH_V)
	rm -rf $(ORFS_RESULTS_ECO) $(ECO_REPORTS) $(ECO_FINAL)
	mkdir -p $(ORFS_RESULTS_ECO) $(ECO_REPORTS)/eco $(ECO_FINAL)
	REPORT_DIR=$(ECO_REPORTS)/eco REPORT_DB=$(ORFS_RESULTS)/6_final.odb REPORT_WIRES=extracted \
	  REPORT_SDC=constraints/brambling_func.sdc SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" \
	  TYPICAL_LIBS="$(call corner_libs,TT)" PLATFORM_DIR=$(PLATFORM_DIR) ECO_PATCH_NETLIST=$(ECO_PATCH_V) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_NEW) ECO_DONT_USE="$(LAYOUT_DONT_USE)" \
	  ECO_DB_OUT=$(ORFS_RESULTS_ECO)/5_route.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_RUN) flow/eco_change.tcl > $(ECO_REPORTS)/eco/eco.log 2>&1 || { tail -30 $(ECO_REPORTS)/eco/eco.log; exit 1; }
	cat $(ECO_REPORTS)/eco/summary.txt
	for round in 1 2; do \
	  test ! -f $(ECO_REPORTS)/eco/eco_drc_$$round.rpt || echo "drc round $$round $$(grep -c '^violation type' $(ECO_REPORTS)/eco/eco_drc_$$round.rpt)"; \
	done | tee $(ECO_REPORTS)/eco/drc.txt
	test "$$(tail -1 $(ECO_REPORTS)/eco/drc.txt | awk '{print $$4}')" = 0
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS_ECO)/5_route.sdc
	$(call orfs,eco_final,FLOW_VARIANT=eco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs,eco_gds,FLOW_VARIANT=eco do-gds)
	cp $(ORFS_RESULTS_ECO)/6_final.def $(ECO_FINAL)/brambling.def
	cp $(ORFS_RESULTS_ECO)/6_final.v $(ECO_FINAL)/brambling.v
	cp $(ORFS_RESULTS_ECO)/6_final.odb $(ECO_FINAL)/brambling.odb
	$(call report_stage,../../brambling_eco/reports/final,$(ORFS_RESULTS_ECO)/6_final.odb,extracted)
	cp $(ORFS_RESULTS_ECO)/6_final.gds $@

eco-layout: $(ECO_FINAL)/brambling.gds
.PHONY: eco-layout

# ---------------------------------------------------------------------------
# Checks of the ECO layout
# ---------------------------------------------------------------------------

ECO_CHECKS    := build/checks/eco
ECO_CELL_LIMIT := 300

# Cells added or moved against the base layout, at most the limit
eco-count: $(ECO_FINAL)/brambling.gds
	@mkdir -p $(ECO_CHECKS)
	@command -v tclsh > /dev/null || { echo "FAIL  eco_cells  tclsh not found"; exit 1; }
	@tclsh scripts/eco_count.tcl $(FINAL_DIR)/brambling.def $(ECO_FINAL)/brambling.def $(ECO_CELL_LIMIT) \
	  > $(ECO_CHECKS)/eco_count.txt; status=$$?; grep -v '^added\|^moved\|^resized\|^removed' $(ECO_CHECKS)/eco_count.txt; exit $$status

# Two cells moved, one resized and two added must fail a limit of 3, and a
# cell with no placement must fail however high the limit is.
ECO_COUNT_CASES := tests/cases/eco_count

eco-count-test:
	@mkdir -p $(ECO_CHECKS)
	@tclsh scripts/eco_count.tcl $(ECO_COUNT_CASES)/base.def $(ECO_COUNT_CASES)/moved_and_added.def 3 > $(ECO_CHECKS)/count_over.log; \
	  test $$? -eq 1 && grep '^FAIL  eco_cells  4 added or moved, over 3' $(ECO_CHECKS)/count_over.log \
	  || { echo "ECO-COUNT-TEST FAIL: 4 cells added or moved were not refused at a limit of 3"; exit 1; }
	@tclsh scripts/eco_count.tcl $(ECO_COUNT_CASES)/base.def $(ECO_COUNT_CASES)/unplaced.def 300 > $(ECO_CHECKS)/count_unplaced.log; \
	  test $$? -eq 1 && grep '^FAIL  eco_cells  .*has no placement' $(ECO_CHECKS)/count_unplaced.log \
	  || { echo "ECO-COUNT-TEST FAIL: a cell with no placement was not refused"; exit 1; }
	@echo "ECO-COUNT-TEST PASS: the count refused 4 cells over a limit of 3 and a cell with no placement"

# Every new flip-flop on a clock leaf of the base layout
eco-clock-leaves: $(ECO_FINAL)/brambling.gds
	@mkdir -p $(ECO_CHECKS)
	@tclsh scripts/eco_clock_leaves.tcl $(FINAL_DIR)/brambling.def $(ECO_FINAL)/brambling.def > $(ECO_CHECKS)/clock_leaves.txt; \
	  status=$$?; cat $(ECO_CHECKS)/clock_leaves.txt; exit $$status

# A new flop on the trunk above two leaves must be refused.
ECO_LEAF_CASES := tests/cases/eco_clock_leaves

eco-clock-leaves-test:
	@mkdir -p $(ECO_CHECKS)
	@tclsh scripts/eco_clock_leaves.tcl $(ECO_LEAF_CASES)/base.def $(ECO_LEAF_CASES)/on_trunk.def > $(ECO_CHECKS)/leaves_trunk.log; \
	  test $$? -eq 1 && grep -q '^FAIL  eco_clock_leaves  u_new1 is on clknet_0' $(ECO_CHECKS)/leaves_trunk.log \
	  || { echo "ECO-CLOCK-LEAVES-TEST FAIL: a flop on the clock trunk was not refused"; exit 1; }
	@echo "ECO-CLOCK-LEAVES-TEST PASS: the check refused a new flop on the clock trunk"

# The ECO netlist against the patched RTL
eco-equivalence: $(ECO_FINAL)/brambling.gds eco-synth
	mkdir -p $(ECO_CHECKS)
	NETLIST_DB=$(ECO_FINAL)/brambling.odb NETLIST_OUT=$(ECO_CHECKS)/brambling.v \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $(ECO_CHECKS)/netlist.log 2>&1
	$(call equivalence,$(ECO_CHECKS)/equivalence,$(ECO_CHECKS)/brambling.v,$(ECO_FLOW)/synth/stages,$(ECO_RTL))
	@echo "ECO-EQUIVALENCE PASS: the ECO netlist equals the patched RTL"

# The project's own checks of the ECO revision: the four-state reset run
# on the patched RTL, the scan shift and SLVT checks on its layout, and the
# three above
ECO_OWN_CHECKS := eco-reset-xcheck eco-scan-shift eco-check-slvt eco-count eco-clock-leaves eco-equivalence

eco-reset-xcheck: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(ECO_RTL)" CHECK_BUILD=$(ECO_CHECKS)

eco-scan-shift: $(ECO_FINAL)/brambling.gds
	$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(ECO_FINAL)/brambling.def CHECK_BUILD=$(ECO_CHECKS)

eco-check-slvt: $(ECO_FINAL)/brambling.gds
	$(MAKE) --no-print-directory check-slvt CHECK_DEF=$(ECO_FINAL)/brambling.def CHECK_BUILD=$(ECO_CHECKS)

.PHONY: eco-count eco-count-test eco-clock-leaves eco-clock-leaves-test eco-equivalence $(ECO_OWN_CHECKS)
