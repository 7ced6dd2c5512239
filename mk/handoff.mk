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
HANDOFF_KNOWN     := brambling brambling_eco brambling_meco brambling_1250 brambling_lp
HANDOFF_REVISIONS ?= $(HANDOFF_KNOWN)
HANDOFF_CORNERS   := SS TT FF
HANDOFF_MODES     := func shift capture

# The views' parasitics and their comparison with sign-off are read by
# OpenROAD, the timer of the sign-off.
OPENROAD_RUN ?= openroad -exit -no_splash -threads 2

# ---------------------------------------------------------------------------
# Revisions
# ---------------------------------------------------------------------------

# The final database of each revision and the folder that holds the DEF,
# netlist and GDS that its sign-off read
handoff_db_brambling        := $(ORFS_RESULTS)/6_final.odb
handoff_final_brambling     := $(FINAL_DIR)
handoff_db_brambling_eco    := build/flow/brambling_eco/final/brambling.odb
handoff_final_brambling_eco := build/flow/brambling_eco/final
handoff_db_brambling_meco    := build/flow/brambling_meco/final/brambling.odb
handoff_final_brambling_meco := build/flow/brambling_meco/final
handoff_db_brambling_1250    := $(GRADE_BUILD)/orfs/results/asap7/brambling/base/6_final.odb
handoff_final_brambling_1250 := $(GRADE_BUILD)/final
handoff_db_brambling_lp      := build/flow/brambling_lp/orfs/results/asap7/brambling/base/6_final.odb
handoff_final_brambling_lp   := build/flow/brambling_lp/final
handoff_layout_brambling      := $(FINAL_DIR)/brambling.gds
handoff_layout_brambling_eco  := build/flow/brambling_eco/final/brambling.gds
handoff_layout_brambling_meco := build/flow/brambling_meco/final/brambling.gds
handoff_layout_brambling_1250 := $(GRADE_BUILD)/final/brambling.gds
handoff_layout_brambling_lp   := build/flow/brambling_lp/final/brambling.gds

# $(call handoff_sdc_REVISION,MODE): the stem of the mode's constraints,
# constraints/brambling_STEM.sdc. The grade has its own functional ones.
handoff_sdc_brambling      = $(1)
handoff_sdc_brambling_eco  = $(1)
handoff_sdc_brambling_meco = $(1)
handoff_sdc_brambling_1250 = $(if $(filter func,$(1)),1250_func,$(1))
handoff_sdc_brambling_lp   = $(1)

# The level whose rows of flow/handoff_liberty_margin.tcl give the margins
handoff_margins_brambling      := brambling
handoff_margins_brambling_eco  := brambling
handoff_margins_brambling_meco := brambling
handoff_margins_brambling_1250 := brambling_1250
handoff_margins_brambling_lp   := brambling_lp

handoff_neighbours_brambling      := constraints/brambling_neighbours.sdc
handoff_neighbours_brambling_eco  := constraints/brambling_neighbours.sdc
handoff_neighbours_brambling_meco := constraints/brambling_neighbours.sdc
handoff_neighbours_brambling_1250 := constraints/brambling_1250_neighbours.sdc
handoff_neighbours_brambling_lp   := constraints/brambling_neighbours.sdc

# The abstract keeps blockages on the signal layers only.
HANDOFF_ROUTING_LAYERS := M1 M2 M3 M4 M5 M6 M7

# A view arc may be at most this many ps optimistic against flat timing.
# Pessimism above HANDOFF_NOTE_PS is printed with its cause.
HANDOFF_LIMIT_PS := 1
HANDOFF_NOTE_PS  := 10

# The sign-off run whose timing each revision's views must not beat. The
# run folder holds the layout, parasitics and timing of that run.
SIGNOFF_RUN     ?= build/signoff/brambling
SIGNOFF_RUN_ECO ?= build/signoff/brambling_eco
SIGNOFF_RUN_MECO ?= build/signoff/brambling_meco
SIGNOFF_RUN_1250 ?= build/signoff/brambling_1250
SIGNOFF_RUN_LP   ?= build/signoff/brambling_lp
handoff_signoff_brambling      := $(SIGNOFF_RUN)
handoff_signoff_brambling_eco  := $(SIGNOFF_RUN_ECO)
handoff_signoff_brambling_meco := $(SIGNOFF_RUN_MECO)
handoff_signoff_brambling_1250 := $(SIGNOFF_RUN_1250)
handoff_signoff_brambling_lp   := $(SIGNOFF_RUN_LP)

# $(call signoff_libs,RUN,CORNER): the corner's libraries as the sign-off
# run read them. It keeps a copy of those it changed (the clock gate's
# arcs without their when conditions, so that a clock passes a gate whose
# test enable is held at 1 in shift).
signoff_libs = $(foreach lib,$(call corner_libs,$(2)),$(or $(wildcard $(1)/liberty$(lib)),$(lib)))

