# ===========================================================================
# flow.mk   Synthesis, floorplan, power grid and placement targets
# ===========================================================================

# Included by the top Makefile, from the project's root. A stage runs again
# only when the content of its inputs changes: each stage has a stamp that
# holds a hash of its input files, settings and the stamp before it, and
# the stamp's date moves only when that hash does. The layout tool's own
# log of each stage is in build/flow/brambling/logs.

# ---------------------------------------------------------------------------
# Level
# ---------------------------------------------------------------------------

# LEVEL names the sign-off level that the layout is built for. A level
# other than the base has its own settings, which include the base's and
# override them, and its own build folder.
LEVEL       ?= brambling
FLOW_CONFIG ?= $(if $(filter brambling,$(LEVEL)),flow/config.mk,flow/$(LEVEL).mk)
FLOW_BUILD  ?= build/flow/$(LEVEL)
CONFIG_FILES = flow/config.mk $(filter-out flow/config.mk,$(FLOW_CONFIG))

# $(call setting,NAME): the value that the level's settings give NAME last
setting = $(lastword $(shell sed -n 's/^export $(1) *= *//p' $(CONFIG_FILES) | tr ' ' '~'))
setting_words = $(subst ~, ,$(call setting,$(1)))

FUNC_SDC        := $(subst $$(CONSTRAINTS_DIR),constraints,$(call setting,FUNCTIONAL_SDC))
SYNTH_MARGIN_PS := $(call setting,SYNTH_MARGIN_PS)

include tools/tools.mk

FLOW_THREADS ?= 8
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
STAMPS       := $(FLOW_BUILD)/stamps

