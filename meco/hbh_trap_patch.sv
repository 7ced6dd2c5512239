// ===========================================================================
// hbh_trap_patch.sv   Control register hbh_trap on the base netlist
// ===========================================================================

// The base flip-flops have only an inverted output, so a base register is
// read from its QN net (inputs ending in _n). Inputs ending in _d are the
// nets that drive a base register's D pin today, and each output ending
// in _d drives that pin instead. meco/hbh_trap_patch.map names the
// registers. The three flip-flops below are spare flops, which have no
// reset.

module hbh_trap_patch (
  input  logic       clk,

  // Ranks 8 to 10, table 6 entry 0 and the register
  input  logic [7:0] table_n,
  input  logic [7:0] index_n,
  input  logic       cfg_write_n,
  input  logic       cfg_read_n,
  input  logic       cfg_data_n,
  input  logic       rst_n,

  // Rank 11, read capture beside the tables
  input  logic       rdata_d,
  output logic       rdata_new_d,

  // Rank 13, head-out verdict register
  input  logic [5:0] reason_n,
  input  logic       out_valid_d,
  input  logic [1:0] action_d,
  output logic [1:0] action_new_d
);

  logic control_entry;
  logic control_write;
  logic control_read;
  logic hbh_trap;
  logic trap;

  // -------------------------------------------------------------------------
  // Ranks 9 and 10
  // -------------------------------------------------------------------------

  // Raw table byte and entry index of slot column 0 at rank 8
  always_ff @(posedge clk)
    control_entry <= (~table_n == 8'd6) & (index_n == 8'hFF);

  assign control_write = ~cfg_write_n & control_entry;

  always_ff @(posedge clk)
    control_read <= ~cfg_read_n & control_entry;

  // The block's reset register gates D, since the spare flop has no reset
  always_ff @(posedge clk)
    hbh_trap <= rst_n & (control_write ? ~cfg_data_n : hbh_trap);

  // -------------------------------------------------------------------------
  // Rank 11
  // -------------------------------------------------------------------------

  // The base D is zero for a read of table 6, which folds to 7
  assign rdata_new_d = rdata_d | (control_read & hbh_trap);

  // -------------------------------------------------------------------------
  // Rank 13
  // -------------------------------------------------------------------------

  // The base D pins are zero in reset and outside a valid beat, where
  // out_valid_d is low too, so both new D pins equal the patched RTL's.
  assign trap = hbh_trap & (~reason_n == 6'd6);

  assign action_new_d[1] = action_d[1] | (out_valid_d & trap);
  assign action_new_d[0] = action_d[0] & ~trap;

endmodule
