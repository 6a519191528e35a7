// ==============================================================================
// signoff_gray_port.v  Partition with every Gray pointer and its first stages
// ==============================================================================
module cdf_port (core_clk, rx0_clk, rx1_clk, tx_clk, data_in, data_out);
  input core_clk;
  input rx0_clk;
  input rx1_clk;
  input tx_clk;
  input data_in;
  output data_out;
  wire lane0_write_0;
  wire lane0_write_meta_0;
  wire lane0_write_1;
  wire lane0_write_meta_1;
  wire lane0_write_2;
  wire lane0_write_meta_2;
  wire lane0_write_3;
  wire lane0_write_meta_3;
  wire lane0_write_4;
  wire lane0_write_meta_4;
  wire lane0_write_5;
  wire lane0_write_meta_5;
  wire lane0_read_0;
  wire lane0_read_meta_0;
  wire lane0_read_1;
  wire lane0_read_meta_1;
  wire lane0_read_2;
  wire lane0_read_meta_2;
  wire lane0_read_3;
  wire lane0_read_meta_3;
  wire lane0_read_4;
  wire lane0_read_meta_4;
  wire lane0_read_5;
  wire lane0_read_meta_5;
  wire lane1_write_0;
  wire lane1_write_meta_0;
  wire lane1_write_1;
  wire lane1_write_meta_1;
  wire lane1_write_2;
  wire lane1_write_meta_2;
  wire lane1_write_3;
  wire lane1_write_meta_3;
  wire lane1_write_4;
  wire lane1_write_meta_4;
  wire lane1_write_5;
  wire lane1_write_meta_5;
  wire lane1_read_0;
  wire lane1_read_meta_0;
  wire lane1_read_1;
  wire lane1_read_meta_1;
  wire lane1_read_2;
  wire lane1_read_meta_2;
  wire lane1_read_3;
  wire lane1_read_meta_3;
  wire lane1_read_4;
  wire lane1_read_meta_4;
  wire lane1_read_5;
  wire lane1_read_meta_5;
  wire tx_write_0;
  wire tx_write_meta_0;
  wire tx_write_1;
  wire tx_write_meta_1;
  wire tx_write_2;
  wire tx_write_meta_2;
  wire tx_write_3;
  wire tx_write_meta_3;
  wire tx_read_0;
  wire tx_read_meta_0;
  wire tx_read_1;
  wire tx_read_meta_1;
  wire tx_read_2;
  wire tx_read_meta_2;
  wire tx_read_3;
  wire tx_read_meta_3;

  // g_lane[0].u_buffer write pointer
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.write_gray_q[0]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_write_0), .QN(lane0_write_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.write_gray_q[1]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_write_1), .QN(lane0_write_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.write_gray_q[2]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_write_2), .QN(lane0_write_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.write_gray_q[3]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_write_3), .QN(lane0_write_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.write_gray_q[4]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_write_4), .QN(lane0_write_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.write_gray_q[5]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_write_5), .QN(lane0_write_5));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer_sync.meta_q[0]$_DFF_P_  (.CLK(core_clk), .D(lane0_write_0), .QN(lane0_write_meta_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer_sync.meta_q[1]$_DFF_P_  (.CLK(core_clk), .D(lane0_write_1), .QN(lane0_write_meta_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer_sync.meta_q[2]$_DFF_P_  (.CLK(core_clk), .D(lane0_write_2), .QN(lane0_write_meta_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer_sync.meta_q[3]$_DFF_P_  (.CLK(core_clk), .D(lane0_write_3), .QN(lane0_write_meta_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer_sync.meta_q[4]$_DFF_P_  (.CLK(core_clk), .D(lane0_write_4), .QN(lane0_write_meta_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_write_pointer_sync.meta_q[5]$_DFF_P_  (.CLK(core_clk), .D(lane0_write_5), .QN(lane0_write_meta_5));

  // g_lane[0].u_buffer read pointer
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.read_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(lane0_read_0), .QN(lane0_read_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.read_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(lane0_read_1), .QN(lane0_read_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.read_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(lane0_read_2), .QN(lane0_read_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.read_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(lane0_read_3), .QN(lane0_read_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.read_gray_q[4]$_DFF_P_  (.CLK(core_clk), .D(lane0_read_4), .QN(lane0_read_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.read_binary_q[5]$_DFF_P_  (.CLK(core_clk), .D(lane0_read_5), .QN(lane0_read_5));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer_sync.meta_q[0]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_read_0), .QN(lane0_read_meta_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer_sync.meta_q[1]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_read_1), .QN(lane0_read_meta_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer_sync.meta_q[2]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_read_2), .QN(lane0_read_meta_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer_sync.meta_q[3]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_read_3), .QN(lane0_read_meta_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer_sync.meta_q[4]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_read_4), .QN(lane0_read_meta_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[0].u_buffer.u_read_pointer_sync.meta_q[5]$_DFF_P_  (.CLK(rx0_clk), .D(lane0_read_5), .QN(lane0_read_meta_5));

  // g_lane[1].u_buffer write pointer
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.write_gray_q[0]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_write_0), .QN(lane1_write_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.write_gray_q[1]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_write_1), .QN(lane1_write_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.write_gray_q[2]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_write_2), .QN(lane1_write_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.write_gray_q[3]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_write_3), .QN(lane1_write_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.write_gray_q[4]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_write_4), .QN(lane1_write_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.write_gray_q[5]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_write_5), .QN(lane1_write_5));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_write_pointer_sync.meta_q[0]$_DFF_P_  (.CLK(core_clk), .D(lane1_write_0), .QN(lane1_write_meta_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_write_pointer_sync.meta_q[1]$_DFF_P_  (.CLK(core_clk), .D(lane1_write_1), .QN(lane1_write_meta_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_write_pointer_sync.meta_q[2]$_DFF_P_  (.CLK(core_clk), .D(lane1_write_2), .QN(lane1_write_meta_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_write_pointer_sync.meta_q[3]$_DFF_P_  (.CLK(core_clk), .D(lane1_write_3), .QN(lane1_write_meta_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_write_pointer_sync.meta_q[4]$_DFF_P_  (.CLK(core_clk), .D(lane1_write_4), .QN(lane1_write_meta_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_write_pointer_sync.meta_q[5]$_DFF_P_  (.CLK(core_clk), .D(lane1_write_5), .QN(lane1_write_meta_5));

  // g_lane[1].u_buffer read pointer
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.read_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(lane1_read_0), .QN(lane1_read_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.read_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(lane1_read_1), .QN(lane1_read_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.read_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(lane1_read_2), .QN(lane1_read_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.read_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(lane1_read_3), .QN(lane1_read_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.read_gray_q[4]$_DFF_P_  (.CLK(core_clk), .D(lane1_read_4), .QN(lane1_read_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.read_binary_q[5]$_DFF_P_  (.CLK(core_clk), .D(lane1_read_5), .QN(lane1_read_5));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_read_pointer_sync.meta_q[0]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_read_0), .QN(lane1_read_meta_0));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_read_pointer_sync.meta_q[1]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_read_1), .QN(lane1_read_meta_1));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_read_pointer_sync.meta_q[2]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_read_2), .QN(lane1_read_meta_2));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_read_pointer_sync.meta_q[3]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_read_3), .QN(lane1_read_meta_3));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_read_pointer_sync.meta_q[4]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_read_4), .QN(lane1_read_meta_4));
  DFFHQNx1_ASAP7_75t_R \g_lane[1].u_buffer.u_read_pointer_sync.meta_q[5]$_DFF_P_  (.CLK(rx1_clk), .D(lane1_read_5), .QN(lane1_read_meta_5));

  // u_tx_fifo write pointer
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.write_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(tx_write_0), .QN(tx_write_0));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.write_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(tx_write_1), .QN(tx_write_1));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.write_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(tx_write_2), .QN(tx_write_2));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.write_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(tx_write_3), .QN(tx_write_3));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_write_pointer_sync.meta_q[0]$_DFF_P_  (.CLK(tx_clk), .D(tx_write_0), .QN(tx_write_meta_0));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_write_pointer_sync.meta_q[1]$_DFF_P_  (.CLK(tx_clk), .D(tx_write_1), .QN(tx_write_meta_1));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_write_pointer_sync.meta_q[2]$_DFF_P_  (.CLK(tx_clk), .D(tx_write_2), .QN(tx_write_meta_2));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_write_pointer_sync.meta_q[3]$_DFF_P_  (.CLK(tx_clk), .D(tx_write_3), .QN(tx_write_meta_3));

  // u_tx_fifo read pointer
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.read_gray_q[0]$_DFF_P_  (.CLK(tx_clk), .D(tx_read_0), .QN(tx_read_0));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.read_gray_q[1]$_DFF_P_  (.CLK(tx_clk), .D(tx_read_1), .QN(tx_read_1));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.read_gray_q[2]$_DFF_P_  (.CLK(tx_clk), .D(tx_read_2), .QN(tx_read_2));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.read_binary_q[3]$_DFF_P_  (.CLK(tx_clk), .D(tx_read_3), .QN(tx_read_3));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_read_pointer_sync.meta_q[0]$_DFF_P_  (.CLK(core_clk), .D(tx_read_0), .QN(tx_read_meta_0));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_read_pointer_sync.meta_q[1]$_DFF_P_  (.CLK(core_clk), .D(tx_read_1), .QN(tx_read_meta_1));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_read_pointer_sync.meta_q[2]$_DFF_P_  (.CLK(core_clk), .D(tx_read_2), .QN(tx_read_meta_2));
  DFFHQNx1_ASAP7_75t_R \u_tx_fifo.u_read_pointer_sync.meta_q[3]$_DFF_P_  (.CLK(core_clk), .D(tx_read_3), .QN(tx_read_meta_3));

  // Data through the partition
  DFFHQNx1_ASAP7_75t_R \u_regs.status_q$_DFF_P_  (.CLK(core_clk), .D(data_in), .QN(data_out));
endmodule
