// ===========================================================================
// policy_lookup.sv   Policy tables, profile select and read capture
// ===========================================================================

module policy_lookup
  import brambling_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,
  input  beat_side_t [13:0]                 side,
  input  logic                              upper_request,
  input  logic [7:0]                        upper_type,
  input  logic                              routing_request,
  input  logic [7:0]                        routing_type,
  input  logic [OPTS_PER_BEAT-1:0]          sel_valid,
  input  logic [OPTS_PER_BEAT-1:0][7:0]     sel_type,
  input  logic                              cfg_write,
  input  logic                              cfg_read,
  input  logic [2:0]                        cfg_table,
  input  logic [7:0]                        cfg_index,
  input  logic [63:0]                       cfg_data,
  output logic [OPTS_PER_BEAT-1:0][1:0]     option_action,
  output logic [1:0]                        upper_action,
  output logic [1:0]                        routing_action,
  output logic [63:0]                       cfg_rdata
);

  localparam int TABLE_UPPER   = 4;
  localparam int TABLE_ROUTING = 5;

  // -------------------------------------------------------------------------
  // Ranks 7 to 9: lookups of the chain wait for the option selector
  // -------------------------------------------------------------------------

  logic [9:7]          upper_wait;
  logic [9:7]          routing_wait;
  logic [9:7][7:0]     upper_type_wait;
  logic [9:7][7:0]     routing_type_wait;
  logic [9:7]          gated_clk_wait;

  for (genvar rank = 7; rank <= 9; rank++) begin : g_wait
    clock_gate u_gate (
      .clk         (clk),
      .enable      (side[rank-1].valid),
      .test_enable (scan_en),
      .gated_clk   (gated_clk_wait[rank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upper_wait   <= '0;
      routing_wait <= '0;
    end
    else begin
      upper_wait   <= {upper_wait[8:7], upper_request & side[6].valid};
      routing_wait <= {routing_wait[8:7], routing_request & side[6].valid};
    end
  end

  always_ff @(posedge gated_clk_wait[7]) begin
    upper_type_wait[7]   <= upper_type;
    routing_type_wait[7] <= routing_type;
  end

  always_ff @(posedge gated_clk_wait[8]) begin
    upper_type_wait[8]   <= upper_type_wait[7];
    routing_type_wait[8] <= routing_type_wait[7];
  end

  always_ff @(posedge gated_clk_wait[9]) begin
    upper_type_wait[9]   <= upper_type_wait[8];
    routing_type_wait[9] <= routing_type_wait[8];
  end

  // -------------------------------------------------------------------------
  // Rank 10: table access
  // -------------------------------------------------------------------------

  logic                              command;
  logic                              option_write;
  logic [OPTS_PER_BEAT-1:0]          option_enable;
  logic [OPTS_PER_BEAT-1:0][7:0]     option_address;
  logic [OPTS_PER_BEAT-1:0][63:0]    option_entry;
  logic                              upper_enable;
  logic                              upper_write;
  logic [7:0]                        upper_address;
  logic [63:0]                       upper_entry;
  logic                              routing_enable;
  logic                              routing_write;
  logic [7:0]                        routing_address;
  logic [63:0]                       routing_entry;

  // Configuration beats carry no lookups, so a command owns the cycle
  always_comb begin
    command      = cfg_write | cfg_read;
    option_write = cfg_write & (cfg_table < 3'd4);

    for (int copy = 0; copy < OPTS_PER_BEAT; copy++) begin
      option_enable[copy]  = sel_valid[copy] | option_write | (cfg_read & (cfg_table == 3'(copy)));
      option_address[copy] = command ? cfg_index : sel_type[copy];
    end

    upper_write     = cfg_write & (cfg_table == 3'(TABLE_UPPER));
    upper_enable    = upper_wait[9] | (command & (cfg_table == 3'(TABLE_UPPER)));
    upper_address   = command ? cfg_index : upper_type_wait[9];

    routing_write   = cfg_write & (cfg_table == 3'(TABLE_ROUTING));
    routing_enable  = routing_wait[9] | (command & (cfg_table == 3'(TABLE_ROUTING)));
    routing_address = command ? cfg_index : routing_type_wait[9];
  end

  sram_256x64 u_option_table0 (
    .clk        (clk),
    .enable     (option_enable[0]),
    .write      (option_write),
    .address    (option_address[0]),
    .write_data (cfg_data),
    .read_data  (option_entry[0])
  );

  sram_256x64 u_option_table1 (
    .clk        (clk),
    .enable     (option_enable[1]),
    .write      (option_write),
    .address    (option_address[1]),
    .write_data (cfg_data),
    .read_data  (option_entry[1])
  );

  sram_256x64 u_option_table2 (
    .clk        (clk),
    .enable     (option_enable[2]),
    .write      (option_write),
    .address    (option_address[2]),
    .write_data (cfg_data),
    .read_data  (option_entry[2])
  );

  sram_256x64 u_option_table3 (
    .clk        (clk),
    .enable     (option_enable[3]),
    .write      (option_write),
    .address    (option_address[3]),
    .write_data (cfg_data),
    .read_data  (option_entry[3])
  );

  sram_256x64 u_protocol_table (
    .clk        (clk),
    .enable     (upper_enable),
    .write      (upper_write),
    .address    (upper_address),
    .write_data (cfg_data),
    .read_data  (upper_entry)
  );

  sram_256x64 u_routing_table (
    .clk        (clk),
    .enable     (routing_enable),
    .write      (routing_write),
    .address    (routing_address),
    .write_data (cfg_data),
    .read_data  (routing_entry)
  );

  logic [OPTS_PER_BEAT-1:0]          option_read;
  logic                              upper_read;
  logic                              routing_read;
  logic                              command_read;
  logic [2:0]                        command_table;

  always_ff @(posedge clk) begin
    if (rst) begin
      option_read   <= '0;
      upper_read    <= 1'b0;
      routing_read  <= 1'b0;
      command_read  <= 1'b0;
      command_table <= '0;
    end
    else begin
      option_read   <= sel_valid;
      upper_read    <= upper_wait[9];
      routing_read  <= routing_wait[9];
      command_read  <= cfg_read;
      command_table <= cfg_table;
    end
  end

  // -------------------------------------------------------------------------
  // Rank 11: profile select and capture
  // -------------------------------------------------------------------------

  logic [4:0]                        profile;
  logic [OPTS_PER_BEAT-1:0][1:0]     option_action_d;
  logic [1:0]                        upper_action_d;
  logic [1:0]                        routing_action_d;
  logic [63:0]                       cfg_rdata_d;
  logic                              gated_clk11;

  assign profile = side[10].profile;

  always_comb begin
    for (int copy = 0; copy < OPTS_PER_BEAT; copy++) begin
      option_action_d[copy] = {2{option_read[copy]}} & option_entry[copy][2*profile +: 2];
    end
    upper_action_d   = {2{upper_read}} & upper_entry[2*profile +: 2];
    routing_action_d = {2{routing_read}} & routing_entry[2*profile +: 2];

    case (command_table)
      3'd0:    cfg_rdata_d = option_entry[0];
      3'd1:    cfg_rdata_d = option_entry[1];
      3'd2:    cfg_rdata_d = option_entry[2];
      3'd3:    cfg_rdata_d = option_entry[3];
      3'd4:    cfg_rdata_d = upper_entry;
      3'd5:    cfg_rdata_d = routing_entry;
      default: cfg_rdata_d = '0;
    endcase
    cfg_rdata_d = {64{command_read}} & cfg_rdata_d;
  end

  clock_gate u_gate_rank11 (
    .clk         (clk),
    .enable      (side[10].valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk11)
  );

  always_ff @(posedge gated_clk11) begin
    option_action  <= option_action_d;
    upper_action   <= upper_action_d;
    routing_action <= routing_action_d;
    cfg_rdata      <= cfg_rdata_d;
  end

endmodule
