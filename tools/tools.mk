# ===========================================================================
# tools.mk   Tool commands for synthesis, layout and equivalence
# ===========================================================================

# The rest of the build names no tool and calls these variables instead.

# ---------------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------------

LAYOUT_EXE   := /usr/local/bin/laypnr
LAYOUT_RUN    = $(LAYOUT_EXE) -exit -no_splash -threads $(FLOW_THREADS)
PICTURE_RUN   = QT_QPA_PLATFORM=offscreen openroad -gui -no_splash

# Options of laypnr's own for the layout flow, given on its command line.
# Its tree builder spends skew on data paths unless -max_skew bounds it,
# and 25 ps keeps the port registers near the mean arrival. Without
# inverters and copies of the clock mux, the macro clocks hang on plain
# buffers of the tree (flow/post_cts.tcl).
LAYOUT_FLOW_OPTIONS = LAYOUT_CTS_LIMITS="-no_inverters -no_gate_clones -max_skew 25"

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# $(call synthesize,OUT,RTL): netlist, reports and stages into OUT
synthesize = SYNTH_OUT=$(1) SYNTH_RTL="$(2)" SYNTH_SDC=$(FUNC_SDC) \
  SYNTH_LIBS="$(FLOW_LIBS)" SYNTH_LEFS="$(FLOW_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_MARGIN_PS=$(SYNTH_MARGIN_PS) FLOW_THREADS=$(FLOW_THREADS) \
  gatesyn tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }

# $(call synthesize_patch,TOP,OUT,SOURCES,SDC): a small combinational module
# of an ECO, mapped for the delay goal of SDC, as OUT
synthesize_patch = gatesyn --top $(1) $(addprefix --lib ,$(FLOW_LIBS)) --threads $(FLOW_THREADS) \
  $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') --sdc $(4) --same-polarity -o $(2) $(3) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

SYNTH_EFFORT ?= medium

# $(call synthesize_spare_patch,TOP,OUT,SOURCES,SDC): an ECO's logic mapped
# onto the masters of the spare cells alone, from SPARE_LIBS, with every
# other cell of those libraries barred
open_paren := (
SPARE_DONT_USE = $(filter-out $(SPARE_MASTERS),$(shell zcat -f $(SPARE_LIBS) | \
  grep -o '^ *cell *[$(open_paren)] *"*[A-Za-z0-9_]*' | sed 's/.*[$(open_paren)] *"*//' | sort -u))

synthesize_spare_patch = gatesyn --top $(1) $(addprefix --lib ,$(SPARE_LIBS)) --threads $(FLOW_THREADS) \
  $(foreach cell,$(SPARE_DONT_USE),--dont-use $(cell)) --sdc $(4) --same-polarity -o $(2) $(3) > $(2).log 2>&1 \
  || { tail -20 $(2).log; exit 1; }

# Flip-flops come from the first threshold only, and only those with a
# scan twin: DFFHQx4 has none, nor do the latches, the negative-edge and
# the asynchronous set and reset flip-flops.
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF* \
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL

# ---------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ---------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one level below. Scan is held
# off, and scan_out, which the layout stitches, is taken off both sides.
# Where the reference holds an x or an undriven net, any value of it may
# pass (golden_x: dont_care).

# $(call equivalence,DIR,NETLIST,STAGES,RTL)
define equivalence
rm -rf $(1) && mkdir -p $(1)/inputs
gatesyn ref --top brambling $(addprefix --lib ,$(FLOW_LIBS)) --remove-port scan_out \
  --findings $(1)/inputs/findings.txt -o $(1)/inputs/reference.v $(4) > $(1)/reference.log 2>&1
cp $(2) $(1)/inputs/placed.v
cp -r $(3) $(1)/inputs/stages
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/placed.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: brambling"; \
  echo "verilog_design2_top: brambling"; \
  echo "liberty_files:"; \
  for lib in $(FLOW_LIBS); do echo "  - '$$lib'"; done; \
  echo "mode: replace"; \
  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(1)/inputs/findings.txt; \
    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
  echo "coarse_cells: true"; \
  echo "clock: [clk, scan_clk]"; \
  echo "control_rule: off"; \
  echo "constants: {scan_en: 0, scan_mode: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(FLOW_THREADS)"; \
  echo "budget_wall_s: 900"; \
  echo "report_json: report.json"; \
  echo "log_file: equivalence.log"; } > $(1)/job.yaml
cd $$(realpath $(1)) && eqcheck --config job.yaml > run.log 2>&1 || { tail -8 run.log; exit 1; }
endef

# ---------------------------------------------------------------------------
# Versions
# ---------------------------------------------------------------------------

tool-versions:
	@gatesyn --version
	@$(LAYOUT_EXE) --version
	@eqcheck --version
	@poppy --version
.PHONY: tool-versions