# $(call mode_of,MODE_CORNER) and $(call corner_of,MODE_CORNER)
mode_of   = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))

# ---------------------------------------------------------------------------
# Constraints of the views and their checks
# ---------------------------------------------------------------------------

# The models' constraints are the mode's own with the driving cell kept
# off the clock ports, which the model would count into every arc.
$(HANDOFF_DIR)/constraints/model_%.sdc: constraints/brambling_%.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/s/\[all_inputs\]/[all_inputs -no_clocks]/' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]' $@ \
	  || { echo "handoff: no set_driving_cell on [all_inputs] in $<"; rm -f $@; exit 1; }

# Flat timing reads the mode's own constraints without the port budgets,
# and then puts zero delays on every port.
$(HANDOFF_DIR)/constraints/zero_%.sdc: constraints/brambling_%.sdc
	@mkdir -p $(@D)
	sed -E '/^source \/opt\/signoff\/sdc\.tcl/d; /at_mean_arrival/d; /^set_(input|output)_delay /d' $< > $@
	! grep -q 'set_input_delay\|set_output_delay\|clock_reference' $@ \
	  || { echo "handoff: port budgets left in $@"; rm -f $@; exit 1; }

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

# $(call handoff_rules,REVISION)
define handoff_rules
handoff_out_$(1) := $(HANDOFF_DIR)/$(1)
handoff_views_$(1) := $$(addprefix $(HANDOFF_DIR)/$(1)/,brambling.gds brambling.odb brambling.v brambling.lef \
  brambling.sdc $$(foreach corner,$(HANDOFF_CORNERS),brambling_$$(corner).spef \
  $$(foreach mode,$(HANDOFF_MODES),brambling_$$(mode)_$$(corner).lib)))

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

$(HANDOFF_DIR)/$(1)/brambling.sdc: $$(handoff_neighbours_$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

# Abstract
$(HANDOFF_DIR)/$(1)/brambling.lef: $(HANDOFF_DIR)/$(1)/work/inputs.stat flow/handoff_views.tcl flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR)/$(1)/work
	VIEW_DB=$$(handoff_db_$(1)) VIEW_LEF=$(HANDOFF_DIR)/$(1)/work/abstract.lef \
	  $(LAYOUT_RUN) flow/handoff_views.tcl > $(HANDOFF_DIR)/$(1)/work/views.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/work/views.log; exit 1; }
	tclsh flow/handoff_lef.tcl $(HANDOFF_DIR)/$(1)/work/abstract.lef $$@ "$(HANDOFF_ROUTING_LAYERS)"

# Parasitics. The rules hold one model, so the SS, TT and FF files are
# the same extraction.
$(HANDOFF_DIR)/$(1)/work/extracted.spef: $(HANDOFF_DIR)/$(1)/work/inputs.stat flow/handoff_extract.tcl
	EXTRACT_LEFS="$(FLOW_LEFS)" EXTRACT_DEF=$$(handoff_final_$(1))/brambling.def EXTRACT_SPEF=$$@.new \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD_RUN) flow/handoff_extract.tcl > $(HANDOFF_DIR)/$(1)/work/extract.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/work/extract.log; exit 1; }
	grep -q '^Error' $(HANDOFF_DIR)/$(1)/work/extract.log && { tail -5 $(HANDOFF_DIR)/$(1)/work/extract.log; exit 1; } || true
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/brambling_%.spef: $(HANDOFF_DIR)/$(1)/work/extracted.spef
	cp $$< $$@

# Timing models, one session a mode and corner, with that corner's
# libraries alone
.PRECIOUS: $(HANDOFF_DIR)/$(1)/work/model_%.lib
$(HANDOFF_DIR)/$(1)/work/model_%.lib: $(HANDOFF_DIR)/$(1)/work/extracted.spef \
  $(HANDOFF_DIR)/constraints/model_$$$$(call handoff_sdc_$(1),$$$$(call mode_of,$$$$*)).sdc $(HANDOFF_DIR)/$(1)/work/inputs.stat flow/handoff_liberty.tcl
	MODEL_LIBS="$$(call corner_libs,$$(call corner_of,$$*))" MODEL_DB=$$(handoff_db_$(1)) \
	  MODEL_SDC=$(HANDOFF_DIR)/constraints/model_$$(call handoff_sdc_$(1),$$(call mode_of,$$*)).sdc MODEL_SPEF=$(HANDOFF_DIR)/$(1)/work/extracted.spef \
	  MODEL_NAME=brambling_$$* MODEL_OUT=$$@.new \
	  $(LAYOUT_RUN) flow/handoff_liberty.tcl > $(HANDOFF_DIR)/$(1)/work/model_$$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/$(1)/work/model_$$*.log; exit 1; }
	mv $$@.new $$@

