// ===========================================================================
// verdict_merge.sv   First-cause merge and verdict packing
// ===========================================================================

module verdict_merge
  import brambling_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  beat_side_t [13:0]                 side,
  input  logic                              upper_request,
  input  logic [8:0]                        upper_pos,
  input  logic                              routing_request,
  input  logic [8:0]                        routing_pos,
  input  logic                              chain_cause,
  input  logic [5:0]                        chain_reason,
  input  logic [8:0]                        chain_pos,
  input  logic                              end_cause,
  input  logic [8:0]                        end_pos,
  input  logic [7:0]                        protocol,
  input  logic [7:0]                        offset,
  input  logic [7:0]                        header_map,
  input  logic [OPTS_PER_BEAT-1:0][8:0]     sel_pos,
  input  logic                              limit_valid,
  input  logic [8:0]                        limit_pos,
  input  logic                              overrun_valid,
  input  logic [8:0]                        overrun_pos,
  input  logic [OPTS_PER_BEAT-1:0][1:0]     option_action,
  input  logic [1:0]                        upper_action,
  input  logic [1:0]                        routing_action,
  output logic [31:0]                       verdict
);

  localparam int OPTION_SLOTS = OPTS_PER_BEAT + 1;

  // Later causes, each compared with the options and the overrun
  localparam int LATER_OVERRUN = 0;
  localparam int LATER_CHAIN   = 1;
  localparam int LATER_ROUTING = 2;
  localparam int LATER_UPPER   = 3;
  localparam int LATER_END     = 4;

  typedef struct packed {
    logic       upper;
    logic [8:0] upper_pos;
    logic       routing;
    logic [8:0] routing_pos;
    logic       chain;
    logic [5:0] chain_reason;
    logic [8:0] chain_pos;
    logic       end_found;
    logic [8:0] end_pos;
    logic [7:0] protocol;
    logic [7:0] offset;
    logic [7:0] header_map;
  } chain_info_t;

  typedef struct packed {
    logic       upper;
    logic       routing;
    logic       chain;
    logic [5:0] chain_reason;
    logic       end_found;
    logic       window;
    logic       limit;
    logic       overrun;
    logic [OPTION_SLOTS-1:0][3:0] option_first;
    logic [3:0] overrun_first;
    logic       chain_first;
    logic       routing_first;
    logic [7:0] protocol;
    logic [7:0] offset;
    logic [7:0] header_map;
  } order_info_t;

  // -------------------------------------------------------------------------
  // Ranks 7 to 9: chain results wait for the option selector
  // -------------------------------------------------------------------------

  chain_info_t         chain_now;
  chain_info_t [9:7]   chain_wait;
  logic [9:7]          gated_clk_wait;

  assign chain_now = '{
    upper:        upper_request,
    upper_pos:    upper_pos,
    routing:      routing_request,
    routing_pos:  routing_pos,
    chain:        chain_cause,
    chain_reason: chain_reason,
    chain_pos:    chain_pos,
    end_found:    end_cause,
    end_pos:      end_pos,
    protocol:     protocol,
    offset:       offset,
    header_map:   header_map
  };

  for (genvar rank = 7; rank <= 9; rank++) begin : g_wait
    clock_gate u_gate (
      .clk         (clk),
      .enable      (side[rank-1].valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_wait[rank])
    );
  end

  always_ff @(posedge gated_clk_wait[7]) begin
    chain_wait[7] <= chain_now;
  end

  always_ff @(posedge gated_clk_wait[8]) begin
    chain_wait[8] <= chain_wait[7];
  end

  always_ff @(posedge gated_clk_wait[9]) begin
    chain_wait[9] <= chain_wait[8];
  end

  // -------------------------------------------------------------------------
  // Rank 10: order of the cause positions
  // -------------------------------------------------------------------------

  chain_info_t                       chain9;
  logic [OPTION_SLOTS-1:0][8:0]      option_pos;
  logic [4:0][8:0]                   later_pos;
  order_info_t                       order_d;

  assign chain9 = chain_wait[9];

  // An overrun comes first at an equal position, and no other pair of causes
  // can share one.
  always_comb begin
    option_pos = {limit_pos, sel_pos};

    later_pos[LATER_OVERRUN] = overrun_pos;
    later_pos[LATER_CHAIN]   = chain9.chain_pos;
    later_pos[LATER_ROUTING] = chain9.routing_pos;
    later_pos[LATER_UPPER]   = chain9.upper_pos;
    later_pos[LATER_END]     = chain9.end_pos;

    for (int slot = 0; slot < OPTION_SLOTS; slot++) begin
      for (int later = 0; later < 4; later++) begin
        order_d.option_first[slot][later] = option_pos[slot] < later_pos[later];
      end
    end

    for (int later = 1; later < 5; later++) begin
      order_d.overrun_first[later-1] = overrun_pos <= later_pos[later];
    end

    order_d.chain_first   = chain9.chain_pos < chain9.upper_pos;
    order_d.routing_first = chain9.routing_pos < chain9.upper_pos;
    order_d.upper         = chain9.upper;
    order_d.routing       = chain9.routing;
    order_d.chain         = chain9.chain;
    order_d.chain_reason  = chain9.chain_reason;
    order_d.end_found     = chain9.end_found;
    order_d.window        = chain9.end_pos[8];
    order_d.limit         = limit_valid;
    order_d.overrun       = overrun_valid;
    order_d.protocol      = chain9.protocol;
    order_d.offset        = chain9.offset;
    order_d.header_map    = chain9.header_map;
  end

  logic                gated_clk10;
  logic                gated_clk11;
  order_info_t         order10;
  order_info_t         order11;
  logic                chain_routing10;
  logic                chain_routing11;

  clock_gate u_gate_rank10 (
    .clk         (clk),
    .enable      (side[9].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk10)
  );

  clock_gate u_gate_rank11 (
    .clk         (clk),
    .enable      (side[10].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk11)
  );

  always_ff @(posedge gated_clk10) begin
    order10         <= order_d;
    chain_routing10 <= chain9.chain_pos < chain9.routing_pos;
  end

  always_ff @(posedge gated_clk11) begin
    order11         <= order10;
    chain_routing11 <= chain_routing10;
  end

  // -------------------------------------------------------------------------
  // Rank 12: first cause of the beat and of the head
  // -------------------------------------------------------------------------

  logic [OPTION_SLOTS-1:0]     option_hit;
  logic [OPTION_SLOTS-1:0]     option_head;
  logic [3:0]                  option_before;
  logic                        any_option;
  logic                        overrun_hit;
  logic                        chain_hit;
  logic                        routing_hit;
  logic                        upper_hit;
  logic                        end_hit;
  logic                        win_option;
  logic                        win_overrun;
  logic                        win_chain;
  logic                        win_routing;
  logic                        win_upper;
  logic                        win_end;
  logic                        found;
  logic [1:0]                  beat_action;
  logic [5:0]                  beat_reason;
  logic                        short_head;
  logic                        keep_held;
  logic [1:0]                  head_action;
  logic [5:0]                  head_reason;
  logic [31:0]                 verdict_d;

  logic                        held;
  logic [1:0]                  held_action;
  logic [5:0]                  held_reason;

  always_comb begin
    for (int slot = 0; slot < OPTS_PER_BEAT; slot++) begin
      option_hit[slot] = option_action[slot][1];
    end
    option_hit[OPTS_PER_BEAT] = order11.limit;

    for (int slot = 0; slot < OPTION_SLOTS; slot++) begin
      option_head[slot] = option_hit[slot] & ~|(option_hit & OPTION_SLOTS'((1 << slot) - 1));
    end

    option_before = '0;
    for (int slot = 0; slot < OPTION_SLOTS; slot++) begin
      option_before = option_before | ({4{option_head[slot]}} & order11.option_first[slot]);
    end

    any_option  = |option_hit;
    overrun_hit = order11.overrun;
    chain_hit   = order11.chain;
    routing_hit = order11.routing & routing_action[1];
    upper_hit   = order11.upper & upper_action[1];
    end_hit     = order11.end_found;

    win_option  = any_option
                & (~overrun_hit | option_before[LATER_OVERRUN])
                & (~chain_hit | option_before[LATER_CHAIN])
                & (~routing_hit | option_before[LATER_ROUTING])
                & (~upper_hit | option_before[LATER_UPPER]);

    win_overrun = overrun_hit
                & ~(any_option & option_before[LATER_OVERRUN])
                & (~chain_hit | order11.overrun_first[LATER_CHAIN-1])
                & (~routing_hit | order11.overrun_first[LATER_ROUTING-1])
                & (~upper_hit | order11.overrun_first[LATER_UPPER-1])
                & (~end_hit | order11.overrun_first[LATER_END-1]);

    win_chain   = chain_hit
                & ~(any_option & option_before[LATER_CHAIN])
                & ~(overrun_hit & order11.overrun_first[LATER_CHAIN-1])
                & ~(routing_hit & ~chain_routing11)
                & ~(upper_hit & ~order11.chain_first);

    win_routing = routing_hit
                & ~(any_option & option_before[LATER_ROUTING])
                & ~(overrun_hit & order11.overrun_first[LATER_ROUTING-1])
                & ~(chain_hit & chain_routing11)
                & ~(upper_hit & ~order11.routing_first);

    win_upper   = upper_hit
                & ~(any_option & option_before[LATER_UPPER])
                & ~(overrun_hit & order11.overrun_first[LATER_UPPER-1])
                & ~(chain_hit & order11.chain_first)
                & ~(routing_hit & order11.routing_first);

    // Every other cause lies before the head length
    win_end     = end_hit
                & ~any_option
                & ~(overrun_hit & order11.overrun_first[LATER_END-1])
                & ~chain_hit
                & ~routing_hit
                & ~upper_hit;

    found = win_option | win_overrun | win_chain | win_routing | win_upper | win_end;
  end

  // Action and reason of the winner
  always_comb begin
    beat_action = 2'd0;
    beat_reason = 6'd0;

    if (win_option) begin
      if (option_head[OPTS_PER_BEAT]) begin
        beat_action = 2'd2;
        beat_reason = 6'd9;
      end
      else begin
        for (int slot = 0; slot < OPTS_PER_BEAT; slot++) begin
          if (option_head[slot]) begin
            beat_action = {option_action[slot][0], ~option_action[slot][0]};
          end
        end
        beat_reason = 6'd1;
      end
    end
    else if (win_overrun) begin
      beat_action = 2'd1;
      beat_reason = 6'd4;
    end
    else if (win_chain) begin
      beat_action = (order11.chain_reason == 6'd10) ? 2'd2 : 2'd1;
      beat_reason = order11.chain_reason;
    end
    else if (win_routing) begin
      beat_action = {routing_action[0], ~routing_action[0]};
      beat_reason = 6'd3;
    end
    else if (win_upper) begin
      beat_action = {upper_action[0], ~upper_action[0]};
      beat_reason = 6'd2;
    end
    else if (win_end) begin
      beat_action = order11.window ? 2'd2 : 2'd1;
      beat_reason = order11.window ? 6'd8 : 6'd7;
    end
  end

  // Causes of a later beat never precede those of an earlier beat, so the
  // first beat with a cause holds the head's first cause.
  always_comb begin
    keep_held   = ~side[11].first & held;
    head_action = keep_held ? held_action : beat_action;
    head_reason = keep_held ? held_reason : beat_reason;
    short_head  = side[11].first & side[11].last & (side[11].limit < 7'd40);

    verdict_d = '0;
    if (side[11].valid & side[11].last & ~side[11].cfg) begin
      if (short_head) begin
        verdict_d = {2'd1, 6'd7, 24'd0};
      end
      else begin
        verdict_d = {head_action, head_reason, order11.protocol, order11.offset, order11.header_map};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held        <= 1'b0;
      held_action <= '0;
      held_reason <= '0;
      verdict     <= '0;
    end
    else begin
      verdict <= verdict_d;
      if (side[11].valid) begin
        held        <= keep_held | found;
        held_action <= head_action;
        held_reason <= head_reason;
      end
    end
  end

endmodule