FLOW_RTL ?= rtl/brambling_pkg.sv $(filter-out rtl/brambling_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# ---------------------------------------------------------------------------
# Libraries at SS
# ---------------------------------------------------------------------------

FLOW_VT  := $(call setting_words,ASAP7_USE_VT)
vt_tag    = $(patsubst %VT,%,$(1))
LIB_DIR  := $(PLATFORM_DIR)/lib/NLDM

FLOW_LIBS := $(foreach vt,$(FLOW_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

FLOW_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef

# The platform's own list is set after the design's settings, so ours goes
# on the command line. It bars the cells that synthesis bars.
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# ---------------------------------------------------------------------------
# Stamps
# ---------------------------------------------------------------------------

# $(call stamp,STAGE,FILES,WORDS). Each make writes its own temporary
# file, so that two makes that read one level at once cannot see the
# other's half-written hash and take the inputs for changed.
define stamp
$(STAMPS)/$(1).sha: FORCE $(2)
	@mkdir -p $$(@D)
	@new=$$$$(mktemp $$@.XXXXXX) && { sha256sum $(2); echo '$(3)'; } | sha256sum | cut -d' ' -f1 > $$$$new && \
	  if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; echo "$(1): inputs changed"; fi
endef

FORCE:
.PHONY: FORCE

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# The RTL is copied first, so that the equivalence check reads the very
# sources that were synthesized.
SYNTH_DIR := $(FLOW_BUILD)/synth
SYNTH_RTL := $(addprefix $(SYNTH_DIR)/source/,$(FLOW_RTL))

$(eval $(call stamp,synth,$(FLOW_RTL) $(FUNC_SDC) tools/synth.tcl flow/report_units.tcl,$(call synthesize,X,Y)))

$(SYNTH_DIR)/brambling.v: $(STAMPS)/synth.sha
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/source
	cp --parents $(FLOW_RTL) $(SYNTH_DIR)/source
	$(call synthesize,$(SYNTH_DIR),$(SYNTH_RTL))
	REPORT_LEFS="$(FLOW_LEFS)" REPORT_NETLIST=$@ REPORT_OUT=$(SYNTH_DIR)/units.txt \
	  $(LAYOUT_RUN) flow/report_units.tcl > $(SYNTH_DIR)/units.log 2>&1
	cat $(SYNTH_DIR)/units.txt

synth: $(SYNTH_DIR)/brambling.v
.PHONY: synth

# ---------------------------------------------------------------------------
# Layout stages
# ---------------------------------------------------------------------------

ORFS_WORK    := $(CURDIR)/$(FLOW_BUILD)/orfs
ORFS_RESULTS := $(FLOW_BUILD)/orfs/results/asap7/brambling/base
DEFS         := $(FLOW_BUILD)/def
REPORTS      := $(FLOW_BUILD)/reports

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(ORFS_WORK) \
  FLOW_DIR=$(CURDIR)/flow CONSTRAINTS_DIR=$(CURDIR)/constraints \
  SYNTH_NETLIST=$(CURDIR)/$(SYNTH_DIR)/brambling.v OUTLINE_MK=$(CURDIR)/$(FLOW_BUILD)/outline.mk \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(LAYOUT_DONT_USE)"

# $(call orfs,LOG,TARGETS): flow steps, with the tail of the log on failure.
# The steps of one call run in the order given: under make -j they would
# start side by side, and a step would copy its predecessor's database
# before it was written.
orfs = mkdir -p $(FLOW_BUILD)/logs && $(ORFS) -j1 $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 \
  || { tail -30 $(FLOW_BUILD)/logs/$(1).log; exit 1; }

# $(call mode_sdc,MODE): the level's constraints of a mode
mode_sdc = $(if $(filter func,$(1)),$(FUNC_SDC),constraints/brambling_$(1).sdc)

# $(call report_place,MODE): timing at SS, area and checks of the placed design
report_place = REPORT_DIR=$(REPORTS)/place_$(1) REPORT_DB=$(ORFS_RESULTS)/3_place.odb REPORT_LIBS="$(FLOW_LIBS)" \
  REPORT_SDC=$(call mode_sdc,$(1)) PLATFORM_DIR=$(PLATFORM_DIR) \
  $(LAYOUT_RUN) flow/report_place.tcl > $(REPORTS)/place_$(1).log 2>&1 || { tail -5 $(REPORTS)/place_$(1).log; exit 1; }

# $(call write_def,STAGE)
write_def = DEF_DB=$(ORFS_RESULTS)/$(1).odb DEF_OUT=$(DEFS)/$(1).def \
  $(LAYOUT_RUN) flow/write_def.tcl > $(DEFS)/$(1).log 2>&1

# Floorplan: outline, pins, scan flops, macros and taps
$(eval $(call stamp,floorplan,$(STAMPS)/synth.sha $(CONFIG_FILES) flow/outline.tcl flow/geometry.tcl \
  flow/pins.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/spares.tcl $(FUNC_SDC),$(ORFS) $(FLOW_LEFS)))

$(ORFS_RESULTS)/2_3_floorplan_tapcell.odb: $(STAMPS)/floorplan.sha $(SYNTH_DIR)/brambling.v
	rm -rf $(ORFS_WORK) $(FLOW_BUILD)/logs && mkdir -p $(DEFS) $(REPORTS)
	PLATFORM_DIR=$(PLATFORM_DIR) OUTLINE_LEFS="$(filter-out %tech_1x_201209.lef,$(FLOW_LEFS))" \
	  OUTLINE_NETLIST=$(SYNTH_DIR)/brambling.v OUTLINE_OUT=$(FLOW_BUILD)/outline.mk \
	  $(LAYOUT_RUN) flow/outline.tcl > $(FLOW_BUILD)/outline.log 2>&1
	cat $(FLOW_BUILD)/outline.mk
	$(call orfs,floorplan,do-yosys do-1_synth do-2_1_floorplan do-2_2_floorplan_macro do-2_3_floorplan_tapcell)
	$(call write_def,2_3_floorplan_tapcell)

floorplan: $(ORFS_RESULTS)/2_3_floorplan_tapcell.odb
.PHONY: floorplan

# Power grid
$(eval $(call stamp,pdn,$(STAMPS)/floorplan.sha flow/pdn.tcl flow/pdn_check.tcl))

$(DEFS)/2_floorplan.def: $(STAMPS)/pdn.sha $(ORFS_RESULTS)/2_3_floorplan_tapcell.odb
	$(call orfs,pdn,do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc)
	$(call write_def,2_floorplan)

pdn: $(DEFS)/2_floorplan.def
.PHONY: pdn

# Placement: global placement, scan stitching, repair, detailed placement
$(eval $(call stamp,place,$(STAMPS)/pdn.sha flow/scan_stitch.tcl flow/supply_connect.tcl \
  flow/report_place.tcl flow/picture.tcl constraints/brambling_shift.sdc))

$(DEFS)/3_place.def: $(STAMPS)/place.sha $(DEFS)/2_floorplan.def
	$(call orfs,place,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized \
	  do-3_5_place_dp do-3_place do-3_place.sdc)
	$(call write_def,3_place)
	$(call report_place,func)
	$(call report_place,shift)
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$@ PICTURE_OUT=$(REPORTS)/place_func/placement.png \
	  $(PICTURE_RUN) flow/picture.tcl > $(REPORTS)/picture.log 2>&1
	cat $(REPORTS)/place_func/summary.txt
	{ printf "place  %s  " "$$(cut -c1-12 $(STAMPS)/synth.sha)"; \
	  awk '{printf "%s %s  ", $$1, $$2}' $(REPORTS)/place_func/summary.txt; echo; } >> $(FLOW_BUILD)/../runs.txt

place: $(DEFS)/3_place.def
.PHONY: place

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

EQUIV_DIR := $(FLOW_BUILD)/equivalence

$(eval $(call stamp,equivalence,$(STAMPS)/place.sha flow/write_netlist.tcl tools/tools.mk))

$(EQUIV_DIR)/passed: $(STAMPS)/equivalence.sha $(DEFS)/3_place.def
	NETLIST_DB=$(ORFS_RESULTS)/3_place.odb NETLIST_OUT=$(FLOW_BUILD)/3_place.v \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $(FLOW_BUILD)/3_place_netlist.log 2>&1
	$(call equivalence,$(EQUIV_DIR),$(FLOW_BUILD)/3_place.v,$(SYNTH_DIR)/stages,$(SYNTH_RTL))
	touch $@

equivalence: $(EQUIV_DIR)/passed
.PHONY: equivalence

CHECK_ENV = CHECK_LEFS="$(FLOW_LEFS)" CHECK_CONFIG="$(CONFIG_FILES)" CHECK_UNITS=$(SYNTH_DIR)/units.txt

FLOORPLAN_DEF ?= $(DEFS)/3_place.def

check-floorplan: $(DEFS)/3_place.def
	CHECK_DEF=$(FLOORPLAN_DEF) $(CHECK_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl

# The check must refuse a layout with a swapped pin, turned tables and a
# macro off the grid.
BAD_LAYOUT := tests/cases/check_floorplan/swapped_pin_rotated_table.sed

check-floorplan-test: $(DEFS)/3_place.def
	sed -f $(BAD_LAYOUT) $(DEFS)/3_place.def > $(FLOW_BUILD)/check_floorplan_bad.def
	CHECK_DEF=$(FLOW_BUILD)/check_floorplan_bad.def $(CHECK_ENV) $(LAYOUT_RUN) scripts/check_floorplan.tcl \
	  > $(FLOW_BUILD)/check_floorplan_bad.log 2>&1; test $$? -eq 1
	grep "^FAIL" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  north_pin_order" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  table_pairs" $(FLOW_BUILD)/check_floorplan_bad.log
	grep -q "^FAIL  macro_grid" $(FLOW_BUILD)/check_floorplan_bad.log

early: $(DEFS)/3_place.def
	signoff run signoff/$(LEVEL).toml --early $(DEFS)/3_place.def --out $(FLOW_BUILD)/signoff_early -j $(FLOW_THREADS)

.PHONY: check-floorplan check-floorplan-test early

# Everything CI runs on the flow, one step at a time to keep to the thread
# count
flow-ci: synth floorplan pdn place check-floorplan check-floorplan-test equivalence early
.PHONY: flow-ci
.NOTPARALLEL: flow-ci

# ---------------------------------------------------------------------------
# Clock tree, routing and final layout
# ---------------------------------------------------------------------------

ORFS_LOGS := $(FLOW_BUILD)/orfs/logs/asap7/brambling/base
FINAL_DIR := $(FLOW_BUILD)/final

ORFS += $(LAYOUT_FLOW_OPTIONS)

# $(call corner_libs,CORNER): the libraries of one corner, as FLOW_LIBS
corner_libs = $(foreach vt,$(FLOW_VT), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(LIB_DIR)/fakeram_256x64.lib $(LIB_DIR)/fakeregfile_64x64.lib

# $(call report_stage,STAGE,DB,WIRES): timing at SS and FF, area and the
# clock tree of a saved stage
report_stage = mkdir -p $(REPORTS)/$(1) && \
  REPORT_DIR=$(REPORTS)/$(1) REPORT_DB=$(2) REPORT_WIRES=$(3) REPORT_SDC=$(FUNC_SDC) \
  SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" TYPICAL_LIBS="$(call corner_libs,TT)" \
  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) flow/report_stage.tcl > $(REPORTS)/$(1)/stage.log 2>&1 \
  || { tail -5 $(REPORTS)/$(1)/stage.log; exit 1; }; \
  REPORT_DIR=$(REPORTS)/$(1) REPORT_DB=$(2) REPORT_WIRES=$(3) REPORT_SDC=$(FUNC_SDC) \
  SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" TYPICAL_LIBS="$(call corner_libs,TT)" \
  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) flow/report_clock.tcl > $(REPORTS)/$(1)/clock.log 2>&1 \
  || { tail -5 $(REPORTS)/$(1)/clock.log; exit 1; }; \
  cat $(REPORTS)/$(1)/summary.txt $(REPORTS)/$(1)/clock.txt

# $(call run_line,STAGE,EXTRA): the stage's figures appended to the run list
run_line = { printf "%-6s %s  " $(1) "$$(cut -c1-12 $(STAMPS)/synth.sha)"; \
  awk '{printf "%s %s  ", $$1, $$2}' $(REPORTS)/$(1)/summary.txt; echo "$(2)"; } >> $(FLOW_BUILD)/../runs.txt

# Clock tree: macro clock pins off, tree, macro clock pins on the register
# tree, port budgets from the tree, repair at both corners
# A level with clock-tree hooks of its own names them in LEVEL_CTS_HOOKS,
# so that its tree is built again when they change.
LEVEL_CTS_HOOKS ?=

$(eval $(call stamp,cts,$(STAMPS)/place.sha flow/cts.tcl flow/post_cts.tcl $(LEVEL_CTS_HOOKS) flow/open_stage.tcl \
  flow/report_stage.tcl flow/report_clock.tcl))

$(DEFS)/4_cts.def: $(STAMPS)/cts.sha $(DEFS)/3_place.def
	$(call orfs,cts,do-4_1_cts do-4_cts)
	$(call write_def,4_cts)
	$(call report_stage,cts,$(ORFS_RESULTS)/4_cts.odb,placement)
	$(call run_line,cts)

cts: $(DEFS)/4_cts.def
.PHONY: cts

# Global route, with repair on the routes at both corners. The router ends
# once every gcell edge that is still over its reserve has free tracks, and
# it leaves one to three such edges on this design whatever it is given.
# Those are recorded as overflow, and detailed routing starts only where no
# edge is short of tracks.
$(eval $(call stamp,grt,$(STAMPS)/cts.sha flow/global_route.tcl flow/post_global_route.tcl))

# $(call overflow,LOG): tracks over the reserve and edges short of tracks
# that the last call of the global router left
overflow = awk '/^global_route / { over = 0; short = 0 } \
  /GRT-9038\] Overflow:/ { over = $$4; short = $$(NF - 4) } \
  /GRT-9010\]/ { over = $$11; short = (/all have free tracks/ ? 0 : "unknown") } \
  /GRT-0096\] Final congestion report/ { found = 1 } \
  END { if (!found) exit 1; print "overflow " over "  short " short }' $(1)

$(DEFS)/5_1_grt.def: $(STAMPS)/grt.sha $(DEFS)/4_cts.def
	$(call orfs,grt,do-5_1_grt)
	$(call report_stage,grt,$(ORFS_RESULTS)/5_1_grt.odb,global_routing)
	$(call overflow,$(ORFS_LOGS)/5_1_grt.log) > $(REPORTS)/grt/overflow.txt
	cat $(REPORTS)/grt/overflow.txt
	$(call run_line,grt,$$(cat $(REPORTS)/grt/overflow.txt))
	grep -q 'short 0$$' $(REPORTS)/grt/overflow.txt
	$(call write_def,5_1_grt)

grt: $(DEFS)/5_1_grt.def
.PHONY: grt

# Detailed route and filler cells. The stage fails on any marker that the
# router leaves.
$(eval $(call stamp,route,$(STAMPS)/grt.sha))

ROUTE_DRC := $(FLOW_BUILD)/orfs/reports/asap7/brambling/base/5_route_drc.rpt

$(DEFS)/5_route.def: $(STAMPS)/route.sha $(DEFS)/5_1_grt.def
	$(call orfs,route,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call report_stage,route,$(ORFS_RESULTS)/5_route.odb,extracted)
	test -f $(ROUTE_DRC)
	echo "drc $$(grep -c '^violation type' $(ROUTE_DRC))" > $(REPORTS)/route/drc.txt
	cat $(REPORTS)/route/drc.txt
	$(call run_line,route,$$(cat $(REPORTS)/route/drc.txt))
	grep -q '^drc 0$$' $(REPORTS)/route/drc.txt
	$(call write_def,5_route)

route: $(DEFS)/5_route.def
.PHONY: route

# Slew and hold repair on the routed database. It reads the router's
# database with fillers and writes the one that the final stage reads.
ECO_SLEW_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5

# A level that recovers power in the layout sets RECOVER_SETUP_MARGIN in
# its settings: the stage then makes the cells of paths with setup slack
# smaller on the repaired database, keeping that margin in ps at SS, and
# routes what changed again (flow/recover_power.tcl). RECOVER_DONT_USE
# may give that stage a list of barred cells of its own.
RECOVER_SETUP_MARGIN := $(call setting,RECOVER_SETUP_MARGIN)
RECOVER_FILES        := $(if $(RECOVER_SETUP_MARGIN),flow/recover_power.tcl)
RECOVER_WORDS        := $(if $(RECOVER_SETUP_MARGIN), recover $(RECOVER_SETUP_MARGIN))
RECOVER_DONT_USE     ?= $(or $(call setting_words,RECOVER_DONT_USE),$(LAYOUT_DONT_USE))
RECOVER_FLOP_MARGIN  ?= $(or $(call setting,RECOVER_FLOP_MARGIN),1e9)

$(eval $(call stamp,eco,$(STAMPS)/route.sha flow/eco.tcl flow/open_stage.tcl $(RECOVER_FILES),$(ECO_SLEW_MARGIN) $(ECO_HOLD_MARGIN)$(RECOVER_WORDS)))

# $(call recover_power): the power recovery of a level that asks for it
define recover_power
mkdir -p $(REPORTS)/recover
REPORT_DIR=$(REPORTS)/recover REPORT_DB=$(ORFS_RESULTS)/5_route.odb REPORT_WIRES=extracted \
  REPORT_SDC=$(FUNC_SDC) SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" \
  TYPICAL_LIBS="$(call corner_libs,TT)" PLATFORM_DIR=$(PLATFORM_DIR) RECOVER_SETUP_MARGIN=$(RECOVER_SETUP_MARGIN) \
  RECOVER_FLOP_MARGIN=$(RECOVER_FLOP_MARGIN) \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_DB_OUT=$(ORFS_RESULTS)/5_route.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
  RECOVER_DONT_USE="$(RECOVER_DONT_USE)" $(LAYOUT_RUN) flow/recover_power.tcl > $(REPORTS)/recover/recover.log 2>&1 || { tail -20 $(REPORTS)/recover/recover.log; exit 1; }
cat $(REPORTS)/recover/summary.txt
test -f $(REPORTS)/recover/recover_drc.rpt
echo "drc $$(grep -c '^violation type' $(REPORTS)/recover/recover_drc.rpt)" > $(REPORTS)/recover/drc.txt
cat $(REPORTS)/recover/drc.txt
grep -q '^drc 0$$' $(REPORTS)/recover/drc.txt
endef

$(DEFS)/5_eco.def: $(STAMPS)/eco.sha $(DEFS)/5_route.def
	mkdir -p $(REPORTS)/eco
	REPORT_DIR=$(REPORTS)/eco REPORT_DB=$(ORFS_RESULTS)/5_3_fillcell.odb REPORT_WIRES=extracted \
	  REPORT_SDC=$(FUNC_SDC) SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" \
	  TYPICAL_LIBS="$(call corner_libs,TT)" PLATFORM_DIR=$(PLATFORM_DIR) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_DB_OUT=$(ORFS_RESULTS)/5_route.odb MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 \
	  $(LAYOUT_RUN) flow/eco.tcl > $(REPORTS)/eco/eco.log 2>&1 || { tail -20 $(REPORTS)/eco/eco.log; exit 1; }
	cat $(REPORTS)/eco/summary.txt
	test -f $(REPORTS)/eco/eco_drc.rpt
	echo "drc $$(grep -c '^violation type' $(REPORTS)/eco/eco_drc.rpt)" > $(REPORTS)/eco/drc.txt
	cat $(REPORTS)/eco/drc.txt
	grep -q '^drc 0$$' $(REPORTS)/eco/drc.txt
	$(if $(RECOVER_SETUP_MARGIN),$(recover_power))
	DEF_DB=$(ORFS_RESULTS)/5_route.odb DEF_OUT=$@ $(LAYOUT_RUN) flow/write_def.tcl > $(DEFS)/5_eco.log 2>&1

eco: $(DEFS)/5_eco.def
.PHONY: eco

# Final report, GDS and the files that sign-off reads
$(eval $(call stamp,final,$(STAMPS)/eco.sha flow/final.tcl flow/picture.tcl))

$(FINAL_DIR)/brambling.gds: $(STAMPS)/final.sha $(DEFS)/5_eco.def
	$(call orfs,final,do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	$(call orfs,gds,do-gds)
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/brambling.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/brambling.v
	$(call report_stage,final,$(ORFS_RESULTS)/6_final.odb,extracted)
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(FINAL_DIR)/brambling.def PICTURE_OUT=$(REPORTS)/final/layout.png \
	  $(PICTURE_RUN) flow/picture.tcl > $(REPORTS)/final/picture.log 2>&1
	$(call run_line,final,$$(cat $(REPORTS)/eco/drc.txt))
	cp $(ORFS_RESULTS)/6_final.gds $@

final: $(FINAL_DIR)/brambling.gds
.PHONY: final

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off of each level, base first, each followed by the
# project's own checks of that level and the check of its port budgets.
# Every step runs, and the target fails if one of them failed.
# SIGNOFF_FLAGS may add --record or --release.
SIGNOFF_FLAGS   ?=
SIGNOFF_LEVELS  ?= brambling brambling_eco brambling_1250 brambling_meco brambling_lp
BASE_OWN_CHECKS := reset-xcheck scan-shift check-slvt spare-report

signoff: final eco-layout eco-synth $(if $(filter brambling_1250,$(SIGNOFF_LEVELS)),final-1250) \
  $(if $(filter brambling_meco,$(SIGNOFF_LEVELS)),meco-layout meco-synth) \
  $(if $(filter brambling_lp,$(SIGNOFF_LEVELS)),final-lp)
	@failed=0; steps=0; \
	for level in $(SIGNOFF_LEVELS); do \
	  steps=$$((steps + 1)); \
	  $(SIGNOFF) run signoff/$$level.toml --out build/signoff/$$level -j $(JOBS) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	  case $$level in \
	    brambling)     checks="$(BASE_OWN_CHECKS)"; extra="CHECK_DEF=$(FINAL_DIR)/brambling.def" ;; \
	    brambling_eco) checks="$(ECO_OWN_CHECKS)"; extra="" ;; \
	    brambling_meco) checks="$(MECO_OWN_CHECKS)"; extra="" ;; \
	    brambling_lp)  checks="$(LP_OWN_CHECKS)"; extra="" ;; \
	    *)             checks="$(GRADE_OWN_CHECKS)"; extra="" ;; \
	  esac; \
	  for check in $$checks port-budgets-$$level; do \
	    steps=$$((steps + 1)); \
	    $(MAKE) --no-print-directory $$check $$extra || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "signoff: $$failed of $$steps steps failed"; \
	test $$failed -eq 0

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# The committed pictures are made small: the routed layout with its spare
# clusters marked for the README, and the global route congestion of the
# clock tree stage's DEF for the run record.
LAYOUT_PICTURE     ?= doc/layout.png
LAYOUT_PICTURE_DEF ?= $(FINAL_DIR)/brambling.def