$(HANDOFF_DIR)/$(1)/brambling_%.lib: $(HANDOFF_DIR)/$(1)/work/model_%.lib \
  $(HANDOFF_DIR)/constraints/model_$$$$(call handoff_sdc_$(1),$$$$(call mode_of,$$$$*)).sdc flow/handoff_liberty_margin.tcl
	tclsh flow/handoff_liberty_margin.tcl $$< $(HANDOFF_DIR)/constraints/model_$$(call handoff_sdc_$(1),$$(call mode_of,$$*)).sdc \
	  $$(call mode_of,$$*) $$(call corner_of,$$*) $$@ $$(handoff_margins_$(1))

handoff-$(1): $$(handoff_views_$(1))
.PHONY: handoff-$(1)

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------

handoff-lef-check-$(1): $(HANDOFF_DIR)/$(1)/brambling.lef $(HANDOFF_DIR)/$(1)/work/inputs.stat
	@command -v tclsh > /dev/null || { echo "FAIL  handoff_lef  tclsh not found"; exit 1; }
	tclsh scripts/handoff_lef_check.tcl $(HANDOFF_DIR)/$(1)/brambling.lef $$(handoff_final_$(1))/brambling.def doc/pin_order

# The view of each mode and corner timed as one cell under the
# neighbours' constraints
$(HANDOFF_DIR)/$(1)/check/view_%.txt: $(HANDOFF_DIR)/$(1)/brambling_%.lib $(HANDOFF_DIR)/$(1)/brambling.v \
  $(HANDOFF_DIR)/$(1)/brambling.lef $(HANDOFF_DIR)/$(1)/brambling.sdc scripts/handoff_port_arcs.tcl
	@mkdir -p $$(@D)
	PORT_SIDE=view PORT_MODE=$$(call mode_of,$$*) PORT_LIBS="$$(call corner_libs,$$(call corner_of,$$*))" \
	  PORT_LEFS="$$(firstword $(FLOW_LEFS)) $(HANDOFF_DIR)/$(1)/brambling.lef" PORT_VIEW=$(HANDOFF_DIR)/$(1)/brambling_$$*.lib \
	  PORT_NETLIST=$(HANDOFF_DIR)/$(1)/brambling.v PORT_SDC=$(HANDOFF_DIR)/$(1)/brambling.sdc PORT_OUT=$$@.new \
	  $(OPENROAD_RUN) scripts/handoff_port_arcs.tcl > $$(@D)/view_$$*.log 2>&1 || { tail -5 $$(@D)/view_$$*.log; exit 1; }
	mv $$@.new $$@

# Flat timing of the routed database with the views' own SPEF
$(HANDOFF_DIR)/$(1)/check/flat_%.txt: $(HANDOFF_DIR)/$(1)/work/extracted.spef $(HANDOFF_DIR)/constraints/zero_$$$$(call handoff_sdc_$(1),$$$$(call mode_of,$$$$*)).sdc \
  $(HANDOFF_DIR)/$(1)/brambling.odb scripts/handoff_port_arcs.tcl
	@mkdir -p $$(@D)
	PORT_SIDE=flat PORT_MODE=$$(call mode_of,$$*) PORT_LIBS="$$(call corner_libs,$$(call corner_of,$$*))" \
	  PORT_DB=$(HANDOFF_DIR)/$(1)/brambling.odb PORT_SDC=$(HANDOFF_DIR)/constraints/zero_$$(call handoff_sdc_$(1),$$(call mode_of,$$*)).sdc \
	  PORT_SPEF=$(HANDOFF_DIR)/$(1)/work/extracted.spef PORT_OUT=$$@.new \
	  $(LAYOUT_RUN) scripts/handoff_port_arcs.tcl > $$(@D)/flat_$$*.log 2>&1 || { tail -5 $$(@D)/flat_$$*.log; exit 1; }
	mv $$@.new $$@

# $(call handoff_groups_REVISION,,FLAT_DIR,OWN_DIR,STA): MODE CORNER VIEW
# FLAT OWN STA for every mode and corner
handoff_groups_$(1) = $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$(mode) $$(corner) \
  $(HANDOFF_DIR)/$(1)/check/view_$$(mode)_$$(corner).txt $$(2)/flat_$$(mode)_$$(corner).txt \
  $$(if $$(3),$$(3)/flat_$$(mode)_$$(corner).txt,-) $$(call $$(4),$$(mode),$$(corner))))
no_table = -

handoff-liberty-check-$(1): $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(1)/check/flat_$$(mode)_$$(corner).txt $(HANDOFF_DIR)/$(1)/check/view_$$(mode)_$$(corner).txt))
	@command -v tclsh > /dev/null || { echo "FAIL  view_ports  tclsh not found"; exit 1; }
	@tclsh scripts/handoff_view_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_NOTE_PS) \
	  $(HANDOFF_DIR)/$(1)/check/views_flat.txt $$(call handoff_groups_$(1),,$(HANDOFF_DIR)/$(1)/check,,no_table); \
	  status=$$$$?; head -12 $(HANDOFF_DIR)/$(1)/check/views_flat.txt 2>/dev/null; exit $$$$status

