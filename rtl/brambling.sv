// ===========================================================================
// brambling.sv   IPv6 extension-header parser top
// ===========================================================================

module brambling
  import brambling_pkg::*;
(
  input  logic                clk,
  input  logic                scan_clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                scan_en,
  input  logic [15:0]         scan_in,
  output logic [15:0]         scan_out,

  input  logic                in_valid,
  input  logic                in_start,
  input  logic                in_end,
  input  logic [LANES*8-1:0]  in_data,
  input  logic [6:0]          in_count,
  input  logic [4:0]          in_profile,
  input  logic [15:0]         in_handle,
  input  logic                in_config,

  output logic                out_valid,
  output logic                out_start,
  output logic                out_end,
  output logic [LANES*8-1:0]  out_data,
  output logic [6:0]          out_count,
  output logic [4:0]          out_profile,
  output logic [15:0]         out_handle,
  output logic                out_config,
  output logic [31:0]         out_verdict
);

  // ==========================================================================
  // Clock and scan
  // ==========================================================================

  logic core_clk;

  clock_mux u_clock_mux (
    .functional_clk (clk),
    .test_clk       (scan_clk),
    .select         (scan_mode),
    .clk_out        (core_clk)
  );

  // The chains are stitched in the layout, so scan_in has no load here
  assign scan_out = 16'd0;

  // ==========================================================================
  // Head-in, sideband and beat bytes
  // ==========================================================================

  logic                         rst;
  logic [LANES*8-1:0]           data0;
  beat_side_t [13:0]            side;
  logic [8:1][LANES*8-1:0]      beat_data;
  logic [7:0]                   rank_valid;

  logic [6:0]                   beat_count;
  logic [4:0]                   beat_profile;
  logic [15:0]                  beat_handle;
  logic                         beat_config;

  ingress_stage u_ingress_stage (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_start     (in_start),
    .in_end       (in_end),
    .in_data      (in_data),
    .in_count     (in_count),
    .in_profile   (in_profile),
    .in_handle    (in_handle),
    .in_config    (in_config),
    .rst          (rst),
    .data0        (data0),
    .side         (side),
    .beat_count   (beat_count),
    .beat_profile (beat_profile),
    .beat_handle  (beat_handle),
    .beat_config  (beat_config)
  );

  for (genvar rank = 0; rank < 8; rank++) begin : g_rank_valid
    assign rank_valid[rank] = side[rank].valid;
  end

  beat_pipeline u_beat_pipeline (
    .clk        (core_clk),
    .scan_en    (scan_en),
    .rank_valid (rank_valid),
    .data0      (data0),
    .beat_data  (beat_data)
  );

  // ==========================================================================
  // Header chain
  // ==========================================================================

  logic [23:0][7:0] res_visit;
  logic [23:0][7:0] res_option;
  logic [23:0][5:0] res_stop;
  logic [23:0][8:0] res_exit_pos;
  logic [23:0][7:0] res_land;
  logic [23:0][5:0] res_next;

  chain_decoder u_chain_decoder (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .side         (side),
    .data0        (data0),
    .beat_data    (beat_data),
    .res_visit    (res_visit),
    .res_option   (res_option),
    .res_stop     (res_stop),
    .res_exit_pos (res_exit_pos),
    .res_land     (res_land),
    .res_next     (res_next)
  );

  logic [7:0]      ohdr_start;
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
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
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

  // ==========================================================================
  // Options
  // ==========================================================================

  logic [63:0][8:0] exit_position;
  logic [63:0]      exit_pending;
  logic [8:0]       wrap_entry;
  logic [63:0][6:0]     slot_exit;
  logic [3:0][7:0][6:0] pair_exit;
  logic [223:0]         slot_visit;

  option_network u_option_network (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .side          (side[3:0]),
    .data0         (data0),
    .exit_position (exit_position),
    .exit_pending  (exit_pending),
    .wrap_entry    (wrap_entry),
    .slot_exit     (slot_exit),
    .pair_exit     (pair_exit),
    .slot_visit    (slot_visit)
  );

  logic [65:0] walk_entry;
  logic [8:1]  walk_end_here;

  option_carry u_option_carry (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .side          (side[4:4]),
    .ohdr_start    (ohdr_start),
    .ohdr_end      (ohdr_end),
    .exit_position (exit_position),
    .exit_pending  (exit_pending),
    .wrap_entry    (wrap_entry),
    .walk_entry    (walk_entry),
    .walk_end_here (walk_end_here)
  );

  logic [63:0] option_start;
  logic        overrun_found;
  logic [8:0]  overrun_position;

  option_walk u_option_walk (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .side             (side[6:4]),
    .beat_data        (beat_data[6:6]),
    .ohdr_start       (ohdr_start),
    .ohdr_end         (ohdr_end),
    .slot_exit        (slot_exit),
    .pair_exit        (pair_exit),
    .slot_visit       (slot_visit),
    .walk_entry       (walk_entry),
    .walk_end_here    (walk_end_here),
    .option_start     (option_start),
    .overrun_found    (overrun_found),
    .overrun_position (overrun_position)
  );

  logic [OPTS_PER_BEAT-1:0]       sel_valid;
  logic [OPTS_PER_BEAT-1:0][7:0]  sel_type;
  logic [OPTS_PER_BEAT-1:0][8:0]  sel_pos;
  logic                           limit_valid;
  logic [8:0]                     limit_pos;
  logic                           overrun_valid;
  logic [8:0]                     overrun_pos;

  option_selector u_option_selector (
    .clk              (core_clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .side             (side[8:7]),
    .beat_data        (beat_data[8:8]),
    .option_start     (option_start),
    .overrun_found    (overrun_found),
    .overrun_position (overrun_position),
    .sel_valid        (sel_valid),
    .sel_type         (sel_type),
    .sel_pos          (sel_pos),
    .limit_valid      (limit_valid),
    .limit_pos        (limit_pos),
    .overrun_valid    (overrun_valid),
    .overrun_pos      (overrun_pos)
  );

  // ==========================================================================
  // Configuration and policy lookup
  // ==========================================================================

  logic        cfg_write;
  logic        cfg_read;
  logic [2:0]  cfg_table;
  logic [7:0]  cfg_index;
  logic [63:0] cfg_data;
  logic [63:0] cfg_rdata;
  logic        reply_read;
  logic [63:0] reply_data;

  config_decoder u_config_decoder (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .command_beat  (side[8].cfg),
    .write_bit     (beat_data[8][0]),
    .table_number  (beat_data[8][15:8]),
    .entry_index   (beat_data[8][23:16]),
    .entry_data    (beat_data[8][127:64]),
    .cfg_write     (cfg_write),
    .cfg_read      (cfg_read),
    .cfg_table     (cfg_table),
    .cfg_index     (cfg_index),
    .cfg_data      (cfg_data),
    .cfg_rdata     (cfg_rdata),
    .reply_read    (reply_read),
    .reply_data    (reply_data)
  );

  logic [OPTS_PER_BEAT-1:0][1:0] option_action;
  logic [1:0]                    upper_action;
  logic [1:0]                    routing_action;

  policy_lookup u_policy_lookup (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .side            (side),
    .upper_request   (upper_request),
    .upper_type      (upper_type),
    .routing_request (routing_request),
    .routing_type    (routing_type),
    .sel_valid       (sel_valid),
    .sel_type        (sel_type),
    .cfg_write       (cfg_write),
    .cfg_read        (cfg_read),
    .cfg_table       (cfg_table),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .option_action   (option_action),
    .upper_action    (upper_action),
    .routing_action  (routing_action),
    .cfg_rdata       (cfg_rdata)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================

  logic [31:0] verdict;

  verdict_merge u_verdict_merge (
    .clk             (core_clk),
    .rst             (rst),
    .scan_en         (scan_en),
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

  // ==========================================================================
  // Head buffer and head-out
  // ==========================================================================

  logic [LANES*8-1:0] buffer_data;

  head_buffer u_head_buffer (
    .clk        (core_clk),
    .rst        (rst),
    .write      (rank_valid[0]),
    .write_data (data0),
    .read       (side[11].valid),
    .read_data  (buffer_data)
  );

  egress_stage u_egress_stage (
    .clk          (core_clk),
    .rst          (rst),
    .beat_valid   (side[12].valid),
    .beat_start   (side[12].first),
    .beat_end     (side[12].last),
    .beat_count   (beat_count),
    .beat_profile (beat_profile),
    .beat_handle  (beat_handle),
    .beat_config  (beat_config),
    .buffer_data  (buffer_data),
    .reply_read   (reply_read),
    .reply_data   (reply_data),
    .verdict      (verdict),
    .out_valid    (out_valid),
    .out_start    (out_start),
    .out_end      (out_end),
    .out_data     (out_data),
    .out_count    (out_count),
    .out_profile  (out_profile),
    .out_handle   (out_handle),
    .out_config   (out_config),
    .out_verdict  (out_verdict)
  );

endmodule
