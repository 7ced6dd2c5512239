// ===========================================================================
// beat_pipeline.sv   Beat bytes through ranks 1 to 8
// ===========================================================================

module beat_pipeline
  import brambling_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic [7:0]               rank_valid,
  input  logic [LANES*8-1:0]       data0,
  output logic [8:1][LANES*8-1:0]  beat_data
);

  logic [7:0][LANES*8-1:0] source;

  assign source = {beat_data[7:1], data0};

  // One gate per rank and slot, placed in the slot column
  for (genvar rank = 1; rank <= 8; rank++) begin : g_rank
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
      logic        gated_clk;
      logic [63:0] slot_data;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (rank_valid[rank-1]),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk)
        slot_data <= source[rank-1][slot*64 +: 64];

      assign beat_data[rank][slot*64 +: 64] = slot_data;
    end
  end

endmodule
