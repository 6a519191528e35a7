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
  // Clock gate and local reset
  // ==========================================================================

  // A pop needs a queued descriptor, so the queue flags stand for the pops
  // and keep the decision path off this enable.
  logic       gated_clk;
  logic       reset_q;
  logic       clock_enable;
  logic       copy_valid_q;
  logic [7:0] trailer_valid_q;
  logic [7:0] queue_valid_q;

  assign clock_enable = reset_q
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

  // Local copy of the core reset on the free-running branch, so that the
  // top's reset net reaches only these registers. Keep stops synthesis from
  // merging the copies of all units into one.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Region write pointers, edge 6
  // ==========================================================================

  // The pointers advance as a copy enters the repeater stage, so that its
  // RAM address and half are registered with it.
  logic [7:0]      source_hit;
  logic [7:0][4:0] write_pointer_q;
  logic [4:0]      write_slot;

  always_comb begin
    write_slot = '0;
    for (int s = 0; s < 8; s++) begin
      source_hit[s] = write_valid && write_source == 3'(s);
      write_slot    = write_slot | (source_hit[s] ? write_pointer_q[s] : 5'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      write_pointer_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        write_pointer_q[s] <= write_pointer_q[s] + {4'd0, source_hit[s]};
      end
    end
  end

  // ==========================================================================
  // Repeater registers, edge 6
  // ==========================================================================

  logic [6:0]       write_address_q;
  logic [29:0]      write_data_n_q;
  logic [3:0]       lower_q;
  logic [3:0]       upper_q;
  logic [7:0][11:0] trailer_event_q;
  logic [7:0]       trailer_error_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      copy_valid_q    <= 1'b0;
      trailer_valid_q <= '0;
    end else begin
      copy_valid_q    <= write_valid;
      trailer_valid_q <= trailer_valid;
    end
  end

  // Only the OR of the flags and the tower's own overflow bit reach the
  // error mask, so they are reduced ahead of the repeater.
  // The kit's flip-flops have only an inverted output, so a register that
  // only copies another one is kept inverted where that removes the
  // inverters on both sides of it (the _n registers).
  always_ff @(posedge gated_clk) begin
    write_address_q <= {write_source, write_slot[4:1]};
    write_data_n_q  <= ~write_data;
    trailer_event_q <= trailer_event;
    for (int s = 0; s < 8; s++) begin
      trailer_error_q[s] <= (trailer_flags[s] != 3'd0) | trailer_overflow[s];
    end
  end

  // Each half of the write mask comes from four copies of its register, one
  // for each byte of pins. Keep stops synthesis from merging the copies back
  // into a single driver along the RAM's pin edge.
  for (genvar b = 0; b < 4; b++) begin : g_mask
    logic half_lower_q;
    logic half_upper_q;

    (* keep *)
    always_ff @(posedge gated_clk) begin
      half_lower_q <= !write_slot[0];
      half_upper_q <= write_slot[0];
    end

    assign lower_q[b] = half_lower_q;
    assign upper_q[b] = half_upper_q;
  end

  // ==========================================================================
  // Merge RAM, write sampled at edge 7
  // ==========================================================================

  logic [63:0] write_mask;

  for (genvar b = 0; b < 4; b++) begin : g_mask_pins
    assign write_mask[8 * b +: 8]      = {8{lower_q[b]}};
    assign write_mask[32 + 8 * b +: 8] = {8{upper_q[b]}};
  end

  cdf_merge_ram u_merge_ram (
    .clk           (gated_clk),
    .write_enable  (copy_valid_q),
    .write_address (write_address_q),
    .write_data    ({2'b10, ~write_data_n_q, 2'b10, ~write_data_n_q}),
    .write_mask    (write_mask),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // ==========================================================================
  // Clusters written since each source's last descriptor
  // ==========================================================================

  // A trailer at the repeater and the next event's first copy at the
  // crossbar stage can meet in one cycle, so the count restarts from that
  // copy.
  logic [7:0][5:0] write_count_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      write_count_q <= '0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        write_count_q[s] <= (trailer_valid_q[s] ? 6'd0 : write_count_q[s]) + {5'd0, source_hit[s]};
      end
    end
  end

  // ==========================================================================
  // Descriptor queues, four entries per source
  // ==========================================================================

  // Both pointers are one-hot. The non-empty flag is a register of its own,
  // because it heads the decision path of the sequencer.
  logic [7:0][3:0] queue_write_q;
  logic [7:0][3:0] queue_read_q;

  for (genvar s = 0; s < 8; s++) begin : g_pointers
    logic [3:0] write_next;
    logic [3:0] read_next;

    assign write_next = {queue_write_q[s][2:0], queue_write_q[s][3]};
    assign read_next  = {queue_read_q[s][2:0], queue_read_q[s][3]};

    always_ff @(posedge gated_clk) begin
      if (reset_q) begin
        queue_valid_q[s] <= 1'b0;
        queue_write_q[s] <= 4'b0001;
        queue_read_q[s]  <= 4'b0001;
      end else begin
        if (trailer_valid_q[s]) begin
          queue_write_q[s] <= write_next;
          queue_valid_q[s] <= 1'b1;
        end else if (desc_pop[s] && read_next == queue_write_q[s]) begin
          queue_valid_q[s] <= 1'b0;
        end
        if (desc_pop[s]) begin
          queue_read_q[s] <= read_next;
        end
      end
    end
  end

  assign desc_valid = queue_valid_q;

  // Each entry is clocked only on its own write
  for (genvar s = 0; s < 8; s++) begin : g_queue
    logic [3:0][11:0] entry_event;
    logic [3:0][5:0]  entry_count;
    logic [3:0]       entry_error;

    for (genvar e = 0; e < 4; e++) begin : g_entry
      logic        entry_clk;
      logic [11:0] event_n_q;
      logic [5:0]  count_n_q;
      logic        error_n_q;

      cdf_clock_gate u_clock_gate (
        .clk_in  (gated_clk),
        .enable  (reset_q | (trailer_valid_q[s] & queue_write_q[s][e])),
        .scan_en (scan_en),
        .clk_out (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        event_n_q <= ~trailer_event_q[s];
        count_n_q <= ~write_count_q[s];
        error_n_q <= ~trailer_error_q[s];
      end

      assign entry_event[e] = ~event_n_q;
      assign entry_count[e] = ~count_n_q;
      assign entry_error[e] = ~error_n_q;
    end

    always_comb begin
      desc_event[s] = '0;
      desc_count[s] = '0;
      desc_error[s] = 1'b0;
      for (int e = 0; e < 4; e++) begin
        desc_event[s] = desc_event[s] | (queue_read_q[s][e] ? entry_event[e] : 12'd0);
        desc_count[s] = desc_count[s] | (queue_read_q[s][e] ? entry_count[e] : 6'd0);
        desc_error[s] = desc_error[s] | (queue_read_q[s][e] & entry_error[e]);
      end
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  for (genvar s = 0; s < 8; s++) begin : g_check
    assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(trailer_valid_q[s] && queue_valid_q[s] && queue_write_q[s] == queue_read_q[s]));
    assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(desc_pop[s] && !desc_valid[s]));
    assert property (@(posedge gated_clk) disable iff (rst || reset_q) write_count_q[s] <= 6'd32);
    assert property (@(posedge gated_clk) disable iff (rst || reset_q) queue_valid_q[s] || queue_write_q[s] == queue_read_q[s]);
    assert property (@(posedge gated_clk) disable iff (rst || reset_q) $onehot(queue_write_q[s]) && $onehot(queue_read_q[s]));
  end

endmodule
