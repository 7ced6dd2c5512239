# ===========================================================================
# handoff.mk   Hand-off views, their checks and the pin order
# ===========================================================================

# Included by the top Makefile after mk/flow.mk, whose libraries and
# layout results these rules read. Each revision gets its views in
# build/handoff/REVISION. None of them is committed.

# Each revision's layout is made by its own target first, which does
# nothing when it is up to date. The flow's stamps hash FLOW_THREADS among
# their words, so the views must be built with the thread count of the
# layout, or the layout is made again. The views themselves follow a stamp
# of their inputs' sizes and dates, which moves only when one changes.

ifeq ($(FINAL_DIR),)
$(error mk/handoff.mk must be included after mk/flow.mk)
endif

HANDOFF_DIR       := build/handoff
HANDOFF_KNOWN     := brambling brambling_eco
HANDOFF_REVISIONS ?= $(HANDOFF_KNOWN)
HANDOFF_CORNERS   := SS TT FF

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

# The final database of each revision and the folder that holds the DEF,
# netlist and GDS that its sign-off read
handoff_db_brambling        := $(ORFS_RESULTS)/6_final.odb
handoff_final_brambling     := $(FINAL_DIR)
handoff_db_brambling_eco    := build/flow/brambling_eco/final/brambling.odb
handoff_final_brambling_eco := build/flow/brambling_eco/final
handoff_layout_brambling     := $(FINAL_DIR)/brambling.gds
handoff_layout_brambling_eco := build/flow/brambling_eco/final/brambling.gds

# The abstract keeps blockages on the signal layers only.
HANDOFF_ROUTING_LAYERS := M1 M2 M3 M4 M5 M6 M7

# A view arc may differ from flat timing by at most this many ps.
HANDOFF_LIMIT_PS := 5

# The sign-off run whose port slacks each revision's views must predict.
# The run folder holds the layout, parasitics and timing of that run.
SIGNOFF_RUN     ?= build/signoff/brambling
SIGNOFF_RUN_ECO ?= build/signoff/brambling_eco
handoff_signoff_brambling     := $(SIGNOFF_RUN)
handoff_signoff_brambling_eco := $(SIGNOFF_RUN_ECO)

# Differences from sign-off over HANDOFF_LIMIT_PS that have a known
# cause, as CORNER/PORT/CHECK/BOUND_PS. Input hold: the views' extraction
# differs from sign-off's, and the views' constraints keep the driving
# cell off the clock port. in_valid setup: sign-off keeps one path
# per endpoint, and at in_valid's worst endpoint it keeps in_start's path.
HANDOFF_SIGNOFF_EXPLAINED := */in_*/hold/10 */in_valid/setup/25

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# $(call handoff_rules,REVISION)
define handoff_rules
handoff_out_$(1) := $(HANDOFF_DIR)/$(1)
handoff_views_$(1) := $$(addprefix $(HANDOFF_DIR)/$(1)/,brambling.gds brambling.odb brambling.v brambling.lef \
  brambling.sdc $$(foreach corner,$(HANDOFF_CORNERS),brambling_$$(corner).lib brambling_$$(corner).spef))

handoff_inputs_$(1) := $$(handoff_db_$(1)) $$(addprefix $$(handoff_final_$(1))/,brambling.def brambling.v brambling.gds)

