// ==============================================================================
// signoff_scan_func_port.v  Partition whose second chain captures D when an input is high
// ==============================================================================
// The second flop of chain 1 takes its scan enable from scan_en and the
// inverse of the functional input cfg_req, and its D from cfg_req. With every
// functional input held low the chain shifts; with cfg_req random in shift it
// captures D in some cycles, so the chain must not return its pattern.
module cdf_port (core_clk, rx0_clk, rx1_clk, tx_clk, scan_en, scan_mode, cfg_req, scan_in, scan_out);
  input core_clk;
  input rx0_clk;
  input rx1_clk;
  input tx_clk;
  input scan_en;
  input scan_mode;
  input cfg_req;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low, a0, a1, b0, b1, req_n, b1_se;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));
  INVx1_ASAP7_75t_R req_inv (.A(cfg_req), .Y(req_n));
  AND2x2_ASAP7_75t_R se_gate (.A(scan_en), .B(req_n), .Y(b1_se));

  // Chain 0
  SDFHx1_ASAP7_75t_R \u_regs.a_q[0]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R \u_regs.a_q[1]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_R output_scan_out_0 (.A(a1), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R \u_lane.b_q[0]$_DFF_P_  (.CLK(rx0_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R \u_lane.b_q[1]$_DFF_P_  (.CLK(rx0_clk), .D(cfg_req), .SE(b1_se), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R output_scan_out_1 (.A(b1), .Y(scan_out[1]));
endmodule
