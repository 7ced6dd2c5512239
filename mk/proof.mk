# ===========================================================================
# proof.mk   Proofs of mutants taken as equivalent
# ===========================================================================

# Included by the top Makefile after mk/flow.mk and mk/eco.mk, for the
# libraries and the ECO patches. Each proof prints one PROOF PASS or PROOF
# FAIL line, and only a decided proof of equivalence passes.

ifeq ($(and $(FLOW_LIBS),$(ECO_PATCHES)),)
$(error mk/proof.mk must be included after mk/flow.mk and mk/eco.mk)
endif

include tools/proof.mk

PROOF_BUILD   := build/proof
PROOF_CASES   := tests/cases/proof
PROOF_THREADS ?= 4
PROOF_WALL_S  ?= 900

# $(call prove_mutant,NAME,REVISION_PATCHES,CUT_PATCHES,MUTANT_PATCHES,TOP,SOURCES,WRAPPERS,RESET,CLOCK)
# SOURCES are taken from each side's patched copy, WRAPPERS as they are.
define prove_mutant
@mkdir -p $(PROOF_BUILD)/$(1)
@tclsh scripts/prove_mutant.tcl sources $(PROOF_BUILD)/$(1) $(1) "$(2)" "$(3)" "$(4)"
@$(call prove_equal,$(PROOF_BUILD)/$(1),$(5),$(addprefix $(PROOF_BUILD)/$(1)/golden/,$(6)) $(7),$(addprefix $(PROOF_BUILD)/$(1)/mutant/,$(6)) $(7),$(8),$(9))
@cat $(addprefix $(PROOF_BUILD)/$(1)/check/,synthesis.verdict mutant.verdict) 2> /dev/null; \
  tclsh scripts/prove_mutant.tcl result $(PROOF_BUILD)/$(1) $(1)
endef

# ---------------------------------------------------------------------------
# Verdict merge of the ECO revision
# ---------------------------------------------------------------------------

VERDICT_SOURCES := rtl/brambling_pkg.sv rtl/verdict_merge.sv
VERDICT_CUT     := $(PROOF_CASES)/verdict_merge_cut.patch

# Review H5.14: the chain term of win_upper stuck at 0
proof-verdict-upper-chain-stuck0:
	$(call prove_mutant,verdict_upper_chain_stuck0,$(ECO_PATCHES),$(VERDICT_CUT),$(PROOF_CASES)/verdict_upper_chain_stuck0.patch,verdict_merge,$(VERDICT_SOURCES),,rst=1,clk)

# The same term stuck at 1 loses every upper-layer cause
proof-verdict-upper-chain-stuck1:
	$(call prove_mutant,verdict_upper_chain_stuck1,$(ECO_PATCHES),$(VERDICT_CUT),$(PROOF_CASES)/verdict_upper_chain_stuck1.patch,verdict_merge,$(VERDICT_SOURCES),,rst=1,clk)

# ---------------------------------------------------------------------------
# Chain carry, the same in both revisions
# ---------------------------------------------------------------------------

# The chain carry and the verdict merge of the base revision behind the
# head-in ports, with the option results and the table actions free. The
# equivalence checker compares two such designs. The open solvers compare
# one upstream feeding the design's and the mutant's carry (a miter), with
# the gated flip-flops written as flip-flops with enables.
CHAIN_SOURCES := rtl/brambling_pkg.sv rtl/clock_gate.sv rtl/ingress_stage.sv rtl/beat_pipeline.sv \
                 rtl/chain_decoder.sv rtl/chain_carry.sv rtl/verdict_merge.sv
CHAIN_FRONT   := $(PROOF_CASES)/chain_upstream.sv $(PROOF_CASES)/chain_verdict.sv $(PROOF_CASES)/chain_front.sv
CHAIN_MUTANT  := $(PROOF_CASES)/carry_stop_end_stuck0.patch
CHAIN_GATES   := $(PROOF_CASES)/clock_gates_as_enables.patch

