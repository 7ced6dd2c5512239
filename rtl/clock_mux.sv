// ===========================================================================
// clock_mux.sv   Functional and scan clock select
// ===========================================================================

// The AND-OR select is not glitch free, so select must only change while
// both clocks are stopped (it follows scan_mode, which is static per mode).

module clock_mux (
  input  logic functional_clk,
  input  logic test_clk,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (functional_clk),
    .A2 (select_n),
    .B1 (test_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
