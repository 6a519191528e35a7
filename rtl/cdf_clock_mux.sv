// ============================================================================
// cdf_clock_mux.sv  Scan clock select at a functional clock root
// ============================================================================
module cdf_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // Built from fixed cells so that synthesis cannot merge the select into
  // other logic. The select is static, so the AND-OR form cannot glitch.
  INVx1_ASAP7_75t_R u_select (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
