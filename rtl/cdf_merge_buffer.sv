// ============================================================================
// cdf_merge_buffer.sv  Tower merge RAM, regions and descriptor queues
// ============================================================================

module cdf_merge_buffer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Crossbar stage, edge 5
  input  logic             write_valid,
  input  logic [2:0]       write_source,
  input  logic [29:0]      write_data,
  input  logic [7:0]       trailer_valid,
  input  logic [7:0][11:0] trailer_event,
  input  logic [7:0][2:0]  trailer_flags,
  input  logic [7:0]       trailer_overflow,

  // Descriptor queue heads
  output logic [7:0]       desc_valid,
  output logic [7:0][11:0] desc_event,
  output logic [7:0][5:0]  desc_count,
  output logic [7:0]       desc_error,
  input  logic [7:0]       desc_pop,

  // Read port
  input  logic             read_enable,
  input  logic [6:0]       read_address,
  output logic [63:0]      read_data
);

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  // A pop needs a queued descriptor, so the queue flags stand for the pops
  // and keep the decision path off this enable.
  logic       gated_clk;
  logic       clock_enable;
  logic       copy_valid_q;
  logic [7:0] trailer_valid_q;
  logic [7:0] queue_valid_q;

  assign clock_enable = rst
                      | write_valid
                      | (trailer_valid != 8'd0)
                      | copy_valid_q
                      | (trailer_valid_q != 8'd0)
                      | (queue_valid_q != 8'd0)
                      | read_enable;

  cdf_clock_gate u_clock_gate (
    .clk_in  (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .clk_out (gated_clk)
  );

  // ==========================================================================
  // Repeater registers, edge 6
  // ==========================================================================

  logic [2:0]       copy_source_q;
  logic [29:0]      copy_data_q;
  logic [7:0][11:0] trailer_event_q;
  logic [7:0]       trailer_error_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      copy_valid_q    <= 1'b0;
      trailer_valid_q <= '0;
    end else begin
      copy_valid_q    <= write_valid;
      trailer_valid_q <= trailer_valid;
    end
  end

  // Only the OR of the flags and the tower's own overflow bit reach the
  // error mask, so they are reduced ahead of the repeater.
  always_ff @(posedge gated_clk) begin
    copy_source_q   <= write_source;
    copy_data_q     <= write_data;
    trailer_event_q <= trailer_event;
    for (int s = 0; s < 8; s++) begin
      trailer_error_q[s] <= (trailer_flags[s] != 3'd0) | trailer_overflow[s];
    end
  end

  // ==========================================================================
  // Region write pointers and counts since the last descriptor
  // ==========================================================================

  logic [7:0]      copy_hit;
  logic [7:0][4:0] write_pointer_q;
  logic [7:0][5:0] write_count_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      copy_hit[s] = copy_valid_q && copy_source_q == 3'(s);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      write_pointer_q <= '0;
      write_count_q   <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (copy_hit[s]) begin
          write_pointer_q[s] <= write_pointer_q[s] + 5'd1;
        end
        if (trailer_valid_q[s]) begin
          write_count_q[s] <= '0;
        end else if (copy_hit[s]) begin
          write_count_q[s] <= write_count_q[s] + 6'd1;
        end
      end
    end
  end

  // ==========================================================================
  // Merge RAM, write sampled at edge 7
  // ==========================================================================

  logic [4:0]  write_slot;
  logic [6:0]  write_address;
  logic [63:0] write_word;
  logic [63:0] write_mask;

  assign write_slot    = write_pointer_q[copy_source_q];
  assign write_address = {copy_source_q, write_slot[4:1]};
  assign write_word    = {2'b10, copy_data_q, 2'b10, copy_data_q};
  assign write_mask    = write_slot[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};

  cdf_merge_ram u_merge_ram (
    .clk           (gated_clk),
    .write_enable  (copy_valid_q),
    .write_address (write_address),
    .write_data    (write_word),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Descriptor queues, four entries per source
  // ==========================================================================

  // The non-empty flag is kept in a register of its own, because it heads
  // the decision path of the sequencer.
  logic [7:0][2:0] queue_write_q;
  logic [7:0][2:0] queue_read_q;
  logic [7:0]      queue_single;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      queue_single[s] = queue_write_q[s] - queue_read_q[s] == 3'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      queue_valid_q <= '0;
      queue_write_q <= '0;
      queue_read_q  <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (trailer_valid_q[s]) begin
          queue_write_q[s] <= queue_write_q[s] + 3'd1;
          queue_valid_q[s] <= 1'b1;
        end else if (desc_pop[s] && queue_single[s]) begin
          queue_valid_q[s] <= 1'b0;
        end
        if (desc_pop[s]) begin
          queue_read_q[s] <= queue_read_q[s] + 3'd1;
        end
      end
    end
  end

  assign desc_valid = queue_valid_q;

  // Each entry is clocked only on its own write
  for (genvar s = 0; s < 8; s++) begin : g_queue
    logic [11:0] entry_event [4];
    logic [5:0]  entry_count [4];
    logic        entry_error [4];

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        entry_clk;
      logic [11:0] event_q;
      logic [5:0]  count_q;
      logic        error_q;

      cdf_clock_gate u_clock_gate (
        .clk_in  (gated_clk),
        .enable  (rst | (trailer_valid_q[s] && queue_write_q[s][1:0] == 2'(e))),
        .scan_en (scan_en),
        .clk_out (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        event_q <= trailer_event_q[s];
        count_q <= write_count_q[s];
        error_q <= trailer_error_q[s];
      end

      assign entry_event[e] = event_q;
      assign entry_count[e] = count_q;
      assign entry_error[e] = error_q;
    end

    assign desc_event[s] = entry_event[queue_read_q[s][1:0]];
    assign desc_count[s] = entry_count[queue_read_q[s][1:0]];
    assign desc_error[s] = entry_error[queue_read_q[s][1:0]];
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : g_check
    logic queue_full;

    assign queue_full = (queue_write_q[s] ^ queue_read_q[s]) == 3'b100;

    assert property (@(posedge clk) disable iff (rst) !(trailer_valid_q[s] && copy_hit[s]));
    assert property (@(posedge clk) disable iff (rst) !(trailer_valid_q[s] && queue_full));
    assert property (@(posedge clk) disable iff (rst) !(desc_pop[s] && !desc_valid[s]));
    assert property (@(posedge clk) disable iff (rst) write_count_q[s] <= 6'd32);
    assert property (@(posedge clk) disable iff (rst) queue_valid_q[s] == (queue_write_q[s] != queue_read_q[s]));
  end

endmodule
