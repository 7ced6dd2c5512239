// ===========================================================================
// option_code_patch.sv   ECO logic on the base netlist's registers
// ===========================================================================

// The base layout's flip-flops have only an inverted output, so every
// register is read here from its QN net (names ending in _n). Inputs
// ending in _d are the nets that drive a register's D pin in the base
// netlist, and each output ending in _d replaces such a net on that pin.

module option_code_patch (
  // Rank 9 and 10, type bits and multicast flag
  input  logic [7:0]  sel_type_n,
  input  logic [7:0]  destination_n,
  input  logic        first8_n,
  input  logic        multicast9_n,
  input  logic        multicast10_n,
  output logic [7:0]  type_code10_d,
  output logic        multicast9_d,
  output logic        multicast10_d,
  output logic        option_multicast_d,

  // Rank 11, capture beside the tables
  input  logic [3:0]  read_n,
  input  logic [7:0]  type_code10_n,
  input  logic [7:0]  action_d,
  output logic [7:0]  action_new_d,
  output logic [7:0]  option_code_d,

  // Rank 12, reason of the first cause
  input  logic        rst_n,
  input  logic [3:0]  hit_n,
  input  logic [15:0] option_first_n,
  input  logic        overrun_n,
  input  logic        chain_n,
  input  logic        routing_n,
  input  logic        upper_n,
  input  logic        routing_action_n,
  input  logic        upper_action_n,
  input  logic [7:0]  option_code_n,
  input  logic        option_multicast_n,
  input  logic        valid11_n,
  input  logic        first11_n,
  input  logic        last11_n,
  input  logic        cfg11_n,
  input  logic [3:0]  limit11_n,
  input  logic        held_n,
  input  logic [3:0]  held_reason_d,
  input  logic [3:0]  verdict_reason_d,
  output logic [3:0]  held_reason_new_d,
  output logic [3:0]  verdict_reason_new_d
);

  // -------------------------------------------------------------------------
  // Ranks 9 and 10
  // -------------------------------------------------------------------------

  assign type_code10_d      = ~sel_type_n;
  assign multicast9_d       = first8_n ? ~multicast9_n : (destination_n == 8'h00);
  assign multicast10_d      = ~multicast9_n;
  assign option_multicast_d = ~multicast10_n;

  // -------------------------------------------------------------------------
  // Rank 11
  // -------------------------------------------------------------------------

  // The base D of an option action is the entry's action, or zero when no
  // lookup was read, so a default entry is the only case with both bits
  // low. Each new D is the base D with one gate after it.
  logic [3:0][1:0] code;
  logic [3:0]      coded_read;
  logic [3:0]      code_trap;

  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      code[slot]       = ~type_code10_n[2*slot +: 2];
      coded_read[slot] = ~read_n[slot] & (code[slot] != 2'd0);
      code_trap[slot]  = code[slot][1] & ~(code[slot][0] & ~multicast10_n);

      action_new_d[2*slot + 1] = action_d[2*slot + 1] | (~action_d[2*slot] & coded_read[slot]);
      action_new_d[2*slot]     = action_d[2*slot] | (~action_d[2*slot + 1] & coded_read[slot] & code_trap[slot]);

      option_code_d[2*slot +: 2] = {2{~read_n[slot] & (action_d[2*slot +: 2] == 2'd0)}} & code[slot];
    end
  end

  // -------------------------------------------------------------------------
  // Rank 12
  // -------------------------------------------------------------------------

  // A looked-up option wins when it comes before every other cause of the
  // beat, as in the merge of the base netlist, which is not changed.
  logic [3:0]      hit;
  logic [3:0]      head;
  logic [3:0]      first_of;
  logic            slot_wins;
  logic            coded;
  logic [3:0]      reason;
  logic            keep_held;
  logic            short_head;
  logic            held_set;
  logic            verdict_set;

  always_comb begin
    hit = ~hit_n;
    for (int slot = 0; slot < 4; slot++) begin
      head[slot] = hit[slot] & ~|(hit & 4'((1 << slot) - 1));
    end

    first_of = '0;
    for (int slot = 0; slot < 4; slot++) begin
      first_of = first_of | ({4{head[slot]}} & ~option_first_n[4*slot +: 4]);
    end

    slot_wins = |hit
              & (overrun_n | first_of[0])
              & (chain_n | first_of[1])
              & (routing_n | routing_action_n | first_of[2])
              & (upper_n | upper_action_n | first_of[3]);

    coded  = 1'b0;
    reason = 4'd0;
    for (int slot = 0; slot < 4; slot++) begin
      if (head[slot]) begin
        coded = ~&option_code_n[2*slot +: 2];
        case (~option_code_n[2*slot +: 2])
          2'd1:    reason = 4'd11;
          2'd2:    reason = 4'd12;
          2'd3:    reason = option_multicast_n ? 4'd13 : 4'd14;
          default: reason = 4'd1;
        endcase
      end
    end

    // Where the conditions below hold, the base logic gives reason 1 on
    // both D inputs, so only reason bits 3 to 0 change, each by one gate
    // after the base D. The conditions come from registers alone. A head
    // is short below 40 bytes, for which limit bits 6 to 3 suffice.
    keep_held   = first11_n & ~held_n;
    short_head  = ~first11_n & ~last11_n & (~limit11_n < 4'd5);
    held_set    = rst_n & ~valid11_n & ~keep_held & slot_wins & coded;
    verdict_set = held_set & ~last11_n & cfg11_n & ~short_head;

    held_reason_new_d    = held_set ? reason : held_reason_d;
    verdict_reason_new_d = verdict_set ? reason : verdict_reason_d;
  end

endmodule