layout-picture: $(FINAL_DIR)/brambling.gds
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(LAYOUT_PICTURE_DEF) PICTURE_OUT=$(LAYOUT_PICTURE_DEF:.def=_spares.png) \
	  PICTURE_FRAMES=$(LAYOUT_PICTURE_DEF:.def=_frames.txt) $(PICTURE_RUN) flow/picture_spares.tcl > $(LAYOUT_PICTURE_DEF:.def=_picture.log) 2>&1 \
	  || { tail -5 $(LAYOUT_PICTURE_DEF:.def=_picture.log); exit 1; }
	grep '^Picture:' $(LAYOUT_PICTURE_DEF:.def=_picture.log)
	convert $(LAYOUT_PICTURE_DEF:.def=_spares.png) -fill none -strokewidth 5 -draw "$$(tr "\n" " " < $(LAYOUT_PICTURE_DEF:.def=_frames.txt))" \
	  -resize 640x -colors 32 -strip PNG8:$(LAYOUT_PICTURE)

congestion-picture: $(DEFS)/4_cts.def
	mkdir -p $(REPORTS)/grt
	PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$(DEFS)/4_cts.def PICTURE_OUT=$(REPORTS)/grt/congestion.png \
	  PICTURE_REPORT=$(REPORTS)/grt/congestion_picture.rpt \
	  $(PICTURE_RUN) -threads $(FLOW_THREADS) flow/congestion.tcl > $(REPORTS)/grt/congestion_picture.log 2>&1 \
	  || { tail -5 $(REPORTS)/grt/congestion_picture.log; exit 1; }
	convert $(REPORTS)/grt/congestion.png -resize 800x -colors 64 -strip PNG8:runs/congestion.png

.PHONY: layout-picture congestion-picture

# ---------------------------------------------------------------------------
# Endpoint classes
# ---------------------------------------------------------------------------

# Worst setup slack at SS of each class of endpoint in the final layout,
# for the run records. The revisions made on the base's database give
# their own CLASS_DB and CLASS_DIR.
CLASS_DB  ?= $(ORFS_RESULTS)/6_final.odb
CLASS_DIR ?= $(REPORTS)/classes

classes: $(FINAL_DIR)/brambling.gds
	mkdir -p $(CLASS_DIR)
	REPORT_DIR=$(CLASS_DIR) REPORT_SDC=$(FUNC_SDC) REPORT_DB=$(CLASS_DB) REPORT_WIRES=extracted \
	  SLOW_LIBS="$(FLOW_LIBS)" FAST_LIBS="$(call corner_libs,FF)" TYPICAL_LIBS="$(call corner_libs,TT)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_RUN) flow/report_classes.tcl > $(CLASS_DIR)/classes.log 2>&1 \
	  || { tail -5 $(CLASS_DIR)/classes.log; exit 1; }
	cat $(CLASS_DIR)/classes.txt

.PHONY: classes
