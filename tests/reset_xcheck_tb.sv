// ===========================================================================
// reset_xcheck_tb.sv   Four-state reset check of head-out
// ===========================================================================

`timescale 1ns/1ps

module reset_xcheck_tb;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;
  logic         in_valid = 1'b0;
  logic         in_start = 1'b0;
  logic         in_end = 1'b0;
  logic [511:0] in_data = '0;
  logic [6:0]   in_count = 7'd0;
  logic [4:0]   in_profile = 5'd0;
  logic [15:0]  in_handle = 16'd0;
  logic         in_config = 1'b0;
  logic         out_valid;
  logic         out_start;
  logic         out_end;
  logic [511:0] out_data;
  logic [6:0]   out_count;
  logic [4:0]   out_profile;
  logic [15:0]  out_handle;
  logic         out_config;
  logic [31:0]  out_verdict;

  brambling dut (
    .clk         (clk),
    .scan_clk    (scan_clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_end      (in_end),
    .in_data     (in_data),
    .in_count    (in_count),
    .in_profile  (in_profile),
    .in_handle   (in_handle),
    .in_config   (in_config),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .out_end     (out_end),
    .out_data    (out_data),
    .out_count   (out_count),
    .out_profile (out_profile),
    .out_handle  (out_handle),
    .out_config  (out_config),
    .out_verdict (out_verdict)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  always #0.42 clk = ~clk;
  always #2.0  scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  localparam int RESET_CYCLES = 5;
  localparam int IDLE_CYCLES  = 24;
  localparam int LATENCY      = 14;
  localparam int TAIL_CYCLES  = 24;

  typedef struct packed {
    logic         valid;
    logic         start;
    logic         last;
    logic [511:0] data;
    logic [6:0]   count;
    logic [4:0]   profile;
    logic [15:0]  handle;
    logic         cfg;
    logic [31:0]  verdict;
  } beat_t;

  // Rising edges are numbered from 1, and cycle k follows edge k. Edge 1
  // samples rst_n low, so the reset register holds the reset from edge 1
  // and every head-out port must read zero from cycle 2 on. A beat on
  // head-in in cycle k is on head-out in cycle k + 14.
  int    edge_number = 0;
  bit    stitched = 0;
  int    errors = 0;
  int    cycles_checked = 0;
  int    beats_seen = 0;
  beat_t sent [int];

  // Write of upper-layer protocol entry 6 (TCP), every profile default
  function automatic beat_t protocol_write();
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.start = 1'b1;
    beat.last = 1'b1;
    beat.cfg = 1'b1;
    beat.count = 7'd64;
    beat.handle = 16'h0c0f;
    beat.data[7:0] = 8'h01;
    beat.data[15:8] = 8'd4;
    beat.data[23:16] = 8'd6;
    return beat;
  endfunction

  // One-beat head of 60 bytes: IPv6 fixed header, then TCP at byte 40
  function automatic beat_t tcp_head();
    beat_t beat;
    beat = '0;
    beat.valid = 1'b1;
    beat.start = 1'b1;
    beat.last = 1'b1;
    beat.count = 7'd60;
    beat.profile = 5'd3;
    beat.handle = 16'h5a17;
    beat.data[7:0] = 8'h60;
    beat.data[39:32] = 8'd20;
    beat.data[55:48] = 8'd6;
    beat.data[63:56] = 8'd64;
    for (int lane = 8; lane < 60; lane++)
      beat.data[8*lane +: 8] = 8'(lane * 37 + 11);
    beat.verdict = {2'd0, 6'd0, 8'd6, 8'd40, 8'd0};
    return beat;
  endfunction

  // Inputs change at the falling edge and are sampled at the next rising edge
  task automatic drive(input beat_t beat, input logic reset_n);
    @(negedge clk);
    rst_n      = reset_n;
    in_valid   = beat.valid;
    in_start   = beat.start;
    in_end     = beat.last;
    in_data    = beat.data;
    in_count   = beat.count;
    in_profile = beat.profile;
    in_handle  = beat.handle;
    in_config  = beat.cfg;
    if (beat.valid)
      sent[edge_number] = beat;
  endtask

  initial begin
    // In the layout scan_out is the QN of a chain's last flop, which may be
    // a data register without reset.
    stitched = $test$plusargs("stitched");

    #0.1;
    if (!$isunknown({out_valid, out_data, out_verdict})) begin
      $display("RESET-XCHECK FAIL: head-out is known before the first edge, so the run did not start from X");
      $error("registers were initialised");
      $finish;
    end

    for (int cycle = 0; cycle < RESET_CYCLES; cycle++)
      drive('0, 1'b0);
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++)
      drive('0, 1'b1);

    drive(protocol_write(), 1'b1);
    drive('0, 1'b1);
    drive(tcp_head(), 1'b1);
    for (int cycle = 0; cycle < LATENCY + TAIL_CYCLES; cycle++)
      drive('0, 1'b1);

    @(negedge clk);
    if (beats_seen != 2)
      error($sformatf("%0d of 2 beats reached head-out", beats_seen));
    if (errors == 0)
      $display("RESET-XCHECK PASS: %0d cycles after reset checked, no unknown or stray head-out bit, %0d beats out",
               cycles_checked, beats_seen);
    else begin
      $display("RESET-XCHECK FAIL: %0d errors", errors);
      $error("reset check failed");
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  function automatic void error(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", edge_number, message);
  endfunction

  function automatic string unknown_ports();
    string names;
    names = "";
    if ($isunknown(out_valid))   names = {names, " out_valid"};
    if ($isunknown(out_start))   names = {names, " out_start"};
    if ($isunknown(out_end))     names = {names, " out_end"};
    if ($isunknown(out_data))    names = {names, " out_data"};
    if ($isunknown(out_count))   names = {names, " out_count"};
    if ($isunknown(out_profile)) names = {names, " out_profile"};
    if ($isunknown(out_handle))  names = {names, " out_handle"};
    if ($isunknown(out_config))  names = {names, " out_config"};
    if ($isunknown(out_verdict)) names = {names, " out_verdict"};
    if ($isunknown(scan_out) && !stitched)
      names = {names, " scan_out"};
    return names;
  endfunction

  always @(posedge clk)
    edge_number <= edge_number + 1;

  // Head-out is read in the middle of the cycle after each edge
  always @(negedge clk) begin
    string unknown;
    beat_t expected;
    if (edge_number >= 2) begin
      cycles_checked++;
      unknown = unknown_ports();
      if (unknown != "")
        error({"unknown after reset:", unknown});

      if (sent.exists(edge_number - LATENCY)) begin
        expected = sent[edge_number - LATENCY];
        beats_seen += out_valid === 1'b1;
        if ({out_valid, out_start, out_end, out_data, out_count, out_profile, out_handle, out_config, out_verdict} !== expected)
          error($sformatf("beat of cycle %0d: valid %b start %b end %b config %b count %0d handle %h verdict %h",
                          edge_number - LATENCY, out_valid, out_start, out_end, out_config, out_count, out_handle,
                          out_verdict));
      end
      else if ({out_valid, out_start, out_end, out_data, out_count, out_profile, out_handle, out_config, out_verdict} !== '0)
        error($sformatf("idle cycle: valid %b start %b end %b config %b count %h verdict %h",
                        out_valid, out_start, out_end, out_config, out_count, out_verdict));
    end
  end

endmodule
