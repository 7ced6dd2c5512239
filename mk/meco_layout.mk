# ===========================================================================
# meco_layout.mk   Metal-only ECO revision on the base's spares
# ===========================================================================

# Included by the top Makefile after mk/meco.mk. The revision's layout is
# the base's final database with spare cells joined to the change's nets,
# written as a flow variant of the base's build whose fill, report and GDS
# steps are the base flow's.

MECO_FLOW        := build/flow/brambling_meco
MECO_PATCH_DIR   := build/meco/patch
MECO_PATCH_V     := $(MECO_PATCH_DIR)/hbh_trap_patch.v
MECO_REPORTS     := $(MECO_FLOW)/reports
MECO_FINAL       := $(MECO_FLOW)/final
ORFS_RESULTS_MECO := $(FLOW_BUILD)/orfs/results/asap7/brambling/meco

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

# The patched RTL is synthesized as the base is, as the reference of the
# equivalence checks. The layout does not use that netlist.
meco-synth: $(MECO_SRC)/design.json
	$(MAKE) --no-print-directory synth FLOW_BUILD=$(MECO_FLOW) FLOW_RTL="$(MECO_RTL)"

.PHONY: meco-synth

# ---------------------------------------------------------------------------
# Netlist patch of spare masters
# ---------------------------------------------------------------------------

SPARE_MASTERS := NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L \
  BUFx4_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L XOR2x2_ASAP7_75t_L XNOR2x2_ASAP7_75t_L \
  DFFHQNx1_ASAP7_75t_L
SPARE_LIBS = $(filter %_LVT_SS_nldm_211120.lib.gz %_LVT_SS_nldm_220122.lib.gz %_LVT_SS_nldm_220123.lib,$(FLOW_LIBS))

$(MECO_PATCH_V): meco/hbh_trap_patch.sv meco/hbh_trap_patch.sdc tools/tools.mk mk/meco_layout.mk
	mkdir -p $(@D)
	$(call synthesize_spare_patch,hbh_trap_patch,$@,meco/hbh_trap_patch.sv,meco/hbh_trap_patch.sdc)
	grep -oE '^ *[A-Z][A-Za-z0-9]*_ASAP7_75t_L' $@ | sort | uniq -c

meco-patch: $(MECO_PATCH_V)
.PHONY: meco-patch

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

$(eval $(call stamp,meco_layout,$(STAMPS)/final.sha $(MECO_PATCH_V) meco/hbh_trap_patch.map flow/meco.tcl))

$(MECO_FINAL)/brambling.gds: $(STAMPS)/meco_layout.sha $(FINAL_DIR)/brambling.gds $(MECO_PATCH_V)
	rm -rf $(ORFS_RESULTS_MECO) $(MECO_REPORTS) $(MECO_FINAL)
	mkdir -p $(ORFS_RESULTS_MECO) $(MECO_REPORTS)/meco $(MECO_FINAL)
	MECO_BASE_DB=$(ORFS_RESULTS)/6_final.odb MECO_PATCH_NETLIST=$(MECO_PATCH_V) MECO_PATCH_MAP=meco/hbh_trap_patch.map \
	  MECO_REPORT_DIR=$(MECO_REPORTS)/meco MECO_DB_OUT=$(ORFS_RESULTS_MECO)/5_route.odb \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_RUN) flow/meco.tcl > $(MECO_REPORTS)/meco/stage.log 2>&1 || { tail -30 $(MECO_REPORTS)/meco/stage.log; exit 1; }
	grep -E '^(Free spares|Patch|Spares used|Nets changed)' $(MECO_REPORTS)/meco/meco.log
	test -f $(MECO_REPORTS)/meco/meco_drc.rpt
	echo "drc $$(grep -c '^violation type' $(MECO_REPORTS)/meco/meco_drc.rpt)" | tee $(MECO_REPORTS)/meco/drc.txt
	grep -q '^drc 0$$' $(MECO_REPORTS)/meco/drc.txt
	cp $(ORFS_RESULTS)/5_route.sdc $(ORFS_RESULTS_MECO)/5_route.sdc
	$(call orfs,meco_final,FLOW_VARIANT=meco do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs,meco_gds,FLOW_VARIANT=meco do-gds)
	cp $(ORFS_RESULTS_MECO)/6_final.def $(MECO_FINAL)/brambling.def
	cp $(ORFS_RESULTS_MECO)/6_final.v $(MECO_FINAL)/brambling.v
	cp $(ORFS_RESULTS_MECO)/6_final.odb $(MECO_FINAL)/brambling.odb
	$(call report_stage,../../brambling_meco/reports/final,$(ORFS_RESULTS_MECO)/6_final.odb,extracted)
	cp $(ORFS_RESULTS_MECO)/6_final.gds $@

meco-layout: $(MECO_FINAL)/brambling.gds
.PHONY: meco-layout

# ---------------------------------------------------------------------------
# Checks of the layout
# ---------------------------------------------------------------------------

# Every net whose routing differs from the base's is one that the stage
# changed, or a neighbour that the router moved, and none is a clock net.
meco-routes: $(MECO_FINAL)/brambling.gds
	@mkdir -p $(MECO_CHECKS)
	python3 scripts/meco_routes.py $(FINAL_DIR)/brambling.def $(MECO_FINAL)/brambling.def \
	  $(MECO_REPORTS)/meco/touched_nets.txt > $(MECO_CHECKS)/routes.txt; status=$$?; \
	  grep -v '^net ' $(MECO_CHECKS)/routes.txt; exit $$status

# A rerouted clock net must be refused.
meco-routes-test:
	@mkdir -p $(MECO_CHECKS)
	@python3 scripts/meco_routes.py tests/cases/meco_routes/base.def tests/cases/meco_routes/revision.def \
	  tests/cases/meco_routes/touched.txt > $(MECO_CHECKS)/routes_clock.log; \
	  test $$? -eq 1 && grep -q '^FAIL  routes  clknet_0  neighbour  clock net' $(MECO_CHECKS)/routes_clock.log \
	  || { echo "MECO-ROUTES-TEST FAIL: a rerouted clock net was not refused"; exit 1; }
	@echo "MECO-ROUTES-TEST PASS: the check refused a rerouted clock net"

.PHONY: meco-routes meco-routes-test

meco-scan-shift: $(MECO_FINAL)/brambling.gds
	$(MAKE) --no-print-directory scan-shift CHECK_DEF=$(MECO_FINAL)/brambling.def CHECK_BUILD=$(MECO_CHECKS)

meco-check-slvt: $(MECO_FINAL)/brambling.gds
	$(MAKE) --no-print-directory check-slvt CHECK_DEF=$(MECO_FINAL)/brambling.def CHECK_BUILD=$(MECO_CHECKS)

# The project's own checks of the revision. The arrival of every level's
# port registers is compared here, once all four layouts stand. The
# equivalence checker of the ECO revision's own check pairs no spare
# flip-flop with the RTL's registers, which have other names, and ends
# without an answer, so the sign-off's equivalence stands alone here.
MECO_OWN_CHECKS := meco-reset-xcheck meco-scan-shift meco-check-slvt meco-map-check meco-routes meco-xor \
                   spare-report-meco clock-arrival

.PHONY: meco-scan-shift meco-check-slvt
