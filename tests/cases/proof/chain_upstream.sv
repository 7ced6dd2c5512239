// ===========================================================================
// chain_upstream.sv   Head-in, sideband, beat bytes and chain decoder
// ===========================================================================

// The units ahead of the chain carry, connected as in the top with scan
// held off, so that the carry sees only beats that the ingress stage
// accepts.

module chain_upstream
  import brambling_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     in_valid,
  input  logic                     in_start,
  input  logic                     in_end,
  input  logic [LANES*8-1:0]       in_data,
  input  logic [6:0]               in_count,
  input  logic                     in_config,
  output logic                     rst,
  output beat_side_t [13:0]        side,
  output logic [8:1][LANES*8-1:0]  beat_data,
  output logic [23:0][7:0]         res_visit,
  output logic [23:0][7:0]         res_option,
  output logic [23:0][5:0]         res_stop,
  output logic [23:0][8:0]         res_exit_pos,
  output logic [23:0][7:0]         res_land,
  output logic [23:0][5:0]         res_next
);

  logic [LANES*8-1:0] data0;
  logic [7:0]         rank_valid;
  logic [6:0]         beat_count;
  logic [4:0]         beat_profile;
  logic [15:0]        beat_handle;
  logic               beat_config;

  ingress_stage u_ingress_stage (
    .clk          (clk),
    .scan_en      (1'b0),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_end       (in_end),
    .in_data      (in_data),
    .in_count     (in_count),
    .in_profile   (5'd0),
    .in_handle    (16'd0),
    .in_config    (in_config),
    .rst          (rst),
    .data0        (data0),
    .side         (side),
    .beat_count   (beat_count),
    .beat_profile (beat_profile),
    .beat_handle  (beat_handle),
    .beat_config  (beat_config)
  );

  for (genvar rank = 0; rank < 8; rank++) begin : g_rank_valid
    assign rank_valid[rank] = side[rank].valid;
  end

  beat_pipeline u_beat_pipeline (
    .clk        (clk),
    .scan_en    (1'b0),
    .rank_valid (rank_valid),
    .data0      (data0),
    .beat_data  (beat_data)
  );

  chain_decoder u_chain_decoder (
    .clk          (clk),
    .scan_en      (1'b0),
    .side         (side),
    .data0        (data0),
    .beat_data    (beat_data),
    .res_visit    (res_visit),
    .res_option   (res_option),
    .res_stop     (res_stop),
    .res_exit_pos (res_exit_pos),
    .res_land     (res_land),
    .res_next     (res_next)
  );

endmodule