$(HANDOFF_DIR)/$(1)/work/inputs.stat: FORCE $$(handoff_layout_$(1))
	@mkdir -p $$(@D)
	@for input in $$(handoff_inputs_$(1)); do \
	  test -f $$$$input || { echo "handoff: $$$$input is not built"; exit 1; }; \
	done
	@stat -c '%n %s %Y' $$(handoff_inputs_$(1)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(HANDOFF_DIR)/$(1)/brambling.gds: $(HANDOFF_DIR)/$(1)/work/inputs.stat
	cp $$(handoff_final_$(1))/brambling.gds $$@

$(HANDOFF_DIR)/$(1)/brambling.odb: $(HANDOFF_DIR)/$(1)/work/inputs.stat
	cp $$(handoff_db_$(1)) $$@

$(HANDOFF_DIR)/$(1)/brambling.v: $(HANDOFF_DIR)/$(1)/work/inputs.stat
	cp $$(handoff_final_$(1))/brambling.v $$@

$(HANDOFF_DIR)/$(1)/brambling.sdc: constraints/brambling_neighbours.sdc
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract and extraction in one session. The rules hold one model, so
# the SS, TT and FF files are the same extraction.
$(HANDOFF_DIR)/$(1)/work/views.done: $(HANDOFF_DIR)/$(1)/work/inputs.stat flow/handoff_views.tcl flow/handoff_lef.tcl
	@mkdir -p $$(@D)
	VIEW_DB=$$(handoff_db_$(1)) VIEW_LEF=$$(@D)/abstract.lef VIEW_SPEF=$$(@D)/extracted.spef PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(LAYOUT_RUN) flow/handoff_views.tcl > $$(@D)/views.log 2>&1 || { tail -5 $$(@D)/views.log; exit 1; }
	tclsh flow/handoff_lef.tcl $$(@D)/abstract.lef $(HANDOFF_DIR)/$(1)/brambling.lef "$(HANDOFF_ROUTING_LAYERS)"
	for corner in $(HANDOFF_CORNERS); do cp $$(@D)/extracted.spef $(HANDOFF_DIR)/$(1)/brambling_$$$$corner.spef; done
	touch $$@

$(HANDOFF_DIR)/$(1)/brambling.lef $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/brambling_$$(corner).spef): \
  $(HANDOFF_DIR)/$(1)/work/views.done
	@test -f $$@

# The models' constraints are the functional SDC with the driving cell
# kept off the clock port.
$(HANDOFF_DIR)/$(1)/work/model_func.sdc: constraints/brambling_func.sdc
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $$< > $$@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $$@ \
	  || { echo "handoff: no set_driving_cell on [all_inputs] in $$<"; rm -f $$@; exit 1; }

# One session a corner, with that corner's libraries alone
$(HANDOFF_DIR)/$(1)/brambling_%.lib: $(HANDOFF_DIR)/$(1)/brambling_%.spef $(HANDOFF_DIR)/$(1)/work/model_func.sdc \
  $(HANDOFF_DIR)/$(1)/work/inputs.stat flow/handoff_liberty.tcl flow/handoff_liberty_derate.tcl
	MODEL_LIBS="$$(call corner_libs,$$*)" MODEL_DB=$$(handoff_db_$(1)) MODEL_SDC=$(HANDOFF_DIR)/$(1)/work/model_func.sdc \
	  MODEL_SPEF=$(HANDOFF_DIR)/$(1)/brambling_$$*.spef MODEL_CORNER=$$* MODEL_OUT=$(HANDOFF_DIR)/$(1)/work/model_$$*.lib \
	  $(LAYOUT_RUN) flow/handoff_liberty.tcl > $(HANDOFF_DIR)/$(1)/work/model_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/work/model_$$*.log; exit 1; }
	tclsh flow/handoff_liberty_derate.tcl $(HANDOFF_DIR)/$(1)/work/model_$$*.lib $(HANDOFF_DIR)/$(1)/work/model_func.sdc $$@

handoff-$(1): $$(handoff_views_$(1))
.PHONY: handoff-$(1)

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------

handoff-lef-check-$(1): $(HANDOFF_DIR)/$(1)/brambling.lef $(HANDOFF_DIR)/$(1)/work/inputs.stat
	@command -v tclsh > /dev/null || { echo "FAIL  handoff_lef  tclsh not found"; exit 1; }
	tclsh scripts/handoff_lef_check.tcl $(HANDOFF_DIR)/$(1)/brambling.lef $$(handoff_final_$(1))/brambling.def doc/pin_order

