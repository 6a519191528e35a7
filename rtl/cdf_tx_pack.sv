// ============================================================================
// cdf_tx_pack.sv  Rows, idle pairs and marker pairs onto two lanes
// ============================================================================
module cdf_tx_pack (
  input  logic         clk,
  input  logic         rst,

  input  logic [15:0]  am_interval,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  output logic         read_pop,

  output logic         control,
  output logic [63:0]  payload0,
  output logic [63:0]  payload1
);

  localparam logic [39:0] MARKER_PATTERN = 40'hC3_96_5A_3C_A5;
  localparam logic [7:0]  MARKER_TYPE    = 8'h4B;
  localparam logic [63:0] IDLE_BLOCK     = 64'h1E;

  // --------------------------------------------------------------------------
  // Marker spacing
  // --------------------------------------------------------------------------
  // The first block after reset is the marker pair with sequence number 0.
  logic [15:0] marker_count_q;
  logic [7:0]  sequence_q;
  logic        marker_slot;

  assign marker_slot = marker_count_q == 16'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_count_q <= 16'd1;
      sequence_q     <= '0;
    end else if (marker_slot) begin
      marker_count_q <= am_interval;
      sequence_q     <= sequence_q + 8'd1;
    end else begin
      marker_count_q <= marker_count_q - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Block pair
  // --------------------------------------------------------------------------
  assign read_pop = read_valid && !marker_slot && !rst;
  assign control  = !read_pop;

  always_comb begin
    if (marker_slot) begin
      payload0 = {MARKER_PATTERN, sequence_q, 8'd0, MARKER_TYPE};
      payload1 = {MARKER_PATTERN, sequence_q, 8'd1, MARKER_TYPE};
    end else if (read_pop) begin
      payload0 = read_data[63:0];
      payload1 = read_data[127:64];
    end else begin
      payload0 = IDLE_BLOCK;
      payload1 = IDLE_BLOCK;
    end
  end

endmodule