# $(call prove_miter,NAME,CUT_PATCHES,MUTANT_PATCHES,SOURCES): the carry
# miter proved by ABC's dprove (induction, then PDR) on an AIGER model
define prove_miter
@mkdir -p $(PROOF_BUILD)/$(1)
@tclsh scripts/prove_mutant.tcl sources $(PROOF_BUILD)/$(1) $(1) "" "$(2)" "$(3)"
@rm -rf $(PROOF_BUILD)/$(1)/miter $(PROOF_BUILD)/$(1)/result.txt; mkdir -p $(PROOF_BUILD)/$(1)/miter; \
  cd $(PROOF_BUILD)/$(1); \
  sed 's/^module chain_carry$$/module chain_carry_mutant/' mutant/rtl/chain_carry.sv > miter/chain_carry_mutant.sv; \
  sed 's/^module chain_verdict$$/module chain_verdict_mutant/; s/^  chain_carry u_chain_carry (/  chain_carry_mutant u_chain_carry (/' \
    $(CURDIR)/$(PROOF_CASES)/chain_verdict.sv > miter/chain_verdict_mutant.sv; \
  if ! grep -q '^module chain_carry_mutant$$' miter/chain_carry_mutant.sv || ! grep -q '^  chain_carry_mutant u_' miter/chain_verdict_mutant.sv; then \
    echo "inputs refused" > result.txt; \
  elif ! command -v yosys-abc > /dev/null; then \
    echo "inputs missing" > result.txt; \
  elif ! TMPDIR=/tmp yosys -q -l miter/aiger.log -p "read_slang $(addprefix golden/,$(4)) miter/chain_carry_mutant.sv \
           $(addprefix $(CURDIR)/$(PROOF_CASES)/,chain_upstream.sv chain_verdict.sv) miter/chain_verdict_mutant.sv \
           $(CURDIR)/$(PROOF_CASES)/chain_carry_miter.sv --top chain_carry_miter; \
           script $(CURDIR)/scripts/miter_aiger.ys; write_aiger -I -B miter/miter.aig" > /dev/null 2>&1; then \
    echo "inputs refused" > result.txt; \
  else \
    TMPDIR=/tmp timeout $$(( $(PROOF_WALL_S) + 60 )) yosys-abc -c "read_aiger miter/miter.aig; fold; strash; dprove -v -T $(PROOF_WALL_S)" \
      > miter/dprove.log 2>&1; \
    if grep -q 'Networks are equivalent' miter/dprove.log; then word=equivalent; \
    elif grep -q 'Networks are NOT EQUIVALENT' miter/dprove.log; then word=different; \
    elif grep -q 'UNDECIDED\|timeout\|Timeout' miter/dprove.log; then word=undecided; \
    else word=unparsed; fi; \
    echo "mutant $$word" > result.txt; \
  fi; true
@grep -E '^(Networks|Output|Property)' $(PROOF_BUILD)/$(1)/miter/dprove.log 2> /dev/null | tail -3; \
  tclsh scripts/prove_mutant.tcl result $(PROOF_BUILD)/$(1) $(1)
endef

# Review H5.13: the end-class term of the carried stop entry stuck at 0
proof-carry-stop-end-stuck0:
	$(call prove_mutant,carry_stop_end_stuck0,,,$(CHAIN_MUTANT),chain_front,$(CHAIN_SOURCES),$(CHAIN_FRONT),rst_n=0:3,clk)

proof-carry-stop-end-stuck0-miter:
	$(call prove_miter,carry_stop_end_stuck0_miter,$(CHAIN_GATES),$(CHAIN_MUTANT),$(CHAIN_SOURCES))

# The upper-class term of the same line stuck at 0 loses the upper-layer
# lookup of a header carried into the next beat
proof-carry-stop-upper-stuck0-miter:
	$(call prove_miter,carry_stop_upper_stuck0_miter,$(CHAIN_GATES),$(PROOF_CASES)/carry_stop_upper_stuck0.patch,$(CHAIN_SOURCES))

# ---------------------------------------------------------------------------
# All proofs and their test
# ---------------------------------------------------------------------------

MUTANT_PROOFS := proof-verdict-upper-chain-stuck0

mutant-proofs: $(MUTANT_PROOFS)

# A mutant that is not equivalent must be refused with a counterexample,
# which a missing tool or an undecided run does not give.
mutant-proofs-test:
	@mkdir -p $(PROOF_BUILD)
	@$(MAKE) --no-print-directory proof-verdict-upper-chain-stuck1 > $(PROOF_BUILD)/stuck1_test.log 2>&1; \
	  status=$$?; grep '^PROOF ' $(PROOF_BUILD)/stuck1_test.log; \
	  test $$status -ne 0 && grep -q '^PROOF FAIL verdict_upper_chain_stuck1 mutant: counterexample' $(PROOF_BUILD)/stuck1_test.log \
	  || { echo "MUTANT-PROOFS-TEST FAIL: the chain term of win_upper stuck at 1 was not refused with a counterexample"; exit 1; }
	@echo "MUTANT-PROOFS-TEST PASS: the proof refused the chain term of win_upper stuck at 1 with a counterexample"

.PHONY: mutant-proofs mutant-proofs-test proof-verdict-upper-chain-stuck0 proof-verdict-upper-chain-stuck1 \
        proof-carry-stop-end-stuck0 proof-carry-stop-end-stuck0-miter \
        proof-carry-stop-upper-stuck0-miter
