# ===========================================================================
# spares.mk   Checks of the spares, clock arrival and base layers
# ===========================================================================

# Included by the top Makefile after mk/grade.mk. The checks read the
# layouts that the flow wrote and have no prerequisite on them, because
# their rules can start the flow again. A layout that is not there fails
# its check.

SPARE_CHECKS := build/checks/spares
SPARE_LEVELS := brambling brambling_eco brambling_1250 brambling_meco brambling_lp

# ---------------------------------------------------------------------------
# Spare report
# ---------------------------------------------------------------------------

# The two ECO revisions are made from the base's final database and have
# no placement of their own, so their spares are held to the base's as
# placed. Only the metal-only revision may use spares.
SPARE_PLACED_DEF = $(if $(filter brambling_eco brambling_meco,$(LEVEL)),build/flow/brambling/def/3_place.def,$(DEFS)/3_place.def)
SPARE_FINAL_DEF  = $(FINAL_DIR)/brambling.def
SPARE_USED_OK   ?= $(if $(filter brambling_meco,$(LEVEL)),1,0)
SPARE_OUT        = $(SPARE_CHECKS)/$(LEVEL)

spare_report = tclsh scripts/spare_report.tcl $(if $(filter 1,$(SPARE_USED_OK)),-used-ok) "$(FLOW_LEFS)"
spare_tclsh  = command -v tclsh > /dev/null || { echo "FAIL  spare_report     tclsh not found"; exit 1; }

# The final layout of LEVEL, with its spares as placed
spare-report:
	@$(spare_tclsh)
	@mkdir -p $(SPARE_OUT)
	@$(spare_report) $(SPARE_FINAL_DEF) $(SPARE_PLACED_DEF) > $(SPARE_OUT)/final.txt; \
	  status=$$?; cat $(SPARE_OUT)/final.txt; exit $$status

# The placed layout alone, for CI
spare-report-place:
	@$(spare_tclsh)
	@mkdir -p $(SPARE_OUT)
	@$(spare_report) $(DEFS)/3_place.def > $(SPARE_OUT)/place.txt; status=$$?; cat $(SPARE_OUT)/place.txt; exit $$status

# The small layout of the cases passes. It must fail a distance bound
# without one cluster, and the comparison with a spare resized after
# placement. A spare whose input is on a logic net must fail unless the
# level may use spares. SPARE_TEST_DEF and SPARE_TEST_CLUSTER run the
# first two cases on a real layout instead.
SPARE_CASES        := tests/cases/spares
SPARE_TEST_DEF     ?= $(SPARE_CASES)/placed.def
SPARE_TEST_CLUSTER ?= 6_9
SPARE_TEST_OUT     := $(SPARE_CHECKS)/test
spare_report_test   = tclsh scripts/spare_report.tcl

spare-report-test:
	@$(spare_tclsh)
	@mkdir -p $(SPARE_TEST_OUT)
	@$(spare_report_test) "$(FLOW_LEFS)" $(SPARE_TEST_DEF) $(SPARE_TEST_DEF) > $(SPARE_TEST_OUT)/good.log \
	  || { cat $(SPARE_TEST_OUT)/good.log; echo "SPARE-REPORT-TEST FAIL: the report refused $(SPARE_TEST_DEF) itself"; exit 1; }
	@awk -v cluster=$(SPARE_TEST_CLUSTER) -f $(SPARE_CASES)/remove_cluster.awk $(SPARE_TEST_DEF) $(SPARE_TEST_DEF) \
	  > $(SPARE_TEST_OUT)/removed.def
	@grep -q ' spare_$(SPARE_TEST_CLUSTER)_tie0 ' $(SPARE_TEST_DEF) && ! grep -q ' spare_$(SPARE_TEST_CLUSTER)_' $(SPARE_TEST_OUT)/removed.def \
	  || { echo "SPARE-REPORT-TEST FAIL: cluster $(SPARE_TEST_CLUSTER) was not taken out"; exit 1; }
	@$(spare_report_test) "$(FLOW_LEFS)" $(SPARE_TEST_OUT)/removed.def > $(SPARE_TEST_OUT)/removed.log; \
	  status=$$?; grep '^FAIL\|^SPARES' $(SPARE_TEST_OUT)/removed.log; \
	  test $$status -eq 1 && grep -q '^FAIL  spare_distance ' $(SPARE_TEST_OUT)/removed.log && grep -q '^SPARES FAIL$$' $(SPARE_TEST_OUT)/removed.log \
	  || { echo "SPARE-REPORT-TEST FAIL: a layout without cluster $(SPARE_TEST_CLUSTER) met every bound"; exit 1; }
	@sed -f $(SPARE_CASES)/resize_spare.sed $(SPARE_TEST_DEF) > $(SPARE_TEST_OUT)/resized.def
	@! cmp -s $(SPARE_TEST_DEF) $(SPARE_TEST_OUT)/resized.def || { echo "SPARE-REPORT-TEST FAIL: no spare was resized"; exit 1; }
	@$(spare_report_test) "$(FLOW_LEFS)" $(SPARE_TEST_OUT)/resized.def $(SPARE_TEST_DEF) > $(SPARE_TEST_OUT)/resized.log; \
	  status=$$?; grep '^FAIL\|^SPARES' $(SPARE_TEST_OUT)/resized.log; \
	  test $$status -eq 1 && grep -q '^FAIL  spare_same .*NAND2x1_ASAP7_75t_L became NAND2x2_ASAP7_75t_L' $(SPARE_TEST_OUT)/resized.log \
	  || { echo "SPARE-REPORT-TEST FAIL: a resized spare was not refused"; exit 1; }
	@sed -f $(SPARE_CASES)/use_spare.sed $(SPARE_CASES)/placed.def > $(SPARE_TEST_OUT)/used.def
	@$(spare_report_test) "$(FLOW_LEFS)" $(SPARE_TEST_OUT)/used.def > $(SPARE_TEST_OUT)/used.log; \
	  status=$$?; grep '^used\|^FAIL\|^SPARES' $(SPARE_TEST_OUT)/used.log; \
	  test $$status -eq 1 && grep -q '^FAIL  spare_used .*spare_6_9_nand0' $(SPARE_TEST_OUT)/used.log \
	  || { echo "SPARE-REPORT-TEST FAIL: a used spare was not refused"; exit 1; }
	@$(spare_report_test) -used-ok "$(FLOW_LEFS)" $(SPARE_TEST_OUT)/used.def > $(SPARE_TEST_OUT)/used_ok.log \
	  && grep -q '^used  spare_6_9_nand0 .*A on u_logic.n0' $(SPARE_TEST_OUT)/used_ok.log \
	  || { cat $(SPARE_TEST_OUT)/used_ok.log; echo "SPARE-REPORT-TEST FAIL: a used spare was refused or not listed with -used-ok"; exit 1; }
	@echo "SPARE-REPORT-TEST PASS: the report refused a layout without cluster $(SPARE_TEST_CLUSTER), a resized spare and a used one"

