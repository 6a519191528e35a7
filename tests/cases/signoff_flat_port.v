// ==============================================================================
// signoff_flat_port.v  Partition with a slow Gray bit and a late clock
// ==============================================================================
module cdf_port (core_clk, rx0_clk, rx1_clk, tx_clk, data_in, data_out);
  input core_clk;
  input rx0_clk;
  input rx1_clk;
  input tx_clk;
  input data_in;
  output data_out;
  wire gray0, gray1, meta0, meta1, late_clk;
  wire slow0;
  wire slow1;
  wire slow2;
  wire slow3;
  wire slow4;
  wire slow5;
  wire slow6;
  wire slow7;
  wire slow8;
  wire slow9;
  wire slow10;
  wire slow11;
  wire slow12;
  wire slow13;
  wire slow14;
  wire slow15;
  wire clk0;
  wire clk1;
  wire clk2;
  wire clk3;
  wire clk4;
  wire clk5;
  wire clk6;
  wire clk7;

  // Gray pointer and its synchronizer
  DFFHQNx1_ASAP7_75t_R \u_buffer.write_gray_q[0]$_DFF_P_  (.CLK(rx0_clk), .D(data_in), .QN(gray0));
  DFFHQNx1_ASAP7_75t_R \u_buffer.write_gray_q[1]$_DFF_P_  (.CLK(rx0_clk), .D(gray0), .QN(gray1));
  DFFHQNx1_ASAP7_75t_R \u_buffer.u_sync.meta_q[0]$_DFF_P_  (.CLK(core_clk), .D(gray0), .QN(meta0));
  DFFHQNx1_ASAP7_75t_R \u_buffer.u_sync.meta_q[1]$_DFF_P_  (.CLK(core_clk), .D(slow15), .QN(meta1));

  // Delay on one Gray bit
  HB4xp67_ASAP7_75t_R slow_delay0 (.A(gray1), .Y(slow0));
  HB4xp67_ASAP7_75t_R slow_delay1 (.A(slow0), .Y(slow1));
  HB4xp67_ASAP7_75t_R slow_delay2 (.A(slow1), .Y(slow2));
  HB4xp67_ASAP7_75t_R slow_delay3 (.A(slow2), .Y(slow3));
  HB4xp67_ASAP7_75t_R slow_delay4 (.A(slow3), .Y(slow4));
  HB4xp67_ASAP7_75t_R slow_delay5 (.A(slow4), .Y(slow5));
  HB4xp67_ASAP7_75t_R slow_delay6 (.A(slow5), .Y(slow6));
  HB4xp67_ASAP7_75t_R slow_delay7 (.A(slow6), .Y(slow7));
  HB4xp67_ASAP7_75t_R slow_delay8 (.A(slow7), .Y(slow8));
  HB4xp67_ASAP7_75t_R slow_delay9 (.A(slow8), .Y(slow9));
  HB4xp67_ASAP7_75t_R slow_delay10 (.A(slow9), .Y(slow10));
  HB4xp67_ASAP7_75t_R slow_delay11 (.A(slow10), .Y(slow11));
  HB4xp67_ASAP7_75t_R slow_delay12 (.A(slow11), .Y(slow12));
  HB4xp67_ASAP7_75t_R slow_delay13 (.A(slow12), .Y(slow13));
  HB4xp67_ASAP7_75t_R slow_delay14 (.A(slow13), .Y(slow14));
  HB4xp67_ASAP7_75t_R slow_delay15 (.A(slow14), .Y(slow15));

  // Delay on one core clock branch
  HB4xp67_ASAP7_75t_R clock_delay0 (.A(core_clk), .Y(clk0));
  HB4xp67_ASAP7_75t_R clock_delay1 (.A(clk0), .Y(clk1));
  HB4xp67_ASAP7_75t_R clock_delay2 (.A(clk1), .Y(clk2));
  HB4xp67_ASAP7_75t_R clock_delay3 (.A(clk2), .Y(clk3));
  HB4xp67_ASAP7_75t_R clock_delay4 (.A(clk3), .Y(clk4));
  HB4xp67_ASAP7_75t_R clock_delay5 (.A(clk4), .Y(clk5));
  HB4xp67_ASAP7_75t_R clock_delay6 (.A(clk5), .Y(clk6));
  HB4xp67_ASAP7_75t_R clock_delay7 (.A(clk6), .Y(clk7));
  DFFHQNx1_ASAP7_75t_R \u_regs.status_q$_DFF_P_  (.CLK(clk7), .D(meta1), .QN(data_out));
endmodule
