# ===========================================================================
# handoff_gds.mk   Hand-off abstract against the GDS
# ===========================================================================

ifeq ($(HANDOFF_BASE),)
$(error mk/handoff_gds.mk must be included after mk/handoff.mk)
endif

# The KLayout technology file of the kit, whose layer map the GDS merge
# writes pins, labels and the die area with
HANDOFF_GDS_LAYERS := $(PLATFORM_DIR)/KLayout/asap7.lyt

# $(handoff_gds_python): fails unless PYTHON_EXE has the klayout module
handoff_gds_python = test -n "$(PYTHON_EXE)" && $(PYTHON_EXE) -c 'import klayout.db' 2> /dev/null \
  || { echo "FAIL  gds_pins       PYTHON_EXE ($(PYTHON_EXE)) cannot import klayout.db"; exit 1; }

# ---------------------------------------------------------------------------
# Checks of the views
# ---------------------------------------------------------------------------

# The checks read the LEF and GDS that make handoff wrote, and have no
# prerequisite on them, because the views' rules can start the layout
# flow again. A view that is not there fails the check.

# $(call handoff_gds_rules,REVISION)
define handoff_gds_rules
handoff-gds-check-$(1):
	@$$(handoff_gds_python)
	@mkdir -p $(HANDOFF_DIR)/$(1)/check
	@$(PYTHON_EXE) scripts/handoff_gds_check.py $(HANDOFF_DIR)/$(1)/brambling.lef $(HANDOFF_DIR)/$(1)/brambling.gds \
	  $(HANDOFF_GDS_LAYERS) $(HANDOFF_DIR)/$(1)/check/gds.txt

.PHONY: handoff-gds-check-$(1)
endef

$(foreach revision,$(HANDOFF_KNOWN),$(eval $(call handoff_gds_rules,$(revision))))

# ---------------------------------------------------------------------------
# Test of the check on the base revision
# ---------------------------------------------------------------------------

# The bad abstract has in_data[0] moved by two tracks and is one row
# taller. The bad GDS has lost the label of in_valid and has the pin shape
# of out_data[0] moved by two tracks.
HANDOFF_GDS_BAD  := $(HANDOFF_BASE)/bad
BAD_GDS_ABSTRACT := tests/cases/handoff/bad_gds_abstract.sed
BAD_GDS_LAYOUT   := tests/cases/handoff/bad_gds_layout.py

handoff-gds-check-test:
	@$(handoff_gds_python)
	@mkdir -p $(HANDOFF_GDS_BAD)
	sed -f $(BAD_GDS_ABSTRACT) $(HANDOFF_BASE)/brambling.lef > $(HANDOFF_GDS_BAD)/gds_abstract.lef
	@! cmp -s $(HANDOFF_BASE)/brambling.lef $(HANDOFF_GDS_BAD)/gds_abstract.lef \
	  || { echo "HANDOFF-GDS-CHECK-TEST FAIL: $(BAD_GDS_ABSTRACT) changed nothing"; exit 1; }
	@$(PYTHON_EXE) scripts/handoff_gds_check.py $(HANDOFF_GDS_BAD)/gds_abstract.lef $(HANDOFF_BASE)/brambling.gds \
	  $(HANDOFF_GDS_LAYERS) $(HANDOFF_GDS_BAD)/gds_abstract.txt > $(HANDOFF_GDS_BAD)/gds_abstract.log 2>&1; \
	  status=$$?; cat $(HANDOFF_GDS_BAD)/gds_abstract.log; \
	  test $$status -eq 1 && grep -q '^FAIL  gds_outline' $(HANDOFF_GDS_BAD)/gds_abstract.log \
	  && grep -q '^FAIL  gds_pins' $(HANDOFF_GDS_BAD)/gds_abstract.log \
	  && grep -q '^  in_data\[0\] M5 .*: in the LEF, not a pin shape in the GDS$$' $(HANDOFF_GDS_BAD)/gds_abstract.txt \
	  && grep -q '^  M5 .*: pin shape in the GDS, in no LEF pin (label in_data\[0\])$$' $(HANDOFF_GDS_BAD)/gds_abstract.txt \
	  && grep -q '^  in_data\[0\] label on M5 .*: on none of the pin.s shapes in the GDS$$' $(HANDOFF_GDS_BAD)/gds_abstract.txt \
	  || { echo "HANDOFF-GDS-CHECK-TEST FAIL: the check did not refuse the bad abstract"; exit 1; }
	$(PYTHON_EXE) $(BAD_GDS_LAYOUT) $(HANDOFF_BASE)/brambling.gds $(HANDOFF_GDS_BAD)/brambling.gds
	@$(PYTHON_EXE) scripts/handoff_gds_check.py $(HANDOFF_BASE)/brambling.lef $(HANDOFF_GDS_BAD)/brambling.gds \
	  $(HANDOFF_GDS_LAYERS) $(HANDOFF_GDS_BAD)/gds_layout.txt > $(HANDOFF_GDS_BAD)/gds_layout.log 2>&1; \
	  status=$$?; cat $(HANDOFF_GDS_BAD)/gds_layout.log; \
	  test $$status -eq 1 && grep -q '^PASS  gds_outline' $(HANDOFF_GDS_BAD)/gds_layout.log \
	  && grep -q '^FAIL  gds_pins' $(HANDOFF_GDS_BAD)/gds_layout.log \
	  && grep -q '^  in_valid: no label in the GDS$$' $(HANDOFF_GDS_BAD)/gds_layout.txt \
	  && grep -q '^  out_data\[0\] M5 .*: in the LEF, not a pin shape in the GDS$$' $(HANDOFF_GDS_BAD)/gds_layout.txt \
	  && grep -q '^  M5 .*: pin shape in the GDS, in no LEF pin$$' $(HANDOFF_GDS_BAD)/gds_layout.txt \
	  && grep -q '^  out_data\[0\] label on M5 .*: on none of the pin.s shapes in the GDS$$' $(HANDOFF_GDS_BAD)/gds_layout.txt \
	  || { echo "HANDOFF-GDS-CHECK-TEST FAIL: the check did not refuse the bad GDS"; exit 1; }
	@echo "HANDOFF-GDS-CHECK-TEST PASS: the check refused a moved pin and a taller outline in the LEF, a lost label and a moved pin in the GDS"

.PHONY: handoff-gds-check-test
