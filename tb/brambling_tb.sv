// ===========================================================================
// brambling_tb.sv   Self-checking top-level testbench
// ===========================================================================

`timescale 1ns/1ps

module brambling_tb;

  import brambling_model::*;
  import brambling_runs::*;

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

  localparam real SCAN_PERIOD_NS = 4.0;

  real  period_ns = 0.84;
  logic scan_run = 1'b0;
  wire  bench_clk = scan_run ? scan_clk : clk;

  // clk stands still in the scan clock run
  initial begin
    period_ns = 0.84;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!scan_run)
        clk = ~clk;
    end
  end

  initial begin
    forever #(SCAN_PERIOD_NS / 2.0) scan_clk = ~scan_clk;
  end

  // The chains only shift with scan_en high, so random scan data must not reach the beat.
  always @(posedge scan_clk)
    scan_in <= 16'($urandom);

  // ---------------------------------------------------------------------------
  // Stimulus and expected head-out
  // ---------------------------------------------------------------------------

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
  } head_out_t;

  typedef struct packed {
    logic [2047:0] bytes;
    logic [8:0]    length;
    logic [4:0]    profile;
  } head_record_t;

  localparam int MAX_ERRORS = 10;

  run_builder    runs;
  head_out_t     expected [int];
  int            errors = 0;
  string         test_name = "";
  int unsigned   seed = 0;

  // ---------------------------------------------------------------------------
  // Failure report and run end
  // ---------------------------------------------------------------------------

  int           edge_number = 0;
  int           heads_checked = 0;
  int           beats_checked = 0;
  int           configs_checked = 0;
  int           reason_count [64];
  int           window_first = -1;
  int           window_last = -1;
  int           window_beats = 0;
  int           window_heads = 0;
  int           worst_latency = 0;

  function automatic void fail(input string message);
    errors = errors + 1;
    $display("ERROR edge %0d: %s", edge_number, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void finish_run();
    real window_ns;
    $display("SUMMARY %s: %0d edges, %0d beats, %0d heads with a verdict, %0d configuration packets",
             test_name, edge_number, beats_checked, heads_checked, configs_checked);
    for (int reason = 0; reason < 64; reason++)
      if (reason_count[reason] != 0)
        $display("SUMMARY reason %0d: %0d heads", reason, reason_count[reason]);
    $display("FIGURE cycles %0d", edge_number);
    if (runs.report_figures) begin
      if (window_beats < 2 || window_heads < 1) begin
        fail("the workload window holds no traffic, so no rate can be measured");
      end else begin
        window_ns = real'(window_last - window_first + 1) * period_ns;
        $display("FIGURE head_rate_mpps %0.2f", real'(window_heads) * 1000.0 / window_ns);
        $display("FIGURE beat_rate_gbps %0.2f", real'(window_beats) * 512.0 / window_ns);
        $display("FIGURE verdict_latency_cycles %0d", worst_latency);
        $display("FIGURE window_start_ns %0.3f", real'(window_first) * period_ns);
        $display("FIGURE window_end_ns %0.3f", real'(window_last + 1) * period_ns);
      end
    end
    if (errors == 0 && beats_checked == 0)
      fail("no beat reached head-out");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in %s", errors, test_name);
    $finish;
  endfunction

  // ---------------------------------------------------------------------------
  // Driver
  // ---------------------------------------------------------------------------

  function automatic void drive_next();
    stimulus_t item;
    item = '0;
    item.rst_n = 1'b1;
    if (runs != null && runs.stimulus.size() > 0)
      item = runs.stimulus.pop_front();
    rst_n      = item.rst_n;
    in_valid   = item.valid;
    in_start   = item.start;
    in_end     = item.last;
    in_config  = item.cfg;
    in_count   = item.count;
    in_profile = item.profile;
    in_handle  = item.handle;
    in_data    = item.data;
  endfunction

  // Inputs change at the falling edge and are sampled at the next rising edge.
  always @(negedge clk)
    drive_next();

  // On scan_clk the inputs change a quarter period after the rising edge and
  // head-out is sampled a quarter period before the next one. The two times
  // lie in different halves of the period, so a block clocked on the falling
  // edge shows every beat one sample early.
  always @(posedge scan_clk) begin
    if (scan_run) begin
      #(SCAN_PERIOD_NS / 4.0);
      drive_next();
    end
  end

  // ---------------------------------------------------------------------------
  // Scoreboard, head-in side
  // ---------------------------------------------------------------------------

  policy_table_t option_table;
  policy_table_t protocol_table;
  policy_table_t routing_table;
  logic [767:0]  entry_loaded = '0;

  // Head-out is judged from the edge after the one that first samples rst_n low.
  logic          judging = 1'b0;
  logic          rst_n_last = 1'b0;
  int            first_reset_edge = 0;
  int            last_write_edge = -100;
  logic          head_open = 1'b0;
  head_bytes_t   head_bytes;
  int            head_beats = 0;
  int            head_length = 0;
  logic [4:0]    head_profile = 5'd0;
  int            head_in_cycle [int];
  head_record_t  head_record [int];

  function automatic void accept_beat();
    head_out_t beat;

    if (in_start) begin
      head_open    = 1'b1;
      head_beats   = 0;
      head_length  = 0;
      head_profile = in_profile;
    end else if (!head_open) begin
      return;
    end

    if (head_beats >= 4)
      fail("bench sequence error: a head of more than 4 beats");
    if (!in_end && in_count != 7'd64)
      fail("bench sequence error: a beat before the last with a count other than 64");
    if (in_count == 7'd0 || in_count > 7'd64)
      fail("bench sequence error: a count outside 1 to 64");
    for (int lane = 0; lane < 64; lane++)
      head_bytes[64 * (head_beats % 4) + lane] = in_data[8 * lane +: 8];
    head_beats  = head_beats + 1;
    head_length = head_length + int'(in_count);

    beat         = '0;
    beat.valid   = 1'b1;
    beat.start   = in_start;
    beat.last    = in_end;
    beat.data    = in_data;
    beat.count   = in_count;
    beat.profile = in_profile;
    beat.handle  = in_handle;
    beat.cfg     = in_config;

    if (in_end) begin
      head_open = 1'b0;
      if (in_start && in_config) begin
        beat.data = config_response(in_data, option_table, protocol_table, routing_table);
        if (config_write(in_data))
          apply_write(config_table(in_data), config_index(in_data), config_entry(in_data));
      end else begin
        if (!(&entry_loaded))
          fail("bench sequence error: a head before every table entry was written");
        beat.verdict = head_verdict(head_bytes, head_length, head_profile, option_table, protocol_table, routing_table);
        head_in_cycle[int'(in_handle)] = edge_number - 1;
        for (int at = 0; at < WINDOW; at++)
          head_record[int'(in_handle)].bytes[8 * at +: 8] = head_bytes[at];
        head_record[int'(in_handle)].length  = 9'(head_length);
        head_record[int'(in_handle)].profile = head_profile;
      end
    end

    expected[edge_number + LATENCY - 1] = beat;
  endfunction

  function automatic void apply_write(input logic [7:0] table_number, input logic [7:0] index,
                                      input logic [63:0] entry);
    last_write_edge = edge_number;
    case (table_number)
      8'd0, 8'd1, 8'd2, 8'd3: begin
        option_table[index]             = entry;
        entry_loaded[int'(index)]       = 1'b1;
      end
      8'd4: begin
        protocol_table[index]           = entry;
        entry_loaded[256 + int'(index)] = 1'b1;
      end
      8'd5: begin
        routing_table[index]            = entry;
        entry_loaded[512 + int'(index)] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  always @(posedge bench_clk) begin
    edge_number = edge_number + 1;

    if (!rst_n) begin
      if (first_reset_edge == 0)
        first_reset_edge = edge_number;
      // The outcome of a write still in flight at a reset is not specified, so the runs avoid it.
      if (rst_n_last && edge_number - last_write_edge < LATENCY)
        fail("bench sequence error: a configuration write in flight at a reset");
      for (int due = edge_number + 1; due < edge_number + LATENCY; due++)
        expected.delete(due);
      head_open = 1'b0;
    end else if (!rst_n_last) begin
      head_open = 1'b0;
    end else if (in_valid) begin
      accept_beat();
    end

    rst_n_last = rst_n;
    judging    = first_reset_edge != 0 && edge_number > first_reset_edge;
  end

  // ---------------------------------------------------------------------------
  // Scoreboard, head-out side
  // ---------------------------------------------------------------------------

  function automatic string show_head(input int handle);
    string text;
    if (!head_record.exists(handle))
      return "  head not recorded";
    text = $sformatf("  L %0d profile %0d bytes", head_record[handle].length, head_record[handle].profile);
    for (int at = 0; at < int'(head_record[handle].length); at++) begin
      if (at % 32 == 0)
        text = {text, "\n   "};
      text = {text, $sformatf(" %02h", head_record[handle].bytes[8 * at +: 8])};
    end
    return text;
  endfunction

  function automatic string show_beat(input head_out_t beat);
    return $sformatf("valid %0d start %0d end %0d cfg %0d count %0d profile %0d handle %04h verdict %08h data %0h",
                     beat.valid, beat.start, beat.last, beat.cfg, beat.count, beat.profile, beat.handle,
                     beat.verdict, beat.data);
  endfunction

  function automatic void check_head_out();
    head_out_t seen;
    head_out_t want;
    head_out_t seen_rest;
    head_out_t want_rest;

    if (judging) begin
      seen = {out_valid, out_start, out_end, out_data, out_count, out_profile, out_handle, out_config, out_verdict};
      want = '0;
      if (expected.exists(edge_number)) begin
        want = expected[edge_number];
        expected.delete(edge_number);
      end

      if (seen !== want) begin
        want_rest = want;
        seen_rest = seen;
        want_rest.verdict = 32'd0;
        seen_rest.verdict = 32'd0;
        if (want.valid && want_rest === seen_rest)
          fail($sformatf("verdict of handle %04h: expected %08h, seen %08h\n%s", want.handle, want.verdict,
                         seen.verdict, show_head(int'(want.handle))));
        else
          fail($sformatf("head-out mismatch\n  expected %s\n  seen     %s", show_beat(want), show_beat(seen)));
      end
      if (want.valid && want.last)
        head_record.delete(int'(want.handle));

      if (want.valid) begin
        beats_checked = beats_checked + 1;
        if (want.cfg && want.start && want.last)
          configs_checked = configs_checked + 1;
        else if (want.last) begin
          heads_checked = heads_checked + 1;
          reason_count[want.verdict[29:24]] = reason_count[want.verdict[29:24]] + 1;
        end
      end

      // Workload figures, taken at the pins
      if (out_valid && !out_config) begin
        if (window_first < 0)
          window_first = edge_number;
        window_last  = edge_number;
        window_beats = window_beats + 1;
        if (out_end) begin
          window_heads = window_heads + 1;
          if (head_in_cycle.exists(int'(out_handle))) begin
            if (edge_number - head_in_cycle[int'(out_handle)] > worst_latency)
              worst_latency = edge_number - head_in_cycle[int'(out_handle)];
            head_in_cycle.delete(int'(out_handle));
          end
        end
      end
    end
  endfunction

  always @(negedge clk)
    check_head_out();

  always @(posedge scan_clk) begin
    if (scan_run) begin
      #(3.0 * SCAN_PERIOD_NS / 4.0);
      check_head_out();
    end
  end

  // ---------------------------------------------------------------------------
  // Port assertions
  // ---------------------------------------------------------------------------

  function automatic logic verdict_consistent(input logic [31:0] verdict);
    logic [1:0] action;
    logic [5:0] reason;
    action = verdict[31:30];
    reason = verdict[29:24];
    case (action)
      ACTION_FORWARD: return reason == 6'd0;
      ACTION_DROP:    return reason inside {[6'd1:6'd7]};
      ACTION_TRAP:    return reason inside {6'd1, 6'd2, 6'd3, 6'd8, 6'd9, 6'd10};
      default:        return 1'b0;
    endcase
  endfunction

  verdict_only_on_end: assert property (@(negedge clk) disable iff (!judging)
      out_verdict != 32'd0 |-> out_valid && out_end)
    else fail("out_verdict is non-zero on a beat without out_end");

  config_verdict_zero: assert property (@(negedge clk) disable iff (!judging)
      out_valid && out_config && out_start && out_end |-> out_verdict == 32'd0)
    else fail("a configuration packet carries a verdict");

  idle_ports_zero: assert property (@(negedge clk) disable iff (!judging)
      !out_valid |-> {out_start, out_end, out_data, out_count, out_profile, out_handle, out_config, out_verdict} == '0)
    else fail("head-out is not zero with out_valid low");

  count_in_range: assert property (@(negedge clk) disable iff (!judging)
      out_valid |-> out_count >= 7'd1 && out_count <= 7'd64)
    else fail("out_count outside 1 to 64");

  verdict_fields: assert property (@(negedge clk) disable iff (!judging)
      out_valid && out_end && !(out_config && out_start) |->
        verdict_consistent(out_verdict) && out_verdict[10:8] == 3'd0 &&
        (out_verdict[15:8] == 8'd0 || out_verdict[15:8] >= 8'd40))
    else fail($sformatf("verdict %08h has an impossible action, reason or offset", out_verdict));

  ports_known: assert property (@(negedge clk) disable iff (!judging)
      !$isunknown({out_valid, out_start, out_end, out_data, out_count, out_profile, out_handle, out_config,
                   out_verdict}))
    else fail("head-out holds unknown bits");

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  int watchdog_edges = 0;

  initial begin
    errors = 0;
    foreach (reason_count[reason])
      reason_count[reason] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    // The stimulus follows +seed alone, so netlist runs replay the RTL's.
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    runs = new();
    if (!runs.build(test_name)) begin
      $display("BENCH FAIL: unknown test '%s'", test_name);
      $finish;
    end
    errors = runs.errors;

    // Both clocks are low here, so the select may change.
    scan_run  = runs.scan_clock;
    scan_mode = runs.scan_clock;

    watchdog_edges = runs.stimulus.size() + 50;
    $display("RUN %s seed %0d: %0d cycles of stimulus", test_name, seed, runs.stimulus.size());
    if (scan_run)
      $display("RUN %s: clk held low, block on scan_clk with a period of %0.3f ns", test_name, SCAN_PERIOD_NS);
    while (runs.stimulus.size() != 0)
      @(posedge bench_clk);
    repeat (4) @(posedge bench_clk);
    if (expected.num() != 0)
      fail($sformatf("%0d expected beats never came due", expected.num()));
    finish_run();
  end

  // Watchdog
  always @(posedge bench_clk) begin
    if (watchdog_edges != 0 && edge_number > watchdog_edges) begin
      $display("BENCH FAIL: watchdog, the run did not end after %0d edges", edge_number);
      $finish;
    end
  end

endmodule
