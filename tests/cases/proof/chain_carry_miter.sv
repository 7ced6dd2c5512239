// ===========================================================================
// chain_carry_miter.sv   Chain carry against its mutant, one upstream
// ===========================================================================

// Both designs read the same upstream units and the same free option
// results and table actions, so only their own registers can differ.
// Nothing is checked before the first reset.

module chain_carry_miter
  import brambling_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           in_valid,
  input  logic                           in_start,
  input  logic                           in_end,
  input  logic [LANES*8-1:0]             in_data,
  input  logic [6:0]                     in_count,
  input  logic                           in_config,
  input  logic [OPTS_PER_BEAT-1:0][8:0]  sel_pos,
  input  logic                           limit_valid,
  input  logic [8:0]                     limit_pos,
  input  logic                           overrun_valid,
  input  logic [8:0]                     overrun_pos,
  input  logic [OPTS_PER_BEAT-1:0][1:0]  option_action,
  input  logic [1:0]                     upper_action,
  input  logic [1:0]                     routing_action
);

  logic                     rst;
  beat_side_t [13:0]        side;
  logic [8:1][LANES*8-1:0]  beat_data;
  logic [23:0][7:0]         res_visit;
  logic [23:0][7:0]         res_option;
  logic [23:0][5:0]         res_stop;
  logic [23:0][8:0]         res_exit_pos;
  logic [23:0][7:0]         res_land;
  logic [23:0][5:0]         res_next;

  chain_upstream u_chain_upstream (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_end       (in_end),
    .in_data      (in_data),
    .in_count     (in_count),
    .in_config    (in_config),
    .rst          (rst),
    .side         (side),
    .beat_data    (beat_data),
    .res_visit    (res_visit),
    .res_option   (res_option),
    .res_stop     (res_stop),
    .res_exit_pos (res_exit_pos),
    .res_land     (res_land),
    .res_next     (res_next)
  );

  logic [7:0]      ohdr_start_design;
  logic [7:0][8:0] ohdr_end_read_design;
  logic [7:0]      upper_address_design;
  logic [7:0]      routing_address_design;
  logic [31:0]     verdict_design;

  chain_verdict u_design (
    .clk             (clk),
    .rst             (rst),
    .side            (side),
    .beat_data       (beat_data),
    .res_visit       (res_visit),
    .res_option      (res_option),
    .res_stop        (res_stop),
    .res_exit_pos    (res_exit_pos),
    .res_land        (res_land),
    .res_next        (res_next),
    .sel_pos         (sel_pos),
    .limit_valid     (limit_valid),
    .limit_pos       (limit_pos),
    .overrun_valid   (overrun_valid),
    .overrun_pos     (overrun_pos),
    .option_action   (option_action),
    .upper_action    (upper_action),
    .routing_action  (routing_action),
    .ohdr_start      (ohdr_start_design),
    .ohdr_end_read   (ohdr_end_read_design),
    .upper_address   (upper_address_design),
    .routing_address (routing_address_design),
    .verdict         (verdict_design)
  );

  logic [7:0]      ohdr_start_mutant;
  logic [7:0][8:0] ohdr_end_read_mutant;
  logic [7:0]      upper_address_mutant;
  logic [7:0]      routing_address_mutant;
  logic [31:0]     verdict_mutant;

  chain_verdict_mutant u_mutant (
    .clk             (clk),
    .rst             (rst),
    .side            (side),
    .beat_data       (beat_data),
    .res_visit       (res_visit),
    .res_option      (res_option),
    .res_stop        (res_stop),
    .res_exit_pos    (res_exit_pos),
    .res_land        (res_land),
    .res_next        (res_next),
    .sel_pos         (sel_pos),
    .limit_valid     (limit_valid),
    .limit_pos       (limit_pos),
    .overrun_valid   (overrun_valid),
    .overrun_pos     (overrun_pos),
    .option_action   (option_action),
    .upper_action    (upper_action),
    .routing_action  (routing_action),
    .ohdr_start      (ohdr_start_mutant),
    .ohdr_end_read   (ohdr_end_read_mutant),
    .upper_address   (upper_address_mutant),
    .routing_address (routing_address_mutant),
    .verdict         (verdict_mutant)
  );

  // Equal outputs from the first reset on
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (verdict_design == verdict_mutant);
      assert (upper_address_design == upper_address_mutant);
      assert (routing_address_design == routing_address_mutant);
      assert (ohdr_start_design == ohdr_start_mutant);
      assert (ohdr_end_read_design == ohdr_end_read_mutant);
    end
  end

endmodule
