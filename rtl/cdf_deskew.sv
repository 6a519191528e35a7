// ============================================================================
// cdf_deskew.sv  Lane alignment on markers and pairwise read
// ============================================================================
module cdf_deskew #(
  parameter int EB_DEPTH = 24
) (
  input  logic       clk,
  input  logic       rst,

  input  logic [1:0] head_valid,
  input  logic [1:0] head_marker,
  input  logic [7:0] head_slot0,
  input  logic [7:0] head_slot1,
  input  logic [7:0] head_sequence0,
  input  logic [7:0] head_sequence1,
  input  logic [1:0] lane_down,
  input  logic [1:0] nearly_full,
  input  logic       row_busy,

  output logic [1:0] drop,
  output logic       take_row,
  output logic       alignment_lost,
  output logic       aligned,
  output logic       deskew_error,
  output logic       active
);

  // a is older than b when (b - a) mod 256 lies in 1 to 127
  function automatic logic older(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] distance;
    distance = b - a;
    return distance != 8'd0 && !distance[7];
  endfunction

  // --------------------------------------------------------------------------
  // Head pair
  // --------------------------------------------------------------------------
  logic       aligned_q;
  logic       error_q;
  logic       both_valid;
  logic       both_data;
  logic       both_markers;
  logic       slots_equal;
  logic       sequences_equal;
  logic       lane0_slot_older;
  logic       lane0_marker_older;
  logic [1:0] stray;
  logic [1:0] discard;

  assign both_valid         = head_valid == 2'b11;
  assign both_data          = both_valid && head_marker == 2'b00;
  assign both_markers       = both_valid && head_marker == 2'b11;
  assign slots_equal        = head_slot0 == head_slot1;
  assign sequences_equal    = head_sequence0 == head_sequence1;
  assign lane0_slot_older   = older(head_slot0, head_slot1);
  assign lane0_marker_older = older(head_sequence0, head_sequence1);
  assign stray              = head_valid & ~head_marker;

  // A lane without block lock holds only blocks from before the loss, so
  // its heads are discarded until it locks again.
  assign discard = stray | (head_valid & lane_down);

  // --------------------------------------------------------------------------
  // Marker wait
  // --------------------------------------------------------------------------
  // A marker waits at its head for the other lane's marker only as long as
  // a skew of EB_DEPTH - 8 blocks needs. It is overdue once EB_DEPTH - 4
  // entries are queued behind it, which frees the buffer before its write
  // side can see it full, or after WAIT_LIMIT cycles, which a lane on idle
  // blocks needs because it writes only markers. WAIT_LIMIT is EB_DEPTH - 4
  // blocks at 8 cycles a block, against 7.7 core cycles in a block.
  localparam int WAIT_LIMIT = 8 * (EB_DEPTH - 4);
  localparam int WAIT_BITS  = $clog2(WAIT_LIMIT + 1);

  logic [1:0]           marker_head;
  logic [1:0]           overdue;
  logic                 wait_lane_q;
  logic [WAIT_BITS-1:0] wait_count_q;

  assign marker_head = head_valid & head_marker & ~lane_down;

  always_comb begin
    overdue = marker_head & nearly_full;
    if (wait_count_q == WAIT_BITS'(WAIT_LIMIT)) begin
      overdue[wait_lane_q] = marker_head[wait_lane_q];
    end
  end

  // --------------------------------------------------------------------------
  // Decision
  // --------------------------------------------------------------------------
  // Nothing is decided while the unpacker holds the heads as its row.
  logic aligned_next;
  logic error;

  always_comb begin
    drop           = 2'b00;
    take_row       = 1'b0;
    alignment_lost = 1'b0;
    aligned_next   = aligned_q;
    error          = 1'b0;

    if (!row_busy && aligned_q) begin
      if (lane_down != 2'b00) begin
        aligned_next   = 1'b0;
        alignment_lost = 1'b1;
        error          = 1'b1;
      end else if (both_data) begin
        if (slots_equal) begin
          take_row = 1'b1;
        end else begin
          drop  = lane0_slot_older ? 2'b01 : 2'b10;
          error = 1'b1;
        end
      end else if (both_markers) begin
        if (sequences_equal) begin
          drop = 2'b11;
        end else begin
          aligned_next   = 1'b0;
          alignment_lost = 1'b1;
          error          = 1'b1;
        end
      end else if (overdue != 2'b00) begin
        aligned_next   = 1'b0;
        alignment_lost = 1'b1;
        error          = 1'b1;
      end else if (both_valid) begin
        drop  = stray;
        error = 1'b1;
      end
    end else if (!row_busy) begin
      drop = discard | overdue;
      if (both_markers && lane_down == 2'b00) begin
        if (sequences_equal) begin
          drop         = 2'b11;
          aligned_next = 1'b1;
        end else begin
          drop = lane0_marker_older ? 2'b01 : 2'b10;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      aligned_q <= 1'b0;
      error_q   <= 1'b0;
    end else begin
      aligned_q <= aligned_next;
      error_q   <= error;
    end
  end

  // The count times the marker of wait_lane_q and passes to the other lane
  // when that marker leaves. It goes on when the other lane's marker is
  // discarded as older, so that no marker waits more than WAIT_LIMIT.
  always_ff @(posedge clk) begin
    if (rst) begin
      wait_lane_q  <= 1'b0;
      wait_count_q <= '0;
    end else if (marker_head[wait_lane_q] && !drop[wait_lane_q]) begin
      if (wait_count_q != WAIT_BITS'(WAIT_LIMIT)) begin
        wait_count_q <= wait_count_q + 1'b1;
      end
    end else begin
      wait_lane_q  <= marker_head[!wait_lane_q] ? !wait_lane_q : wait_lane_q;
      wait_count_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Clock request
  // --------------------------------------------------------------------------
  assign active = error_q
               || marker_head != 2'b00
               || (!row_busy && (both_valid
                                 || (aligned_q && lane_down != 2'b00)
                                 || (!aligned_q && discard != 2'b00)));

  assign aligned      = aligned_q;
  assign deskew_error = error_q;

endmodule
