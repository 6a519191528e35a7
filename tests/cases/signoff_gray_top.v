// ==============================================================================
// signoff_gray_top.v  Top holding eight partition copies in a chain
// ==============================================================================
module cdf_top (core_clk, p0_rx0_clk, p0_rx1_clk, p0_tx_clk, p1_rx0_clk, p1_rx1_clk, p1_tx_clk, p2_rx0_clk, p2_rx1_clk, p2_tx_clk, p3_rx0_clk, p3_rx1_clk, p3_tx_clk, p4_rx0_clk, p4_rx1_clk, p4_tx_clk, p5_rx0_clk, p5_rx1_clk, p5_tx_clk, p6_rx0_clk, p6_rx1_clk, p6_tx_clk, p7_rx0_clk, p7_rx1_clk, p7_tx_clk, data_in, data_out);
  input core_clk;
  input p0_rx0_clk;
  input p0_rx1_clk;
  input p0_tx_clk;
  input p1_rx0_clk;
  input p1_rx1_clk;
  input p1_tx_clk;
  input p2_rx0_clk;
  input p2_rx1_clk;
  input p2_tx_clk;
  input p3_rx0_clk;
  input p3_rx1_clk;
  input p3_tx_clk;
  input p4_rx0_clk;
  input p4_rx1_clk;
  input p4_tx_clk;
  input p5_rx0_clk;
  input p5_rx1_clk;
  input p5_tx_clk;
  input p6_rx0_clk;
  input p6_rx1_clk;
  input p6_tx_clk;
  input p7_rx0_clk;
  input p7_rx1_clk;
  input p7_tx_clk;
  input data_in;
  output data_out;
  wire link0;
  wire link1;
  wire link2;
  wire link3;
  wire link4;
  wire link5;
  wire link6;
  wire link7;

  cdf_port u_port0 (.core_clk(core_clk), .rx0_clk(p0_rx0_clk), .rx1_clk(p0_rx1_clk), .tx_clk(p0_tx_clk),
                   .data_in(data_in), .data_out(link0));
  cdf_port u_port1 (.core_clk(core_clk), .rx0_clk(p1_rx0_clk), .rx1_clk(p1_rx1_clk), .tx_clk(p1_tx_clk),
                   .data_in(link0), .data_out(link1));
  cdf_port u_port2 (.core_clk(core_clk), .rx0_clk(p2_rx0_clk), .rx1_clk(p2_rx1_clk), .tx_clk(p2_tx_clk),
                   .data_in(link1), .data_out(link2));
  cdf_port u_port3 (.core_clk(core_clk), .rx0_clk(p3_rx0_clk), .rx1_clk(p3_rx1_clk), .tx_clk(p3_tx_clk),
                   .data_in(link2), .data_out(link3));
  cdf_port u_port4 (.core_clk(core_clk), .rx0_clk(p4_rx0_clk), .rx1_clk(p4_rx1_clk), .tx_clk(p4_tx_clk),
                   .data_in(link3), .data_out(link4));
  cdf_port u_port5 (.core_clk(core_clk), .rx0_clk(p5_rx0_clk), .rx1_clk(p5_rx1_clk), .tx_clk(p5_tx_clk),
                   .data_in(link4), .data_out(link5));
  cdf_port u_port6 (.core_clk(core_clk), .rx0_clk(p6_rx0_clk), .rx1_clk(p6_rx1_clk), .tx_clk(p6_tx_clk),
                   .data_in(link5), .data_out(link6));
  cdf_port u_port7 (.core_clk(core_clk), .rx0_clk(p7_rx0_clk), .rx1_clk(p7_rx1_clk), .tx_clk(p7_tx_clk),
                   .data_in(link6), .data_out(link7));
  BUFx2_ASAP7_75t_R output_data (.A(link7), .Y(data_out));
endmodule
