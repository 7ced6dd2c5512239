// ===========================================================================
// chain_decoder.sv   Slot length decoders and chain resolution
// ===========================================================================

module chain_decoder
  import brambling_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  beat_side_t [13:0]   side,
  input  logic [511:0]        data0,
  input  logic [8:1][511:0]   beat_data,
  output logic [23:0][7:0]    res_visit,
  output logic [23:0][7:0]    res_option,
  output logic [23:0][5:0]    res_stop,
  output logic [23:0][8:0]    res_exit_pos,
  output logic [23:0][7:0]    res_land,
  output logic [23:0][5:0]    res_next
);

  // -------------------------------------------------------------------------
  // Encodings
  // -------------------------------------------------------------------------

  // A walk state is a slot and the kind of the header that starts there,
  // state = 3 * slot + kind.
  localparam int STATES       = 24;

  localparam int KIND_PLAIN   = 0;
  localparam int KIND_FRAG    = 1;
  localparam int KIND_AH      = 2;

  localparam int CLASS_OPTION = 0;
  localparam int CLASS_PLAIN  = 1;
  localparam int CLASS_FRAG   = 2;
  localparam int CLASS_AH     = 3;
  localparam int CLASS_UPPER  = 4;
  localparam int CLASS_END    = 5;

  localparam int STOP_BEYOND  = 0;
  localparam int STOP_ODD     = 1;
  localparam int STOP_SHORT   = 2;
  localparam int STOP_PAYLOAD = 3;
  localparam int STOP_EXIT    = 4;
  localparam int STOP_CLASS   = 5;

  // Flat register layouts hold only the bits a state can reach
  localparam int STEP_BITS    = 84;
  localparam int VISIT_BITS   = 108;
  localparam int OPTION_BITS  = 84;
  localparam int JUMP_BITS    = 276;

  typedef logic [STATES-1:0][STATES-1:0] jump_t;
  typedef logic [STATES-1:0][7:0]        mask_t;

  typedef struct packed {
    logic [5:0] stop;
    logic [7:0] step;
    logic [8:0] exit_pos;
    logic [7:0] land;
  } slot_step_t;

  // -------------------------------------------------------------------------
  // Functions
  // -------------------------------------------------------------------------

  function automatic logic [5:0] header_class(input logic [7:0] next_header);
    logic [5:0] found;
    found = '0;
    case (next_header)
      8'd0, 8'd60:                                   found[CLASS_OPTION] = 1'b1;
      8'd43, 8'd135, 8'd139, 8'd140, 8'd253, 8'd254: found[CLASS_PLAIN]  = 1'b1;
      8'd44:                                         found[CLASS_FRAG]   = 1'b1;
      8'd51:                                         found[CLASS_AH]     = 1'b1;
      8'd59:                                         found[CLASS_END]    = 1'b1;
      default:                                       found[CLASS_UPPER]  = 1'b1;
    endcase
    return found;
  endfunction

  function automatic logic [2:0] walk_kind(input logic [5:0] found);
    walk_kind[KIND_PLAIN] = found[CLASS_OPTION] | found[CLASS_PLAIN];
    walk_kind[KIND_FRAG]  = found[CLASS_FRAG];
    walk_kind[KIND_AH]    = found[CLASS_AH];
  endfunction

  function automatic int step_base(input int state);
    int base;
    base = 0;
    for (int w = 0; w < state; w++) begin
      base += 7 - w / 3;
    end
    return base;
  endfunction

  function automatic int visit_base(input int state);
    int base;
    base = 0;
    for (int w = 0; w < state; w++) begin
      base += 8 - w / 3;
    end
    return base;
  endfunction

  function automatic int jump_base(input int state);
    int base;
    base = 0;
    for (int w = 0; w < state; w++) begin
      base += 1 + 3 * (7 - w / 3);
    end
    return base;
  endfunction

  // One header of the given kind at the given slot
  function automatic slot_step_t slot_step(
    input logic [7:0]  next_header,
    input logic [7:0]  length,
    input logic [12:0] frag_offset,
    input int          slot,
    input int          kind,
    input logic        last,
    input logic [6:0]  limit,
    input logic [1:0]  index
  );
    slot_step_t  result;
    logic [5:0]  next_class;
    logic [8:0]  span;
    logic [9:0]  end_slot;
    logic [9:0]  head_slot;
    logic [6:0]  start_byte;
    logic [6:0]  end_byte;
    logic        beyond;
    logic        absent;
    logic        odd;
    logic        short_header;
    logic        payload;
    logic        leaves;

    next_class = header_class(next_header);

    case (kind)
      KIND_FRAG: span = 9'd1;
      KIND_AH:   span = {2'b00, length[7:1]} + 9'd1;
      default:   span = {1'b0, length} + 9'd1;
    endcase

    end_slot   = 10'(slot) + {1'b0, span};
    head_slot  = {5'd0, index, 3'b000} + end_slot;
    start_byte = 7'(8 * slot);
    end_byte   = {end_slot[3:0], 3'b000};

    beyond       = last & (limit <= start_byte);
    absent       = last & (limit <= start_byte + 7'd1);
    odd          = (kind == KIND_AH) & ~absent & length[0];
    short_header = (last & ((end_slot > 10'd8) | (end_byte > limit))) | ((kind == KIND_AH) & absent);
    payload      = (kind == KIND_FRAG) & (|frag_offset);
    leaves       = (end_slot >= 10'd8) | (last & (end_byte >= limit));

    result = '0;

    // An odd AH length is taken before the end check, since its cause lies at
    // the header start and the end cause only at the head length.
    if (beyond) begin
      result.stop[STOP_BEYOND] = 1'b1;
    end
    else if (odd) begin
      result.stop[STOP_ODD] = 1'b1;
    end
    else if (short_header) begin
      result.stop[STOP_SHORT] = 1'b1;
    end
    else if (payload) begin
      result.stop[STOP_PAYLOAD] = 1'b1;
    end
    else if (leaves) begin
      result.stop[STOP_EXIT] = 1'b1;
    end
    else begin
      result.stop[STOP_CLASS] = next_class[CLASS_UPPER] | next_class[CLASS_END];
      result.step[end_slot[2:0]] = 1'b1;
    end

    result.exit_pos = (head_slot > 10'd63) ? 9'd511 : {head_slot[5:0], 3'b000};

    if (end_slot[9:3] == 7'd1) begin
      result.land[end_slot[2:0]] = 1'b1;
    end

    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Rank 1: slot length decoders
  // -------------------------------------------------------------------------

  logic                  gated_clk1;
  logic                  gated_clk2;
  logic                  gated_clk3;

  clock_gate u_gate_rank1 (
    .clk         (clk),
    .enable      (side[0].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk1)
  );

  clock_gate u_gate_rank2 (
    .clk         (clk),
    .enable      (side[1].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk2)
  );

  clock_gate u_gate_rank3 (
    .clk         (clk),
    .enable      (side[2].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk3)
  );

  slot_step_t [20:0]       decode1;
  logic [6:0][5:0]         class1;
  logic [20:0]             cont_d;
  logic [STEP_BITS-1:0]    step_d;
  logic [7:1]              beyond_d;
  logic [6:0][2:0]         kind_d;
  logic [6:0]              option_d;

  for (genvar slot = 0; slot < 7; slot++) begin : g_decode1
    assign class1[slot] = header_class(data0[64*slot +: 8]);
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      assign decode1[3*slot+kind] = slot_step(data0[64*slot +: 8], data0[64*slot+8 +: 8], {data0[64*slot+16 +: 8], data0[64*slot+27 +: 5]}, slot, kind, side[0].last, side[0].limit, side[0].index);
    end
  end

  for (genvar state = 0; state < 21; state++) begin : g_pack1
    assign cont_d[state] = ~|decode1[state].stop;
    assign step_d[step_base(state) +: 7 - state / 3] = decode1[state].step[7 : state / 3 + 1];
  end

  for (genvar slot = 1; slot < 8; slot++) begin : g_beyond1
    assign beyond_d[slot] = side[0].last & (side[0].limit <= 7'(8 * slot));
  end

  for (genvar slot = 0; slot < 7; slot++) begin : g_kind1
    assign kind_d[slot]   = walk_kind(class1[slot]);
    assign option_d[slot] = class1[slot][CLASS_OPTION];
  end

  logic [20:0]           cont_q;
  logic [STEP_BITS-1:0]  step_q;
  logic [7:1]            beyond_q;
  logic [6:0][2:0]       kind_q;
  logic [6:0]            option_q;

  always_ff @(posedge gated_clk1) begin
    cont_q   <= cont_d;
    step_q   <= step_d;
    beyond_q <= beyond_d;
    kind_q   <= kind_d;
    option_q <= option_d;
  end

  // -------------------------------------------------------------------------
  // Rank 2: first two doubling rounds
  // -------------------------------------------------------------------------

  logic [STATES-1:0]       going;
  logic [STATES-1:0][7:0]  next_slot;
  jump_t [2:0]             jump2;
  mask_t [2:0]             visit2;
  mask_t [2:0]             option2;

  for (genvar state = 0; state < STATES; state++) begin : g_step2
    if (state < 21) begin : g_walk
      assign going[state]     = cont_q[state];
      assign next_slot[state] = {step_q[step_base(state) +: 7 - state / 3], {(state / 3 + 1){1'b0}}};
      assign option2[0][state] = next_slot[state] & {8{cont_q[state] & option_q[state / 3]}};
    end
    else begin : g_last
      assign going[state]      = 1'b0;
      assign next_slot[state]  = '0;
      assign option2[0][state] = '0;
    end

    for (genvar target = 0; target < STATES; target++) begin : g_target
      if (target == state) begin : g_self
        assign jump2[0][state][target] = ~going[state];
      end
      else if (target / 3 > state / 3) begin : g_later
        assign jump2[0][state][target] = going[state] & next_slot[state][target / 3] & kind_q[state / 3][target % 3];
      end
      else begin : g_none
        assign jump2[0][state][target] = 1'b0;
      end
    end

    // A successor of class upper or end is visited but not walked
    if (state < 3) begin : g_first_slot
      assign visit2[0][state] = 8'd1 | (next_slot[state] & {8{~going[state]}});
    end
    else begin : g_other_slot
      assign visit2[0][state] = ({7'd0, ~beyond_q[state / 3]} << (state / 3)) | (next_slot[state] & {8{~going[state]}});
    end
  end

  // Each round follows a jump, then the jump found at its end
  for (genvar round = 0; round < 2; round++) begin : g_round2
    jump_t                   column;
    logic [7:0][STATES-1:0]  visit_column;
    logic [7:0][STATES-1:0]  option_column;

    for (genvar row = 0; row < STATES; row++) begin : g_transpose
      for (genvar target = 0; target < STATES; target++) begin : g_target
        assign column[target][row] = jump2[round][row][target];
      end
      for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        assign visit_column[slot][row]  = visit2[round][row][slot];
        assign option_column[slot][row] = option2[round][row][slot];
      end
    end

    for (genvar state = 0; state < STATES; state++) begin : g_state
      for (genvar target = 0; target < STATES; target++) begin : g_target
        assign jump2[round+1][state][target] = |(jump2[round][state] & column[target]);
      end
      for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        assign visit2[round+1][state][slot]  = visit2[round][state][slot] | (|(jump2[round][state] & visit_column[slot]));
        assign option2[round+1][state][slot] = option2[round][state][slot] | (|(jump2[round][state] & option_column[slot]));
      end
    end
  end

  logic [JUMP_BITS-1:0]   jump_q;
  logic [VISIT_BITS-1:0]  visit_q;
  logic [OPTION_BITS-1:0] option_q2;
  logic [JUMP_BITS-1:0]   jump_d;
  logic [VISIT_BITS-1:0]  visit_d;
  logic [OPTION_BITS-1:0] option_d2;

  for (genvar state = 0; state < STATES; state++) begin : g_pack2
    if (state < 21) begin : g_walk
      assign jump_d[jump_base(state) +: 1 + 3 * (7 - state / 3)] = {jump2[2][state][STATES-1 : 3 * (state / 3 + 1)], jump2[2][state][state]};
      assign option_d2[step_base(state) +: 7 - state / 3] = option2[2][state][7 : state / 3 + 1];
    end
    else begin : g_last
      assign jump_d[jump_base(state)] = jump2[2][state][state];
    end
    assign visit_d[visit_base(state) +: 8 - state / 3] = visit2[2][state][7 : state / 3];
  end

  always_ff @(posedge gated_clk2) begin
    jump_q    <= jump_d;
    visit_q   <= visit_d;
    option_q2 <= option_d2;
  end

  // -------------------------------------------------------------------------
  // Rank 3: last round and the walk's end state
  // -------------------------------------------------------------------------

  jump_t                   jump_half;
  mask_t                   visit_half;
  mask_t                   option_half;
  jump_t                   half_column;
  logic [7:0][STATES-1:0]  visit_half_column;
  logic [7:0][STATES-1:0]  option_half_column;
  jump_t                   jump_full;
  mask_t                   visit_full;
  logic [20:0][7:0]        option_full;

  for (genvar state = 0; state < STATES; state++) begin : g_unpack3
    if (state < 21) begin : g_walk
      for (genvar target = 0; target < STATES; target++) begin : g_target
        if (target == state) begin : g_self
          assign jump_half[state][target] = jump_q[jump_base(state)];
        end
        else if (target / 3 > state / 3) begin : g_later
          assign jump_half[state][target] = jump_q[jump_base(state) + 1 + target - 3 * (state / 3 + 1)];
        end
        else begin : g_none
          assign jump_half[state][target] = 1'b0;
        end
      end
      assign option_half[state] = {option_q2[step_base(state) +: 7 - state / 3], {(state / 3 + 1){1'b0}}};
    end
    else begin : g_last
      for (genvar target = 0; target < STATES; target++) begin : g_target
        if (target == state) begin : g_self
          assign jump_half[state][target] = jump_q[jump_base(state)];
        end
        else begin : g_none
          assign jump_half[state][target] = 1'b0;
        end
      end
      assign option_half[state] = '0;
    end

    if (state < 3) begin : g_first_slot
      assign visit_half[state] = visit_q[visit_base(state) +: 8];
    end
    else begin : g_other_slot
      assign visit_half[state] = {visit_q[visit_base(state) +: 8 - state / 3], {(state / 3){1'b0}}};
    end
  end

  for (genvar row = 0; row < STATES; row++) begin : g_transpose3
    for (genvar target = 0; target < STATES; target++) begin : g_target
      assign half_column[target][row] = jump_half[row][target];
    end
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign visit_half_column[slot][row]  = visit_half[row][slot];
      assign option_half_column[slot][row] = option_half[row][slot];
    end
  end

  for (genvar state = 0; state < STATES; state++) begin : g_round3
    for (genvar target = 0; target < STATES; target++) begin : g_target
      assign jump_full[state][target] = |(jump_half[state] & half_column[target]);
    end
    for (genvar slot = 0; slot < 8; slot++) begin : g_slot
      assign visit_full[state][slot] = visit_half[state][slot] | (|(jump_half[state] & visit_half_column[slot]));
    end
    if (state < 21) begin : g_walk
      for (genvar slot = 0; slot < 8; slot++) begin : g_slot
        assign option_full[state][slot] = option_half[state][slot] | (|(jump_half[state] & option_half_column[slot]));
      end
    end
  end

  // Decoders again on the rank 2 bytes, for the end state only
  slot_step_t [STATES-1:0] decode3;
  logic [7:0][5:0]         class3;
  logic [5:0][STATES-1:0]  stop_column;
  logic [8:0][STATES-1:0]  exit_pos_column;
  logic [7:0][STATES-1:0]  land_column;
  logic [5:0][STATES-1:0]  next_column;

  for (genvar slot = 0; slot < 8; slot++) begin : g_decode3
    assign class3[slot] = header_class(beat_data[2][64*slot +: 8]);
    for (genvar kind = 0; kind < 3; kind++) begin : g_kind
      assign decode3[3*slot+kind] = slot_step(beat_data[2][64*slot +: 8], beat_data[2][64*slot+8 +: 8], {beat_data[2][64*slot+16 +: 8], beat_data[2][64*slot+27 +: 5]}, slot, kind, side[2].last, side[2].limit, side[2].index);
    end
  end

  for (genvar state = 0; state < STATES; state++) begin : g_column3
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_six
      assign stop_column[bit_index][state] = decode3[state].stop[bit_index];
      assign next_column[bit_index][state] = class3[state / 3][bit_index];
    end
    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_nine
      assign exit_pos_column[bit_index][state] = decode3[state].exit_pos[bit_index];
    end
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_eight
      assign land_column[bit_index][state] = decode3[state].land[bit_index];
    end
  end

  logic [VISIT_BITS-1:0]  res_visit_d;
  logic [OPTION_BITS-1:0] res_option_d;
  logic [23:0][5:0]       res_stop_d;
  logic [23:0][8:0]       res_exit_pos_d;
  logic [23:0][7:0]       res_land_d;
  logic [23:0][5:0]       res_next_d;

  for (genvar state = 0; state < STATES; state++) begin : g_result3
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : g_six
      assign res_stop_d[state][bit_index] = |(jump_full[state] & stop_column[bit_index]);
      assign res_next_d[state][bit_index] = |(jump_full[state] & next_column[bit_index]);
    end
    for (genvar bit_index = 0; bit_index < 9; bit_index++) begin : g_nine
      assign res_exit_pos_d[state][bit_index] = |(jump_full[state] & exit_pos_column[bit_index]);
    end
    for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_eight
      assign res_land_d[state][bit_index] = |(jump_full[state] & land_column[bit_index]);
    end

    assign res_visit_d[visit_base(state) +: 8 - state / 3] = visit_full[state][7 : state / 3];
    if (state < 21) begin : g_walk
      assign res_option_d[step_base(state) +: 7 - state / 3] = option_full[state][7 : state / 3 + 1];
    end
  end

  logic [VISIT_BITS-1:0]  res_visit_q;
  logic [OPTION_BITS-1:0] res_option_q;

  always_ff @(posedge gated_clk3) begin
    res_visit_q  <= res_visit_d;
    res_option_q <= res_option_d;
    res_stop     <= res_stop_d;
    res_exit_pos <= res_exit_pos_d;
    res_land     <= res_land_d;
    res_next     <= res_next_d;
  end

  // Full masks for the carry
  for (genvar state = 0; state < STATES; state++) begin : g_expand
    if (state < 3) begin : g_first_slot
      assign res_visit[state] = res_visit_q[visit_base(state) +: 8];
    end
    else begin : g_other_slot
      assign res_visit[state] = {res_visit_q[visit_base(state) +: 8 - state / 3], {(state / 3){1'b0}}};
    end
    if (state < 21) begin : g_walk
      assign res_option[state] = {res_option_q[step_base(state) +: 7 - state / 3], {(state / 3 + 1){1'b0}}};
    end
    else begin : g_last
      assign res_option[state] = '0;
    end
  end

endmodule
