# ===========================================================================
# egress_valid_no_reset.sed   Head-out valid register without reset
# ===========================================================================

/^ *out_valid *<= *1'b[01];$/d
/^endmodule/i\
  always_ff @(posedge clk)\
    out_valid <= beat_valid;\

