// ===========================================================================
// option_walk.sv   Option start masks and overrun check
// ===========================================================================

module option_walk
  import brambling_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  beat_side_t [6:4]     side,
  input  logic [6:6][511:0]    beat_data,
  input  logic [7:0]           ohdr_start,
  input  logic [7:0][8:0]      ohdr_end,
  input  logic [63:0][6:0]     slot_exit,
  input  logic [3:0][7:0][6:0] pair_exit,
  input  logic [223:0]         slot_visit,
  input  logic [65:0]          walk_entry,
  input  logic [8:1]           walk_end_here,
  output logic [63:0]          option_start,
  output logic                 overrun_found,
  output logic [8:0]           overrun_position
);

  // -------------------------------------------------------------------------
  // Walk state
  // -------------------------------------------------------------------------

  // The walk state at a slot boundary is one-hot: bit p < 64 is the next
  // option start at lane p, bit 64 the beat end exactly and bit 65 past the
  // beat end (or a wait for the length byte in the next beat). It is zero
  // outside an options area. The walk steps two slots at a time with the
  // pair table, and the odd boundary is resolved beside it.

  function automatic int visit_bit(int slot, int entry, int target);
    return slot * 28 + 7 * entry - entry * (entry - 1) / 2 + target - entry - 1;
  endfunction

  // State at the end of a slot from the state at its start
  function automatic logic [65:0] cross_slot(int slot, logic [65:0] state, logic [63:0][6:0] codes);
    logic [65:0] result;
    result = '0;
    for (int position = 8 * slot + 8; position < 66; position++) begin
      result[position] = state[position];
      for (int entry = 0; entry < 8; entry++)
        result[position] |= state[8 * slot + entry] && codes[8 * slot + entry] == 7'(position);
    end
    return result;
  endfunction

  // State at the end of slot s+1 from the state at the start of slot s
  function automatic logic [65:0] cross_pair(int slot, logic [65:0] state, logic [63:0][6:0] codes,
                                             logic [3:0][7:0][6:0] pair_codes);
    logic [65:0] result;
    result = '0;
    for (int position = 8 * slot + 16; position < 66; position++) begin
      result[position] = state[position];
      for (int entry = 0; entry < 8; entry++) begin
        result[position] |= state[8 * slot + entry] && pair_codes[slot / 2][entry] == 7'(position);
        result[position] |= state[8 * slot + 8 + entry] && codes[8 * slot + 8 + entry] == 7'(position);
      end
    end
    return result;
  endfunction

  function automatic logic [7:0] slot_lanes(int slot, logic [65:0] state, logic [223:0] visits);
    logic [7:0] lanes;
    lanes = '0;
    for (int entry = 0; entry < 8; entry++) begin
      lanes[entry] |= state[8 * slot + entry];
      for (int target = entry + 1; target < 8; target++)
        lanes[target] |= state[8 * slot + entry] && visits[visit_bit(slot, entry, target)];
    end
    return lanes;
  endfunction

  // Area end and header restart at the first lane of a slot
  function automatic logic [65:0] enter_slot(int slot, logic [65:0] state, logic ends, logic restarts);
    logic [65:0] result;
    result = ends ? '0 : state;
    if (restarts)
      result = 66'(1) << (8 * slot + 2);
    return result;
  endfunction

  typedef struct packed {
    logic [65:0] state;
    logic [1:0]  overrun;
    logic [15:0] lanes;
    logic [15:0] entered;
    logic [1:0]  landed;
  } pair_walk_t;

  // Walk through slots s and s+1 from the state at the start of slot s,
  // after its own area end and restart were applied. The result state is
  // taken at the end of slot s+1, before that boundary's end and restart.
  // An area that ends at a boundary was open in the slot before it, so the
  // walk state there is never zero and one bit tells an overrun.
  function automatic pair_walk_t walk_pair(int slot, logic [65:0] state, logic [8:0] ends,
                                           logic [7:0] restarts, logic [63:0][6:0] codes,
                                           logic [3:0][7:0][6:0] pair_codes, logic [223:0] visits);
    pair_walk_t  result;
    logic [65:0] middle;
    logic [65:0] middle_entered;
    logic [65:0] restarted;

    middle         = cross_slot(slot, state, codes);
    middle_entered = enter_slot(slot + 1, middle, ends[slot + 1], restarts[slot + 1]);
    restarted      = cross_slot(slot + 1, 66'(1) << (8 * slot + 10), codes);

    result.lanes[7:0]  = slot_lanes(slot, state, visits);
    result.lanes[15:8] = slot_lanes(slot + 1, middle_entered, visits);
    result.overrun[0]  = ends[slot + 1] && !middle[8 * slot + 8];

    if (restarts[slot + 1])
      result.state = restarted;
    else if (ends[slot + 1])
      result.state = '0;
    else
      result.state = cross_pair(slot, state, codes, pair_codes);
    result.overrun[1] = ends[slot + 2] && !result.state[8 * slot + 16];

    result.entered = {middle_entered[8 * slot + 8 +: 8], state[8 * slot +: 8]};
    result.landed  = {result.state[8 * slot + 16], middle[8 * slot + 8]};
    return result;
  endfunction

  typedef struct packed {
    logic [31:0] entered;
    logic [8:5]  landed;
  } upper_walk_t;

  // Entry lanes of slots 4 to 7, and the boundaries 5 to 8 that the walk
  // lands on exactly, from the state at the end of slot 3
  function automatic upper_walk_t walk_upper(logic [65:0] state, logic [8:0] ends, logic [7:0] restarts,
                                             logic [63:0][6:0] codes, logic [3:0][7:0][6:0] pair_codes);
    upper_walk_t result;
    logic [65:0] slot4_entered;
    logic [65:0] slot6_entered;
    pair_walk_t  slot4_walked;
    pair_walk_t  slot6_walked;

    slot4_entered = enter_slot(4, state, ends[4], restarts[4]);
    slot4_walked  = walk_pair(4, slot4_entered, ends, restarts, codes, pair_codes, '0);
    slot6_entered = enter_slot(6, slot4_walked.state, ends[6], restarts[6]);
    slot6_walked  = walk_pair(6, slot6_entered, ends, restarts, codes, pair_codes, '0);

    result.entered = {slot6_walked.entered, slot4_walked.entered};
    result.landed  = {slot6_walked.landed, slot4_walked.landed};
    return result;
  endfunction

  // -------------------------------------------------------------------------
  // Rank 5: header restarts and area ends
  // -------------------------------------------------------------------------

  logic [8:0] beat_start;
  logic [8:1] header_end_next;

  assign beat_start = {1'b0, side[4].index, 6'd0};

  always_comb begin
    for (int boundary = 1; boundary <= 8; boundary++) begin
      header_end_next[boundary] = 1'b0;
      for (int slot = 0; slot < 8; slot++)
        header_end_next[boundary] |= ohdr_start[slot] && ohdr_end[slot] == beat_start + 9'(8 * boundary);
    end
  end

  logic rank5_clk;

  clock_gate u_rank5_gate (
    .clk         (clk),
    .enable      (side[4].valid),
    .test_enable (scan_en),
    .gated_clk   (rank5_clk)
  );

  logic [7:0]           restart_rank5;
  logic [8:1]           header_end_rank5;
  logic [63:0][6:0]     code_rank5;
  logic [3:0][7:0][6:0] pair_code_rank5;
  logic [223:0]         visit_rank5;

  always_ff @(posedge rank5_clk) begin
    restart_rank5    <= ohdr_start;
    header_end_rank5 <= header_end_next;
    code_rank5       <= slot_exit;
    pair_code_rank5  <= pair_exit;
    visit_rank5      <= slot_visit;
  end

  // -------------------------------------------------------------------------
  // Rank 6: slots 0 to 3
  // -------------------------------------------------------------------------

  logic [8:0]   end_low;
  logic [64:32] state_low;
  logic [31:0]  lanes_low;
  logic [4:1]   overrun_low;

  assign end_low = {walk_end_here | header_end_rank5, 1'b0};

  logic [65:0] slot0_entered;
  logic [65:0] slot2_entered;
  pair_walk_t  slot0_walked;
  pair_walk_t  slot2_walked;

  assign slot0_entered = enter_slot(0, walk_entry, 1'b0, restart_rank5[0]);
  assign slot0_walked  = walk_pair(0, slot0_entered, end_low, restart_rank5, code_rank5, pair_code_rank5, visit_rank5);
  assign slot2_entered = enter_slot(2, slot0_walked.state, end_low[2], restart_rank5[2]);
  assign slot2_walked  = walk_pair(2, slot2_entered, end_low, restart_rank5, code_rank5, pair_code_rank5, visit_rank5);

  assign lanes_low   = {slot2_walked.lanes, slot0_walked.lanes};
  assign overrun_low = {slot2_walked.overrun, slot0_walked.overrun};
  assign state_low   = slot2_walked.state[64:32];

  // -------------------------------------------------------------------------
  // Rank 6: slots 4 to 7 by entry lane
  // -------------------------------------------------------------------------

  // The walk through slots 4 to 7 is an OR of the walks from each lane of
  // the state that enters slot 4. Every entry lane is therefore walked here on
  // its own, with a restart taken as an area end, and the restarts are walked
  // once with no entry. A state bit already inside a later slot passes to it
  // while no end or restart cuts the walk. Rank 7 then only selects rows with
  // the one-hot state, which keeps the serial slot walk out of its path.

  logic [8:0]          upper_cut;
  logic [7:4]          upper_through;
  upper_walk_t         upper_fixed;
  upper_walk_t [63:32] upper_from;

  always_comb begin
    logic through;
    upper_cut = end_low | {1'b0, restart_rank5};
    through   = 1'b1;
    for (int slot = 4; slot < 8; slot++) begin
      through             = through && !upper_cut[slot];
      upper_through[slot] = through;
    end

    upper_fixed = walk_upper('0, end_low, restart_rank5, code_rank5, pair_code_rank5);
    for (int source = 32; source < 64; source++)
      upper_from[source] = walk_upper(66'(1) << source, upper_cut, '0, code_rank5, pair_code_rank5);
  end

  logic [39:32][7:0] slot5_entry_next;
  logic [47:32][7:0] slot6_entry_next;
  logic [55:32][7:0] slot7_entry_next;
  logic [39:32]      boundary5_hit_next;
  logic [47:32]      boundary6_hit_next;
  logic [55:32]      boundary7_hit_next;
  logic [63:32]      boundary8_hit_next;

  always_comb begin
    for (int source = 32; source < 40; source++) begin
      slot5_entry_next[source]   = upper_from[source].entered[15:8];
      boundary5_hit_next[source] = upper_from[source].landed[5];
    end
    for (int source = 32; source < 48; source++) begin
      slot6_entry_next[source]   = upper_from[source].entered[23:16];
      boundary6_hit_next[source] = upper_from[source].landed[6];
    end
    for (int source = 32; source < 56; source++) begin
      slot7_entry_next[source]   = upper_from[source].entered[31:24];
      boundary7_hit_next[source] = upper_from[source].landed[7];
    end
    for (int source = 32; source < 64; source++)
      boundary8_hit_next[source] = upper_from[source].landed[8];
  end

  logic rank6_clk;

  clock_gate u_rank6_gate (
    .clk         (clk),
    .enable      (side[5].valid),
    .test_enable (scan_en),
    .gated_clk   (rank6_clk)
  );

  logic [64:32]      state_rank6;
  logic [31:0]       lanes_rank6;
  logic [4:1]        overrun_rank6;
  logic [8:5]        end_rank6;
  logic              slot4_restart_rank6;
  logic [7:4]        through_rank6;
  logic [7:5][7:0]   fixed_entry_rank6;
  logic [8:5]        fixed_hit_rank6;
  logic [39:32][7:0] slot5_entry_rank6;
  logic [47:32][7:0] slot6_entry_rank6;
  logic [55:32][7:0] slot7_entry_rank6;
  logic [39:32]      boundary5_hit_rank6;
  logic [47:32]      boundary6_hit_rank6;
  logic [55:32]      boundary7_hit_rank6;
  logic [63:32]      boundary8_hit_rank6;
  logic [223:112]    visit_rank6;

  always_ff @(posedge rank6_clk) begin
    state_rank6         <= state_low;
    lanes_rank6         <= lanes_low;
    overrun_rank6       <= overrun_low;
    end_rank6           <= end_low[8:5];
    slot4_restart_rank6 <= restart_rank5[4];
    through_rank6       <= upper_through;
    fixed_entry_rank6   <= upper_fixed.entered[31:8];
    fixed_hit_rank6     <= upper_fixed.landed;
    slot5_entry_rank6   <= slot5_entry_next;
    slot6_entry_rank6   <= slot6_entry_next;
    slot7_entry_rank6   <= slot7_entry_next;
    boundary5_hit_rank6 <= boundary5_hit_next;
    boundary6_hit_rank6 <= boundary6_hit_next;
    boundary7_hit_rank6 <= boundary7_hit_next;
    boundary8_hit_rank6 <= boundary8_hit_next;
    visit_rank6         <= visit_rank5[223:112];
  end

  // -------------------------------------------------------------------------
  // Rank 7: slots 4 to 7
  // -------------------------------------------------------------------------

  logic [31:0] entered_high;
  logic [8:5]  hit_high;

  // Entry lanes by slot
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      entered_high[lane]      = through_rank6[4] && state_rank6[32 + lane];
      entered_high[8 + lane]  = fixed_entry_rank6[5][lane] || through_rank6[5] && state_rank6[40 + lane];
      entered_high[16 + lane] = fixed_entry_rank6[6][lane] || through_rank6[6] && state_rank6[48 + lane];
      entered_high[24 + lane] = fixed_entry_rank6[7][lane] || through_rank6[7] && state_rank6[56 + lane];
      for (int source = 32; source < 40; source++)
        entered_high[8 + lane] |= state_rank6[source] && slot5_entry_rank6[source][lane];
      for (int source = 32; source < 48; source++)
        entered_high[16 + lane] |= state_rank6[source] && slot6_entry_rank6[source][lane];
      for (int source = 32; source < 56; source++)
        entered_high[24 + lane] |= state_rank6[source] && slot7_entry_rank6[source][lane];
    end
    entered_high[2] |= slot4_restart_rank6;
  end

  // Exact landings on the area ends
  always_comb begin
    hit_high[5] = fixed_hit_rank6[5] || through_rank6[4] && state_rank6[40];
    hit_high[6] = fixed_hit_rank6[6] || through_rank6[5] && state_rank6[48];
    hit_high[7] = fixed_hit_rank6[7] || through_rank6[6] && state_rank6[56];
    hit_high[8] = fixed_hit_rank6[8] || through_rank6[7] && state_rank6[64];
    for (int source = 32; source < 40; source++)
      hit_high[5] |= state_rank6[source] && boundary5_hit_rank6[source];
    for (int source = 32; source < 48; source++)
      hit_high[6] |= state_rank6[source] && boundary6_hit_rank6[source];
    for (int source = 32; source < 56; source++)
      hit_high[7] |= state_rank6[source] && boundary7_hit_rank6[source];
    for (int source = 32; source < 64; source++)
      hit_high[8] |= state_rank6[source] && boundary8_hit_rank6[source];
  end

  logic [65:0]  state_high;
  logic [223:0] visit_high;
  logic [63:0]  lanes_all;
  logic [8:1]   overrun_all;

  assign state_high = {2'b00, entered_high, 32'd0};
  assign visit_high = {visit_rank6, 112'd0};

  assign lanes_all[39:32] = slot_lanes(4, state_high, visit_high);
  assign lanes_all[47:40] = slot_lanes(5, state_high, visit_high);
  assign lanes_all[55:48] = slot_lanes(6, state_high, visit_high);
  assign lanes_all[63:56] = slot_lanes(7, state_high, visit_high);
  assign lanes_all[31:0]  = lanes_rank6;

  assign overrun_all = {end_rank6 & ~hit_high, overrun_rank6};

  // -------------------------------------------------------------------------
  // Checked options before the head length
  // -------------------------------------------------------------------------

  logic [63:0][7:0] lane_byte;
  logic [63:0]      option_next;
  logic [8:1]       overrun_counted;
  logic             overrun_next;
  logic [8:0]       overrun_position_next;

  assign lane_byte = beat_data[6];

  always_comb begin
    for (int lane = 0; lane < 64; lane++)
      option_next[lane] = lanes_all[lane] && lane_byte[lane][7:1] != '0
                          && 7'(lane) < side[6].limit && !side[6].cfg;
  end

  // An overrun at a header end past L is left out, since the end cause at L
  // comes first.
  always_comb begin
    logic earlier;
    earlier               = 1'b0;
    overrun_position_next = '0;
    for (int boundary = 1; boundary <= 8; boundary++) begin
      overrun_counted[boundary] = overrun_all[boundary] && 7'(8 * boundary) <= side[6].limit && !side[6].cfg;
      if (overrun_counted[boundary] && !earlier)
        overrun_position_next = {1'b0, side[6].index, 6'd0} + 9'(8 * boundary);
      earlier |= overrun_counted[boundary];
    end
    overrun_next = earlier;
  end

  logic rank7_clk;

  clock_gate u_rank7_gate (
    .clk         (clk),
    .enable      (side[6].valid),
    .test_enable (scan_en),
    .gated_clk   (rank7_clk)
  );

  always_ff @(posedge rank7_clk) begin
    option_start     <= option_next;
    overrun_found    <= overrun_next;
    overrun_position <= overrun_position_next;
  end

endmodule