# ---------------------------------------------------------------------------
# Views against sign-off
# ---------------------------------------------------------------------------

# Flat timing of the sign-off's own database with its parasitics
$(HANDOFF_DIR)/$(1)/signoff/flat_%.txt: $$(handoff_signoff_$(1))/parasitics/$$$$(call corner_of,$$$$*).spef \
  $(HANDOFF_DIR)/constraints/zero_$$$$(call handoff_sdc_$(1),$$$$(call mode_of,$$$$*)).sdc scripts/handoff_port_arcs.tcl
	@mkdir -p $$(@D)
	@test -f $$(handoff_signoff_$(1))/layout/final.odb || { echo "handoff: no sign-off layout in $$(handoff_signoff_$(1))"; exit 1; }
	PORT_SIDE=flat PORT_MODE=$$(call mode_of,$$*) PORT_LIBS="$$(call signoff_libs,$$(handoff_signoff_$(1)),$$(call corner_of,$$*))" \
	  PORT_DB=$$(handoff_signoff_$(1))/layout/final.odb PORT_SDC=$(HANDOFF_DIR)/constraints/zero_$$(call handoff_sdc_$(1),$$(call mode_of,$$*)).sdc \
	  PORT_SPEF=$$< PORT_OUT=$$@.new \
	  $(OPENROAD_RUN) scripts/handoff_port_arcs.tcl > $$(@D)/flat_$$*.log 2>&1 || { tail -5 $$(@D)/flat_$$*.log; exit 1; }
	mv $$@.new $$@

handoff_sta_$(1) = $$(handoff_signoff_$(1))/timing/$$(1)/$$(2)/sta.tsv

handoff-signoff-compare-$(1): $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS), \
  $(HANDOFF_DIR)/$(1)/signoff/flat_$$(mode)_$$(corner).txt $(HANDOFF_DIR)/$(1)/check/view_$$(mode)_$$(corner).txt \
  $(HANDOFF_DIR)/$(1)/check/flat_$$(mode)_$$(corner).txt))
	@command -v tclsh > /dev/null || { echo "FAIL  view_ports  tclsh not found"; exit 1; }
	@tclsh scripts/handoff_view_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_NOTE_PS) \
	  $(HANDOFF_DIR)/$(1)/signoff/views_signoff.txt \
	  $$(call handoff_groups_$(1),,$(HANDOFF_DIR)/$(1)/signoff,$(HANDOFF_DIR)/$(1)/check,handoff_sta_$(1)); \
	  status=$$$$?; head -12 $(HANDOFF_DIR)/$(1)/signoff/views_signoff.txt 2>/dev/null; exit $$$$status

.PHONY: handoff-lef-check-$(1) handoff-liberty-check-$(1) handoff-signoff-compare-$(1)
endef

.SECONDEXPANSION:
$(foreach revision,$(HANDOFF_KNOWN),$(eval $(call handoff_rules,$(revision))))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))
.PHONY: handoff

# ---------------------------------------------------------------------------
# Tests of the checks on the base revision
# ---------------------------------------------------------------------------

HANDOFF_BASE := $(HANDOFF_DIR)/brambling
HANDOFF_BAD  := $(HANDOFF_BASE)/bad

include mk/handoff_gds.mk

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

# Two bad views of func at SS: one made optimistic on purpose, with the
# hold tables of in_data[0] lowered by 12 ps and the late clock to output
# of out_data[0] by 12 ps, and the slow view timed with the fast
# libraries as the fast one, which a session with several corners loaded
# gave.
BAD_VIEW := tests/cases/handoff/optimistic_view.tcl

$(HANDOFF_BAD)/brambling_func_SS.lib: $(HANDOFF_BASE)/brambling_func_SS.lib $(BAD_VIEW)
	@mkdir -p $(@D)
	tclsh $(BAD_VIEW) $< $@
	@! cmp -s $< $@ || { echo "HANDOFF-VIEW-TEST FAIL: $(BAD_VIEW) changed nothing"; exit 1; }

$(HANDOFF_BAD)/view_optimistic_func_SS.txt: $(HANDOFF_BAD)/brambling_func_SS.lib $(HANDOFF_BASE)/brambling.v $(HANDOFF_BASE)/brambling.lef \
  $(HANDOFF_BASE)/brambling.sdc scripts/handoff_port_arcs.tcl
	PORT_SIDE=view PORT_MODE=func PORT_LIBS="$(call corner_libs,SS)" PORT_LEFS="$(firstword $(FLOW_LEFS)) $(HANDOFF_BASE)/brambling.lef" \
	  PORT_VIEW=$< PORT_NETLIST=$(HANDOFF_BASE)/brambling.v PORT_SDC=$(HANDOFF_BASE)/brambling.sdc PORT_OUT=$@ \
	  $(OPENROAD_RUN) scripts/handoff_port_arcs.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