# ---------------------------------------------------------------------------
# Starting utilization with the spares
# ---------------------------------------------------------------------------

# Three more copies of every spare make the spare set four times its size,
# about 1.7% of the core, and the placed start about 49.7%.
# check_floorplan must fail both and still pass the start at synthesis.
OVERSIZED_SPARES := tests/cases/check_floorplan/oversized_spares.awk

check-floorplan-spares-test:
	@mkdir -p $(SPARE_OUT)
	awk -v copies=3 -f $(OVERSIZED_SPARES) $(DEFS)/3_place.def $(DEFS)/3_place.def > $(SPARE_OUT)/oversized_spares.def
	@! cmp -s $(DEFS)/3_place.def $(SPARE_OUT)/oversized_spares.def || { echo "CHECK-FLOORPLAN-SPARES-TEST FAIL: nothing changed"; exit 1; }
	@CHECK_DEF=$(SPARE_OUT)/oversized_spares.def $(CHECK_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(SPARE_OUT)/oversized_spares.log 2>&1; status=$$?; grep -E '^(FAIL|PASS  start_utilization)' $(SPARE_OUT)/oversized_spares.log; \
	  test $$status -eq 1 && grep -q '^FAIL  spare_area ' $(SPARE_OUT)/oversized_spares.log \
	  && grep -q '^FAIL  placed_start ' $(SPARE_OUT)/oversized_spares.log \
	  && grep -q '^PASS  start_utilization ' $(SPARE_OUT)/oversized_spares.log \
	  || { echo "CHECK-FLOORPLAN-SPARES-TEST FAIL: an oversized spare set was not refused"; exit 1; }
	@echo "CHECK-FLOORPLAN-SPARES-TEST PASS: the check refused four times the spare set"

.PHONY: spare-report spare-report-place spare-report-test check-floorplan-spares-test

# ---------------------------------------------------------------------------
# Clock arrival at the port registers
# ---------------------------------------------------------------------------

# Release 1.2's mean clock arrival at the base's port registers, from its
# final clock report (run 009). The chip's clock and the neighbours' port
# budgets assume it, so every level stays within ARRIVAL_LIMIT_PS of it.
RELEASE_ARRIVAL_SLOW_PS := 316.7
RELEASE_ARRIVAL_FAST_PS := 186.9

clock_arrival = tclsh scripts/clock_arrival_release.tcl $(ARRIVAL_LIMIT_PS) $(RELEASE_ARRIVAL_SLOW_PS) $(RELEASE_ARRIVAL_FAST_PS)

clock-arrival:
	@$(clock_arrival) $(foreach level,$(SPARE_LEVELS),$(level) build/flow/$(level)/reports/final/clock.txt)

# Release 1.2's own report passes. With the port registers 11 ps late at
# SS in one level, that level's slow line alone must fail, and so must a
# level without a report.
ARRIVAL_CASES := tests/cases/clock_arrival
ARRIVAL_OUT   := $(SPARE_CHECKS)/clock_arrival

clock-arrival-test:
	@mkdir -p $(ARRIVAL_OUT)
	@$(clock_arrival) base $(ARRIVAL_CASES)/release_base_clock.txt > $(ARRIVAL_OUT)/release.log \
	  || { cat $(ARRIVAL_OUT)/release.log; echo "CLOCK-ARRIVAL-TEST FAIL: release 1.2's report was refused"; exit 1; }
	awk -f $(ARRIVAL_CASES)/late_slow_ports.awk $(ARRIVAL_CASES)/release_base_clock.txt > $(ARRIVAL_OUT)/late_slow.txt
	@! cmp -s $(ARRIVAL_CASES)/release_base_clock.txt $(ARRIVAL_OUT)/late_slow.txt || { echo "CLOCK-ARRIVAL-TEST FAIL: nothing changed"; exit 1; }
	@$(clock_arrival) base $(ARRIVAL_CASES)/release_base_clock.txt late $(ARRIVAL_OUT)/late_slow.txt \
	  missing $(ARRIVAL_OUT)/no_such_report.txt > $(ARRIVAL_OUT)/late_slow.log; status=$$?; cat $(ARRIVAL_OUT)/late_slow.log; \
	  test $$status -eq 1 && grep -q '^FAIL  port_clock_arrival  late  *slow ' $(ARRIVAL_OUT)/late_slow.log \
	  && grep -q '^PASS  port_clock_arrival  late  *fast ' $(ARRIVAL_OUT)/late_slow.log \
	  && grep -q '^FAIL  port_clock_arrival  missing  *- *no report' $(ARRIVAL_OUT)/late_slow.log \
	  && test $$(grep -c '^FAIL' $(ARRIVAL_OUT)/late_slow.log) -eq 2 \
	  || { echo "CLOCK-ARRIVAL-TEST FAIL: port registers 11 ps late at SS or a missing report were not refused"; exit 1; }
	@echo "CLOCK-ARRIVAL-TEST PASS: the comparison refused port registers 11 ps late at SS and a missing report"

.PHONY: clock-arrival clock-arrival-test

# ---------------------------------------------------------------------------
# Base layers of the metal-only revision
# ---------------------------------------------------------------------------

# The kit's KLayout layer properties, which name the layers below M1
BASE_LAYER_PROPERTIES := $(PLATFORM_DIR)/KLayout/asap7.lyp
MECO_XOR_BASE         := build/flow/brambling/final/brambling.gds
MECO_XOR_REVISION     := build/flow/brambling_meco/final/brambling.gds
MECO_XOR_OUT          := $(SPARE_CHECKS)/gds_xor

gds_xor_python = test -n "$(PYTHON_EXE)" && $(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null \
  || { echo "FAIL  gds_xor  PYTHON_EXE ($(PYTHON_EXE)) cannot import klayout.db"; exit 1; }

meco-xor:
	@$(gds_xor_python)
	@$(PYTHON_EXE) scripts/gds_xor_base_layers.py $(MECO_XOR_BASE) $(MECO_XOR_REVISION) $(BASE_LAYER_PROPERTIES)

# The base's GDS with one standard cell moved must fail.
meco-xor-test:
	@$(gds_xor_python)
	@mkdir -p $(MECO_XOR_OUT)
	$(PYTHON_EXE) tests/cases/gds_xor/move_cell.py $(MECO_XOR_BASE) $(MECO_XOR_OUT)/moved_cell.gds
	@$(PYTHON_EXE) scripts/gds_xor_base_layers.py $(MECO_XOR_BASE) $(MECO_XOR_OUT)/moved_cell.gds $(BASE_LAYER_PROPERTIES) \
	  > $(MECO_XOR_OUT)/moved_cell.log 2>&1; status=$$?; cat $(MECO_XOR_OUT)/moved_cell.log; \
	  test $$status -eq 1 && grep -q '^FAIL  gds_xor  fin ' $(MECO_XOR_OUT)/moved_cell.log \
	  && grep -q '^FAIL  gds_xor  Gate ' $(MECO_XOR_OUT)/moved_cell.log && grep -q '^GDS-XOR FAIL' $(MECO_XOR_OUT)/moved_cell.log \
	  || { echo "MECO-XOR-TEST FAIL: a moved cell was not refused"; exit 1; }
	@echo "MECO-XOR-TEST PASS: the XOR refused the base's GDS with one cell moved"

.PHONY: meco-xor meco-xor-test

# The two revisions made on the base's database have no settings of their
# own, so their spare reports read the base's.
spare-report-eco spare-report-meco:
	$(MAKE) --no-print-directory spare-report LEVEL=brambling_$(@:spare-report-%=%) FLOW_CONFIG=flow/config.mk

ECO_OWN_CHECKS += spare-report-eco

.PHONY: spare-report-eco spare-report-meco
