// ============================================================================
// cdf_rx_unpack.sv  Row to word stream with framing repair
// ============================================================================
module cdf_rx_unpack (
  input  logic         clk,
  input  logic         rst,

  input  logic         take_row,
  input  logic [127:0] row_data,
  input  logic         alignment_lost,
  output logic         row_busy,
  output logic         row_done,

  output logic         ing_valid,
  output logic [31:0]  ing_data,
  output logic         framing_error,
  output logic         active
);

  localparam logic [1:0] KIND_FILL    = 2'b00;
  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_CLUSTER = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  // --------------------------------------------------------------------------
  // Row position
  // --------------------------------------------------------------------------
  // The word of the coming cycle is selected one cycle ahead and held in
  // word_q, so that the framing decision starts from a register. A row is
  // stable from take_row to row_done, and word 0 is loaded in the take_row
  // cycle.
  logic        row_active_q;
  logic [3:0]  word_select_q;
  logic [3:0]  select_next;
  logic [31:0] word_next;
  logic [31:0] word_q;
  logic        close_pending_q;
  logic [1:0]  kind;
  logic        advance;

  assign select_next = advance ? {word_select_q[2:0], word_select_q[3]} : word_select_q;

  always_comb begin
    word_next = '0;
    for (int k = 0; k < 4; k++) begin
      word_next = word_next | ({32{select_next[k]}} & row_data[32 * k +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    word_q <= word_next;
  end

  assign kind = word_q[31:30];

  // --------------------------------------------------------------------------
  // Framing
  // --------------------------------------------------------------------------
  // A header that meets an open event is held for one cycle, in which the
  // truncated trailer goes out. The event is closed by then, so the header
  // passes normally in the next cycle.
  logic        event_open_q;
  logic [11:0] open_event_q;
  logic [31:0] truncated_trailer;
  logic        emit;
  logic [31:0] emit_word;
  logic        error;
  logic        close_event;
  logic        open_event;

  assign truncated_trailer = {KIND_TRAILER, 17'd0, 1'b1, open_event_q};

  always_comb begin
    emit        = 1'b0;
    emit_word   = word_q;
    advance     = 1'b0;
    error       = 1'b0;
    close_event = 1'b0;
    open_event  = 1'b0;

    if (row_active_q) begin
      advance = 1'b1;
      case (kind)
        KIND_FILL: begin
        end
        KIND_HEADER: begin
          emit = 1'b1;
          if (event_open_q) begin
            emit_word   = truncated_trailer;
            advance     = 1'b0;
            error       = 1'b1;
            close_event = 1'b1;
          end else begin
            open_event = 1'b1;
          end
        end
        KIND_CLUSTER: begin
          emit  = event_open_q;
          error = !event_open_q;
        end
        KIND_TRAILER: begin
          emit        = event_open_q;
          error       = !event_open_q;
          close_event = 1'b1;
          if (word_q[11:0] != open_event_q) begin
            emit_word = {word_q[31:13], 1'b1, open_event_q};
          end
        end
      endcase
    end else if (close_pending_q) begin
      emit        = event_open_q;
      emit_word   = truncated_trailer;
      error       = event_open_q;
      close_event = 1'b1;
    end
  end

  assign row_done = advance && word_select_q[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_active_q    <= 1'b0;
      word_select_q   <= 4'b0001;
      close_pending_q <= 1'b0;
      event_open_q    <= 1'b0;
    end else begin
      if (take_row) begin
        row_active_q <= 1'b1;
      end else if (row_done) begin
        row_active_q <= 1'b0;
      end

      word_select_q <= select_next;

      if (alignment_lost) begin
        close_pending_q <= 1'b1;
      end else if (!row_active_q) begin
        close_pending_q <= 1'b0;
      end

      if (open_event) begin
        event_open_q <= 1'b1;
      end else if (close_event) begin
        event_open_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_event) begin
      open_event_q <= word_q[11:0];
    end
  end

  // --------------------------------------------------------------------------
  // Ingress register
  // --------------------------------------------------------------------------
  logic        ing_valid_q;
  logic [31:0] ing_data_q;
  logic        error_q;

  // ing_data is 0 in cycles without a word. Loaded without a hold term, the
  // output flops drive only their ports.
  always_ff @(posedge clk) begin
    if (rst) begin
      ing_valid_q <= 1'b0;
      ing_data_q  <= '0;
      error_q     <= 1'b0;
    end else begin
      ing_valid_q <= emit;
      ing_data_q  <= emit ? emit_word : 32'd0;
      error_q     <= error;
    end
  end

  assign row_busy      = row_active_q || close_pending_q;
  assign ing_valid     = ing_valid_q;
  assign ing_data      = ing_data_q;
  assign framing_error = error_q;
  assign active        = row_busy || ing_valid_q || error_q;

endmodule