$(HANDOFF_BAD)/view_slow_as_FF.txt: $(HANDOFF_BASE)/brambling_func_SS.lib $(HANDOFF_BASE)/brambling.v $(HANDOFF_BASE)/brambling.lef \
  $(HANDOFF_BASE)/brambling.sdc scripts/handoff_port_arcs.tcl
	@mkdir -p $(@D)
	PORT_SIDE=view PORT_MODE=func PORT_LIBS="$(call corner_libs,FF)" PORT_LEFS="$(firstword $(FLOW_LEFS)) $(HANDOFF_BASE)/brambling.lef" \
	  PORT_VIEW=$< PORT_NETLIST=$(HANDOFF_BASE)/brambling.v PORT_SDC=$(HANDOFF_BASE)/brambling.sdc PORT_OUT=$@ \
	  $(OPENROAD_RUN) scripts/handoff_port_arcs.tcl > $(@:.txt=.log) 2>&1 || { tail -5 $(@:.txt=.log); exit 1; }

# $(call view_refused,NAME,MODE CORNER VIEW FLAT OWN STA,PATTERN,WHAT)
define view_refused
@tclsh scripts/handoff_view_check.tcl $(HANDOFF_LIMIT_PS) $(HANDOFF_NOTE_PS) $(HANDOFF_BAD)/$(1).txt $(2) \
  > $(HANDOFF_BAD)/$(1).log; status=$$?; \
  test $$status -eq 1 && grep -q '^FAIL  view_ports' $(HANDOFF_BAD)/$(1).log && grep -q '$(3)' $(HANDOFF_BAD)/$(1).log \
  || { cat $(HANDOFF_BAD)/$(1).log; echo "HANDOFF-VIEW-TEST FAIL: $(4) passed"; exit 1; }
@grep -m1 '$(3)' $(HANDOFF_BAD)/$(1).log; tail -1 $(HANDOFF_BAD)/$(1).log
endef

handoff-liberty-check-test: $(HANDOFF_BAD)/view_optimistic_func_SS.txt $(HANDOFF_BAD)/view_slow_as_FF.txt \
  $(HANDOFF_BASE)/check/flat_func_SS.txt $(HANDOFF_BASE)/check/flat_func_FF.txt
	$(call view_refused,optimistic_flat,func SS $(HANDOFF_BAD)/view_optimistic_func_SS.txt $(HANDOFF_BASE)/check/flat_func_SS.txt - -,^  func SS in_data\[0\] hold,the optimistic view)
	$(call view_refused,slow_as_FF_flat,func FF $(HANDOFF_BAD)/view_slow_as_FF.txt $(HANDOFF_BASE)/check/flat_func_FF.txt - -,^  func FF .* optimistic,the slow view as the fast one)
	@echo "HANDOFF-LIBERTY-CHECK-TEST PASS: the check refused an optimistic view and the slow view as the fast one"

# The grade's abstract must give the base's outline and every pin of the
# base's, with the same layers and shapes, so that it drops into the same
# place. The test moves in_data[0] of the grade's by two tracks.
HANDOFF_GRADE := $(HANDOFF_DIR)/brambling_1250
MOVED_PIN     := tests/cases/handoff/moved_pin.sed

handoff-lef-compare-1250: $(HANDOFF_GRADE)/brambling.lef $(HANDOFF_BASE)/brambling.lef
	@command -v tclsh > /dev/null || { echo "FAIL  lef_compare  tclsh not found"; exit 1; }
	tclsh scripts/lef_compare.tcl $(HANDOFF_GRADE)/brambling.lef $(HANDOFF_BASE)/brambling.lef

handoff-lef-compare-1250-test: $(HANDOFF_GRADE)/brambling.lef $(HANDOFF_BASE)/brambling.lef
	@mkdir -p $(HANDOFF_GRADE)/bad
	sed -f $(MOVED_PIN) $< > $(HANDOFF_GRADE)/bad/brambling.lef
	@! cmp -s $< $(HANDOFF_GRADE)/bad/brambling.lef || { echo "HANDOFF-LEF-COMPARE-TEST FAIL: $(MOVED_PIN) changed nothing"; exit 1; }
	@tclsh scripts/lef_compare.tcl $(HANDOFF_GRADE)/bad/brambling.lef $(HANDOFF_BASE)/brambling.lef \
	  > $(HANDOFF_GRADE)/bad/lef_compare.log 2>&1; status=$$?; cat $(HANDOFF_GRADE)/bad/lef_compare.log; \
	  test $$status -eq 1 && grep -q '^FAIL  pins .*in_data\[0\] differs' $(HANDOFF_GRADE)/bad/lef_compare.log \
	  || { echo "HANDOFF-LEF-COMPARE-TEST FAIL: the moved pin was not refused"; exit 1; }
	@echo "HANDOFF-LEF-COMPARE-TEST PASS: the check refused the grade's abstract with a moved pin"

