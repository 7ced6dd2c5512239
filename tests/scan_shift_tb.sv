// ===========================================================================
// scan_shift_tb.sv   Shift test of the 16 scan chains
// ===========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS  = 16;
  localparam int PATTERN = 128;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         scan_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [15:0]  scan_in = 16'd0;
  logic [15:0]  scan_out;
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
    .in_valid    (1'b0),
    .in_start    (1'b0),
    .in_end      (1'b0),
    .in_data     (512'd0),
    .in_count    (7'd0),
    .in_profile  (5'd0),
    .in_handle   (16'd0),
    .in_config   (1'b0),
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

  // Shift mode: scan_clk at 250 MHz, the core clock held low
  always #2.0 scan_clk = ~scan_clk;

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // A walking zero, a walking one, two alternations and a random word of
  // the chain's own, shifted in from bit 0
  logic [PATTERN-1:0] pattern [CHAINS];

  function automatic logic shifted_in(input int chain, input int bit_index);
    if (bit_index < 0 || bit_index >= PATTERN)
      return 1'b0;
    return pattern[chain][bit_index];
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  int   flops = 0;
  int   flush_limit;
  int   length [CHAINS];
  int   mismatches [CHAINS];
  int   first_mismatch [CHAINS];
  int   total;
  bit   failed;

  function automatic int shortest();
    shortest = length[0];
    for (int chain = 1; chain < CHAINS; chain++)
      shortest = length[chain] < shortest ? length[chain] : shortest;
  endfunction

  function automatic int longest();
    longest = length[0];
    for (int chain = 1; chain < CHAINS; chain++)
      longest = length[chain] > longest ? length[chain] : longest;
  endfunction

  initial begin
    if (!$value$plusargs("flops=%d", flops) || flops < CHAINS) begin
      $display("SCAN-SHIFT FAIL: no scan flop count given (+flops=N)");
      $error("no flop count");
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = {$urandom(), $urandom(), 16'h3333, 16'h5555, 16'h0001, 16'hfffe};
      length[chain] = -1;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Flush with zeros. A chain's output turns known exactly when the front
    // of known values has passed every one of its flops, so the edge count
    // at that point is its length.
    flush_limit = flops + 2;
    for (int edge_count = 1; edge_count <= flush_limit; edge_count++) begin
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] < 0 && !$isunknown(scan_out[chain]))
          length[chain] = edge_count;
      if (shortest() > 0)
        break;
    end

    // Pattern, then zeros until the last bit has left the longest chain
    for (int edge_count = 1; edge_count <= longest() + PATTERN; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = shifted_in(chain, edge_count - 1);
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0)
          continue;
        if (scan_out[chain] !== (shifted_in(chain, edge_count - length[chain]) ^ length[chain][0])) begin
          mismatches[chain]++;
          if (first_mismatch[chain] < 0)
            first_mismatch[chain] = edge_count;
        end
      end
    end

    // Report
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("chain %2d  no known output after %0d shifts  FAIL", chain, flush_limit);
        failed = 1;
        continue;
      end
      total += length[chain];
      if (mismatches[chain] == 0) begin
        $display("chain %2d  length %5d  %s  %0d bits compared  PASS", chain, length[chain],
                 length[chain][0] ? "inverting" : "true     ", length[chain] + PATTERN);
      end
      else begin
        $display("chain %2d  known after %0d shifts, %0d bits wrong, first at shift %0d  FAIL", chain, length[chain],
                 mismatches[chain], first_mismatch[chain]);
        failed = 1;
      end
    end
    if (total != flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failed = 1;
    end

    if (failed) begin
      $display("SCAN-SHIFT FAIL");
      $error("scan shift check failed");
    end
    else
      $display("SCAN-SHIFT PASS: %0d chains, %0d flops, shortest %0d, longest %0d", CHAINS, total,
               shortest(), longest());
    $finish;
  end

endmodule