# Flat timing of the routed database and timing of the view, each with
# the corner's own SPEF and libraries
$(HANDOFF_DIR)/$(1)/check/flat_%.txt: $(HANDOFF_DIR)/$(1)/brambling_%.spef $(HANDOFF_DIR)/$(1)/work/model_func.sdc \
  $(HANDOFF_DIR)/$(1)/brambling.odb scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	PORT_SIDE=flat PORT_LIBS="$$(call corner_libs,$$*)" PORT_DB=$(HANDOFF_DIR)/$(1)/brambling.odb \
	  PORT_SDC=$(HANDOFF_DIR)/$(1)/work/model_func.sdc PORT_SPEF=$(HANDOFF_DIR)/$(1)/brambling_$$*.spef PORT_OUT=$$@ \
	  $(LAYOUT_RUN) scripts/handoff_port_timing.tcl > $$(@D)/flat_$$*.log 2>&1 || { tail -5 $$(@D)/flat_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/check/view_%.txt: $(HANDOFF_DIR)/$(1)/brambling_%.lib $(HANDOFF_DIR)/$(1)/brambling.v \
  $(HANDOFF_DIR)/$(1)/brambling.sdc scripts/handoff_port_timing.tcl
	@mkdir -p $$(@D)
	PORT_SIDE=view PORT_LIBS="$$(call corner_libs,$$*)" PORT_VIEW=$(HANDOFF_DIR)/$(1)/brambling_$$*.lib \
	  PORT_NETLIST=$(HANDOFF_DIR)/$(1)/brambling.v PORT_SDC=$(HANDOFF_DIR)/$(1)/brambling.sdc PORT_OUT=$$@ \
	  $(LAYOUT_RUN) scripts/handoff_port_timing.tcl > $$(@D)/view_$$*.log 2>&1 || { tail -5 $$(@D)/view_$$*.log; exit 1; }

handoff-liberty-check-$(1): $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/check/flat_$$(corner).txt \
  $(HANDOFF_DIR)/$(1)/check/view_$$(corner).txt)
	@command -v tclsh > /dev/null || { echo "FAIL  liberty_flat  tclsh not found"; exit 1; }
	@tclsh scripts/handoff_liberty_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_DIR)/$(1)/check/liberty_flat.txt \
	  $$(foreach corner,$(HANDOFF_CORNERS),$$(corner) $(HANDOFF_DIR)/$(1)/check/flat_$$(corner).txt \
	  $(HANDOFF_DIR)/$(1)/check/view_$$(corner).txt); \
	  status=$$$$?; cat $(HANDOFF_DIR)/$(1)/check/liberty_flat.txt; exit $$$$status

# ---------------------------------------------------------------------------
# Views against sign-off
# ---------------------------------------------------------------------------

# Sign-off's reference register of each corner, from its table of slacks
.PRECIOUS: $(HANDOFF_DIR)/$(1)/signoff/reference_%.txt
$(HANDOFF_DIR)/$(1)/signoff/reference_%.txt: $$(handoff_signoff_$(1))/timing/func/%/sta.tsv
	@mkdir -p $$(@D)
	awk -F'\t' '$$$$1 == "reference" && $$$$2 == "clk" { print $$$$3 }' $$< > $$@
	@test $$$$(wc -l < $$@) -eq 1 || { echo "handoff: no single clk reference in $$<"; rm -f $$@; exit 1; }

# Flat timing with the reference register's clock arrival, once with the
# views' SPEF and once with sign-off's
$(HANDOFF_DIR)/$(1)/signoff/own_%.txt: $(HANDOFF_DIR)/$(1)/signoff/reference_%.txt $(HANDOFF_DIR)/$(1)/brambling_%.spef \
  $(HANDOFF_DIR)/$(1)/work/model_func.sdc $(HANDOFF_DIR)/$(1)/brambling.odb scripts/handoff_port_timing.tcl
	PORT_SIDE=flat PORT_LIBS="$$(call corner_libs,$$*)" PORT_DB=$(HANDOFF_DIR)/$(1)/brambling.odb \
	  PORT_SDC=$(HANDOFF_DIR)/$(1)/work/model_func.sdc PORT_SPEF=$(HANDOFF_DIR)/$(1)/brambling_$$*.spef \
	  PORT_REFERENCE="$$$$(cat $$<)" PORT_OUT=$$@ \
	  $(LAYOUT_RUN) scripts/handoff_port_timing.tcl > $$(@D)/own_$$*.log 2>&1 || { tail -5 $$(@D)/own_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/signoff/flat_%.txt: $(HANDOFF_DIR)/$(1)/signoff/reference_%.txt $$(handoff_signoff_$(1))/parasitics/%.spef \
  $(HANDOFF_DIR)/$(1)/work/model_func.sdc $(HANDOFF_DIR)/$(1)/brambling.odb scripts/handoff_port_timing.tcl
	PORT_SIDE=flat PORT_LIBS="$$(call corner_libs,$$*)" PORT_DB=$(HANDOFF_DIR)/$(1)/brambling.odb \
	  PORT_SDC=$(HANDOFF_DIR)/$(1)/work/model_func.sdc PORT_SPEF=$$(handoff_signoff_$(1))/parasitics/$$*.spef \
	  PORT_REFERENCE="$$$$(cat $$<)" PORT_OUT=$$@ \
	  $(LAYOUT_RUN) scripts/handoff_port_timing.tcl > $$(@D)/flat_$$*.log 2>&1 || { tail -5 $$(@D)/flat_$$*.log; exit 1; }

handoff-signoff-compare-$(1): $$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/check/view_$$(corner).txt \
  $(HANDOFF_DIR)/$(1)/signoff/own_$$(corner).txt $(HANDOFF_DIR)/$(1)/signoff/flat_$$(corner).txt) $(HANDOFF_DIR)/$(1)/brambling.sdc
	@command -v tclsh > /dev/null || { echo "FAIL  signoff_ports  tclsh not found"; exit 1; }
	@tclsh scripts/handoff_signoff_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_DIR)/$(1)/signoff/ports.txt \
	  $(HANDOFF_DIR)/$(1)/brambling.sdc "$(HANDOFF_SIGNOFF_EXPLAINED)" \
	  $$(foreach corner,$(HANDOFF_CORNERS),$$(corner) $(HANDOFF_DIR)/$(1)/check/view_$$(corner).txt \
	  $(HANDOFF_DIR)/$(1)/signoff/own_$$(corner).txt $(HANDOFF_DIR)/$(1)/signoff/flat_$$(corner).txt \
	  $$(handoff_signoff_$(1))/timing/func/$$(corner)/sta.tsv); \
	  status=$$$$?; cat $(HANDOFF_DIR)/$(1)/signoff/ports.txt 2>/dev/null; exit $$$$status

