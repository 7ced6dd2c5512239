// ===========================================================================
// option_network.sv   Option byte decoders, slot walks, suffix network
// ===========================================================================

module option_network
  import brambling_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  beat_side_t [3:0]     side,
  input  logic [511:0]         data0,
  output logic [63:0][8:0]     exit_position,
  output logic [63:0]          exit_pending,
  output logic [8:0]           wrap_entry,
  output logic [63:0][6:0]     slot_exit,
  output logic [3:0][7:0][6:0] pair_exit,
  output logic [223:0]         slot_visit
);

  // -------------------------------------------------------------------------
  // Encodings
  // -------------------------------------------------------------------------

  // Walk values are positions relative to the beat's first lane, with bit 9
  // set when the walk waits for a length byte in the next beat. The slot
  // tables hold, for the walk entering lane 8s+k, the later lanes of slot s
  // that it visits (triangular, 28 bits a slot) and its exit code (0 to 63,
  // 64 at the beat end, 65 past it). For an even slot s the pair table holds
  // the code of the first lane at or past slot s+2.

  function automatic int visit_bit(int slot, int entry, int target);
    return slot * 28 + 7 * entry - entry * (entry - 1) / 2 + target - entry - 1;
  endfunction

  function automatic logic [7:0] pick(logic [7:0] select, logic [7:0][7:0] choices);
    logic [7:0] result;
    result = '0;
    for (int m = 0; m < 8; m++)
      result |= {8{select[m]}} & choices[m];
    return result;
  endfunction

  // Follow a walk value into a table when it lands in lanes low to high-1
  function automatic logic [9:0] follow(logic [9:0] here, logic [63:0][9:0] choices, int low, int high);
    logic [9:0] picked;
    logic       hit;
    logic       take;
    picked = '0;
    hit    = 1'b0;
    for (int lane = low; lane < high; lane++) begin
      take    = !here[9] && here[8:0] == 9'(lane);
      hit    |= take;
      picked |= {10{take}} & choices[lane];
    end
    return hit ? picked : here;
  endfunction

  function automatic logic [6:0] exit_code(logic [9:0] value);
    if (value[9] || value[8:0] > 9'd64)
      return 7'd65;
    return value[6:0];
  endfunction

  // -------------------------------------------------------------------------
  // Clock gates
  // -------------------------------------------------------------------------

  logic rank1_clk;
  logic rank2_clk;
  logic rank3_clk;
  logic rank4_clk;

  clock_gate u_rank1_gate (
    .clk         (clk),
    .enable      (side[0].valid),
    .test_enable (scan_en),
    .gated_clk   (rank1_clk)
  );

  clock_gate u_rank2_gate (
    .clk         (clk),
    .enable      (side[1].valid),
    .test_enable (scan_en),
    .gated_clk   (rank2_clk)
  );

  clock_gate u_rank3_gate (
    .clk         (clk),
    .enable      (side[2].valid),
    .test_enable (scan_en),
    .gated_clk   (rank3_clk)
  );

  clock_gate u_rank4_gate (
    .clk         (clk),
    .enable      (side[3].valid),
    .test_enable (scan_en),
    .gated_clk   (rank4_clk)
  );

  // -------------------------------------------------------------------------
  // Rank 1: byte decoders
  // -------------------------------------------------------------------------

  logic [63:0][7:0] lane_byte;
  logic [63:0][7:0] length_byte;
  logic [63:0][8:0] successor_next;
  logic [63:0][7:0] link_next;

  assign lane_byte   = data0;
  assign length_byte = {8'd0, lane_byte[63:1]};

  // Lane 63 gets length 0 here, and its wait for the next beat is kept apart
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      if (lane_byte[lane] == 8'd0)
        successor_next[lane] = 9'(lane + 1);
      else
        successor_next[lane] = 9'(lane + 2) + {1'b0, length_byte[lane]};
    end
  end

  // Successor inside the same slot, one-hot
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      for (int target = 0; target < 8; target++) begin
        if (lane_byte[lane] == 8'd0)
          link_next[lane][target] = target == lane % 8 + 1;
        else
          link_next[lane][target] = target >= lane % 8 + 2 && length_byte[lane] == 8'(target - lane % 8 - 2);
      end
    end
  end

  logic [63:0][8:0] successor;
  logic [223:0]     link;
  logic             tail_waits;
  logic [8:0]       wrap_rank1;

  always_ff @(posedge rank1_clk) begin
    successor  <= successor_next;
    tail_waits <= lane_byte[63] != 8'd0;
    wrap_rank1 <= 9'd1 + {1'b0, lane_byte[0]};
    for (int slot = 0; slot < 8; slot++)
      for (int entry = 0; entry < 7; entry++)
        for (int target = entry + 1; target < 8; target++)
          link[visit_bit(slot, entry, target)] <= link_next[8 * slot + entry][target];
  end

  // -------------------------------------------------------------------------
  // Rank 2: slot walks
  // -------------------------------------------------------------------------

  logic [63:0][9:0] slot_exit_next;
  logic [223:0]     visit_next;

  // Pointer doubling over the eight lanes of each slot
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot_walk
    logic [7:0][9:0] exits;
    logic [27:0]     visits;

    always_comb begin
      logic [7:0][7:0] step;
      logic [7:0][7:0] seen;
      logic [7:0][7:0] step_next;
      logic [7:0][7:0] seen_next;
      logic [7:0]      step_onehot;

      for (int entry = 0; entry < 8; entry++) begin
        step_onehot = '0;
        for (int target = entry + 1; target < 8; target++)
          step_onehot[target] = link[visit_bit(slot, entry, target)];
        seen[entry] = 8'(1 << entry);
        step[entry] = (step_onehot != '0) ? step_onehot : 8'(1 << entry);
      end

      for (int round = 0; round < 3; round++) begin
        for (int entry = 0; entry < 8; entry++) begin
          step_next[entry] = pick(step[entry], step);
          seen_next[entry] = seen[entry] | pick(step[entry], seen);
        end
        step = step_next;
        seen = seen_next;
      end

      for (int entry = 0; entry < 8; entry++) begin
        exits[entry][8:0] = '0;
        for (int last = 0; last < 8; last++)
          exits[entry][8:0] |= {9{step[entry][last]}} & successor[8 * slot + last];
        exits[entry][9] = slot == 7 && step[entry][7] && tail_waits;
      end

      for (int entry = 0; entry < 7; entry++)
        for (int target = entry + 1; target < 8; target++)
          visits[visit_bit(0, entry, target)] = seen[entry][target];
    end

    assign slot_exit_next[8 * slot +: 8] = exits;
    assign visit_next[28 * slot +: 28]   = visits;
  end

  logic [63:0][9:0] slot_exit_rank2;
  logic [223:0]     visit_rank2;
  logic [8:0]       wrap_rank2;

  always_ff @(posedge rank2_clk) begin
    slot_exit_rank2 <= slot_exit_next;
    visit_rank2     <= visit_next;
    wrap_rank2      <= wrap_rank1;
  end

  // -------------------------------------------------------------------------
  // Rank 3: suffix network, slot pairs and quads
  // -------------------------------------------------------------------------

  logic [63:0][9:0]      pair_value;
  logic [63:0][9:0]      quad_value;
  logic [63:0][6:0]      code_next;
  logic [3:0][7:0][6:0]  pair_code_next;

  always_comb begin
    pair_value = slot_exit_rank2;
    for (int lane = 0; lane < 64; lane++)
      if (lane / 8 % 2 == 0)
        pair_value[lane] = follow(slot_exit_rank2[lane], slot_exit_rank2, 8 * (lane / 8 + 1), 8 * (lane / 8 + 2));
  end

  always_comb begin
    quad_value = pair_value;
    for (int lane = 0; lane < 64; lane++)
      if (lane / 8 % 4 < 2)
        quad_value[lane] = follow(pair_value[lane], pair_value, 8 * (lane / 32 * 4 + 2), 8 * (lane / 32 * 4 + 4));
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++)
      code_next[lane] = exit_code(slot_exit_rank2[lane]);
    for (int pair = 0; pair < 4; pair++)
      for (int entry = 0; entry < 8; entry++)
        pair_code_next[pair][entry] = exit_code(pair_value[16 * pair + entry]);
  end

  logic [63:0][9:0]     quad_rank3;
  logic [63:0][6:0]     code_rank3;
  logic [3:0][7:0][6:0] pair_code_rank3;
  logic [223:0]         visit_rank3;
  logic [8:0]           wrap_rank3;

  always_ff @(posedge rank3_clk) begin
    quad_rank3      <= quad_value;
    code_rank3      <= code_next;
    pair_code_rank3 <= pair_code_next;
    visit_rank3     <= visit_rank2;
    wrap_rank3      <= wrap_rank2;
  end

  // -------------------------------------------------------------------------
  // Rank 4: suffix network, whole beat
  // -------------------------------------------------------------------------

  logic [63:0][9:0] beat_exit;

  always_comb begin
    beat_exit = quad_rank3;
    for (int lane = 0; lane < 32; lane++)
      beat_exit[lane] = follow(quad_rank3[lane], quad_rank3, 32, 64);
  end

  // Exits are kept relative to the next beat
  always_ff @(posedge rank4_clk) begin
    for (int lane = 0; lane < 64; lane++) begin
      exit_position[lane] <= beat_exit[lane][8:0] - 9'd64;
      exit_pending[lane]  <= beat_exit[lane][9];
    end
    slot_exit  <= code_rank3;
    pair_exit  <= pair_code_rank3;
    slot_visit <= visit_rank3;
    wrap_entry <= wrap_rank3;
  end

endmodule
