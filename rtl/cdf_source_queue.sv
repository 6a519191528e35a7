// ============================================================================
// cdf_source_queue.sv  Cluster and trailer queues of one source
// ============================================================================

module cdf_source_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [7:0]  tower_enable,

  // Word from the lookup, edge 3
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [29:0] in_data,
  input  logic [7:0]  in_mask,

  // Allocation, edge 4
  output logic [7:0]  request,
  input  logic [7:0]  grant,
  output logic [29:0] head_data,

  // Trailer bus, edge 4
  output logic        trailer_valid,
  output logic [11:0] trailer_event,
  output logic [2:0]  trailer_flags,
  output logic [7:0]  trailer_overflow,
  output logic [7:0]  trailer_towers,
  input  logic [7:0]  desc_room,

  // Counters
  input  logic        drops_clear,
  input  logic        skipped_clear,
  input  logic        unrouted_clear,
  input  logic        overflows_clear,
  output logic [15:0] drops_count,
  output logic [15:0] skipped_count,
  output logic [15:0] unrouted_count,
  output logic [15:0] overflows_count
);

  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_CLUSTER = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       gated_clk;
  logic       reset_q;
  logic       clock_enable;
  logic [4:0] fill_q;
  logic [3:0] entry_filled_q;
  logic       trailer_valid_q;
  logic       departed_q;
  logic [7:0] discard_q;
  logic       event_pending;

  assign clock_enable = rst
                      | reset_q
                      | in_valid
                      | (fill_q != 5'd0)
                      | (entry_filled_q != 4'd0)
                      | trailer_valid_q
                      | departed_q
                      | (discard_q != 8'd0)
                      | event_pending
                      | drops_clear
                      | skipped_clear
                      | unrouted_clear
                      | overflows_clear;

  cdf_clock_gate u_clock_gate (
    .clk_in  (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .clk_out (gated_clk)
  );

  // Local copy of the core reset on the unit's own gated clock, which
  // synthesis cannot merge with the copies of other units. The top's reset
  // net then reaches only these registers and the gate enables.
  always_ff @(posedge gated_clk) begin
    reset_q <= rst;
  end

  // ==========================================================================
  // Word decode and event framing
  // ==========================================================================

  logic is_header;
  logic is_cluster;
  logic is_trailer;
  logic mask_empty;
  logic open_q;
  logic dropped_q;
  logic skip_pending_q;
  logic full;

  logic slot_write;
  logic push;
  logic drop;
  logic unrouted;
  logic reserve;
  logic skip_event;
  logic fill_entry;
  logic entry_free;
  logic depart;

  assign is_header  = in_valid && in_kind == KIND_HEADER;
  assign is_cluster = in_valid && in_kind == KIND_CLUSTER;
  assign is_trailer = in_valid && in_kind == KIND_TRAILER;
  assign mask_empty = in_mask == 8'd0;
  assign full       = fill_q[4];

  // A slot is written for every cluster that may be kept, and the write
  // pointer moves only for a non-empty mask. This keeps the table RAM path
  // out of the slot clock gates.
  assign slot_write = is_cluster && open_q && !full;
  assign push       = slot_write && !mask_empty;
  assign drop       = is_cluster && open_q && !mask_empty && full;
  assign unrouted   = is_cluster && open_q && mask_empty;

  // A header while an event is open keeps the open reservation, and words
  // outside an event are discarded. Both only follow a SOURCE_ENABLE change
  // in the middle of an event.
  assign reserve    = is_header && !open_q && entry_free;
  assign skip_event = is_header && !open_q && !entry_free;
  assign fill_entry = is_trailer && open_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      open_q         <= 1'b0;
      dropped_q      <= 1'b0;
      skip_pending_q <= 1'b0;
    end else begin
      if (reserve) begin
        open_q <= 1'b1;
      end else if (is_trailer) begin
        open_q <= 1'b0;
      end
      if (reserve) begin
        dropped_q <= 1'b0;
      end else if (drop) begin
        dropped_q <= 1'b1;
      end
      if (skip_event) begin
        skip_pending_q <= 1'b1;
      end else if (fill_entry) begin
        skip_pending_q <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Trailer queue
  // ==========================================================================

  logic [1:0]       entry_head_q;
  logic [1:0]       entry_tail_q;
  logic [2:0]       entry_used_q;
  logic [3:0][4:0]  entry_count_q;
  logic [3:0][11:0] entry_event_q;
  logic [3:0][2:0]  entry_flags_q;

  logic [1:0]       entry_next;
  logic [1:0]       open_entry;
  logic [4:0]       head_count;
  logic [4:0]       next_count;
  logic             room;
  logic             pop;

  assign entry_next = entry_head_q + 2'd1;
  assign open_entry = entry_tail_q - 2'd1;
  assign head_count = entry_count_q[entry_head_q];
  assign next_count = entry_count_q[entry_next];
  assign entry_free = entry_used_q != 3'd4 || depart;

  // The descriptor credit flags and TOWER_ENABLE come from across the die,
  // so the departure decision reads local copies of them. A flag reflects a
  // departure two cycles after it, so a trailer leaves at most once in three
  // cycles.
  logic [7:0] room_q;
  logic [7:0] tower_enable_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      room_q         <= '0;
      tower_enable_q <= '0;
    end else begin
      room_q         <= desc_room;
      tower_enable_q <= tower_enable;
    end
  end

  assign room = (room_q | ~tower_enable_q) == 8'hFF;

  assign depart = entry_filled_q[entry_head_q]
               && head_count == 5'd0
               && room
               && !trailer_valid_q
               && !departed_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      entry_head_q   <= '0;
      entry_tail_q   <= '0;
      entry_used_q   <= '0;
      entry_filled_q <= '0;
      for (int e = 0; e < 4; e++) begin
        entry_count_q[e] <= '0;
      end
    end else begin
      if (depart) begin
        entry_head_q <= entry_next;
      end
      if (reserve) begin
        entry_tail_q <= entry_tail_q + 2'd1;
      end
      entry_used_q <= entry_used_q + {2'd0, reserve} - {2'd0, depart};
      for (int e = 0; e < 4; e++) begin
        if (reserve && entry_tail_q == 2'(e)) begin
          entry_filled_q[e] <= 1'b0;
          entry_count_q[e]  <= '0;
        end else begin
          if (depart && entry_head_q == 2'(e)) begin
            entry_filled_q[e] <= 1'b0;
          end else if (fill_entry && open_entry == 2'(e)) begin
            entry_filled_q[e] <= 1'b1;
          end
          entry_count_q[e] <= entry_count_q[e]
                            + {4'd0, push && open_entry == 2'(e)}
                            - {4'd0, pop && entry_head_q == 2'(e)};
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (fill_entry && open_entry == 2'(e)) begin
        entry_event_q[e] <= in_data[11:0];
        entry_flags_q[e] <= {in_data[12], dropped_q, skip_pending_q};
      end
    end
  end

  // ==========================================================================
  // Cluster slots
  // ==========================================================================

  // Each slot is clocked only on its own write. The head mask pointer moves
  // at the grant edge, and the data pointer follows it one cycle later, so
  // head_data is the cluster that the allocators' registered grants select.
  logic [15:0]       write_slot_q;
  logic [15:0]       head_slot_q;
  logic [15:0]       data_slot_q;
  logic [15:0]       next_slot;
  logic [15:0][29:0] slot_data;
  logic [15:0][7:0]  slot_mask;

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic        slot_clk;
    logic [29:0] data_q;
    logic [7:0]  mask_q;

    cdf_clock_gate u_clock_gate (
      .clk_in  (gated_clk),
      .enable  (reset_q | (slot_write & write_slot_q[i])),
      .scan_en (scan_en),
      .clk_out (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= in_data;
      mask_q <= in_mask;
    end

    assign slot_data[i] = data_q;
    assign slot_mask[i] = mask_q;
  end

  assign next_slot = {head_slot_q[14:0], head_slot_q[15]};

  logic [7:0]  next_mask;
  logic [29:0] data_word;

  always_comb begin
    next_mask = '0;
    data_word = '0;
    for (int i = 0; i < 16; i++) begin
      next_mask = next_mask | (next_slot[i] ? slot_mask[i] : 8'd0);
      data_word = data_word | (data_slot_q[i] ? slot_data[i] : 30'd0);
    end
  end

  assign head_data = data_word;

  // ==========================================================================
  // Copies granted per tower in the head event
  // ==========================================================================

  logic [7:0][5:0] copy_count_q;
  logic [7:0]      copies_full;

  for (genvar t = 0; t < 8; t++) begin : g_copies
    assign copies_full[t] = copy_count_q[t][5] || (copy_count_q[t] == 6'd31 && grant[t]);

    always_ff @(posedge gated_clk) begin
      if (reset_q || depart) begin
        copy_count_q[t] <= '0;
      end else if (grant[t]) begin
        copy_count_q[t] <= copy_count_q[t] + 6'd1;
      end
    end
  end

  // ==========================================================================
  // Head request, the allocation loop
  // ==========================================================================

  // The head requests while it belongs to the head trailer entry. Both the
  // outcome after a pop and the outcome without one are formed from
  // registers and the incoming word, so the grant only selects between them.
  logic [7:0] request_q;
  logic       eligible_q;
  logic [7:0] head_mask_q;
  logic [7:0] remaining;

  logic       pop_eligible;
  logic [7:0] pop_mask;
  logic [7:0] pop_request;
  logic [7:0] pop_discard;

  logic       keep_eligible;
  logic [7:0] keep_request;
  logic [7:0] keep_discard;
  logic       enter_eligible;
  logic [7:0] enter_full;

  assign remaining = request_q & ~grant;
  assign pop       = eligible_q && remaining == 8'd0;

  // After a pop: the next slot, or the incoming cluster if the queue held one
  assign pop_mask     = fill_q >= 5'd2 ? next_mask : in_mask;
  assign pop_eligible = head_count >= 5'd2 || (push && open_entry == entry_head_q);
  assign pop_request  = pop_eligible ? pop_mask & ~copies_full : 8'd0;
  assign pop_discard  = pop_eligible ? pop_mask & copies_full : 8'd0;

  // Without a pop: the same head, or the incoming cluster into an empty queue
  assign enter_eligible = push && open_entry == (depart ? entry_next : entry_head_q);
  assign enter_full     = depart ? 8'd0 : copies_full;

  always_comb begin
    keep_eligible = 1'b0;
    keep_request  = '0;
    keep_discard  = '0;
    if (fill_q != 5'd0) begin
      if (depart) begin
        keep_eligible = next_count != 5'd0;
        keep_request  = keep_eligible ? head_mask_q : 8'd0;
      end else begin
        keep_eligible = eligible_q;
        keep_request  = remaining;
      end
    end else if (enter_eligible) begin
      keep_eligible = 1'b1;
      keep_request  = in_mask & ~enter_full;
      keep_discard  = in_mask & enter_full;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      request_q    <= '0;
      eligible_q   <= 1'b0;
      discard_q    <= '0;
      fill_q       <= '0;
      head_mask_q  <= '0;
      write_slot_q <= 16'd1;
      head_slot_q  <= 16'd1;
      data_slot_q  <= 16'd1;
    end else begin
      request_q    <= pop ? pop_request : keep_request;
      eligible_q   <= pop ? pop_eligible : keep_eligible;
      discard_q    <= pop ? pop_discard : keep_discard;
      fill_q       <= fill_q + {4'd0, push} - {4'd0, pop};
      data_slot_q  <= head_slot_q;
      if (pop) begin
        head_mask_q <= pop_mask;
      end else if (fill_q == 5'd0) begin
        head_mask_q <= in_mask;
      end
      if (push) begin
        write_slot_q <= {write_slot_q[14:0], write_slot_q[15]};
      end
      if (pop) begin
        head_slot_q <= next_slot;
      end
    end
  end

  assign request = request_q;

  // ==========================================================================
  // Trailer departure, edge 4
  // ==========================================================================

  // The departed entry keeps its event and flags for the cycle of
  // trailer_valid, since a new trailer fills it at the earliest at the end
  // of that cycle.
  logic [7:0]  overflow_q;
  logic [1:0]  departed_entry_q;
  logic [7:0]  trailer_overflow_q;
  logic [7:0]  trailer_towers_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      trailer_valid_q <= 1'b0;
      departed_q      <= 1'b0;
      overflow_q      <= '0;
    end else begin
      trailer_valid_q <= depart;
      departed_q      <= trailer_valid_q;
      overflow_q      <= depart ? 8'd0 : overflow_q | discard_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    departed_entry_q   <= entry_head_q;
    trailer_overflow_q <= overflow_q;
    trailer_towers_q   <= tower_enable_q;
  end

  assign trailer_valid    = trailer_valid_q;
  assign trailer_event    = entry_event_q[departed_entry_q];
  assign trailer_flags    = entry_flags_q[departed_entry_q];
  assign trailer_overflow = trailer_overflow_q;
  assign trailer_towers   = trailer_towers_q;

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The events are registered before they are counted, which keeps the
  // table RAM path out of the counters.
  logic        drop_q;
  logic        skip_q;
  logic        unrouted_q;
  logic [15:0] drops_count_q;
  logic [15:0] skipped_count_q;
  logic [15:0] unrouted_count_q;
  logic [15:0] overflows_count_q;
  logic [3:0]  discard_copies;
  logic [16:0] overflows_sum;

  always_comb begin
    discard_copies = '0;
    for (int t = 0; t < 8; t++) begin
      discard_copies = discard_copies + {3'd0, discard_q[t]};
    end
  end

  assign overflows_sum = {1'b0, overflows_count_q} + {13'd0, discard_copies};
  assign event_pending = drop_q | skip_q | unrouted_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      drop_q            <= 1'b0;
      skip_q            <= 1'b0;
      unrouted_q        <= 1'b0;
      drops_count_q     <= '0;
      skipped_count_q   <= '0;
      unrouted_count_q  <= '0;
      overflows_count_q <= '0;
    end else begin
      drop_q     <= drop;
      skip_q     <= skip_event;
      unrouted_q <= unrouted;
      if (drops_clear) begin
        drops_count_q <= {15'd0, drop_q};
      end else if (drop_q && drops_count_q != 16'hFFFF) begin
        drops_count_q <= drops_count_q + 16'd1;
      end
      if (skipped_clear) begin
        skipped_count_q <= {15'd0, skip_q};
      end else if (skip_q && skipped_count_q != 16'hFFFF) begin
        skipped_count_q <= skipped_count_q + 16'd1;
      end
      if (unrouted_clear) begin
        unrouted_count_q <= {15'd0, unrouted_q};
      end else if (unrouted_q && unrouted_count_q != 16'hFFFF) begin
        unrouted_count_q <= unrouted_count_q + 16'd1;
      end
      if (overflows_clear) begin
        overflows_count_q <= {12'd0, discard_copies};
      end else begin
        overflows_count_q <= overflows_sum[16] ? 16'hFFFF : overflows_sum[15:0];
      end
    end
  end

  assign drops_count     = drops_count_q;
  assign skipped_count   = skipped_count_q;
  assign unrouted_count  = unrouted_count_q;
  assign overflows_count = overflows_count_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge gated_clk) disable iff (reset_q) (grant & ~request_q) == 8'd0);
  assert property (@(posedge gated_clk) disable iff (reset_q) fill_q <= 5'd16);
  assert property (@(posedge gated_clk) disable iff (reset_q) entry_used_q <= 3'd4);
  assert property (@(posedge gated_clk) disable iff (reset_q) !(depart && discard_q != 8'd0));
  assert property (@(posedge gated_clk) disable iff (reset_q) eligible_q == (head_count != 5'd0));
  assert property (@(posedge gated_clk) disable iff (reset_q) !(request_q != 8'd0 && !eligible_q));

endmodule