.PHONY: handoff-lef-check-$(1) handoff-liberty-check-$(1) handoff-signoff-compare-$(1)
endef

$(foreach revision,$(HANDOFF_KNOWN),$(eval $(call handoff_rules,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
.PHONY: handoff

# ---------------------------------------------------------------------------
# Tests of the checks on the base revision
# ---------------------------------------------------------------------------

HANDOFF_BASE := $(HANDOFF_DIR)/brambling
HANDOFF_BAD  := $(HANDOFF_BASE)/bad

# The bad abstract has in_data[0] moved by two tracks, a VDD strap of M9
# taken off and a blockage added on M8.
BAD_ABSTRACT := tests/cases/handoff/bad_abstract.sed

handoff-lef-check-test: $(HANDOFF_BASE)/brambling.lef $(HANDOFF_BASE)/work/inputs.stat
	@mkdir -p $(HANDOFF_BAD)
	sed -f $(BAD_ABSTRACT) $< > $(HANDOFF_BAD)/brambling.lef
	@! cmp -s $< $(HANDOFF_BAD)/brambling.lef || { echo "HANDOFF-LEF-CHECK-TEST FAIL: $(BAD_ABSTRACT) changed nothing"; exit 1; }
	@tclsh scripts/handoff_lef_check.tcl $(HANDOFF_BAD)/brambling.lef $(FINAL_DIR)/brambling.def doc/pin_order \
	  > $(HANDOFF_BAD)/lef_check.log 2>&1; status=$$?; cat $(HANDOFF_BAD)/lef_check.log; \
	  test $$status -eq 1 && grep -q '^FAIL  signal_pins' $(HANDOFF_BAD)/lef_check.log \
	  && grep -q '^FAIL  supply_pins' $(HANDOFF_BAD)/lef_check.log && grep -q '^FAIL  blockages' $(HANDOFF_BAD)/lef_check.log \
	  && grep -q '^FAIL  pin_order' $(HANDOFF_BAD)/lef_check.log \
	  || { echo "HANDOFF-LEF-CHECK-TEST FAIL: the check did not refuse the bad abstract"; exit 1; }
	@echo "HANDOFF-LEF-CHECK-TEST PASS: the check refused a moved pin, a missing strap and an M8 blockage"

# Two bad views: the slow view timed as the fast one, which is what a
# session with several corners loaded gave, and the slow model as the
# layout tool wrote it, before its clock to output arcs were derated.
handoff-liberty-check-test: $(HANDOFF_BASE)/brambling_SS.lib $(HANDOFF_BASE)/check/flat_SS.txt $(HANDOFF_BASE)/check/flat_FF.txt \
  $(HANDOFF_BASE)/brambling.v $(HANDOFF_BASE)/brambling.sdc
	@mkdir -p $(HANDOFF_BAD)
	PORT_SIDE=view PORT_LIBS="$(call corner_libs,FF)" PORT_VIEW=$(HANDOFF_BASE)/brambling_SS.lib \
	  PORT_NETLIST=$(HANDOFF_BASE)/brambling.v PORT_SDC=$(HANDOFF_BASE)/brambling.sdc PORT_OUT=$(HANDOFF_BAD)/view_slow_as_FF.txt \
	  $(LAYOUT_RUN) scripts/handoff_port_timing.tcl > $(HANDOFF_BAD)/view_slow_as_FF.log 2>&1
	PORT_SIDE=view PORT_LIBS="$(call corner_libs,SS)" PORT_VIEW=$(HANDOFF_BASE)/work/model_SS.lib \
	  PORT_NETLIST=$(HANDOFF_BASE)/brambling.v PORT_SDC=$(HANDOFF_BASE)/brambling.sdc PORT_OUT=$(HANDOFF_BAD)/view_underated_SS.txt \
	  $(LAYOUT_RUN) scripts/handoff_port_timing.tcl > $(HANDOFF_BAD)/view_underated_SS.log 2>&1
	@tclsh scripts/handoff_liberty_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_BAD)/slow_as_FF.txt \
	  FF $(HANDOFF_BASE)/check/flat_FF.txt $(HANDOFF_BAD)/view_slow_as_FF.txt > $(HANDOFF_BAD)/slow_as_FF.log; \
	  test $$? -eq 1 && grep -q '^FAIL  liberty_flat' $(HANDOFF_BAD)/slow_as_FF.log \
	  || { cat $(HANDOFF_BAD)/slow_as_FF.log; echo "HANDOFF-LIBERTY-CHECK-TEST FAIL: the slow view passed as the fast one"; exit 1; }
	@tail -1 $(HANDOFF_BAD)/slow_as_FF.log
	@tclsh scripts/handoff_liberty_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_BAD)/underated_SS.txt \
	  SS $(HANDOFF_BASE)/check/flat_SS.txt $(HANDOFF_BAD)/view_underated_SS.txt > $(HANDOFF_BAD)/underated_SS.log; \
	  test $$? -eq 1 && grep -q '^FAIL  liberty_flat' $(HANDOFF_BAD)/underated_SS.log \
	  || { cat $(HANDOFF_BAD)/underated_SS.log; echo "HANDOFF-LIBERTY-CHECK-TEST FAIL: the model without derated outputs passed"; exit 1; }
	@tail -1 $(HANDOFF_BAD)/underated_SS.log
	@echo "HANDOFF-LIBERTY-CHECK-TEST PASS: the check refused the slow view as the fast one and the underated outputs"

handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),handoff-lef-check-$(revision) handoff-liberty-check-$(revision)) \
  handoff-lef-check-test handoff-liberty-check-test