.PHONY: handoff-lef-compare-1250 handoff-lef-compare-1250-test

HANDOFF_GRADE_CHECKS := $(if $(filter brambling_1250,$(HANDOFF_REVISIONS)),handoff-lef-compare-1250 handoff-lef-compare-1250-test)

# The power recovery revision drops into the base's place, so its abstract
# must equal the base's: outline and every pin.
HANDOFF_LP := $(HANDOFF_DIR)/brambling_lp

handoff-lef-compare-lp: $(HANDOFF_LP)/brambling.lef $(HANDOFF_BASE)/brambling.lef
	@command -v tclsh > /dev/null || { echo "FAIL  lef_compare  tclsh not found"; exit 1; }
	tclsh scripts/lef_compare.tcl $(HANDOFF_LP)/brambling.lef $(HANDOFF_BASE)/brambling.lef

.PHONY: handoff-lef-compare-lp

HANDOFF_LP_CHECKS := $(if $(filter brambling_lp,$(HANDOFF_REVISIONS)),handoff-lef-compare-lp)

# ---------------------------------------------------------------------------
# Metal-only revision against the base
# ---------------------------------------------------------------------------

# The chip takes the metal-only revision in the base's place, so it must
# have the base's abstract, the base's clock arrival at the port
# registers, and the base's timing at every port but the verdict's action
# bits, which the change drives.
HANDOFF_MECO      := $(HANDOFF_DIR)/brambling_meco
MECO_ACTION_PORTS := out_verdict[30] out_verdict[31]
MECO_CLOCK        := build/flow/brambling_meco/reports/final/clock.txt
MECO_BASE_CLOCK   := $(REPORTS)/final/clock.txt

# A port's load may move by 0.1 fF, which behind the neighbours' BUFx2
# driver at SS (3.7 ps/fF at its smallest load) is under 0.4 ps. The
# clock wires stay as they are, but the change's new wires beside them
# add coupling (0.4 ps at SS on the port registers' mean), so the
# arrival is held to the views' 1 ps.
MECO_VIEW_LIMIT_PS  := 1
MECO_CAP_LIMIT_FF   := 0.1
MECO_CLOCK_LIMIT_PS := 1

handoff_meco_views = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))

handoff-meco-compare: $(foreach view,$(handoff_meco_views),$(HANDOFF_MECO)/brambling_$(view).lib $(HANDOFF_BASE)/brambling_$(view).lib)
	@command -v tclsh > /dev/null || { echo "FAIL  meco_views  tclsh not found"; exit 1; }
	@mkdir -p $(HANDOFF_MECO)/check
	@tclsh scripts/handoff_meco_compare.tcl $(MECO_VIEW_LIMIT_PS) $(MECO_CAP_LIMIT_FF) '$(MECO_ACTION_PORTS)' \
	  $(foreach view,$(handoff_meco_views),$(view) $(HANDOFF_MECO)/brambling_$(view).lib $(HANDOFF_BASE)/brambling_$(view).lib) \
	  > $(HANDOFF_MECO)/check/views_base.txt; status=$$?; cat $(HANDOFF_MECO)/check/views_base.txt; exit $$status

# The bad view is the revision's func view at SS with the setup arc of
# in_data[0] 2 ps later, which must be refused, and the clock to
# out_verdict[31] 5 ps later, which must only be listed.
MECO_MOVED_ARC := tests/cases/handoff/meco_moved_arc.tcl

handoff-meco-compare-test: $(HANDOFF_MECO)/brambling_func_SS.lib $(HANDOFF_BASE)/brambling_func_SS.lib $(MECO_MOVED_ARC)
	@mkdir -p $(HANDOFF_MECO)/bad
	tclsh $(MECO_MOVED_ARC) $< $(HANDOFF_MECO)/bad/brambling_func_SS.lib
	@tclsh scripts/handoff_meco_compare.tcl $(MECO_VIEW_LIMIT_PS) $(MECO_CAP_LIMIT_FF) '$(MECO_ACTION_PORTS)' func_SS \
	  $(HANDOFF_MECO)/bad/brambling_func_SS.lib $(HANDOFF_BASE)/brambling_func_SS.lib > $(HANDOFF_MECO)/bad/views_base.log; \
	  status=$$?; cat $(HANDOFF_MECO)/bad/views_base.log; \
	  test $$status -eq 1 && grep -q '^FAIL  meco_views' $(HANDOFF_MECO)/bad/views_base.log \
	  && grep -qE '^  func_SS in_data\[0\] \{clk setup_rising\}: \+(1\.9|2\.0)[0-9] ps$$' $(HANDOFF_MECO)/bad/views_base.log \
	  && sed -n '/^Action bits/,/^$$/p' $(HANDOFF_MECO)/bad/views_base.log | grep -q '^  func_SS out_verdict\[31\] {clk rising_edge}: ' \
	  && ! sed -n '/^Other ports/,$$p' $(HANDOFF_MECO)/bad/views_base.log | grep -q 'out_verdict\[3[01]\]' \
	  || { echo "HANDOFF-MECO-COMPARE-TEST FAIL: the moved arc of in_data[0] was not refused, or out_verdict[31] was"; exit 1; }
	@echo "HANDOFF-MECO-COMPARE-TEST PASS: the check refused in_data[0] 2 ps late and listed out_verdict[31] 5 ps late"

