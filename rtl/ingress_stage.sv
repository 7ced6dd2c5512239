// ===========================================================================
// ingress_stage.sv   Head-in register, head state and sideband pipeline
// ===========================================================================

module ingress_stage
  import brambling_pkg::*;
(
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  rst_n,

  input  logic                  in_valid,
  input  logic                  in_start,
  input  logic                  in_end,
  input  logic [LANES*8-1:0]    in_data,
  input  logic [6:0]            in_count,
  input  logic [4:0]            in_profile,
  input  logic [15:0]           in_handle,
  input  logic                  in_config,

  output logic                  rst,
  output logic [LANES*8-1:0]    data0,
  output beat_side_t [13:0]     side,

  output logic [6:0]            beat_count,
  output logic [4:0]            beat_profile,
  output logic [15:0]           beat_handle,
  output logic                  beat_config
);

  // ------------------------------------------------------------------------
  // Reset register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk)
    rst <= ~rst_n;

  // ------------------------------------------------------------------------
  // Head state
  // ------------------------------------------------------------------------

  // The state after the rank-0 beat is formed from rank 0 and held one rank
  // later, so that no register beyond rank 0 is loaded from the ports.

  logic       open_held;
  logic [1:0] index_held;
  logic [4:0] profile_held;

  logic       head_open;
  logic [1:0] next_index;
  logic [4:0] head_profile;

  assign head_open    = side[0].valid ? ~side[0].last : open_held;
  assign next_index   = side[0].valid ? side[0].index + {1'b0, ~&side[0].index} : index_held;
  assign head_profile = side[0].valid ? side[0].profile : profile_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      open_held    <= 1'b0;
      index_held   <= 2'd0;
      profile_held <= 5'd0;
    end
    else begin
      open_held    <= head_open;
      index_held   <= next_index;
      profile_held <= head_profile;
    end
  end

  // Acceptance of the beat on head-in
  logic       accept;
  logic [1:0] beat_index;
  logic [4:0] beat_head_profile;

  assign accept            = in_valid & (in_start | head_open);
  assign beat_index        = in_start ? 2'd0 : next_index;
  assign beat_head_profile = in_start ? in_profile : head_profile;

  // ------------------------------------------------------------------------
  // Sideband pipeline, ranks 0 to 13
  // ------------------------------------------------------------------------

  // Every field is zero on a rank with no beat, so downstream units can use
  // first, last and cfg without qualifying them by valid.

  beat_side_t side_in;

  always_comb begin
    side_in = '0;
    if (accept) begin
      side_in.valid   = 1'b1;
      side_in.first   = in_start;
      side_in.last    = in_end;
      side_in.cfg     = in_config & in_start & in_end;
      side_in.index   = beat_index;
      side_in.limit   = in_end ? in_count : 7'd64;
      side_in.profile = beat_head_profile;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      side <= '0;
    else
      side <= {side[12:0], side_in};
  end

  // ------------------------------------------------------------------------
  // Head-in data register
  // ------------------------------------------------------------------------

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_data0
    logic        gated_clk;
    logic [63:0] slot_data;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      slot_data <= in_data[slot*64 +: 64];

    assign data0[slot*64 +: 64] = slot_data;
  end

  // ------------------------------------------------------------------------
  // Pass-through fields, ranks 0 to 12
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [6:0]  count;
    logic [4:0]  profile;
    logic [15:0] handle;
    logic        configuration;
  } beat_pass_t;

  beat_pass_t [12:0] pass;
  beat_pass_t        pass_in;
  logic       [12:0] pass_enable;

  assign pass_in.count   = in_count;
  assign pass_in.profile = in_profile;
  assign pass_in.handle  = in_handle;
  assign pass_in.configuration = in_config;

  assign pass_enable[0] = in_valid;

  for (genvar rank = 1; rank <= 12; rank++) begin : g_pass_enable
    assign pass_enable[rank] = side[rank-1].valid;
  end

  for (genvar rank = 0; rank <= 12; rank++) begin : g_pass
    logic       gated_clk;
    beat_pass_t rank_pass;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pass_enable[rank]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (rank == 0) begin : g_head_in
      always_ff @(posedge gated_clk)
        rank_pass <= pass_in;
    end
    else begin : g_follow
      always_ff @(posedge gated_clk)
        rank_pass <= pass[rank-1];
    end

    assign pass[rank] = rank_pass;
  end

  assign beat_count   = pass[12].count;
  assign beat_profile = pass[12].profile;
  assign beat_handle  = pass[12].handle;
  assign beat_config  = pass[12].configuration;

endmodule
