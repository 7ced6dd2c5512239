// ===========================================================================
// egress_stage.sv   Head-out registers, rank 13
// ===========================================================================

module egress_stage
  import brambling_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  input  logic                beat_valid,
  input  logic                beat_start,
  input  logic                beat_end,
  input  logic [6:0]          beat_count,
  input  logic [4:0]          beat_profile,
  input  logic [15:0]         beat_handle,
  input  logic                beat_config,
  input  logic [LANES*8-1:0]  buffer_data,
  input  logic                reply_read,
  input  logic [63:0]         reply_data,
  input  logic [31:0]         verdict,

  output logic                out_valid,
  output logic                out_start,
  output logic                out_end,
  output logic [LANES*8-1:0]  out_data,
  output logic [6:0]          out_count,
  output logic [4:0]          out_profile,
  output logic [15:0]         out_handle,
  output logic                out_config,
  output logic [31:0]         out_verdict
);

  // Lanes 8 to 15 carry the entry of a configuration read
  logic [LANES*8-1:0] beat_data;

  assign beat_data[63:0]          = buffer_data[63:0];
  assign beat_data[127:64]        = reply_read ? reply_data : buffer_data[127:64];
  assign beat_data[LANES*8-1:128] = buffer_data[LANES*8-1:128];

  // Every field loads zero in a cycle with no beat
  always_ff @(posedge clk) begin
    if (rst || !beat_valid) begin
      out_valid   <= 1'b0;
      out_start   <= 1'b0;
      out_end     <= 1'b0;
      out_data    <= '0;
      out_count   <= 7'd0;
      out_profile <= 5'd0;
      out_handle  <= 16'd0;
      out_config  <= 1'b0;
      out_verdict <= 32'd0;
    end
    else begin
      out_valid   <= 1'b1;
      out_start   <= beat_start;
      out_end     <= beat_end;
      out_data    <= beat_data;
      out_count   <= beat_count;
      out_profile <= beat_profile;
      out_handle  <= beat_handle;
      out_config  <= beat_config;
      out_verdict <= verdict;
    end
  end

endmodule
