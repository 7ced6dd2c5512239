// ===========================================================================
// base.v   Netlist excerpt for the patch map check
// ===========================================================================

module brambling (clk, rst_n);
  input clk;
  input rst_n;
  wire _0001_;
  wire _0002_;
  wire _0003_;

  DFFHQNx1_ASAP7_75t_L \u_ingress_stage.rst$_DFF_P_  (.CLK(clk), .D(_0001_), .QN(_0002_));
  DFFHQNx1_ASAP7_75t_L \u_config_decoder.cfg_write$_DFF_P_  (.CLK(clk), .D(_0002_), .QN(_0003_));
  DFFHQNx1_ASAP7_75t_L \u_egress_stage.out_verdict[31]$_DFF_P_  (.CLK(clk), .D(_0003_), .QN());
  INVx1_ASAP7_75t_R \u_config_decoder.cfg_read  (.A(rst_n), .Y(_0001_));
endmodule
