// ============================================================================
// cdf_elastic_buffer_formal.sv  Harness for the buffer pointer proof
// ============================================================================
module cdf_elastic_buffer_formal #(
  parameter int EB_DEPTH = 16
) (
  input  logic        clk,
  input  logic        write_rst_n,
  input  logic        write_reset_late,
  input  logic        write_valid,
  input  logic [72:0] write_data,
  input  logic        read_rst_n,
  input  logic        head_pop
);

  // --------------------------------------------------------------------------
  // Start
  // --------------------------------------------------------------------------
  // Every register is free at step 0, so both sides are cleared there.
  logic started_q = 1'b0;

  always_ff @(posedge clk) begin
    started_q <= 1'b1;
  end

  always_comb begin
    if (!started_q) begin
      assume (write_reset_late);
      assume (!read_rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // Buffer
  // --------------------------------------------------------------------------
  // One clock stands for both sides. The one-bit steps are asserted inside
  // the buffer, and the covers show that each pointer reaches its wrap.
  logic        overflow;
  logic        write_reset_seen;
  logic        read_active;
  logic        head_valid;
  logic [72:0] head_data;
  logic        nearly_full;

  cdf_elastic_buffer #(
    .EB_DEPTH (EB_DEPTH)
  ) u_buffer (
    .scan_en          (1'b0),
    .write_clk        (clk),
    .write_rst_n      (write_rst_n),
    .write_reset_late (write_reset_late),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .overflow         (overflow),
    .read_clk         (clk),
    .read_gated_clk   (clk),
    .read_rst_n       (read_rst_n),
    .write_reset_seen (write_reset_seen),
    .read_active      (read_active),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .nearly_full      (nearly_full),
    .head_pop         (head_pop)
  );

  always_comb begin
    cover (started_q && u_buffer.write_accept && u_buffer.write_binary_q == u_buffer.LAST_CODE);
    cover (started_q && u_buffer.read_load && u_buffer.read_binary_q == u_buffer.LAST_CODE);
  end

endmodule
