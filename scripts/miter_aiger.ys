# ===========================================================================
# miter_aiger.ys   Carry miter as an AIGER model for the open solvers
# ===========================================================================

# Every flip-flop starts at 0, the miter's own flag included, so a proof
# holds from that power-up state and any inputs after it, resets included.

prep -top chain_carry_miter
flatten
async2sync
chformal -assume -early
setundef -undriven -anyseq
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff
setundef -init -zero
simplemap
dffunmap
aigmap
opt_clean
stat
