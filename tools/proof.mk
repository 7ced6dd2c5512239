# ===========================================================================
# proof.mk   Equivalence checker commands of the mutant proofs
# ===========================================================================

# eqcheck takes word-level RTL only as its first design, so the mutant is
# synthesized with gatesyn and its netlist proved twice: against the
# mutant's own RTL (synthesis) and against the design's RTL (mutant). Both
# run in mode reset with free registers, so the claim is that the ports
# agree in every cycle after the reset, whatever the inputs do.

# $(call prove_equal,DIR,TOP,GOLDEN_SOURCES,MUTANT_SOURCES,RESET,CLOCK)
# writes DIR/result.txt with one line "CHECK WORD" for each check. RESET is
# INPUT=LEVEL[:CYCLES]. WORD is equivalent, different, undecided, refused,
# missing or unparsed.
define prove_equal
rm -rf $(1)/check $(1)/result.txt; mkdir -p $(1)/check/inputs; \
if ! { command -v gatesyn && command -v eqcheck; } > /dev/null; then \
  echo "inputs missing" > $(1)/result.txt; \
elif ! { gatesyn ref --top $(2) $(proof_libs) --findings $(1)/check/inputs/golden.findings \
           -o $(1)/check/inputs/golden.v $(3) > $(1)/check/golden_ref.log 2>&1 && \
         gatesyn ref --top $(2) $(proof_libs) --findings $(1)/check/inputs/mutant.findings \
           -o $(1)/check/inputs/mutant.v $(4) > $(1)/check/mutant_ref.log 2>&1 && \
         gatesyn --top $(2) $(proof_libs) --threads $(PROOF_THREADS) --same-polarity \
           --stages $(1)/check/inputs/stages -o $(1)/check/inputs/mutant_net.v $(4) > $(1)/check/mutant_synth.log 2>&1; }; then \
  echo "inputs refused" > $(1)/result.txt; \
else \
  $(call proof_job,$(1)/check/synthesis.yaml,mutant,$(2),$(5),$(6)); \
  $(call proof_job,$(1)/check/mutant.yaml,golden,$(2),$(5),$(6)); \
  $(call proof_run,$(1),synthesis); \
  $(call proof_run,$(1),mutant); \
fi; true
endef

proof_libs = $(addprefix --lib ,$(FLOW_LIBS))

# ---------------------------------------------------------------------------
# Job file
# ---------------------------------------------------------------------------

# Any x of the reference must match exactly (golden_x: free).

# $(call proof_job,FILE,REFERENCE,TOP,RESET,CLOCK)
proof_job = { \
  echo "input_paths:"; \
  echo "  - ['inputs/$(2).v', 'inputs/$(2).v.boxes']"; \
  echo "  - ['inputs/mutant_net.v', 'inputs/$(2).v.boxes']"; \
  echo "verilog_design1_top: $(3)"; \
  echo "verilog_design2_top: $(3)"; \
  echo "liberty_files:"; \
  for lib in $(FLOW_LIBS); do echo "  - '$$lib'"; done; \
  echo "mode: reset"; \
  echo "reset: {$(subst =,: ,$(firstword $(subst :, ,$(4))))}"; \
  echo "reset_cycles: $(or $(word 2,$(subst :, ,$(4))),1)"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(5)]"; \
  echo "hints: ['inputs/stages']"; \
  echo "threads: $(PROOF_THREADS)"; \
  echo "budget_wall_s: $(PROOF_WALL_S)"; \
  echo "report_json: $(basename $(notdir $(1))).json"; \
  echo "log_file: $(basename $(notdir $(1))).detail.log"; \
  } > $(1)

# ---------------------------------------------------------------------------
# Run and result word
# ---------------------------------------------------------------------------

# Only exit 0 with a report of EQUIVALENT counts as a proof. Exit 2 is no
# answer (budget or search), and a real difference can end that way too.

# $(call proof_run,DIR,CHECK)
proof_run = ( cd $$(realpath $(1)/check) || exit 0; \
  eqcheck --config $(2).yaml > $(2).log 2>&1; status=$$?; \
  verdict=$$(sed -n 's/^ *"verdict": *"\([A-Z-]*\)".*/\1/p' $(2).json 2> /dev/null | head -1); \
  case "$$status $$verdict" in \
    "0 EQUIVALENT")     word=equivalent ;; \
    "1 NOT-EQUIVALENT") word=different ;; \
    2\ *)               word=undecided ;; \
    127\ *)             word=missing ;; \
    [345]\ *)           word=refused ;; \
    *)                  word=unparsed ;; \
  esac; \
  echo "$(2) $$word" >> ../result.txt; \
  grep -m1 'Verdict:' $(2).log | sed 's/^.*Verdict: /$(2): /' | cut -c1-300 > $(2).verdict )
