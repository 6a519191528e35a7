// ============================================================================
// cdf_tx_lane.sv  Transmit scrambler, sync header and output register
// ============================================================================
module cdf_tx_lane (
  input  logic        clk,
  input  logic        rst,

  input  logic        control,
  input  logic [63:0] payload,

  output logic [65:0] tx_data
);

  // --------------------------------------------------------------------------
  // Scrambler
  // --------------------------------------------------------------------------
  // The last 58 scrambled bits are read back from the output register. It
  // is 0 during reset, so started_q stands in the all-ones state until the
  // first block has gone out.
  logic [65:0] tx_data_q;
  logic        started_q;
  logic [57:0] state;
  logic [63:0] scrambled;

  assign state = started_q ? tx_data_q[65:8] : '1;

  always_comb begin
    logic [121:0] line;
    line = {64'd0, state};
    for (int i = 0; i < 64; i++) begin
      line[58 + i] = payload[i] ^ line[19 + i] ^ line[i];
    end
    scrambled = line[121:58];
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_data_q <= '0;
      started_q <= 1'b0;
    end else begin
      tx_data_q <= {scrambled, control ? 2'b10 : 2'b01};
      started_q <= 1'b1;
    end
  end

  assign tx_data = tx_data_q;

endmodule
