// ===========================================================================
// config_decoder.sv   Configuration command decode and read reply
// ===========================================================================

module config_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        command_beat,
  input  logic        write_bit,
  input  logic [7:0]  table_number,
  input  logic [7:0]  entry_index,
  input  logic [63:0] entry_data,

  output logic        cfg_write,
  output logic        cfg_read,
  output logic [2:0]  cfg_table,
  output logic [7:0]  cfg_index,
  output logic [63:0] cfg_data,

  input  logic [63:0] cfg_rdata,
  output logic        reply_read,
  output logic [63:0] reply_data
);

  // ------------------------------------------------------------------------
  // Command decode, rank 9
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_write <= 1'b0;
      cfg_read  <= 1'b0;
    end
    else begin
      cfg_write <= command_beat & write_bit;
      cfg_read  <= command_beat & ~write_bit;
    end
  end

  logic command_clk;

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_beat),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // Table numbers above 5 fold to 7, which names no table, so that a large
  // number never aliases onto a real table through its low bits.
  always_ff @(posedge command_clk) begin
    cfg_table <= (table_number > 8'd5) ? 3'd7 : table_number[2:0];
    cfg_index <= entry_index;
    cfg_data  <= entry_data;
  end

  // ------------------------------------------------------------------------
  // Read reply, ranks 10 to 12
  // ------------------------------------------------------------------------

  logic read_rank10;
  logic read_rank11;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_rank10 <= 1'b0;
      read_rank11 <= 1'b0;
      reply_read  <= 1'b0;
    end
    else begin
      read_rank10 <= cfg_read;
      read_rank11 <= read_rank10;
      reply_read  <= read_rank11;
    end
  end

  logic reply_clk;

  clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (read_rank11),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk)
    reply_data <= cfg_rdata;

endmodule
