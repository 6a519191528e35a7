// ============================================================================
// cdf_rx_lane.sv  Block lock, descrambler and marker lock
// ============================================================================
module cdf_rx_lane #(
  parameter logic [7:0] LANE = 8'd0
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [65:0] rx_data,
  input  logic [15:0] am_interval,

  output logic        write_valid,
  output logic [72:0] write_data,
  input  logic        overflow,

  output logic        block_lock,
  output logic        marker_lock,
  output logic        reset_late,
  output logic        header_error_toggle,
  output logic        marker_error_toggle,
  output logic        overflow_toggle
);

  localparam logic [39:0] MARKER_PATTERN = 40'hC3_96_5A_3C_A5;
  localparam logic [7:0]  MARKER_TYPE    = 8'h4B;

  // --------------------------------------------------------------------------
  // Descrambler
  // --------------------------------------------------------------------------
  logic [57:0]  scrambled_q;
  logic [121:0] stream;
  logic [63:0]  payload;

  assign stream = {rx_data[65:2], scrambled_q};

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      payload[i] = stream[58 + i] ^ stream[19 + i] ^ stream[i];
    end
  end

  always_ff @(posedge clk) begin
    scrambled_q <= rx_data[65:8];
  end

  // --------------------------------------------------------------------------
  // Block decode
  // --------------------------------------------------------------------------
  // Idle and error blocks are never written, so only data blocks and valid
  // markers need a decode.
  logic header_valid;
  logic data_block;
  logic marker_block;

  assign header_valid = rx_data[0] ^ rx_data[1];
  assign data_block   = rx_data[1:0] == 2'b01;
  assign marker_block = rx_data[1:0] == 2'b10
                     && payload[7:0] == MARKER_TYPE
                     && payload[15:8] == LANE
                     && payload[63:24] == MARKER_PATTERN;

  // --------------------------------------------------------------------------
  // Block lock
  // --------------------------------------------------------------------------
  // While unlocked, lock_count_q counts consecutive valid headers. While
  // locked, it counts the blocks of the current 64-block window.
  logic       block_lock_q;
  logic [5:0] lock_count_q;
  logic [3:0] bad_count_q;
  logic       header_error;

  assign header_error = block_lock_q && !header_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      block_lock_q <= 1'b0;
      lock_count_q <= '0;
      bad_count_q  <= '0;
    end else if (!block_lock_q) begin
      bad_count_q <= '0;
      if (!header_valid) begin
        lock_count_q <= '0;
      end else if (lock_count_q == 6'd63) begin
        block_lock_q <= 1'b1;
        lock_count_q <= '0;
      end else begin
        lock_count_q <= lock_count_q + 6'd1;
      end
    end else if (header_error && bad_count_q == 4'd15) begin
      block_lock_q <= 1'b0;
      lock_count_q <= '0;
      bad_count_q  <= '0;
    end else begin
      lock_count_q <= lock_count_q + 6'd1;
      if (lock_count_q == 6'd63) begin
        bad_count_q <= '0;
      end else if (header_error) begin
        bad_count_q <= bad_count_q + 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Marker lock
  // --------------------------------------------------------------------------
  // marker_count_q holds 1 in the block that lies exactly am_interval blocks
  // after the last marker or expected position, and stops at 0 beyond it.
  logic        marker_lock_q;
  logic        marker_seen_q;
  logic [15:0] marker_count_q;
  logic [1:0]  missed_q;
  logic        marker_expected;
  logic        marker_error;

  assign marker_expected = marker_count_q == 16'd1;
  assign marker_error    = marker_lock_q && marker_expected && !marker_block;

  always_ff @(posedge clk) begin
    if (rst || !block_lock_q) begin
      marker_lock_q  <= 1'b0;
      marker_seen_q  <= 1'b0;
      marker_count_q <= '0;
      missed_q       <= '0;
    end else if (marker_lock_q) begin
      if (marker_expected) begin
        marker_count_q <= am_interval;
        if (marker_block) begin
          missed_q <= '0;
        end else if (missed_q == 2'd3) begin
          marker_lock_q <= 1'b0;
          marker_seen_q <= 1'b0;
          missed_q      <= '0;
        end else begin
          missed_q <= missed_q + 2'd1;
        end
      end else begin
        marker_count_q <= marker_count_q - 16'd1;
      end
    end else if (marker_block) begin
      marker_lock_q  <= marker_seen_q && marker_expected;
      marker_seen_q  <= 1'b1;
      marker_count_q <= am_interval;
    end else if (marker_count_q != '0) begin
      marker_count_q <= marker_count_q - 16'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Slot number and buffer write
  // --------------------------------------------------------------------------
  logic [7:0] slot_q;
  logic [7:0] slot;

  assign slot = marker_block ? 8'd0 : slot_q + 8'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= '0;
    end else begin
      slot_q <= slot;
    end
  end

  assign write_valid = block_lock_q && (data_block || marker_block);
  assign write_data  = {marker_block, slot, payload};

  // --------------------------------------------------------------------------
  // Event toggles
  // --------------------------------------------------------------------------
  // Toggles and the buffer's write pointer are cleared one cycle into the
  // reset. By then the core side has seen the reset and ignores both, so
  // the clear is neither counted as an event nor read as buffer data.
  logic reset_late_q;
  logic header_toggle_q;
  logic marker_toggle_q;
  logic overflow_toggle_q;

  always_ff @(posedge clk) begin
    reset_late_q <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset_late_q) begin
      header_toggle_q   <= 1'b0;
      marker_toggle_q   <= 1'b0;
      overflow_toggle_q <= 1'b0;
    end else begin
      header_toggle_q   <= header_toggle_q ^ header_error;
      marker_toggle_q   <= marker_toggle_q ^ marker_error;
      overflow_toggle_q <= overflow_toggle_q ^ overflow;
    end
  end

  assign block_lock          = block_lock_q;
  assign marker_lock         = marker_lock_q;
  assign reset_late          = reset_late_q;
  assign header_error_toggle = header_toggle_q;
  assign marker_error_toggle = marker_toggle_q;
  assign overflow_toggle     = overflow_toggle_q;

endmodule
