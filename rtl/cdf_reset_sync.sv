// ============================================================================
// cdf_reset_sync.sv  Reset synchronizer, asynchronous assertion
// ============================================================================
module cdf_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Held released in scan mode, so that shift is not cut by a reset
  assign rst_n_out = sync_q | scan_mode;

endmodule
