// ===========================================================================
// fakeram_256x64.v   Behavioural model of the 256x64 table macro
// ===========================================================================

// A write cycle leaves rd_out unchanged, and so does a cycle with ce_in low.

module fakeram_256x64 (
  clk,
  ce_in,
  we_in,
  addr_in,
  wd_in,
  rd_out
);

  input             clk;
  input             ce_in;
  input             we_in;
  input      [7:0]  addr_in;
  input      [63:0] wd_in;
  output reg [63:0] rd_out;

  reg [63:0] memory [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      memory[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= memory[addr_in];
  end

endmodule
