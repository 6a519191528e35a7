// ============================================================================
// cdf_tx_gather.sv  Egress words into rows of four
// ============================================================================
module cdf_tx_gather (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         egr_valid,
  input  logic [31:0]  egr_data,
  input  logic         egr_ready,

  input  logic         row_room,
  output logic         row_write,
  output logic [127:0] row_data,
  output logic         active
);

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------
  // The word is taken in one cycle and placed in the next. word_q loads on
  // every edge of the branch clock and is read only behind word_valid_q, so
  // egr_valid drives no load enable across the 32 input flops. offered_q
  // records that a word was offered in the last cycle, taken or refused, and
  // a partial row closes only after a cycle without one.
  logic        offered_q;
  logic        word_valid_q;
  logic [31:0] word_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      offered_q    <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      offered_q    <= egr_valid;
      word_valid_q <= egr_valid && egr_ready;
    end
  end

  always_ff @(posedge clk) begin
    word_q <= egr_data;
  end

  // --------------------------------------------------------------------------
  // Row assembly
  // --------------------------------------------------------------------------
  logic [1:0] count_q;
  logic       row_complete;
  logic       row_close;

  assign row_complete = word_valid_q && count_q == 2'd3;
  assign row_close    = count_q != 2'd0 && !offered_q && row_room;
  assign row_write    = row_complete || row_close;

  always_ff @(posedge clk) begin
    if (rst || row_write) begin
      count_q <= '0;
    end else if (word_valid_q) begin
      count_q <= count_q + 2'd1;
    end
  end

  // Each of the first three words has its own clock gate below the branch
  logic [2:0][31:0] slot;

  for (genvar k = 0; k < 3; k++) begin : g_slot
    logic        slot_enable;
    logic        slot_clk;
    logic [31:0] slot_q;

    assign slot_enable = word_valid_q && count_q == 2'(k);

    cdf_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (slot_enable),
      .scan_en (scan_en),
      .clk_out (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_q <= word_q;
    end

    assign slot[k] = count_q > 2'(k) ? slot_q : 32'd0;
  end

  // Unfilled words of a closed row are fill words (all zero)
  assign row_data = {word_valid_q ? word_q : 32'd0, slot[2], slot[1], slot[0]};

  assign active = offered_q || word_valid_q || count_q != 2'd0;

endmodule
