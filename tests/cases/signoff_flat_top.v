// ==============================================================================
// signoff_flat_top.v  Top holding one partition copy
// ==============================================================================
module cdf_top (core_clk, p0_rx0_clk, p0_rx1_clk, p0_tx_clk, scan_clk, data_in, data_out);
  input core_clk;
  input p0_rx0_clk;
  input p0_rx1_clk;
  input p0_tx_clk;
  input scan_clk;
  input data_in;
  output data_out;
  wire captured, returned;

  DFFHQNx1_ASAP7_75t_R \g_port[0].u_lookup.capture_q$_DFF_P_  (.CLK(core_clk), .D(data_in), .QN(captured));
  cdf_port u_port0 (.core_clk(core_clk), .rx0_clk(p0_rx0_clk), .rx1_clk(p0_rx1_clk), .tx_clk(p0_tx_clk),
                    .data_in(captured), .data_out(returned));
  BUFx2_ASAP7_75t_R output_data (.A(returned), .Y(data_out));
endmodule
