// ============================================================================
// fakeregfile_128x64.sv  Simulation model of the 128x64 register file
// ============================================================================

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Masked write
  // An unknown enable or address corrupts the whole array, as the kit's own
  // model does, so that a bad write cannot pass unseen.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && !$isunknown(waddr_in)) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      for (int row = 0; row < 128; row++) begin
        memory[row] <= 'x;
      end
    end
  end

  // Registered read
  // The output is unknown after any edge without a read. A read of the row
  // being written returns the old value of the unwritten bits and unknown in
  // the written bits.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && !$isunknown(raddr_in)) begin
      if (wen_in !== 1'b0 && waddr_in === raddr_in) begin
        rdata_out <= (memory[raddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
