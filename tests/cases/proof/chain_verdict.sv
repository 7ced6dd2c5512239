// ===========================================================================
// chain_verdict.sv   Chain carry and verdict merge, for the carry proof
// ===========================================================================

// The option results and the table actions are inputs, which the proof
// leaves free and the same for both designs. That holds in the top as long
// as both designs read the tables at the same addresses, so the addresses
// are outputs: the protocol and routing types while their reads are on,
// and the end of an options header while its start bit is set.

module chain_verdict
  import brambling_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  beat_side_t [13:0]              side,
  input  logic [8:1][LANES*8-1:0]        beat_data,
  input  logic [23:0][7:0]               res_visit,
  input  logic [23:0][7:0]               res_option,
  input  logic [23:0][5:0]               res_stop,
  input  logic [23:0][8:0]               res_exit_pos,
  input  logic [23:0][7:0]               res_land,
  input  logic [23:0][5:0]               res_next,
  input  logic [OPTS_PER_BEAT-1:0][8:0]  sel_pos,
  input  logic                           limit_valid,
  input  logic [8:0]                     limit_pos,
  input  logic                           overrun_valid,
  input  logic [8:0]                     overrun_pos,
  input  logic [OPTS_PER_BEAT-1:0][1:0]  option_action,
  input  logic [1:0]                     upper_action,
  input  logic [1:0]                     routing_action,
  output logic [7:0]                     ohdr_start,
  output logic [7:0][8:0]                ohdr_end_read,
  output logic [7:0]                     upper_address,
  output logic [7:0]                     routing_address,
  output logic [31:0]                    verdict
);

  logic [7:0][8:0] ohdr_end;
  logic            upper_request;
  logic [7:0]      upper_type;
  logic [8:0]      upper_pos;
  logic            routing_request;
  logic [7:0]      routing_type;
  logic [8:0]      routing_pos;
  logic            chain_cause;
  logic [5:0]      chain_reason;
  logic [8:0]      chain_pos;
  logic            end_cause;
  logic [8:0]      end_pos;
  logic [7:0]      protocol;
  logic [7:0]      offset;
  logic [7:0]      header_map;

  chain_carry u_chain_carry (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .side            (side),
    .beat_data       (beat_data),
    .res_visit       (res_visit),
    .res_option      (res_option),
    .res_stop        (res_stop),
    .res_exit_pos    (res_exit_pos),
    .res_land        (res_land),
    .res_next        (res_next),
    .ohdr_start      (ohdr_start),
    .ohdr_end        (ohdr_end),
    .upper_request   (upper_request),
    .upper_type      (upper_type),
    .upper_pos       (upper_pos),
    .routing_request (routing_request),
    .routing_type    (routing_type),
    .routing_pos     (routing_pos),
    .chain_cause     (chain_cause),
    .chain_reason    (chain_reason),
    .chain_pos       (chain_pos),
    .end_cause       (end_cause),
    .end_pos         (end_pos),
    .protocol        (protocol),
    .offset          (offset),
    .header_map      (header_map)
  );

  verdict_merge u_verdict_merge (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (1'b0),
    .side            (side),
    .upper_request   (upper_request),
    .upper_pos       (upper_pos),
    .routing_request (routing_request),
    .routing_pos     (routing_pos),
    .chain_cause     (chain_cause),
    .chain_reason    (chain_reason),
    .chain_pos       (chain_pos),
    .end_cause       (end_cause),
    .end_pos         (end_pos),
    .protocol        (protocol),
    .offset          (offset),
    .header_map      (header_map),
    .sel_pos         (sel_pos),
    .limit_valid     (limit_valid),
    .limit_pos       (limit_pos),
    .overrun_valid   (overrun_valid),
    .overrun_pos     (overrun_pos),
    .option_action   (option_action),
    .upper_action    (upper_action),
    .routing_action  (routing_action),
    .verdict         (verdict)
  );

  // Table addresses while read
  assign upper_address   = (side[6].valid & upper_request) ? upper_type : 8'd0;
  assign routing_address = (side[6].valid & routing_request) ? routing_type : 8'd0;

  for (genvar slot = 0; slot < 8; slot++) begin : g_ohdr_end
    assign ohdr_end_read[slot] = ohdr_start[slot] ? ohdr_end[slot] : 9'd0;
  end

endmodule
