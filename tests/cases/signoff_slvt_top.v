// ==============================================================================
// signoff_slvt_top.v  Top with eight partition copies and RVT cells
// ==============================================================================
module cdf_top (data_in, data_out);
  input data_in;
  output [7:0] data_out;
  wire buffered;

  BUFx2_ASAP7_75t_R input_buffer (.A(data_in), .Y(buffered));
  cdf_port u_port0 (.data_in(buffered), .data_out(data_out[0]));
  cdf_port u_port1 (.data_in(buffered), .data_out(data_out[1]));
  cdf_port u_port2 (.data_in(buffered), .data_out(data_out[2]));
  cdf_port u_port3 (.data_in(buffered), .data_out(data_out[3]));
  cdf_port u_port4 (.data_in(buffered), .data_out(data_out[4]));
  cdf_port u_port5 (.data_in(buffered), .data_out(data_out[5]));
  cdf_port u_port6 (.data_in(buffered), .data_out(data_out[6]));
  cdf_port u_port7 (.data_in(buffered), .data_out(data_out[7]));
endmodule
