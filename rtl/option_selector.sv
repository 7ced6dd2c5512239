// ===========================================================================
// option_selector.sv   First options of a beat and option limit
// ===========================================================================

module option_selector
  import brambling_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  beat_side_t [8:7]              side,
  input  logic [8:8][511:0]             beat_data,
  input  logic [63:0]                   option_start,
  input  logic                          overrun_found,
  input  logic [8:0]                    overrun_position,
  output logic [OPTS_PER_BEAT-1:0]      sel_valid,
  output logic [OPTS_PER_BEAT-1:0][7:0] sel_type,
  output logic [OPTS_PER_BEAT-1:0][8:0] sel_pos,
  output logic                          limit_valid,
  output logic [8:0]                    limit_pos,
  output logic                          overrun_valid,
  output logic [8:0]                    overrun_pos
);

  // -------------------------------------------------------------------------
  // Option counts
  // -------------------------------------------------------------------------

  // Thermometer count saturating past the limit: bit m set for m or more
  typedef logic [OPTS_PER_BEAT+1:1] count_t;

  function automatic count_t count_sum(count_t low, count_t high);
    count_t sum;
    for (int m = 1; m <= OPTS_PER_BEAT + 1; m++) begin
      sum[m] = low[m] || high[m];
      for (int part = 1; part < m; part++)
        sum[m] |= low[part] && high[m - part];
    end
    return sum;
  endfunction

  function automatic logic [5:0] lane_number(logic [63:0] onehot);
    logic [5:0] number;
    number = '0;
    for (int lane = 0; lane < 64; lane++)
      number |= {6{onehot[lane]}} & 6'(lane);
    return number;
  endfunction

  // -------------------------------------------------------------------------
  // Rank 8: selection by prefix count
  // -------------------------------------------------------------------------

  count_t      single  [64];
  count_t      partial [64];
  count_t      total   [64];
  count_t      earlier [64];
  logic [OPTS_PER_BEAT-1:0][63:0] chosen_next;
  logic [63:0] excess_next;

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      single[lane]    = '0;
      single[lane][1] = option_start[lane];
    end
  end

  // Prefix sums over distances 1, 2 and 4, then 8, 16 and 32
  always_comb begin
    count_t level [64];
    level = single;
    for (int distance = 1; distance < 8; distance = distance * 2)
      for (int lane = 63; lane >= distance; lane--)
        level[lane] = count_sum(level[lane - distance], level[lane]);
    partial = level;
  end

  always_comb begin
    count_t level [64];
    level = partial;
    for (int distance = 8; distance < 64; distance = distance * 2)
      for (int lane = 63; lane >= distance; lane--)
        level[lane] = count_sum(level[lane - distance], level[lane]);
    total = level;
  end

  always_comb begin
    earlier[0] = '0;
    for (int lane = 1; lane < 64; lane++)
      earlier[lane] = total[lane - 1];
  end

  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      chosen_next[0][lane] = option_start[lane] && !earlier[lane][1];
      for (int slot = 1; slot < OPTS_PER_BEAT; slot++)
        chosen_next[slot][lane] = option_start[lane] && earlier[lane][slot] && !earlier[lane][slot + 1];
      excess_next[lane] = option_start[lane] && earlier[lane][OPTS_PER_BEAT] && !earlier[lane][OPTS_PER_BEAT + 1];
    end
  end

  logic rank8_clk;

  clock_gate u_rank8_gate (
    .clk         (clk),
    .enable      (side[7].valid),
    .test_enable (scan_en),
    .gated_clk   (rank8_clk)
  );

  logic [OPTS_PER_BEAT-1:0][63:0] chosen;
  logic [63:0]                    excess;
  logic                           overrun_rank8;
  logic [8:0]                     overrun_position_rank8;

  always_ff @(posedge rank8_clk) begin
    chosen                 <= chosen_next;
    excess                 <= excess_next;
    overrun_rank8          <= overrun_found;
    overrun_position_rank8 <= overrun_position;
  end

  // -------------------------------------------------------------------------
  // Rank 9: option types and positions
  // -------------------------------------------------------------------------

  logic [63:0][7:0]               lane_byte;
  logic [OPTS_PER_BEAT-1:0][7:0]  type_next;
  logic [OPTS_PER_BEAT-1:0][8:0]  position_next;
  logic [OPTS_PER_BEAT-1:0]       valid_next;

  assign lane_byte = beat_data[8];

  always_comb begin
    for (int slot = 0; slot < OPTS_PER_BEAT; slot++) begin
      type_next[slot] = '0;
      for (int lane = 0; lane < 64; lane++)
        type_next[slot] |= {8{chosen[slot][lane]}} & lane_byte[lane];
      position_next[slot] = {1'b0, side[8].index, lane_number(chosen[slot])};
      valid_next[slot]    = side[8].valid && chosen[slot] != '0;
    end
  end

  logic rank9_clk;

  clock_gate u_rank9_gate (
    .clk         (clk),
    .enable      (side[8].valid),
    .test_enable (scan_en),
    .gated_clk   (rank9_clk)
  );

  always_ff @(posedge rank9_clk) begin
    sel_type    <= type_next;
    sel_pos     <= position_next;
    limit_pos   <= {1'b0, side[8].index, lane_number(excess)};
    overrun_pos <= overrun_position_rank8;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sel_valid     <= '0;
      limit_valid   <= 1'b0;
      overrun_valid <= 1'b0;
    end
    else begin
      sel_valid     <= valid_next;
      limit_valid   <= side[8].valid && excess != '0;
      overrun_valid <= side[8].valid && overrun_rank8;
    end
  end

endmodule
