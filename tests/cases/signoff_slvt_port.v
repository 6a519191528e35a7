// ==============================================================================
// signoff_slvt_port.v  Partition with three SLVT cells in four
// ==============================================================================
module cdf_port (data_in, data_out);
  input data_in;
  output data_out;
  wire first, second, third;

  INVx1_ASAP7_75t_SL first_inverter (.A(data_in), .Y(first));
  INVx1_ASAP7_75t_SL second_inverter (.A(first), .Y(second));
  BUFx2_ASAP7_75t_SL third_buffer (.A(second), .Y(third));
  BUFx2_ASAP7_75t_R output_buffer (.A(third), .Y(data_out));
endmodule
