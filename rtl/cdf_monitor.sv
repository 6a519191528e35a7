// ============================================================================
// cdf_monitor.sv  Selectable monitoring bus
// ============================================================================

module cdf_monitor (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [4:0]       select,

  input  logic [7:0]       ing_valid,
  input  logic [7:0][31:0] ing_data,
  input  logic [7:0]       egr_valid,
  input  logic [7:0]       egr_ready,
  input  logic [7:0][31:0] egr_data,
  input  logic [31:0]      bcast_status,

  output logic [31:0]      mon_data
);

  // ==========================================================================
  // Clock gate and local reset
  // ==========================================================================

  // Held open for three cycles after the select returns to 0, so that the
  // select register and both stages are cleared.
  logic        gated_clk;
  logic        reset_q;
  logic        clock_enable;
  logic [16:0] source_q;
  logic [1:0]  live_q;

  assign clock_enable = reset_q
                      | (select != 5'd0)
                      | (source_q != 17'd0)
                      | (live_q != 2'd0);

  cdf_clock_gate u_clock_gate (
    .clk_in  (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .clk_out (gated_clk)
  );

  // Local copy of the core reset on the free-running branch, so that the
  // top's reset net reaches only these registers. Keep stops synthesis from
  // merging the copies of all units into one.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Source select
  // ==========================================================================

  // The select is decoded into a local one-hot register, so that only the
  // words themselves travel across the die to the multiplexer.
  logic [16:0] source;

  always_comb begin
    source = '0;
    for (int i = 0; i < 17; i++) begin
      source[i] = select == 5'(i + 1);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      source_q <= '0;
      live_q   <= '0;
    end else begin
      source_q <= source;
      live_q   <= {live_q[0], source_q != 17'd0};
    end
  end

  // ==========================================================================
  // Stage and output, two cycles after the word
  // ==========================================================================

  // The first stage is split between the west columns (0, 1, 4, 5) and the
  // east columns (2, 3, 6, 7), so that no path crosses the die through the
  // whole multiplexer. The words are selected there without their valid
  // and ready, which meet in one bit and clear the word at the output.
  logic        taken;
  logic [31:0] west_word;
  logic [31:0] east_word;
  logic        taken_q;
  logic [31:0] west_q;
  logic [31:0] east_q;
  logic [31:0] mon_data_q;

  assign taken = source_q[16] || ((source_q[7:0] & ing_valid) | (source_q[15:8] & egr_valid & egr_ready)) != 8'd0;

  always_comb begin
    west_word = source_q[16] ? bcast_status : 32'd0;
    east_word = '0;
    for (int p = 0; p < 8; p++) begin
      if (p % 4 < 2) begin
        west_word = west_word
                  | (source_q[p] ? ing_data[p] : 32'd0)
                  | (source_q[8 + p] ? egr_data[p] : 32'd0);
      end else begin
        east_word = east_word
                  | (source_q[p] ? ing_data[p] : 32'd0)
                  | (source_q[8 + p] ? egr_data[p] : 32'd0);
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      taken_q    <= 1'b0;
      mon_data_q <= '0;
    end else begin
      taken_q    <= taken;
      mon_data_q <= taken_q ? west_q | east_q : 32'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    west_q <= west_word;
    east_q <= east_word;
  end

  assign mon_data = mon_data_q;

endmodule
