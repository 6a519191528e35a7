// ============================================================================
// cdf_source_queue.sv  Cluster and trailer queues of one source
// ============================================================================

module cdf_source_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // TOWER_ENABLE, from the register bridge
  input  logic        config_write,
  input  logic [7:0]  tower_enable,

  // Word from the lookup, edge 3, with the table's mask for a cluster
  input  logic        in_valid,
  input  logic [1:0]  in_kind,
  input  logic [29:0] in_data,
  input  logic [7:0]  in_mask,

  // Allocation, edge 4
  output logic [7:0]  request,
  input  logic [7:0]  grant,
  input  logic [7:0]  grant_q,
  output logic [29:0] head_data,

  // Trailer bus, edge 4
  output logic        trailer_valid,
  output logic [11:0] trailer_event,
  output logic [2:0]  trailer_flags,
  output logic [7:0]  trailer_overflow,
  output logic [7:0]  trailer_towers,
  input  logic [7:0]  desc_room,

  // Counters to the register bridge: drops, skipped, unrouted, overflows
  input  logic [3:0]  read_select,
  input  logic        counter_clear,
  output logic [15:0] read_word
);

  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_CLUSTER = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  // ==========================================================================
  // Clock gate and local reset
  // ==========================================================================

  logic       gated_clk;
  logic       reset_q;
  logic       clock_enable;
  logic [4:0] fill_q;
  logic       arrival_q;
  logic       drop_candidate_q;
  logic       skip_q;
  logic [3:0] entry_filled_q;
  logic       trailer_valid_q;
  logic       departed_q;
  logic [7:0] discard;
  logic [3:0] copies_q;

  assign clock_enable = reset_q
                      | config_write
                      | in_valid
                      | (fill_q != 5'd0)
                      | arrival_q
                      | drop_candidate_q
                      | skip_q
                      | (entry_filled_q != 4'd0)
                      | trailer_valid_q
                      | departed_q
                      | (discard != 8'd0)
                      | (copies_q != 4'd0)
                      | (grant_q != 8'd0)
                      | (read_select != 4'd0);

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

  // Static copy of TOWER_ENABLE, loaded while the reset holds the gate open
  logic [7:0] tower_enable_q;

  always_ff @(posedge gated_clk) begin
    tower_enable_q <= tower_enable;
  end

  // ==========================================================================
  // Word decode and event framing
  // ==========================================================================

  logic is_header;
  logic is_cluster;
  logic is_trailer;
  logic open_q;
  logic dropped_q;
  logic skip_pending_q;

  logic full;
  logic slot_write;
  logic reserve;
  logic skip_event;
  logic fill_entry;
  logic entry_free;
  logic depart;
  logic drop;

  assign is_header  = in_valid && in_kind == KIND_HEADER;
  assign is_cluster = in_valid && in_kind == KIND_CLUSTER;
  assign is_trailer = in_valid && in_kind == KIND_TRAILER;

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
      skip_q         <= 1'b0;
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
      skip_q <= skip_event;
    end
  end

  // ==========================================================================
  // Arrival, edge 3
  // ==========================================================================

  // The table RAM's data passes only the TOWER_ENABLE AND before a
  // register. Every cluster that may be kept is written at the tail, and
  // whether its mask routes it, which decides the push, the drop and the
  // unrouted count, is taken from the registered mask in the next cycle.
  logic [7:0] arrival_mask;
  logic [7:0] arrival_mask_q;
  logic       routed;
  logic       push;
  logic       unrouted;

  assign arrival_mask = in_mask & tower_enable_q;
  assign slot_write   = is_cluster && open_q && !full;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      arrival_q        <= 1'b0;
      drop_candidate_q <= 1'b0;
    end else begin
      arrival_q        <= slot_write;
      drop_candidate_q <= is_cluster && open_q && full;
    end
  end

  always_ff @(posedge gated_clk) begin
    arrival_mask_q <= arrival_mask;
  end

  assign routed   = arrival_mask_q != 8'd0;
  assign push     = arrival_q && routed;
  assign drop     = drop_candidate_q && routed;
  assign unrouted = (arrival_q || drop_candidate_q) && !routed;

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
  logic [3:0][4:0]  entry_count;
  logic [4:0]       head_count;
  logic [4:0]       next_count;
  logic             room;
  logic             pop_q;

  assign entry_next = entry_head_q + 2'd1;
  assign open_entry = entry_tail_q - 2'd1;
  assign entry_free = entry_used_q != 3'd4 || depart;

  // Counts with the pending push, which always goes to the open entry, and
  // the previous cycle's pop, which always comes from the head entry. The
  // pop is taken a cycle late so that it drives only the head registers.
  always_comb begin
    for (int e = 0; e < 4; e++) begin
      entry_count[e] = entry_count_q[e]
                     + {4'd0, push && open_entry == 2'(e)}
                     - {4'd0, pop_q && entry_head_q == 2'(e)};
    end
  end

  assign head_count = entry_count[entry_head_q];
  assign next_count = entry_count[entry_next];

  // The descriptor credit flags come from across the switch strip, so the
  // departure reads local copies of them. A flag reflects a departure two
  // cycles after it, so a trailer leaves at most once in three cycles.
  logic [7:0] room_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      room_q <= '0;
    end else begin
      room_q <= desc_room;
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
      entry_count_q  <= '0;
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
          entry_count_q[e] <= entry_count[e];
        end
      end
    end
  end

  // A drop in the cycle before the trailer is only known in the trailer's
  // cycle, so it joins the flag here.
  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < 4; e++) begin
      if (fill_entry && open_entry == 2'(e)) begin
        entry_event_q[e] <= in_data[11:0];
        entry_flags_q[e] <= {in_data[12], dropped_q | drop, skip_pending_q};
      end
    end
  end

  // ==========================================================================
  // Cluster slots
  // ==========================================================================

  // Each slot is clocked only on its own write. write_index_q is the tail
  // without the pending push. data_slot_q is the head of the previous cycle,
  // whose cluster the allocators' registered grants select, and the head
  // itself is that slot, moved on by a pop in the previous cycle.
  logic [3:0]        write_index_q;
  logic [3:0]        tail_index;
  logic [15:0]       tail_slot;
  logic [15:0]       head_slot;
  logic [15:0]       next_slot;
  logic [15:0]       data_slot_q;
  logic [15:0][29:0] slot_data;
  logic [15:0][7:0]  slot_mask;

  assign tail_index = write_index_q + {3'd0, push};
  assign head_slot  = pop_q ? {data_slot_q[14:0], data_slot_q[15]} : data_slot_q;
  assign next_slot  = {head_slot[14:0], head_slot[15]};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      tail_slot[i] = tail_index == 4'(i);
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic        slot_clk;
    logic [29:0] data_q;
    logic [7:0]  mask_q;

    cdf_clock_gate u_clock_gate (
      .clk_in  (gated_clk),
      .enable  (reset_q | (slot_write & tail_slot[i])),
      .scan_en (scan_en),
      .clk_out (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data_q <= in_data;
      mask_q <= arrival_mask;
    end

    assign slot_data[i] = data_q;
    assign slot_mask[i] = mask_q;
  end

  logic [7:0]  head_mask;
  logic [7:0]  next_mask;
  logic [29:0] data_word;

  always_comb begin
    head_mask = '0;
    next_mask = '0;
    data_word = '0;
    for (int i = 0; i < 16; i++) begin
      head_mask = head_mask | (head_slot[i] ? slot_mask[i] : 8'd0);
      next_mask = next_mask | (next_slot[i] ? slot_mask[i] : 8'd0);
      data_word = data_word | (data_slot_q[i] ? slot_data[i] : 30'd0);
    end
  end

  assign head_data = data_word;

  // ==========================================================================
  // Copies granted per tower in the head event
  // ==========================================================================

  // The count takes each grant a cycle late, from the allocators' registered
  // grants, so the count is off the allocation loop. full_if_grant and
  // full_if_not give a new head's overflow towers for both outcomes of this
  // cycle's grant, formed from registers, so the grant only selects. The
  // count restarts a cycle after a departure, from trailer_valid_q, to keep
  // it off the departure's fan-out. No copy of the new event is granted in
  // that cycle, and the flags read as for a zero count.
  logic [7:0][5:0] copy_count_q;
  logic [7:0]      full_if_grant;
  logic [7:0]      full_if_not;

  for (genvar t = 0; t < 8; t++) begin : g_copies
    assign full_if_not[t]   = !trailer_valid_q && (copy_count_q[t][5] || (copy_count_q[t] == 6'd31 && grant_q[t]));
    assign full_if_grant[t] = !trailer_valid_q && (copy_count_q[t][5] || copy_count_q[t] == 6'd31 || (copy_count_q[t] == 6'd30 && grant_q[t]));

    always_ff @(posedge gated_clk) begin
      if (reset_q || trailer_valid_q) begin
        copy_count_q[t] <= '0;
      end else begin
        copy_count_q[t] <= copy_count_q[t] + {5'd0, grant_q[t]};
      end
    end
  end

  // ==========================================================================
  // Head request, the allocation loop
  // ==========================================================================

  // The head requests while it belongs to the head trailer entry. The
  // outcomes with and without a pop are formed from registers and the
  // arriving word, so the grants only select between them. A pop drives
  // only the request and eligibility, and the discards, counts and pointers
  // follow it from pop_q. A head taken from the arriving word whose mask
  // turns out empty was never pushed, and the next cycle finds the queue
  // empty.
  logic [7:0] request_q;
  logic       eligible_q;
  logic [7:0] pop_discard_q;
  logic [7:0] keep_discard_q;
  logic [4:0] fill;
  logic       head_present;
  logic       more_present;

  logic [7:0] request_if_grant;
  logic [7:0] request_if_not;
  logic [7:0] discard_if_grant;
  logic [7:0] discard_if_not;

  logic [7:0] enter_full;

  // Terms formed from registers and the arriving word. Keep makes each of
  // them a boundary of the technology mapping, which cannot see the wires
  // of the grants. The grants then reach the head registers through the
  // shallowest logic instead of logic balanced against these terms.
  (* keep *) logic       pop_ready;
  (* keep *) logic       pop_eligible;
  (* keep *) logic       keep_eligible;
  (* keep *) logic       pop;
  (* keep *) logic [7:0] left;
  (* keep *) logic [7:0] pop_mask;
  (* keep *) logic [7:0] pop_request;
  (* keep *) logic [7:0] pop_discard;
  (* keep *) logic [7:0] keep_start;
  (* keep *) logic [7:0] keep_discard;

  assign fill         = fill_q + {4'd0, push} - {4'd0, pop_q};
  assign head_present = fill != 5'd0;
  assign more_present = fill[4:1] != 4'd0;
  assign full         = fill[4];

  // A pop needs every request of the head granted in this cycle.
  assign pop_ready = eligible_q && head_present;
  assign left      = request_q & ~grant;
  assign pop       = pop_ready && left == 8'd0;

  // After a pop: the next slot, or the arriving cluster if the queue held
  // only the head
  always_comb begin
    if (more_present) begin
      pop_eligible = head_count >= 5'd2;
      pop_mask     = next_mask;
    end else begin
      pop_eligible = slot_write && open_entry == entry_head_q;
      pop_mask     = slot_write ? arrival_mask : 8'd0;
    end
  end

  // A pop means that every requested tower granted and no other did, so
  // the request itself tells which outcome of the copy count applies.
  assign request_if_grant = pop_eligible ? pop_mask & ~full_if_grant : 8'd0;
  assign request_if_not   = pop_eligible ? pop_mask & ~full_if_not : 8'd0;
  assign discard_if_grant = pop_eligible ? pop_mask & full_if_grant : 8'd0;
  assign discard_if_not   = pop_eligible ? pop_mask & full_if_not : 8'd0;
  assign pop_request      = (request_q & request_if_grant) | (~request_q & request_if_not);
  assign pop_discard      = (request_q & discard_if_grant) | (~request_q & discard_if_not);

  // Without a pop: the same head with its ungranted requests, a waiting
  // head that a departure makes eligible, or the arriving cluster into an
  // empty queue. The last two start only while no request is left.
  assign enter_full = depart ? 8'd0 : full_if_not;

  always_comb begin
    keep_eligible = eligible_q;
    keep_start    = '0;
    keep_discard  = '0;
    if (head_present) begin
      if (depart) begin
        keep_eligible = next_count != 5'd0;
        keep_start    = keep_eligible ? head_mask : 8'd0;
      end
    end else begin
      keep_eligible = 1'b0;
      if (slot_write && open_entry == (depart ? entry_next : entry_head_q)) begin
        keep_eligible = 1'b1;
        keep_start    = arrival_mask & ~enter_full;
        keep_discard  = arrival_mask & enter_full;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      request_q      <= '0;
      eligible_q     <= 1'b0;
      pop_discard_q  <= '0;
      keep_discard_q <= '0;
      pop_q          <= 1'b0;
      fill_q         <= '0;
      write_index_q  <= '0;
      data_slot_q    <= 16'd1;
    end else begin
      request_q      <= left | (pop ? pop_request : keep_start);
      eligible_q     <= pop ? pop_eligible : keep_eligible;
      pop_discard_q  <= pop_discard;
      keep_discard_q <= keep_discard;
      pop_q          <= pop;
      fill_q         <= fill;
      write_index_q  <= tail_index;
      data_slot_q    <= head_slot;
    end
  end

  assign discard = pop_q ? pop_discard_q : keep_discard_q;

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
      overflow_q      <= depart ? 8'd0 : overflow_q | discard;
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

  // The overflow copies are counted a cycle after their discard. A clear
  // selects the increment alone, so that the bridge's strobes only drive the
  // last multiplexer.
  logic [3:0]  discard_copies;
  logic [3:0]  clear;
  logic [16:0] overflows_sum;
  logic [15:0] drops_q;
  logic [15:0] skipped_q;
  logic [15:0] unrouted_q;
  logic [15:0] overflows_q;

  always_comb begin
    discard_copies = '0;
    for (int t = 0; t < 8; t++) begin
      discard_copies = discard_copies + {3'd0, discard[t]};
    end
  end

  assign clear         = read_select & {4{counter_clear}};
  assign overflows_sum = {1'b0, overflows_q} + {13'd0, copies_q};

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      copies_q    <= '0;
      drops_q     <= '0;
      skipped_q   <= '0;
      unrouted_q  <= '0;
      overflows_q <= '0;
    end else begin
      copies_q    <= discard_copies;
      drops_q     <= clear[0] ? {15'd0, drop} : drops_q + {15'd0, drop && drops_q != 16'hFFFF};
      skipped_q   <= clear[1] ? {15'd0, skip_q} : skipped_q + {15'd0, skip_q && skipped_q != 16'hFFFF};
      unrouted_q  <= clear[2] ? {15'd0, unrouted} : unrouted_q + {15'd0, unrouted && unrouted_q != 16'hFFFF};
      overflows_q <= clear[3] ? {12'd0, copies_q} : overflows_sum[16] ? 16'hFFFF : overflows_sum[15:0];
    end
  end

  assign read_word = (read_select[0] ? drops_q : 16'd0)
                   | (read_select[1] ? skipped_q : 16'd0)
                   | (read_select[2] ? unrouted_q : 16'd0)
                   | (read_select[3] ? overflows_q : 16'd0);

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge gated_clk) disable iff (rst || reset_q) (grant & ~request_q) == 8'd0);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) fill <= 5'd16);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) entry_used_q <= 3'd4);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(depart && discard != 8'd0));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(depart && pop));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !head_present || eligible_q == (head_count != 5'd0));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(request_q != 8'd0 && !eligible_q));

endmodule
