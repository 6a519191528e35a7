// ============================================================================
// cdf_tx_fifo.sv  Eight-row transmit FIFO with Gray row pointers
// ============================================================================
module cdf_tx_fifo (
  input  logic         scan_en,

  input  logic         core_clk,
  input  logic         core_gated_clk,
  input  logic         core_rst_n,
  input  logic         row_write,
  input  logic [127:0] row_data,
  output logic         row_room,
  output logic         egr_ready,
  output logic         tx_reset_seen,
  output logic         write_active,

  input  logic         tx_clk,
  input  logic         tx_rst_n,
  output logic         read_valid,
  output logic [127:0] read_data,
  input  logic         read_pop
);

  function automatic logic [3:0] to_gray(input logic [3:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [3:0] to_binary(input logic [3:0] gray);
    return {gray[3], ^gray[3:2], ^gray[3:1], ^gray[3:0]};
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic       core_rst;
  logic       tx_rst_n_synced;
  logic [3:0] read_gray_synced;
  logic       reset_returned_n;
  logic       core_rst_n_synced;
  logic       write_clear;
  logic [1:0] write_hold_q;
  logic [1:0] write_hold_next;
  logic       write_hold;
  logic [3:0] write_binary_q;
  logic [3:0] write_gray_q;
  logic [3:0] read_gray_q;
  logic [3:0] write_used;
  logic       write_commit;
  logic       ready_next;

  assign core_rst = !core_rst_n;

  cdf_sync u_tx_reset_sync (
    .clk (core_clk),
    .d   (tx_rst_n),
    .q   (tx_rst_n_synced)
  );

  cdf_sync #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk (core_clk),
    .d   (read_gray_q),
    .q   (read_gray_synced)
  );

  assign tx_reset_seen = !tx_rst_n_synced;

  // A core reset clears the write pointer only once the transmit side has
  // seen the reset and stopped reading, which returns through a second
  // synchronizer. Cleared at once, the pointer would jump and let the
  // transmit side read stale rows.
  cdf_sync u_reset_return_sync (
    .clk (core_clk),
    .d   (core_rst_n_synced),
    .q   (reset_returned_n)
  );

  assign write_clear = (core_rst && !reset_returned_n) || tx_reset_seen;

  always_comb begin
    if (tx_reset_seen) begin
      write_hold_next = 2'd2;
    end else if (core_rst || write_hold_q == 2'd0) begin
      write_hold_next = 2'd0;
    end else begin
      write_hold_next = write_hold_q - 2'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    write_hold_q <= write_hold_next;
  end

  assign write_hold   = tx_reset_seen || write_hold_q != 2'd0;
  assign write_used   = write_binary_q - to_binary(read_gray_synced);
  assign write_commit = row_write && !write_hold && !core_rst;
  assign row_room     = write_used != 4'd8 && !write_hold && !core_rst;

  always_ff @(posedge core_gated_clk) begin
    if (write_clear) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
    end else if (write_commit) begin
      write_binary_q <= write_binary_q + 4'd1;
      write_gray_q   <= to_gray(write_binary_q + 4'd1);
    end
  end

  // Every pointer step changes one bit of the code that crosses
  always_ff @(posedge core_gated_clk) begin
    if (!write_clear && write_commit) begin
      assert ($countones(to_gray(write_binary_q + 4'd1) ^ write_gray_q) == 1);
    end
  end

  // egr_ready promises room for a word taken now and one more in flight in
  // the gatherer, so it needs two free rows after this cycle's write.
  assign ready_next = !core_rst
                   && !tx_reset_seen
                   && write_hold_next == 2'd0
                   && write_used + 4'(write_commit) <= 4'd6;

  always_ff @(posedge core_clk) begin
    egr_ready <= ready_next;
  end

  assign write_active = tx_reset_seen;

  // --------------------------------------------------------------------------
  // Rows
  // --------------------------------------------------------------------------
  // A row is clocked only on its own write, never by the core reset, since
  // the transmit side reads rows until it sees that reset.
  logic [7:0][127:0] row_selected;
  logic [2:0]        read_index;

  for (genvar i = 0; i < 8; i++) begin : g_row
    logic         row_enable;
    logic         row_clk;
    logic [127:0] row_q;

    assign row_enable = write_commit && write_binary_q[2:0] == 3'(i);

    cdf_clock_gate u_gate (
      .clk_in  (core_gated_clk),
      .enable  (row_enable),
      .scan_en (scan_en),
      .clk_out (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_q <= row_data;
    end

    assign row_selected[i] = read_index == 3'(i) ? row_q : 128'd0;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic       tx_rst;
  logic       core_reset_seen;
  logic       read_reset_late_q;
  logic       read_clear;
  logic [1:0] read_hold_q;
  logic       read_hold;
  logic [3:0] write_gray_synced;
  logic [3:0] read_binary_q;

  assign tx_rst = !tx_rst_n;

  cdf_sync u_core_reset_sync (
    .clk (tx_clk),
    .d   (core_rst_n),
    .q   (core_rst_n_synced)
  );

  cdf_sync #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clk (tx_clk),
    .d   (write_gray_q),
    .q   (write_gray_synced)
  );

  assign core_reset_seen = !core_rst_n_synced;

  // The read pointer is cleared one cycle into a transmit reset, after the
  // core side has seen the reset and stopped writing.
  always_ff @(posedge tx_clk) begin
    read_reset_late_q <= tx_rst;
  end

  assign read_clear = read_reset_late_q || core_reset_seen;
  assign read_hold  = core_reset_seen || read_hold_q != 2'd0;

  always_ff @(posedge tx_clk) begin
    if (core_reset_seen) begin
      read_hold_q <= 2'd2;
    end else if (tx_rst) begin
      read_hold_q <= 2'd0;
    end else if (read_hold_q != 2'd0) begin
      read_hold_q <= read_hold_q - 2'd1;
    end
  end

  always_ff @(posedge tx_clk) begin
    if (read_clear) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
    end else if (read_pop) begin
      read_binary_q <= read_binary_q + 4'd1;
      read_gray_q   <= to_gray(read_binary_q + 4'd1);
    end
  end

  // Every pointer step changes one bit of the code that crosses
  always_ff @(posedge tx_clk) begin
    if (!read_clear && read_pop) begin
      assert ($countones(to_gray(read_binary_q + 4'd1) ^ read_gray_q) == 1);
    end
  end

  assign read_index = read_binary_q[2:0];
  assign read_valid = read_gray_q != write_gray_synced && !read_hold && !tx_rst;

  always_comb begin
    read_data = '0;
    for (int i = 0; i < 8; i++) begin
      read_data = read_data | row_selected[i];
    end
  end

endmodule