handoff-lef-compare-meco: $(HANDOFF_MECO)/brambling.lef $(HANDOFF_BASE)/brambling.lef
	@command -v tclsh > /dev/null || { echo "FAIL  lef_compare  tclsh not found"; exit 1; }
	tclsh scripts/lef_compare.tcl $(HANDOFF_MECO)/brambling.lef $(HANDOFF_BASE)/brambling.lef

handoff-lef-compare-meco-test: $(HANDOFF_MECO)/brambling.lef $(HANDOFF_BASE)/brambling.lef
	@mkdir -p $(HANDOFF_MECO)/bad
	sed -f $(MOVED_PIN) $< > $(HANDOFF_MECO)/bad/brambling.lef
	@! cmp -s $< $(HANDOFF_MECO)/bad/brambling.lef || { echo "HANDOFF-LEF-COMPARE-MECO-TEST FAIL: $(MOVED_PIN) changed nothing"; exit 1; }
	@tclsh scripts/lef_compare.tcl $(HANDOFF_MECO)/bad/brambling.lef $(HANDOFF_BASE)/brambling.lef \
	  > $(HANDOFF_MECO)/bad/lef_compare.log 2>&1; status=$$?; cat $(HANDOFF_MECO)/bad/lef_compare.log; \
	  test $$status -eq 1 && grep -q '^FAIL  pins .*in_data\[0\] differs' $(HANDOFF_MECO)/bad/lef_compare.log \
	  || { echo "HANDOFF-LEF-COMPARE-MECO-TEST FAIL: the moved pin was not refused"; exit 1; }
	@echo "HANDOFF-LEF-COMPARE-MECO-TEST PASS: the check refused the revision's abstract with a moved pin"

handoff-clock-compare-meco: $(handoff_layout_brambling_meco) $(FINAL_DIR)/brambling.gds
	@command -v tclsh > /dev/null || { echo "FAIL  port_clock_match  tclsh not found"; exit 1; }
	tclsh scripts/clock_arrival_match.tcl $(MECO_CLOCK) $(MECO_BASE_CLOCK) $(MECO_CLOCK_LIMIT_PS)

# The revision's port registers 0.2 ps late at TT must fail.
MECO_LATE_PORTS := tests/cases/clock_arrival/late_typical_ports.awk

handoff-clock-compare-meco-test: $(handoff_layout_brambling_meco) $(FINAL_DIR)/brambling.gds
	@mkdir -p $(HANDOFF_MECO)/bad
	awk -f $(MECO_LATE_PORTS) $(MECO_CLOCK) > $(HANDOFF_MECO)/bad/clock_late.txt
	@! cmp -s $(MECO_CLOCK) $(HANDOFF_MECO)/bad/clock_late.txt || { echo "HANDOFF-CLOCK-COMPARE-MECO-TEST FAIL: nothing changed"; exit 1; }
	@tclsh scripts/clock_arrival_match.tcl $(HANDOFF_MECO)/bad/clock_late.txt $(MECO_BASE_CLOCK) $(MECO_CLOCK_LIMIT_PS) \
	  > $(HANDOFF_MECO)/bad/clock_late.log; status=$$?; cat $(HANDOFF_MECO)/bad/clock_late.log; \
	  test $$status -eq 1 && grep -q '^FAIL  port_clock_match' $(HANDOFF_MECO)/bad/clock_late.log \
	  || { echo "HANDOFF-CLOCK-COMPARE-MECO-TEST FAIL: port registers 1.5 ps late at TT were not refused"; exit 1; }
	@echo "HANDOFF-CLOCK-COMPARE-MECO-TEST PASS: the check refused port registers 1.5 ps late at TT"

.PHONY: handoff-meco-compare handoff-meco-compare-test handoff-lef-compare-meco handoff-lef-compare-meco-test \
  handoff-clock-compare-meco handoff-clock-compare-meco-test

HANDOFF_MECO_CHECKS := $(if $(filter brambling_meco,$(HANDOFF_REVISIONS)),handoff-meco-compare handoff-meco-compare-test \
  handoff-lef-compare-meco handoff-lef-compare-meco-test handoff-clock-compare-meco handoff-clock-compare-meco-test)

