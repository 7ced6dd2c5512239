// ===========================================================================
// option_carry.sv   Option walk carry between beats
// ===========================================================================

module option_carry
  import brambling_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  beat_side_t [4:4]   side,
  input  logic [7:0]         ohdr_start,
  input  logic [7:0][8:0]    ohdr_end,
  input  logic [63:0][8:0]   exit_position,
  input  logic [63:0]        exit_pending,
  input  logic [8:0]         wrap_entry,
  output logic [65:0]        walk_entry,
  output logic [8:1]         walk_end_here
);

  // -------------------------------------------------------------------------
  // Carry state
  // -------------------------------------------------------------------------

  // The position is relative to the first lane of the next beat, and the
  // end is absolute. A pending walk stopped on a type byte in lane 63 and
  // resumes from the length byte in lane 0.
  logic       carry_active;
  logic       carry_pending;
  logic [8:0] carry_end;
  logic [8:0] carry_position;

  logic [2:0] next_beat;
  logic [8:0] beat_start;
  logic [8:0] beat_end;
  logic       incoming_active;
  logic       incoming_ends;

  assign next_beat       = {1'b0, side[4].index} + 3'd1;
  assign beat_start      = {1'b0, side[4].index, 6'd0};
  assign beat_end        = {next_beat, 6'd0};
  assign incoming_active = carry_active && !side[4].first;
  assign incoming_ends   = carry_end <= beat_end;

  // -------------------------------------------------------------------------
  // Last options header of the beat
  // -------------------------------------------------------------------------

  logic [7:0] restart_select;
  logic       restart_any;
  logic [8:0] restart_position;
  logic       restart_pending;
  logic [8:0] restart_end;
  logic       restart_continues;

  always_comb begin
    logic later;
    later = 1'b0;
    for (int slot = 7; slot >= 0; slot--) begin
      restart_select[slot] = ohdr_start[slot] && !later;
      later                = later || ohdr_start[slot];
    end
  end

  always_comb begin
    restart_position = '0;
    restart_pending  = 1'b0;
    restart_end      = '0;
    for (int slot = 0; slot < 8; slot++) begin
      restart_position |= {9{restart_select[slot]}} & exit_position[8 * slot + 2];
      restart_pending  |= restart_select[slot] & exit_pending[8 * slot + 2];
      restart_end      |= {9{restart_select[slot]}} & ohdr_end[slot];
    end
  end

  assign restart_any       = ohdr_start != '0;
  assign restart_continues = restart_end > beat_end;

  // -------------------------------------------------------------------------
  // Incoming walk through the beat
  // -------------------------------------------------------------------------

  // The carried and the wrapped lookups run side by side, so that only the
  // carried one sits in the one-cycle loop.
  logic [8:0] carried_position;
  logic       carried_pending;
  logic [8:0] wrapped_position;
  logic       wrapped_pending;
  logic [8:0] resumed_position;
  logic       resumed_pending;

  always_comb begin
    carried_position = '0;
    carried_pending  = 1'b0;
    wrapped_position = '0;
    wrapped_pending  = 1'b0;
    for (int lane = 0; lane < 64; lane++) begin
      if (carry_position == 9'(lane)) begin
        carried_position |= exit_position[lane];
        carried_pending  |= exit_pending[lane];
      end
      if (wrap_entry == 9'(lane)) begin
        wrapped_position |= exit_position[lane];
        wrapped_pending  |= exit_pending[lane];
      end
    end
    if (carry_position >= 9'd64)
      carried_position = carry_position - 9'd64;
    if (wrap_entry >= 9'd64)
      wrapped_position = wrap_entry - 9'd64;
  end

  assign resumed_position = carry_pending ? wrapped_position : carried_position;
  assign resumed_pending  = carry_pending ? wrapped_pending : carried_pending;

  // -------------------------------------------------------------------------
  // Carry register
  // -------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_active   <= 1'b0;
      carry_pending  <= 1'b0;
      carry_end      <= '0;
      carry_position <= '0;
    end
    else if (side[4].valid) begin
      if (restart_any) begin
        carry_active   <= restart_continues;
        carry_pending  <= restart_pending;
        carry_end      <= restart_end;
        carry_position <= restart_position;
      end
      else begin
        carry_active   <= incoming_active && !incoming_ends;
        carry_pending  <= resumed_pending;
        carry_position <= resumed_position;
      end
    end
  end

  // -------------------------------------------------------------------------
  // Rank 5: entry of the incoming walk
  // -------------------------------------------------------------------------

  logic [8:0]  entry_position;
  logic [65:0] entry_next;
  logic [8:1]  end_next;

  assign entry_position = carry_pending ? wrap_entry : carry_position;

  always_comb begin
    entry_next = '0;
    if (incoming_active) begin
      if (entry_position < 9'd64)
        entry_next[7'(entry_position[5:0])] = 1'b1;
      else if (entry_position == 9'd64)
        entry_next[64] = 1'b1;
      else
        entry_next[65] = 1'b1;
    end
    for (int boundary = 1; boundary <= 8; boundary++)
      end_next[boundary] = incoming_active && carry_end == beat_start + 9'(8 * boundary);
  end

  logic rank5_clk;

  clock_gate u_rank5_gate (
    .clk         (clk),
    .enable      (side[4].valid),
    .test_enable (scan_en),
    .gated_clk   (rank5_clk)
  );

  always_ff @(posedge rank5_clk) begin
    walk_entry    <= entry_next;
    walk_end_here <= end_next;
  end

endmodule
