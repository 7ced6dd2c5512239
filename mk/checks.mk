# ===========================================================================
# checks.mk   Reset, scan shift and SLVT checks
# ===========================================================================

# Included by the top Makefile after mk/flow.mk, whose layout and variables
# the scan and SLVT checks read. Each check prints one PASS or FAIL line and
# fails when it cannot run. Each -test target feeds its check a bad input
# and passes only when the check refuses it.

ifeq ($(DEFS),)
$(error mk/checks.mk must be included after mk/flow.mk)
endif

include tools/checks.mk

CHECK_BUILD   := build/checks
CHECK_THREADS ?= 3
CHECK_SEED    ?= 1
CHECK_DEF     ?= $(DEFS)/3_place.def

RTL_FILES    := rtl/brambling_pkg.sv $(filter-out rtl/brambling_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := $(sort $(wildcard sim/macros/*.v))
CELL_MODELS  := $(sort $(wildcard sim/cells/*.v))
KIT_MODELS   := $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v))

# $(call result,LABEL,LOG): the log's findings and result line, and a
# failure unless the run exited 0 and printed LABEL PASS
define result
status=$$?; \
grep -E '^(ERROR|chain|chains) ' $(2) | head -40; \
grep -E '^$(1) (PASS|FAIL)' $(2) || { tail -5 $(2); echo "$(1) FAIL: no result in $(2)"; }; \
test $$status -eq 0 && grep -q '^$(1) PASS' $(2)
endef

# $(call refused,LABEL,LOG): a -test target's check that the run failed
define refused
status=$$?; \
grep -E '^(ERROR|chain|chains) ' $(2) | head -40; \
grep -E '^$(1) (PASS|FAIL)' $(2); \
test $$status -ne 0 && grep -q '^$(1) FAIL' $(2)
endef

# $(call need_kit_models,LABEL)
need_kit_models = test -n "$(KIT_MODELS)" || { echo "$(1) FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }

# ---------------------------------------------------------------------------
# Layout netlist for simulation
# ---------------------------------------------------------------------------

LAYOUT_SIM_DIR := $(CHECK_BUILD)/netlist
LAYOUT_NETLIST := $(LAYOUT_SIM_DIR)/brambling.v

# The kit's simulation models exist for RVT only. LVT and SLVT cells have
# the same function, so the netlist's copy takes the RVT names.
$(LAYOUT_NETLIST): private FLOW_THREADS = $(CHECK_THREADS)
$(LAYOUT_NETLIST): $(CHECK_DEF) scripts/scan_netlist.tcl
	@mkdir -p $(LAYOUT_SIM_DIR)
	SCAN_NETLIST_LEFS="$(FLOW_LEFS)" SCAN_NETLIST_DEF=$(CHECK_DEF) SCAN_NETLIST_OUT=$(LAYOUT_SIM_DIR)/layout.v \
	  $(LAYOUT_RUN) scripts/scan_netlist.tcl > $(LAYOUT_SIM_DIR)/netlist.log 2>&1 || { tail -5 $(LAYOUT_SIM_DIR)/netlist.log; exit 1; }
	sed 's/_ASAP7_75t_S\{0,1\}L /_ASAP7_75t_R /' $(LAYOUT_SIM_DIR)/layout.v > $@

# ---------------------------------------------------------------------------
# Four-state reset simulation
# ---------------------------------------------------------------------------

RESET_DIR := $(CHECK_BUILD)/reset_xcheck

reset-xcheck:
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) tests/reset_xcheck_tb.sv > $(RESET_DIR)/rtl.f
	@$(call simulate,reset_xcheck_tb,$(RESET_DIR)/rtl.f,$(RESET_DIR)/rtl.log); \
	  $(call result,RESET-XCHECK,$(RESET_DIR)/rtl.log)

# The same run on the layout's netlist, with scan_out left free
reset-xcheck-netlist: $(LAYOUT_NETLIST)
	@$(call need_kit_models,RESET-XCHECK)
	@mkdir -p $(RESET_DIR)
	@printf '%s\n' $(KIT_MODELS) $(MACRO_MODELS) $(LAYOUT_NETLIST) tests/reset_xcheck_tb.sv > $(RESET_DIR)/netlist.f
	@$(call simulate_gates,reset_xcheck_tb,$(RESET_DIR)/netlist.f,$(RESET_DIR)/netlist.log,+stitched); \
	  $(call result,RESET-XCHECK,$(RESET_DIR)/netlist.log)

# out_valid of the head-out rank without its reset must show X in the
# first cycle that the reset covers.
RESET_BAD    := $(CHECK_BUILD)/reset_xcheck_bad
RESET_MUTANT := tests/cases/reset_xcheck/egress_valid_no_reset.sed

reset-xcheck-test:
	@rm -rf $(RESET_BAD) && mkdir -p $(RESET_BAD)/rtl
	@cp $(RTL_FILES) $(RESET_BAD)/rtl/
	@sed -f $(RESET_MUTANT) rtl/egress_stage.sv > $(RESET_BAD)/rtl/egress_stage.sv
	@! cmp -s rtl/egress_stage.sv $(RESET_BAD)/rtl/egress_stage.sv \
	  || { echo "RESET-XCHECK-TEST FAIL: $(RESET_MUTANT) changed nothing"; exit 1; }
	@printf '%s\n' $(addprefix $(RESET_BAD)/,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS) tests/reset_xcheck_tb.sv \
	  > $(RESET_BAD)/rtl.f
	@$(call simulate,reset_xcheck_tb,$(RESET_BAD)/rtl.f,$(RESET_BAD)/rtl.log); \
	  $(call refused,RESET-XCHECK,$(RESET_BAD)/rtl.log) && grep -q 'unknown after reset: out_valid' $(RESET_BAD)/rtl.log \
	  || { echo "RESET-XCHECK-TEST FAIL: the check did not refuse an out_valid without reset"; exit 1; }
	@echo "RESET-XCHECK-TEST PASS: the check refused an out_valid without reset"

.PHONY: reset-xcheck reset-xcheck-netlist reset-xcheck-test

# ---------------------------------------------------------------------------
# Scan shift simulation
# ---------------------------------------------------------------------------

SCAN_DIR := $(CHECK_BUILD)/scan_shift

# $(call scan_files,NETLIST,LIST)
scan_files = printf '%s\n' $(KIT_MODELS) $(MACRO_MODELS) $(1) tests/scan_shift_tb.sv > $(2)

# +flops is the netlist's count of scan flops, which the chains must hold
# between them.
scan_flops = +flops=$$(grep -cE '^ SDFHx[0-9]+_' $(1))

scan-shift: $(LAYOUT_NETLIST)
	@$(call need_kit_models,SCAN-SHIFT)
	@mkdir -p $(SCAN_DIR)
	@$(call scan_files,$(LAYOUT_NETLIST),$(SCAN_DIR)/files.f)
	@$(call simulate_gates,scan_shift_tb,$(SCAN_DIR)/files.f,$(SCAN_DIR)/run.log,$(call scan_flops,$(LAYOUT_NETLIST))); \
	  $(call result,SCAN-SHIFT,$(SCAN_DIR)/run.log)

# One chain is cut by tying a scan flop's SI low, so exactly one chain must
# fail and the chains must miss flops.
SCAN_BAD := $(CHECK_BUILD)/scan_shift_bad

scan-shift-test: $(LAYOUT_NETLIST)
	@$(call need_kit_models,SCAN-SHIFT-TEST)
	@mkdir -p $(SCAN_BAD)
	@awk -v flop=5000 -v pin=SI -v value="1'b0" -f tests/cases/scan_shift/tie_scan_pin.awk $(LAYOUT_NETLIST) \
	  > $(SCAN_BAD)/brambling.v
	@$(call scan_files,$(SCAN_BAD)/brambling.v,$(SCAN_BAD)/files.f)
	@$(call simulate_gates,scan_shift_tb,$(SCAN_BAD)/files.f,$(SCAN_BAD)/run.log,$(call scan_flops,$(SCAN_BAD)/brambling.v)); \
	  $(call refused,SCAN-SHIFT,$(SCAN_BAD)/run.log) && test $$(grep -c '^chain .*FAIL$$' $(SCAN_BAD)/run.log) -eq 1 \
	  && grep -q '^chains hold' $(SCAN_BAD)/run.log \
	  || { echo "SCAN-SHIFT-TEST FAIL: the check did not find exactly one cut chain"; exit 1; }
	@echo "SCAN-SHIFT-TEST PASS: the check refused a netlist with one chain cut"

.PHONY: scan-shift scan-shift-test

# ---------------------------------------------------------------------------
# SLVT share
# ---------------------------------------------------------------------------

# The specification's limit, in percent of the standard cells
SLVT_LIMIT := 35

check-slvt: $(CHECK_DEF)
	@command -v tclsh > /dev/null || { echo "FAIL  slvt_share  tclsh not found"; exit 1; }
	@tclsh scripts/check_slvt.tcl $(CHECK_DEF) $(SLVT_LIMIT)

# 4 of 10 cells are SLVT in the first case, and the second holds a cell of
# no known flavour.
SLVT_CASES := tests/cases/check_slvt

check-slvt-test:
	@command -v tclsh > /dev/null || { echo "FAIL  slvt_share  tclsh not found"; exit 1; }
	@mkdir -p $(CHECK_BUILD)
	@tclsh scripts/check_slvt.tcl $(SLVT_CASES)/slvt_40_percent.def $(SLVT_LIMIT) > $(CHECK_BUILD)/slvt_40_percent.log; \
	  test $$? -eq 1 && grep '^FAIL  slvt_share  40.0%' $(CHECK_BUILD)/slvt_40_percent.log \
	  || { echo "CHECK-SLVT-TEST FAIL: 40% SLVT was not refused"; exit 1; }
	@tclsh scripts/check_slvt.tcl $(SLVT_CASES)/unknown_master.def $(SLVT_LIMIT) > $(CHECK_BUILD)/unknown_master.log; \
	  test $$? -eq 1 && grep '^FAIL  slvt_share  .*no known threshold flavour' $(CHECK_BUILD)/unknown_master.log \
	  || { echo "CHECK-SLVT-TEST FAIL: a cell of no known flavour was not refused"; exit 1; }
	@echo "CHECK-SLVT-TEST PASS: the check refused 40% SLVT and a cell of no known flavour"

.PHONY: check-slvt check-slvt-test

# ---------------------------------------------------------------------------
# Room for the ECO
# ---------------------------------------------------------------------------

# Free sites and clock leaf fan-out in the table channels and the spine,
# on the final layout. A report, not a check.
ROOM_DEF ?= $(FINAL_DIR)/brambling.def

eco-room: $(ROOM_DEF)
	@mkdir -p $(CHECK_BUILD)
	ROOM_LEFS="$(FLOW_LEFS)" ROOM_DEF=$(ROOM_DEF) ROOM_OUT=$(CHECK_BUILD)/eco_room.txt \
	  $(LAYOUT_RUN) scripts/eco_room.tcl > $(CHECK_BUILD)/eco_room.log 2>&1 || { tail -5 $(CHECK_BUILD)/eco_room.log; exit 1; }
	cat $(CHECK_BUILD)/eco_room.txt
.PHONY: eco-room

# ---------------------------------------------------------------------------
# Port budgets in every mode
# ---------------------------------------------------------------------------

# Every port that a level's configuration budgets in a mode must be timed
# there, not held by case analysis, as the sign-off's own tables read the
# constraints. The sign-off judges the budgets of timed ports only.
PORT_BUDGET_CASES := tests/cases/port_budgets
port_budgets = python3 scripts/check_port_budgets.py --config $(1) --timing $(2) $(3)

port-budgets-%:
	@$(call port_budgets,signoff/$*.toml,build/signoff/$*/timing)

port-budgets-test:
	@mkdir -p $(CHECK_BUILD)
	@$(call port_budgets,$(PORT_BUDGET_CASES)/config.toml,$(PORT_BUDGET_CASES)/held,--corners SS) \
	  > $(CHECK_BUILD)/port_budgets_held.log; \
	  test $$? -eq 1 && grep -q 'shift SS: scan_en has an input budget but is held at 1' $(CHECK_BUILD)/port_budgets_held.log \
	  && grep -q 'capture SS: scan_en has no input delay' $(CHECK_BUILD)/port_budgets_held.log \
	  || { cat $(CHECK_BUILD)/port_budgets_held.log; echo "PORT-BUDGETS-TEST FAIL: a budgeted scan_en under case analysis passed"; exit 1; }
	@$(call port_budgets,$(PORT_BUDGET_CASES)/config.toml,$(PORT_BUDGET_CASES)/missing,--corners SS) \
	  > $(CHECK_BUILD)/port_budgets_missing.log; \
	  test $$? -eq 1 && grep -q '^FAIL  port_budgets  cannot read' $(CHECK_BUILD)/port_budgets_missing.log \
	  || { cat $(CHECK_BUILD)/port_budgets_missing.log; echo "PORT-BUDGETS-TEST FAIL: missing tables passed"; exit 1; }
	@$(call port_budgets,$(PORT_BUDGET_CASES)/config.toml,$(PORT_BUDGET_CASES)/timed,--corners SS) \
	  || { echo "PORT-BUDGETS-TEST FAIL: the timed constraints were refused"; exit 1; }
	@cat $(CHECK_BUILD)/port_budgets_held.log
	@echo "PORT-BUDGETS-TEST PASS: the check refused scan_en held in shift and capture, and missing tables"

.PHONY: port-budgets-test