handoff-check: $(foreach revision,$(HANDOFF_REVISIONS),handoff-lef-check-$(revision) handoff-gds-check-$(revision) \
  handoff-liberty-check-$(revision)) $(HANDOFF_GRADE_CHECKS) $(HANDOFF_MECO_CHECKS) $(HANDOFF_LP_CHECKS) handoff-lef-check-test handoff-gds-check-test handoff-liberty-check-test
.PHONY: handoff-lef-check-test handoff-liberty-check-test handoff-check
.NOTPARALLEL: handoff-check

# The comparison with sign-off is kept out of handoff-check, because it
# needs a whole sign-off run of each revision.
handoff-signoff-compare: $(foreach revision,$(HANDOFF_REVISIONS),handoff-signoff-compare-$(revision))
.PHONY: handoff-signoff-compare

# Two bad inputs against the sign-off's flat timing: the optimistic view,
# and a view table that lost the arcs of in_data[0].
BAD_VIEW_TABLE := tests/cases/handoff/lost_port.sed

handoff-signoff-compare-test: $(HANDOFF_BAD)/view_optimistic_func_SS.txt $(HANDOFF_BASE)/signoff/flat_func_SS.txt \
  $(HANDOFF_BASE)/check/view_func_SS.txt $(HANDOFF_BASE)/check/flat_func_SS.txt $(SIGNOFF_RUN)/timing/func/SS/sta.tsv
	$(call view_refused,optimistic_signoff,func SS $(HANDOFF_BAD)/view_optimistic_func_SS.txt $(HANDOFF_BASE)/signoff/flat_func_SS.txt \
	  $(HANDOFF_BASE)/check/flat_func_SS.txt $(SIGNOFF_RUN)/timing/func/SS/sta.tsv,^  func SS out_data\[0\] setup,the optimistic view)
	sed -f $(BAD_VIEW_TABLE) $(HANDOFF_BASE)/check/view_func_SS.txt > $(HANDOFF_BAD)/view_lost_port_func_SS.txt
	@! cmp -s $(HANDOFF_BASE)/check/view_func_SS.txt $(HANDOFF_BAD)/view_lost_port_func_SS.txt \
	  || { echo "HANDOFF-SIGNOFF-COMPARE-TEST FAIL: $(BAD_VIEW_TABLE) changed nothing"; exit 1; }
	$(call view_refused,lost_port_signoff,func SS $(HANDOFF_BAD)/view_lost_port_func_SS.txt $(HANDOFF_BASE)/signoff/flat_func_SS.txt \
	  $(HANDOFF_BASE)/check/flat_func_SS.txt $(SIGNOFF_RUN)/timing/func/SS/sta.tsv,^  func SS in_data\[0\]: not in the view,a view without in_data[0])
	@echo "HANDOFF-SIGNOFF-COMPARE-TEST PASS: the check refused an optimistic view and a view without a port"
.PHONY: handoff-signoff-compare-test

# ---------------------------------------------------------------------------
# Pin order
# ---------------------------------------------------------------------------

# doc/pin_order is written from the base revision. The tables of the ECO
# revisions, the grade and the power recovery revision, where their final databases exist, must equal
# it line for line.
pin-order: $(HANDOFF_BASE)/work/inputs.stat scripts/handoff_pin_order.tcl
	PIN_ORDER_DB=$(handoff_db_brambling) PIN_ORDER_OUT=doc/pin_order \
	  $(LAYOUT_RUN) scripts/handoff_pin_order.tcl > $(HANDOFF_DIR)/pin_order.log 2>&1 \
	  || { tail -5 $(HANDOFF_DIR)/pin_order.log; exit 1; }
	tail -1 $(HANDOFF_DIR)/pin_order.log
	@failed=0; for revision in brambling_eco brambling_meco brambling_1250 brambling_lp; do \
	  case $$revision in \
	    brambling_eco) db=$(handoff_db_brambling_eco) ;; \
	    brambling_meco) db=$(handoff_db_brambling_meco) ;; \
	    brambling_lp) db=$(handoff_db_brambling_lp) ;; \
	    *) db=$(handoff_db_brambling_1250) ;; \
	  esac; \
	  if [ -f $$db ]; then \
	    mkdir -p $(HANDOFF_DIR)/$$revision; \
	    PIN_ORDER_DB=$$db PIN_ORDER_OUT=$(HANDOFF_DIR)/$$revision/pin_order \
	      PIN_ORDER_REFERENCE=doc/pin_order $(LAYOUT_RUN) scripts/handoff_pin_order.tcl \
	      > $(HANDOFF_DIR)/$$revision/pin_order.log 2>&1 || failed=$$((failed + 1)); \
	    grep -E '^(PASS|FAIL|  )' $(HANDOFF_DIR)/$$revision/pin_order.log || tail -5 $(HANDOFF_DIR)/$$revision/pin_order.log; \
	  else \
	    echo "pin order: $$db is not built, so the table of $$revision is not compared"; \
	  fi; \
	done; test $$failed -eq 0
.PHONY: pin-order
