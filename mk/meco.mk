# ===========================================================================
# meco.mk   Metal-only ECO revision: patched sources and checks
# ===========================================================================

# Included by the top Makefile after mk/eco.mk. The revision's RTL, model
# and testbench are the base revision's with the patches in meco/ applied
# to a copy. The list of patches is explicit, because meco/ also holds the
# gate-level view of the change, which is no patch of the sources.

MECO_BUILD   := build/meco
MECO_SRC     := $(MECO_BUILD)/src
MECO_PATCHES := meco/rtl.patch meco/model.patch meco/tb.patch
MECO_CHECKS  := build/checks/meco

# ---------------------------------------------------------------------------
# Patched sources
# ---------------------------------------------------------------------------

$(MECO_SRC)/design.json: $(BASE_SOURCES) $(MECO_PATCHES)
	rm -rf $(MECO_SRC) && mkdir -p $(MECO_SRC)
	cp --parents $(BASE_SOURCES) $(MECO_SRC)
	for patch in $(MECO_PATCHES); do patch -s -p1 -d $(MECO_SRC) < $$patch || exit 1; done
	sed -i -E 's#"((rtl|model|tb)/[^"]*)"#"$(MECO_SRC)/\1"#' $(MECO_SRC)/design.json
	find $(MECO_SRC) -name '*.orig' -delete

meco-source: $(MECO_SRC)/design.json
.PHONY: meco-source

MECO_RTL = $(MECO_SRC)/rtl/brambling_pkg.sv $(filter-out %/brambling_pkg.sv,$(sort $(wildcard $(MECO_SRC)/rtl/*.sv)))

# ---------------------------------------------------------------------------
# Function
# ---------------------------------------------------------------------------

meco-function: meco-source
	$(SIGNOFF) run signoff/$(TOP)_meco.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/signoff/meco_function

# The four-state reset run on the patched RTL
meco-reset-xcheck: $(MECO_SRC)/design.json
	$(MAKE) --no-print-directory reset-xcheck RTL_FILES="$(MECO_RTL)" CHECK_BUILD=$(MECO_CHECKS)

.PHONY: meco-function meco-reset-xcheck

# ---------------------------------------------------------------------------
# Register map of the gate-level patch
# ---------------------------------------------------------------------------

# Every base register that meco/hbh_trap_patch.map names must exist exactly
# once among the flip-flops of the base netlist.
MECO_MAP         := meco/hbh_trap_patch.map
MECO_MAP_NETLIST ?= $(FINAL_DIR)/brambling.def

meco-map-check:
	@test -f $(MECO_MAP_NETLIST) || { echo "FAIL  meco_map  $(MECO_MAP_NETLIST) not found"; exit 1; }
	@python3 scripts/meco_map_check.py $(MECO_MAP) $(MECO_MAP_NETLIST) --module meco/hbh_trap_patch.sv

# A map that names a missing register, a netlist that holds one register
# twice, and a map line that does not parse must each be refused.
MECO_MAP_CASES := tests/cases/meco_map

meco-map-check-test:
	@mkdir -p $(MECO_CHECKS)
	@python3 scripts/meco_map_check.py $(MECO_MAP_CASES)/good.map $(MECO_MAP_CASES)/base.v > $(MECO_CHECKS)/map_good.log \
	  || { cat $(MECO_CHECKS)/map_good.log; echo "MECO-MAP-CHECK-TEST FAIL: the good map was refused"; exit 1; }
	@python3 scripts/meco_map_check.py $(MECO_MAP_CASES)/missing.map $(MECO_MAP_CASES)/base.v > $(MECO_CHECKS)/map_missing.log; \
	  test $$? -eq 1 && grep -q '^FAIL  meco_map  .*u_config_decoder.cfg_writ not found' $(MECO_CHECKS)/map_missing.log \
	  || { echo "MECO-MAP-CHECK-TEST FAIL: a missing register was not refused"; exit 1; }
	@python3 scripts/meco_map_check.py $(MECO_MAP_CASES)/good.map $(MECO_MAP_CASES)/doubled.def > $(MECO_CHECKS)/map_doubled.log; \
	  test $$? -eq 1 && grep -q '^FAIL  meco_map  .*u_ingress_stage.rst found 2 times' $(MECO_CHECKS)/map_doubled.log \
	  || { echo "MECO-MAP-CHECK-TEST FAIL: a doubled register was not refused"; exit 1; }
	@python3 scripts/meco_map_check.py $(MECO_MAP_CASES)/unparsed.map $(MECO_MAP_CASES)/base.v > $(MECO_CHECKS)/map_unparsed.log; \
	  test $$? -eq 1 && grep -q '^FAIL  meco_map  .*line 6 does not parse' $(MECO_CHECKS)/map_unparsed.log \
	  || { echo "MECO-MAP-CHECK-TEST FAIL: a line that does not parse was not refused"; exit 1; }
	@echo "MECO-MAP-CHECK-TEST PASS: the check refused a missing register, a doubled one and a bad line"

.PHONY: meco-map-check meco-map-check-test
