// ==============================================================================
// signoff_scan_port.v  Partition whose second chain never shifts
// ==============================================================================
// The second flop of chain 1 has its scan enable tied low, so the chain is
// stitched but captures D in shift mode.
module cdf_port (core_clk, rx0_clk, rx1_clk, tx_clk, scan_en, scan_mode, scan_in, scan_out);
  input core_clk;
  input rx0_clk;
  input rx1_clk;
  input tx_clk;
  input scan_en;
  input scan_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire low, a0, a1, b0, b1;

  TIELOx1_ASAP7_75t_R tie_low (.L(low));

  // Chain 0
  SDFHx1_ASAP7_75t_R \u_regs.a_q[0]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R \u_regs.a_q[1]$_DFF_P_  (.CLK(core_clk), .D(low), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_R output_scan_out_0 (.A(a1), .Y(scan_out[0]));

  // Chain 1
  SDFHx1_ASAP7_75t_R \u_lane.b_q[0]$_DFF_P_  (.CLK(rx0_clk), .D(low), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R \u_lane.b_q[1]$_DFF_P_  (.CLK(rx0_clk), .D(low), .SE(low), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R output_scan_out_1 (.A(b1), .Y(scan_out[1]));
endmodule
