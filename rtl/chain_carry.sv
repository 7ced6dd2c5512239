// ===========================================================================
// chain_carry.sv   Chain carry between beats and chain results
// ===========================================================================

module chain_carry
  import brambling_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  beat_side_t [13:0]   side,
  input  logic [8:1][511:0]   beat_data,
  input  logic [23:0][7:0]    res_visit,
  input  logic [23:0][7:0]    res_option,
  input  logic [23:0][5:0]    res_stop,
  input  logic [23:0][8:0]    res_exit_pos,
  input  logic [23:0][7:0]    res_land,
  input  logic [23:0][5:0]    res_next,
  output logic [7:0]          ohdr_start,
  output logic [7:0][8:0]     ohdr_end,
  output logic                upper_request,
  output logic [7:0]          upper_type,
  output logic [8:0]          upper_pos,
  output logic                routing_request,
  output logic [7:0]          routing_type,
  output logic [8:0]          routing_pos,
  output logic                chain_cause,
  output logic [5:0]          chain_reason,
  output logic [8:0]          chain_pos,
  output logic                end_cause,
  output logic [8:0]          end_pos,
  output logic [7:0]          protocol,
  output logic [7:0]          offset,
  output logic [7:0]          header_map
);

  // -------------------------------------------------------------------------
  // Encodings
  // -------------------------------------------------------------------------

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

  function automatic logic [STATES-1:0] entry_states(input logic [7:0] slot, input logic [2:0] kind);
    for (int state = 0; state < STATES; state++) begin
      entry_states[state] = slot[state / 3] & kind[state % 3];
    end
  endfunction

  function automatic logic [7:0] header_bit(input logic [7:0] next_header);
    logic [7:0] found;
    found = '0;
    case (next_header)
      8'd0:          found[0] = 1'b1;
      8'd60:         found[1] = 1'b1;
      8'd43:         found[2] = 1'b1;
      8'd44:         found[3] = 1'b1;
      8'd51:         found[4] = 1'b1;
      8'd135:        found[5] = 1'b1;
      8'd139, 8'd140: found[6] = 1'b1;
      8'd253, 8'd254: found[7] = 1'b1;
      default:       found = '0;
    endcase
    return found;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] mask);
    return mask & (~mask + 8'd1);
  endfunction

  function automatic logic [2:0] slot_number(input logic [7:0] onehot);
    logic [2:0] number;
    number = '0;
    for (int slot = 0; slot < 8; slot++) begin
      number = number | ({3{onehot[slot]}} & 3'(slot));
    end
    return number;
  endfunction

  // -------------------------------------------------------------------------
  // Rank 4: chain carry
  // -------------------------------------------------------------------------

  logic                parse3;
  logic [5:0]          lead_class;
  logic [STATES-1:0]   lead_entry;
  logic [7:0]          lead_stop_entry;

  logic                carry_live;
  logic [8:0]          carry_pos;
  logic [5:0]          carry_class;
  logic [STATES-1:0]   carry_entry;
  logic [7:0]          carry_stop_entry;

  logic [STATES-1:0]   entry;
  logic [7:0]          stop_entry;
  logic                live;
  logic [8:0]          pos_in;
  logic [5:0]          class_in;
  logic [7:0]          entry_slot;
  logic [7:0]          beyond_mask;

  logic [7:0]          pick_visit;
  logic [7:0]          pick_option;
  logic [5:0]          pick_stop;
  logic [8:0]          pick_exit_pos;
  logic [7:0]          pick_land;
  logic [5:0]          pick_next;

  logic                leaving;
  logic                arriving;
  logic [7:0]          arrive_slot;
  logic [2:0]          next_index;

  logic                carry_live_d;
  logic [8:0]          carry_pos_d;
  logic [5:0]          carry_class_d;
  logic [STATES-1:0]   carry_entry_d;
  logic [7:0]          carry_stop_entry_d;

  logic                live4_d;
  logic                has4_d;
  logic [7:0]          visit4_d;
  logic [5:0]          stop4_d;
  logic [7:0]          ohdr_start_d;
  logic [7:0][8:0]     ohdr_end_d;
  logic [7:0][11:0]    header_end;

  assign parse3 = side[3].valid & ~side[3].cfg;

  // Chain entry after the fixed header
  always_comb begin
    lead_class      = header_class(beat_data[3][55:48]);
    lead_entry      = entry_states(8'b0010_0000, walk_kind(lead_class));
    lead_stop_entry = {2'b00, lead_class[CLASS_UPPER] | lead_class[CLASS_END], 5'b00000};
  end

  // Entry of this beat and its resolved walk
  always_comb begin
    entry      = {STATES{parse3}} & (side[3].first ? lead_entry : carry_entry);
    stop_entry = {8{parse3}} & (side[3].first ? lead_stop_entry : carry_stop_entry);
    live       = parse3 & (side[3].first | carry_live);
    pos_in     = side[3].first ? 9'd40 : carry_pos;
    class_in   = side[3].first ? lead_class : carry_class;

    for (int slot = 0; slot < 8; slot++) begin
      entry_slot[slot]  = |entry[3*slot +: 3];
      beyond_mask[slot] = side[3].last & (side[3].limit <= 7'(8 * slot));
    end

    pick_visit    = '0;
    pick_option   = '0;
    pick_stop     = '0;
    pick_exit_pos = '0;
    pick_land     = '0;
    pick_next     = '0;

    for (int state = 0; state < STATES; state++) begin
      pick_visit    = pick_visit    | ({8{entry[state]}} & res_visit[state]);
      pick_option   = pick_option   | ({8{entry[state]}} & res_option[state]);
      pick_stop     = pick_stop     | ({6{entry[state]}} & res_stop[state]);
      pick_exit_pos = pick_exit_pos | ({9{entry[state]}} & res_exit_pos[state]);
      pick_land     = pick_land     | ({8{entry[state]}} & res_land[state]);
      pick_next     = pick_next     | ({6{entry[state]}} & res_next[state]);
    end
  end

  // Next carry
  always_comb begin
    leaving     = (|entry) & pick_stop[STOP_EXIT];
    next_index  = {1'b0, side[3].index} + 3'd1;
    arriving    = live & (pos_in[8:6] == next_index);
    arrive_slot = '0;
    arrive_slot[pos_in[5:3]] = arriving;

    carry_live_d       = carry_live;
    carry_pos_d        = carry_pos;
    carry_class_d      = carry_class;
    carry_entry_d      = carry_entry;
    carry_stop_entry_d = carry_stop_entry;

    if (side[3].valid & side[3].cfg) begin
      carry_live_d       = 1'b0;
      carry_entry_d      = '0;
      carry_stop_entry_d = '0;
    end
    else if (side[3].valid & ((|entry) | (|stop_entry))) begin
      carry_live_d       = leaving;
      carry_pos_d        = pick_exit_pos;
      carry_class_d      = pick_next;
      carry_entry_d      = {STATES{leaving}} & entry_states(pick_land, walk_kind(pick_next));
      carry_stop_entry_d = {8{leaving & (pick_next[CLASS_UPPER] | pick_next[CLASS_END])}} & pick_land;
    end
    else if (side[3].valid) begin
      carry_live_d       = live;
      carry_pos_d        = pos_in;
      carry_class_d      = class_in;
      carry_entry_d      = entry_states(arrive_slot, walk_kind(class_in));
      carry_stop_entry_d = {8{class_in[CLASS_UPPER] | class_in[CLASS_END]}} & arrive_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_live       <= 1'b0;
      carry_pos        <= '0;
      carry_class      <= '0;
      carry_entry      <= '0;
      carry_stop_entry <= '0;
    end
    else begin
      carry_live       <= carry_live_d;
      carry_pos        <= carry_pos_d;
      carry_class      <= carry_class_d;
      carry_entry      <= carry_entry_d;
      carry_stop_entry <= carry_stop_entry_d;
    end
  end

  // Beat results for the chain results and the option walk
  always_comb begin
    live4_d  = live;
    has4_d   = (|entry) | (|stop_entry);
    visit4_d = pick_visit | (stop_entry & ~beyond_mask);
    stop4_d  = pick_stop;

    if (~|entry) begin
      stop4_d = '0;
      stop4_d[STOP_BEYOND] = |(stop_entry & beyond_mask);
      stop4_d[STOP_CLASS]  = |(stop_entry & ~beyond_mask);
    end

    ohdr_start_d = pick_option | (entry_slot & ~beyond_mask & {8{class_in[CLASS_OPTION]}});

    for (int slot = 0; slot < 8; slot++) begin
      header_end[slot] = {4'd0, side[3].index, 6'd0} + 12'(8 * slot) + {1'b0, beat_data[3][64*slot+8 +: 8], 3'b000} + 12'd8;
      ohdr_end_d[slot] = (header_end[slot] > 12'd511) ? 9'd511 : header_end[slot][8:0];
    end
  end

  logic                gated_clk4;
  logic                live4;
  logic                has4;
  logic [7:0]          visit4;
  logic [5:0]          stop4;
  logic [8:0]          pos_in4;

  clock_gate u_gate_rank4 (
    .clk         (clk),
    .enable      (side[3].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk4)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      ohdr_start <= '0;
    end
    else begin
      ohdr_start <= ohdr_start_d;
    end
  end

  always_ff @(posedge gated_clk4) begin
    live4    <= live4_d;
    has4     <= has4_d;
    visit4   <= visit4_d;
    stop4    <= stop4_d;
    pos_in4  <= pos_in;
    ohdr_end <= ohdr_end_d;
  end

  // -------------------------------------------------------------------------
  // Rank 5: header types by predecessor
  // -------------------------------------------------------------------------

  logic [7:1]          has_prev_d;
  logic [7:1][7:0]     prev_type_d;
  logic [7:0]          top_d;
  logic [7:0]          exit_type_d;

  logic [7:1][7:0]     earlier;
  logic [7:1][7:0]     nearest;

  always_comb begin
    has_prev_d  = '0;
    prev_type_d = '0;
    earlier     = '0;
    nearest     = '0;

    for (int slot = 1; slot < 8; slot++) begin
      earlier[slot]    = visit4 & ((8'd1 << slot) - 8'd1);
      has_prev_d[slot] = |earlier[slot];
      for (int lower = 0; lower < slot; lower++) begin
        nearest[slot][lower] = earlier[slot][lower] & ~|(earlier[slot] >> (lower + 1));
        prev_type_d[slot]    = prev_type_d[slot] | ({8{nearest[slot][lower]}} & beat_data[4][64*lower +: 8]);
      end
    end

    top_d       = '0;
    exit_type_d = '0;
    for (int slot = 0; slot < 8; slot++) begin
      top_d[slot] = visit4[slot] & ~|(visit4 >> (slot + 1));
      exit_type_d = exit_type_d | ({8{top_d[slot]}} & beat_data[4][64*slot +: 8]);
    end
  end

  logic                gated_clk5;
  logic                live5;
  logic                has5;
  logic [7:0]          visit5;
  logic [5:0]          stop5;
  logic [8:0]          pos_in5;
  logic [7:1]          has_prev5;
  logic [7:1][7:0]     prev_type5;
  logic [7:0]          top5;
  logic [7:0]          exit_type5;

  clock_gate u_gate_rank5 (
    .clk         (clk),
    .enable      (side[4].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk5)
  );

  always_ff @(posedge gated_clk5) begin
    live5      <= live4;
    has5       <= has4;
    visit5     <= visit4;
    stop5      <= stop4;
    pos_in5    <= pos_in4;
    has_prev5  <= has_prev_d;
    prev_type5 <= prev_type_d;
    top5       <= top_d;
    exit_type5 <= exit_type_d;
  end

  // -------------------------------------------------------------------------
  // Rank 6: chain results and chain causes
  // -------------------------------------------------------------------------

  logic [8:0]          head_length;
  logic [7:0]          entry_type;
  logic [7:0][7:0]     type_at;
  logic [7:0]          top_type;
  logic [5:0]          top_class;
  logic [5:0]          exit_class;
  logic [5:0]          entry_class;
  logic [7:0]          map_beat;
  logic [7:0]          hop_mask;
  logic [7:0]          route_mask;
  logic [7:0]          route_first;
  logic [7:0]          route_second;
  logic [7:0]          repeat_mask;
  logic [7:0]          odd_mask;
  logic [7:0]          cause_mask;
  logic [7:0]          cause_first;
  logic [7:0]          near_end;
  logic                seen;
  logic                in_beat;
  logic                tail;
  logic                past;
  logic                stop_here;
  logic                stop_now;
  logic [7:0]          stop_type;
  logic                upper_found;
  logic                end_found;
  logic [8:0]          top_pos;

  logic [7:0]          next_type;
  logic [7:0]          current_type;
  logic                routing_seen;

  logic [7:0]          next_type_d;
  logic [7:0]          current_type_d;
  logic                routing_seen_d;
  logic [7:0]          protocol_d;
  logic [7:0]          offset_d;
  logic [7:0]          header_map_d;
  logic                upper_request_d;
  logic                routing_request_d;
  logic [7:0]          routing_type_d;
  logic                chain_cause_d;
  logic [5:0]          chain_reason_d;
  logic [8:0]          chain_pos_d;
  logic                end_cause_d;

  assign head_length = {side[5].index, 6'd0} + {2'b00, side[5].limit};

  // Types of the visited headers
  always_comb begin
    entry_type = side[5].first ? beat_data[5][55:48] : next_type;
    type_at[0] = entry_type;
    for (int slot = 1; slot < 8; slot++) begin
      type_at[slot] = has_prev5[slot] ? prev_type5[slot] : entry_type;
    end

    top_type = '0;
    map_beat = '0;
    for (int slot = 0; slot < 8; slot++) begin
      top_type      = top_type | ({8{top5[slot]}} & type_at[slot]);
      map_beat      = map_beat | ({8{visit5[slot]}} & header_bit(type_at[slot]));
      hop_mask[slot]   = visit5[slot] & (type_at[slot] == 8'd0) & ~((side[5].index == 2'd0) & (slot == 5));
      route_mask[slot] = visit5[slot] & (type_at[slot] == 8'd43);
      near_end[slot]   = side[5].last & (side[5].limit <= 7'(8 * slot + 2));
    end

    top_class   = header_class(top_type);
    exit_class  = header_class(exit_type5);
    entry_class = header_class(entry_type);
    top_pos     = {1'b0, side[5].index, slot_number(top5), 3'b000};
  end

  // Routing headers and malformed headers
  always_comb begin
    seen         = ~side[5].first & routing_seen;
    route_first  = lowest(route_mask);
    route_second = lowest(route_mask & ~route_first);
    repeat_mask  = seen ? route_first : route_second;
    odd_mask     = {8{live5 & has5 & stop5[STOP_ODD]}} & top5;
    cause_mask   = hop_mask | repeat_mask | odd_mask;
    cause_first  = lowest(cause_mask);

    routing_request_d = live5 & ~seen & (|(route_first & ~near_end));
    routing_type_d    = '0;
    for (int slot = 0; slot < 8; slot++) begin
      routing_type_d = routing_type_d | ({8{route_first[slot]}} & beat_data[5][64*slot+16 +: 8]);
    end

    chain_cause_d = live5 & (|cause_mask);
    if (|(cause_first & hop_mask)) begin
      chain_reason_d = 6'd6;
    end
    else if (|(cause_first & repeat_mask)) begin
      chain_reason_d = 6'd10;
    end
    else begin
      chain_reason_d = 6'd5;
    end
    chain_pos_d = {1'b0, side[5].index, slot_number(cause_first), 3'b000};
  end

  // Stop header, protocol and end cause
  always_comb begin
    in_beat   = has5 & ~stop5[STOP_BEYOND];
    tail      = live5 & side[5].last & (stop5[STOP_BEYOND] | ~has5);
    past      = pos_in5 > head_length;
    stop_here = live5 & in_beat & (stop5[STOP_CLASS] | stop5[STOP_SHORT] | stop5[STOP_ODD] | stop5[STOP_PAYLOAD] | (stop5[STOP_EXIT] & side[5].last));
    stop_now  = stop_here | tail;

    if (tail) begin
      stop_type = past ? current_type : entry_type;
    end
    else if (stop5[STOP_PAYLOAD] | stop5[STOP_EXIT]) begin
      stop_type = exit_type5;
    end
    else begin
      stop_type = top_type;
    end

    upper_found = live5 & in_beat & stop5[STOP_CLASS] & top_class[CLASS_UPPER];

    end_found = (live5 & in_beat & (stop5[STOP_SHORT] | (stop5[STOP_EXIT] & side[5].last & ~exit_class[CLASS_END])))
              | (tail & (past | ~entry_class[CLASS_END]));
    end_cause_d = end_found;
  end

  // Head state
  always_comb begin
    upper_request_d = upper_found;
    next_type_d     = next_type;
    current_type_d  = current_type;
    routing_seen_d  = seen | (|route_mask);
    protocol_d      = side[5].first ? 8'd0 : protocol;
    offset_d        = side[5].first ? 8'd0 : offset;
    header_map_d    = (side[5].first ? 8'd0 : header_map) | map_beat;

    if (|visit5) begin
      next_type_d    = exit_type5;
      current_type_d = top_type;
    end

    if (stop_now) begin
      protocol_d = stop_type;
      offset_d   = upper_found ? top_pos[7:0] : 8'd0;
    end
  end

  logic                gated_clk6;

  clock_gate u_gate_rank6 (
    .clk         (clk),
    .enable      (side[5].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk6)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      next_type       <= '0;
      current_type    <= '0;
      routing_seen    <= 1'b0;
      protocol        <= '0;
      offset          <= '0;
      header_map      <= '0;
      upper_request   <= 1'b0;
      routing_request <= 1'b0;
      chain_cause     <= 1'b0;
      end_cause       <= 1'b0;
    end
    else if (side[5].valid) begin
      next_type       <= next_type_d;
      current_type    <= current_type_d;
      routing_seen    <= routing_seen_d;
      protocol        <= protocol_d;
      offset          <= offset_d;
      header_map      <= header_map_d;
      upper_request   <= upper_request_d;
      routing_request <= routing_request_d;
      chain_cause     <= chain_cause_d;
      end_cause       <= end_cause_d;
    end
  end

  always_ff @(posedge gated_clk6) begin
    upper_type   <= top_type;
    upper_pos    <= top_pos;
    routing_type <= routing_type_d;
    routing_pos  <= {1'b0, side[5].index, slot_number(route_first), 3'b000};
    chain_reason <= chain_reason_d;
    chain_pos    <= chain_pos_d;
    end_pos      <= head_length;
  end

endmodule
