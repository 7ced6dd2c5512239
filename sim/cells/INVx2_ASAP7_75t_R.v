// ===========================================================================
// INVx2_ASAP7_75t_R.v   Behavioural model of the inverter cell
// ===========================================================================

module INVx2_ASAP7_75t_R (
  Y,
  A
);

  output Y;
  input  A;

  assign Y = ~A;

endmodule