.PHONY: handoff-lef-check-test handoff-liberty-check-test handoff-check
.NOTPARALLEL: handoff-check

# The comparison with sign-off is kept out of handoff-check, because it
# needs a whole sign-off run of each revision.
handoff-signoff-compare: $(foreach revision,$(HANDOFF_REVISIONS),handoff-signoff-compare-$(revision))
.PHONY: handoff-signoff-compare

# Two bad inputs: the slow view and references compared with the fast
# sign-off, and a sign-off table that lost in_data[0] and holds a setup
# slack of 400 ps on out_data[0].
BAD_SIGNOFF_SLACKS := tests/cases/handoff/bad_signoff_slacks.sed
HANDOFF_BASE_SIGNOFF := $(HANDOFF_BASE)/signoff

handoff-signoff-compare-test: $(foreach corner,SS FF,$(HANDOFF_BASE)/check/view_$(corner).txt \
  $(HANDOFF_BASE_SIGNOFF)/own_$(corner).txt $(HANDOFF_BASE_SIGNOFF)/flat_$(corner).txt) $(HANDOFF_BASE)/brambling.sdc
	@mkdir -p $(HANDOFF_BAD)
	@tclsh scripts/handoff_signoff_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_BAD)/signoff_slow_as_FF.txt $(HANDOFF_BASE)/brambling.sdc \
	  "$(HANDOFF_SIGNOFF_EXPLAINED)" FF $(HANDOFF_BASE)/check/view_SS.txt $(HANDOFF_BASE_SIGNOFF)/own_SS.txt \
	  $(HANDOFF_BASE_SIGNOFF)/flat_SS.txt $(SIGNOFF_RUN)/timing/func/FF/sta.tsv > $(HANDOFF_BAD)/signoff_slow_as_FF.log; \
	  test $$? -eq 1 && grep -q '^FAIL  signoff_ports' $(HANDOFF_BAD)/signoff_slow_as_FF.log \
	  || { cat $(HANDOFF_BAD)/signoff_slow_as_FF.log; echo "HANDOFF-SIGNOFF-COMPARE-TEST FAIL: the slow view passed against fast sign-off"; exit 1; }
	@tail -1 $(HANDOFF_BAD)/signoff_slow_as_FF.log
	sed -f $(BAD_SIGNOFF_SLACKS) $(SIGNOFF_RUN)/timing/func/SS/sta.tsv > $(HANDOFF_BAD)/sta_SS.tsv
	@! cmp -s $(SIGNOFF_RUN)/timing/func/SS/sta.tsv $(HANDOFF_BAD)/sta_SS.tsv \
	  || { echo "HANDOFF-SIGNOFF-COMPARE-TEST FAIL: $(BAD_SIGNOFF_SLACKS) changed nothing"; exit 1; }
	@tclsh scripts/handoff_signoff_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_BAD)/signoff_lost_port.txt $(HANDOFF_BASE)/brambling.sdc \
	  "$(HANDOFF_SIGNOFF_EXPLAINED)" SS $(HANDOFF_BASE)/check/view_SS.txt $(HANDOFF_BASE_SIGNOFF)/own_SS.txt \
	  $(HANDOFF_BASE_SIGNOFF)/flat_SS.txt $(HANDOFF_BAD)/sta_SS.tsv > $(HANDOFF_BAD)/signoff_lost_port.log; \
	  test $$? -eq 1 && grep -q '^  SS in_data\[0\] setup: not timed' $(HANDOFF_BAD)/signoff_lost_port.log \
	  && grep -q '^  SS in_data\[0\] hold: not timed' $(HANDOFF_BAD)/signoff_lost_port.log \
	  && grep -q '^  SS out_data\[0\] setup: view' $(HANDOFF_BAD)/signoff_lost_port.log \
	  || { cat $(HANDOFF_BAD)/signoff_lost_port.log; echo "HANDOFF-SIGNOFF-COMPARE-TEST FAIL: the damaged sign-off table passed"; exit 1; }
	@tail -1 $(HANDOFF_BAD)/signoff_lost_port.log
	@echo "HANDOFF-SIGNOFF-COMPARE-TEST PASS: the check refused the slow view as the fast one, a lost port and a moved slack"
.PHONY: handoff-signoff-compare-test

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

# doc/pin_order is written from the base revision. Once the ECO's final
# database exists, its table must equal the base's line for line.
pin-order: $(HANDOFF_BASE)/work/inputs.stat scripts/handoff_pin_order.tcl
	PIN_ORDER_DB=$(handoff_db_brambling) PIN_ORDER_OUT=doc/pin_order \
	  $(LAYOUT_RUN) scripts/handoff_pin_order.tcl > $(HANDOFF_DIR)/pin_order.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/pin_order.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/pin_order.log
	@if [ -f $(handoff_db_brambling_eco) ]; then \
	  mkdir -p $(HANDOFF_DIR)/brambling_eco; \
	  PIN_ORDER_DB=$(handoff_db_brambling_eco) PIN_ORDER_OUT=$(HANDOFF_DIR)/brambling_eco/pin_order \
	    PIN_ORDER_REFERENCE=doc/pin_order $(LAYOUT_RUN) scripts/handoff_pin_order.tcl \
	    > $(HANDOFF_DIR)/brambling_eco/pin_order.log 2>&1; status=$$?; \
	  grep -E '^(PASS|FAIL|  )' $(HANDOFF_DIR)/brambling_eco/pin_order.log || tail -5 $(HANDOFF_DIR)/brambling_eco/pin_order.log; \
	  exit $$status; \
	else \
	  echo "pin order: $(handoff_db_brambling_eco) is not built, so the ECO's table is not compared"; \
	fi
.PHONY: pin-order
