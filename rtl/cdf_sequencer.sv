// ============================================================================
// cdf_sequencer.sv  Tower event building and egress emission
// ============================================================================

module cdf_sequencer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Broadcast and configuration, from the register bridge
  input  logic             bcast_valid,
  input  logic [11:0]      bcast_event,
  input  logic             config_write,
  input  logic [7:0]       source_enable,
  input  logic [15:0]      timeout,

  // Merge buffer
  input  logic [7:0]       desc_valid,
  input  logic [7:0][11:0] desc_event,
  input  logic [7:0][5:0]  desc_count,
  input  logic [7:0]       desc_error,
  output logic [7:0]       desc_pop,
  output logic             read_enable,
  output logic [6:0]       read_address,
  input  logic [63:0]      read_data,

  // Egress stream
  output logic             egr_valid,
  output logic [1:0]       egr_kind,
  output logic [31:0]      egr_data,
  input  logic             egr_ready,
  input  logic             transmit_reset,

  // Credits to the allocator
  output logic             region_return_valid,
  output logic [2:0]       region_return_source,
  output logic [5:0]       region_return_count,
  output logic [7:0]       desc_return,

  // Counters to the register bridge: events, timeouts, late, words
  input  logic [3:0]       read_select,
  input  logic             counter_clear,
  output logic [31:0]      read_word
);

  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  localparam logic [1:0] PHASE_HEADER  = 2'd0;
  localparam logic [1:0] PHASE_BODY    = 2'd1;
  localparam logic [1:0] PHASE_TRAILER = 2'd2;

  // ==========================================================================
  // Clock gate and local reset
  // ==========================================================================

  logic gated_clk;
  logic reset_q;
  logic clock_enable;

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
  // Local copies of the broadcast and configuration
  // ==========================================================================

  // The bridge's registers are across the die, so each tower takes its own
  // copy. The copies load while the reset holds the gate open, which gives
  // them the reset values of the global registers.
  logic        bcast_valid_q;
  logic [11:0] announced_event_q;
  logic        announce_clk;
  logic [7:0]  source_enable_q;
  logic [15:0] timeout_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    source_enable_q <= source_enable;
    timeout_q       <= timeout;
  end

  // The announced event is only read once the first broadcast has started
  // the sequencer, so it has no reset.
  cdf_clock_gate u_announce_gate (
    .clk_in  (gated_clk),
    .enable  (reset_q | bcast_valid),
    .scan_en (scan_en),
    .clk_out (announce_clk)
  );

  always_ff @(posedge announce_clk) begin
    announced_event_q <= bcast_event;
  end

  // ==========================================================================
  // Current event, announcement and timeout
  // ==========================================================================

  logic        started_q;
  logic [11:0] current_q;
  logic        announced_q;
  logic [15:0] timer_q;
  logic        timer_clear_q;
  logic        expired_q;
  logic        stale_q;
  logic [7:0]  absent_q;

  logic [11:0] announce_gap;
  logic        announce_behind;
  logic        timer_reached;

  logic        take_late;
  logic        take_event;
  logic        complete;
  logic        complete_q;
  logic        taken_q;
  logic [7:0]  waiting;

  assign announce_gap    = current_q - announced_event_q;
  assign announce_behind = announce_gap != 12'd0 && !announce_gap[11];
  assign timer_reached   = timer_q >= timeout_q;

  // The first broadcast sets the current event. Every later one only moves
  // the announced limit, and the current event advances by emission.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      started_q <= 1'b0;
      current_q <= '0;
    end else begin
      if (bcast_valid_q) begin
        started_q <= 1'b1;
      end
      if (bcast_valid_q && !started_q) begin
        current_q <= announced_event_q;
      end else if (take_event) begin
        current_q <= current_q + 12'd1;
      end
    end
  end

  // Announcement and expiry lag by one cycle, and are forced low in the
  // second cycle after an emission so that they never describe the previous
  // event.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      announced_q <= 1'b0;
      expired_q   <= 1'b0;
    end else begin
      announced_q <= started_q && !taken_q && !announce_behind;
      expired_q   <= announced_q && !taken_q && timer_reached;
    end
  end

  // The timer stands near the TIMEOUT copy, away from the decision. Its
  // clear is a register of its own, the complement of announced_q formed
  // from the same terms, so that the expiry shares no gate with the timer
  // and reaches it over one wire. The cycle after an emission, which
  // taken_q masks from the expiry, only clears the timer a cycle later.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      timer_clear_q <= 1'b1;
      timer_q       <= '0;
    end else begin
      timer_clear_q <= !started_q || taken_q || announce_behind;
      if (timer_clear_q) begin
        timer_q <= '0;
      end else if (!timer_reached) begin
        timer_q <= timer_q + 16'd1;
      end
    end
  end

  // A source becomes absent when it holds back a timed-out event, and is
  // waited for again once a descriptor of its own is queued.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      absent_q <= '0;
    end else if (take_event && !complete_q) begin
      absent_q <= (absent_q & ~desc_valid) | waiting;
    end else begin
      absent_q <= absent_q & ~desc_valid;
    end
  end

  // ==========================================================================
  // Descriptor heads against the current event
  // ==========================================================================

  logic [7:0] known_q;
  logic [7:0] late_q;
  logic [7:0] equal_q;
  logic [7:0] nonzero_q;
  logic [7:0] head_late;
  logic [7:0] head_equal;
  logic [7:0] head_nonzero;

  for (genvar s = 0; s < 8; s++) begin : g_head
    logic [11:0] gap;

    assign gap             = current_q - desc_event[s];
    assign head_equal[s]   = gap == 12'd0;
    assign head_late[s]    = gap != 12'd0 && !gap[11];
    assign head_nonzero[s] = desc_count[s] != 6'd0;
  end

  // Heads are classified one cycle ahead. Every action of the decision and
  // every broadcast marks the classes and the announcement stale for a cycle,
  // and a head that has just arrived is known only in the cycle after.
  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      known_q <= '0;
      stale_q <= 1'b0;
    end else begin
      known_q <= desc_valid;
      stale_q <= take_late || take_event || bcast_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      late_q    <= '0;
      equal_q   <= '0;
      nonzero_q <= '0;
    end else begin
      late_q    <= head_late & desc_valid;
      equal_q   <= head_equal & desc_valid;
      nonzero_q <= head_nonzero;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  // Completeness is registered, a cycle behind. Outside the decision's own
  // actions, which mark the cycle after them stale, it only rises, and a
  // head that arrives meanwhile holds the decision through unknown. The
  // announcement, the expiry and the timer follow an emission from a
  // registered copy of it, so that the decision's fan-out stays local, and
  // are masked in the cycle in which they still describe the previous event.
  logic       job_room;
  logic [7:0] unknown;
  logic       settled;
  logic [7:0] late_first;
  logic       late_discard;
  logic       closing_q;

  assign unknown      = desc_valid & ~known_q;
  assign settled      = unknown == 8'd0;
  assign waiting      = source_enable_q & ~absent_q & ~desc_valid;
  assign late_first   = late_q & (~late_q + 8'd1);
  assign late_discard = (late_first & nonzero_q) != 8'd0;
  assign complete     = waiting == 8'd0 && ((announced_q && !taken_q) || desc_valid != 8'd0);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      complete_q <= 1'b0;
      closing_q  <= 1'b0;
    end else begin
      complete_q <= complete;
      closing_q  <= complete || (expired_q && !taken_q);
    end
  end

  // Everything but the arrival check comes from this unit's registers.
  // Keep holds those terms apart in the technology mapping, so that a
  // descriptor that has just become valid in the merge buffer reaches the
  // pops through the fewest gates.
  logic                  decision_open;
  (* keep *) logic       late_ready;
  (* keep *) logic       event_ready;
  (* keep *) logic [7:0] pop_select;

  assign decision_open = started_q && !stale_q;
  assign late_ready    = decision_open && late_q != 8'd0 && (job_room || !late_discard);
  assign event_ready   = decision_open && late_q == 8'd0 && closing_q && job_room;
  assign pop_select    = late_ready ? late_first : event_ready ? equal_q : 8'd0;

  assign take_late  = late_ready && settled;
  assign take_event = event_ready && settled;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      taken_q <= 1'b0;
    end else begin
      taken_q <= take_event;
    end
  end

  assign desc_pop = settled ? pop_select : 8'd0;

  logic [7:0] desc_return_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      desc_return_q <= '0;
    end else begin
      desc_return_q <= desc_pop;
    end
  end

  assign desc_return = desc_return_q;

  // ==========================================================================
  // Job queue
  // ==========================================================================

  // A job holds everything its emission needs, so that the next decision
  // can be taken while it is emitted. The first source to read and its
  // count are found at the decision, and a discard job uses them alone. The
  // two entries form a ring, each clocked only on its own write.
  typedef struct packed {
    logic            discard;
    logic [11:0]     event_id;
    logic [7:0]      included;
    logic [7:0]      error;
    logic            timeout;
    logic [2:0]      first_source;
    logic [5:0]      first_count;
    logic [7:0]      rest;
    logic [7:0][5:0] count;
  } job_t;

  logic       job_push;
  logic       job_pop;
  logic       job_valid;
  logic [1:0] job_fill_q;
  logic       job_write_q;
  logic       job_read_q;
  job_t       job_new;
  job_t       job_entry [2];
  job_t       job_head;

  assign job_push  = take_event || (take_late && late_discard);
  assign job_room  = job_fill_q != 2'd2;
  assign job_valid = job_fill_q != 2'd0;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      job_fill_q  <= '0;
      job_write_q <= 1'b0;
      job_read_q  <= 1'b0;
    end else begin
      job_fill_q  <= job_fill_q + {1'b0, job_push} - {1'b0, job_pop};
      job_write_q <= job_write_q ^ job_push;
      job_read_q  <= job_read_q ^ job_pop;
    end
  end

  logic [7:0] emit_mask;
  logic [7:0] emit_first;

  assign emit_mask  = late_q != 8'd0 ? late_first : equal_q & nonzero_q;
  assign emit_first = emit_mask & (~emit_mask + 8'd1);

  logic [2:0] first_source;
  logic [5:0] first_count;

  always_comb begin
    first_source = '0;
    first_count  = '0;
    for (int s = 0; s < 8; s++) begin
      first_source = first_source | (emit_first[s] ? 3'(s) : 3'd0);
      first_count  = first_count | (emit_first[s] ? desc_count[s] : 6'd0);
    end
  end

  assign job_new.first_source = first_source;
  assign job_new.first_count  = first_count;

  assign job_new.discard  = late_q != 8'd0;
  assign job_new.event_id = current_q;
  assign job_new.included = equal_q;
  assign job_new.error    = (source_enable_q & ~equal_q) | (equal_q & desc_error);
  assign job_new.timeout  = !complete_q;
  assign job_new.rest     = emit_mask & ~emit_first;
  assign job_new.count    = desc_count;

  for (genvar j = 0; j < 2; j++) begin : g_job
    logic job_clk;
    job_t job_q;

    cdf_clock_gate u_clock_gate (
      .clk_in  (gated_clk),
      .enable  (reset_q | (job_push && job_write_q == 1'(j))),
      .scan_en (scan_en),
      .clk_out (job_clk)
    );

    always_ff @(posedge job_clk) begin
      job_q <= job_new;
    end

    assign job_entry[j] = job_q;
  end

  assign job_head = job_read_q ? job_entry[1] : job_entry[0];

  // ==========================================================================
  // Emission
  // ==========================================================================

  logic [1:0]      phase_q;
  logic [2:0]      source_q;
  logic [5:0]      remaining_q;
  logic [7:0]      pending_q;
  logic [8:0]      clusters_q;
  logic [7:0][4:0] read_pointer_q;

  logic            credit;
  logic            header_now;
  logic            cluster_now;
  logic            trailer_now;
  logic            discard_now;

  logic [7:0]      pending_first;
  logic [2:0]      next_source;
  logic [5:0]      next_count;
  logic [4:0]      read_slot;

  // Next source to read, in source order
  logic [7:0][5:0] head_count;

  assign pending_first = pending_q & (~pending_q + 8'd1);
  assign head_count    = job_head.count;

  always_comb begin
    next_source = '0;
    next_count  = '0;
    for (int s = 0; s < 8; s++) begin
      next_source = next_source | (pending_first[s] ? 3'(s) : 3'd0);
      next_count  = next_count | (pending_first[s] ? head_count[s] : 6'd0);
    end
  end

  assign header_now  = job_valid && phase_q == PHASE_HEADER && !job_head.discard && credit;
  assign discard_now = job_valid && phase_q == PHASE_HEADER && job_head.discard;
  assign cluster_now = phase_q == PHASE_BODY && credit;
  assign trailer_now = phase_q == PHASE_TRAILER && credit;
  assign job_pop     = discard_now || trailer_now;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      phase_q <= PHASE_HEADER;
    end else begin
      if (header_now) begin
        phase_q <= job_head.first_count == 6'd0 ? PHASE_TRAILER : PHASE_BODY;
      end
      if (cluster_now && remaining_q == 6'd1 && pending_q == 8'd0) begin
        phase_q <= PHASE_TRAILER;
      end
      if (trailer_now) begin
        phase_q <= PHASE_HEADER;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q || header_now) begin
      clusters_q <= '0;
    end else if (cluster_now) begin
      clusters_q <= clusters_q + 9'd1;
    end
    if (reset_q) begin
      source_q    <= '0;
      remaining_q <= '0;
      pending_q   <= '0;
    end else if (header_now) begin
      source_q    <= job_head.first_source;
      remaining_q <= job_head.first_count;
      pending_q   <= job_head.rest;
    end else if (cluster_now && remaining_q == 6'd1) begin
      source_q    <= next_source;
      remaining_q <= next_count;
      pending_q   <= pending_q & ~pending_first;
    end else if (cluster_now) begin
      remaining_q <= remaining_q - 6'd1;
    end
  end

  // Region read pointers. A cluster read moves its source's pointer by one,
  // and a discard job moves the late source's pointer past all its
  // clusters, so one adder serves both.
  logic [2:0] advance_source;
  logic [4:0] advance_slot;
  logic [4:0] advance_next;
  logic       advance;

  assign advance        = cluster_now || discard_now;
  assign advance_source = discard_now ? job_head.first_source : source_q;
  assign read_slot      = read_pointer_q[source_q];
  assign advance_slot   = read_pointer_q[advance_source];
  assign advance_next   = advance_slot + (discard_now ? job_head.first_count[4:0] : 5'd1);

  for (genvar s = 0; s < 8; s++) begin : g_pointer
    logic       pointer_clk;
    logic [4:0] pointer_q;

    cdf_clock_gate u_clock_gate (
      .clk_in  (gated_clk),
      .enable  (reset_q | (advance && advance_source == 3'(s))),
      .scan_en (scan_en),
      .clk_out (pointer_clk)
    );

    always_ff @(posedge pointer_clk) begin
      pointer_q <= reset_q ? 5'd0 : advance_next;
    end

    assign read_pointer_q[s] = pointer_q;
  end

  assign read_enable  = cluster_now;
  assign read_address = {source_q, read_slot[4:1]};

  // ==========================================================================
  // Region credits
  // ==========================================================================

  // A discard's return also carries the late count, one cycle behind.
  logic       region_return_valid_q;
  logic       region_return_late_q;
  logic [2:0] region_return_source_q;
  logic [5:0] region_return_count_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      region_return_valid_q <= 1'b0;
      region_return_late_q  <= 1'b0;
    end else begin
      region_return_valid_q <= advance;
      region_return_late_q  <= discard_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    region_return_source_q <= advance_source;
    region_return_count_q  <= discard_now ? job_head.first_count : 6'd1;
  end

  assign region_return_valid  = region_return_valid_q;
  assign region_return_source = region_return_source_q;
  assign region_return_count  = region_return_count_q;

  // ==========================================================================
  // Read stage and output buffer
  // ==========================================================================

  // Every word is issued against a credit of the two-entry output buffer,
  // counting the word in the read stage and the word leaving in this
  // cycle, so a fall of egr_ready never loses the word that the RAM is
  // returning.
  logic        issue_valid_q;
  logic        issue_cluster_q;
  logic        issue_upper_q;
  logic [31:0] issue_word;
  logic        frame_clk;
  logic [31:0] frame_word_q;

  logic [1:0]  buffer_fill_q;
  logic        egr_valid_q;
  logic        discard_valid_q;
  logic        delivered;
  logic        accept;
  logic [1:0]  buffer_kept;
  logic [1:0]  buffer_next;
  logic [31:0] buffer_word [2];

  // Both outcomes of egr_ready are formed from registers
  logic credit_free;
  logic credit_on_accept;

  assign credit_free      = {1'b0, buffer_fill_q} + {2'b0, issue_valid_q} < 3'd2;
  assign credit_on_accept = {1'b0, buffer_fill_q} + {2'b0, issue_valid_q} == 3'd2;
  assign credit           = credit_free || (credit_on_accept && accept);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= header_now || cluster_now || trailer_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_cluster_q <= cluster_now;
    issue_upper_q   <= read_slot[0];
  end

  // Header and trailer words
  cdf_clock_gate u_frame_gate (
    .clk_in  (gated_clk),
    .enable  (reset_q | header_now | trailer_now),
    .scan_en (scan_en),
    .clk_out (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    if (header_now) begin
      frame_word_q <= {KIND_HEADER, 10'd0, job_head.included, job_head.event_id};
    end else begin
      frame_word_q <= {KIND_TRAILER, job_head.timeout, clusters_q, job_head.error, job_head.event_id};
    end
  end

  assign issue_word = !issue_cluster_q ? frame_word_q : issue_upper_q ? read_data[63:32] : read_data[31:0];

  // While the tower's port is in transmit reset, words leave the buffer at
  // one a cycle without being offered, so that the job queue and the
  // descriptor and region credits keep moving and no source waits for this
  // tower. The discard ends only after a trailer, so the link never gets the
  // rest of an event. egr_valid_q and discard_valid_q split the egress
  // register's word between the two outcomes, both from registers, which
  // keeps the discard off the egr_ready path. The discard needs no term in
  // the clock gate enable: the gate closes only between events, and a word
  // reaches the egress register at the earliest three edges after it opens.
  logic egress_discard_q;
  logic egress_open_q;
  logic discard_open;
  logic discard_next;

  assign delivered    = egr_valid_q && egr_ready;
  assign accept       = delivered || discard_valid_q;
  assign discard_open = discard_valid_q ? egr_kind != KIND_TRAILER : egress_open_q;
  assign discard_next = transmit_reset || (egress_discard_q && discard_open);

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      egress_discard_q <= 1'b0;
      egress_open_q    <= 1'b0;
    end else begin
      egress_discard_q <= discard_next;
      if (accept) begin
        egress_open_q <= egr_kind != KIND_TRAILER;
      end
    end
  end

  assign buffer_kept = buffer_fill_q - {1'b0, accept};
  assign buffer_next = buffer_kept + {1'b0, issue_valid_q};

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      buffer_fill_q   <= '0;
      egr_valid_q     <= 1'b0;
      discard_valid_q <= 1'b0;
    end else begin
      buffer_fill_q   <= buffer_next;
      egr_valid_q     <= buffer_next != 2'd0 && !discard_next;
      discard_valid_q <= buffer_next != 2'd0 && discard_next;
    end
  end

  // Entry 0 is the egress register. Entry 1 moves down when a word leaves,
  // and the returning word fills the first free entry. Both hold the
  // complement, because the kit's flip-flops have only an inverted output
  // and the egress pins then need no inverter.
  for (genvar i = 0; i < 2; i++) begin : g_buffer
    logic        entry_clk;
    logic        fill;
    logic        load;
    logic [31:0] word_n_q;

    assign fill = issue_valid_q && buffer_kept == 2'(i);
    assign load = fill || (accept && i == 0);

    cdf_clock_gate u_clock_gate (
      .clk_in  (gated_clk),
      .enable  (reset_q | load),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    if (i == 0) begin : g_egress
      always_ff @(posedge entry_clk) begin
        word_n_q <= fill ? ~issue_word : ~buffer_word[1];
      end
    end else begin : g_spare
      always_ff @(posedge entry_clk) begin
        word_n_q <= ~issue_word;
      end
    end

    assign buffer_word[i] = ~word_n_q;
  end

  assign egr_valid = egr_valid_q;
  assign egr_data  = buffer_word[0];
  assign egr_kind  = egr_data[31:30];

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Egress increments are counted one cycle late, to keep egr_ready off the
  // carry chains, and words discarded in a transmit reset are not counted.
  // A clear selects the increment alone, so that the bridge's strobes only
  // drive the last multiplexer. words_carry_q is set while the lower half of
  // words_q is all ones, so that its upper half does not wait for the lower
  // carry chain.
  logic        word_step_q;
  logic        event_step_q;
  logic        timeout_step_q;
  logic [3:0]  clear;
  logic [5:0]  late_step;
  logic [16:0] late_sum;
  logic [31:0] events_q;
  logic [15:0] timeouts_q;
  logic [15:0] late_count_q;
  logic [31:0] words_q;
  logic        words_carry_q;
  logic        words_carry_step;

  assign clear     = read_select & {4{counter_clear}};
  assign late_step = region_return_late_q ? region_return_count_q : 6'd0;
  assign late_sum  = {1'b0, late_count_q} + {11'd0, late_step};

  assign words_carry_step = word_step_q && words_carry_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      word_step_q    <= 1'b0;
      event_step_q   <= 1'b0;
      timeout_step_q <= 1'b0;
      events_q       <= '0;
      timeouts_q     <= '0;
      late_count_q   <= '0;
      words_q        <= '0;
      words_carry_q  <= 1'b0;
    end else begin
      word_step_q    <= delivered;
      event_step_q   <= delivered && egr_data[31:30] == KIND_TRAILER;
      timeout_step_q <= delivered && egr_data[31:29] == {KIND_TRAILER, 1'b1};
      events_q       <= clear[0] ? {31'd0, event_step_q} : events_q + {31'd0, event_step_q};
      timeouts_q     <= clear[1] ? {15'd0, timeout_step_q} : timeouts_q + {15'd0, timeout_step_q && timeouts_q != 16'hFFFF};
      late_count_q   <= clear[2] ? {10'd0, late_step} : late_sum[16] ? 16'hFFFF : late_sum[15:0];
      words_q[15:0]  <= clear[3] ? {15'd0, word_step_q} : words_q[15:0] + {15'd0, word_step_q};
      words_q[31:16] <= clear[3] ? 16'd0 : words_q[31:16] + {15'd0, words_carry_step};
      words_carry_q  <= clear[3] ? 1'b0 : word_step_q ? words_q[15:0] == 16'hFFFE : words_carry_q;
    end
  end

  assign read_word = (read_select[0] ? events_q : 32'd0)
                   | (read_select[1] ? {16'd0, timeouts_q} : 32'd0)
                   | (read_select[2] ? {16'd0, late_count_q} : 32'd0)
                   | (read_select[3] ? words_q : 32'd0);

  // ==========================================================================
  // Clock gate enable
  // ==========================================================================

  assign clock_enable = reset_q
                      | bcast_valid
                      | bcast_valid_q
                      | config_write
                      | (read_select != 4'd0)
                      | stale_q
                      | taken_q
                      | announced_q
                      | (desc_valid != 8'd0)
                      | job_valid
                      | (buffer_fill_q != 2'd0)
                      | region_return_valid_q
                      | word_step_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(job_push && !job_room));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) timer_clear_q == !announced_q);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) words_carry_q == (words_q[15:0] == 16'hFFFF));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) job_fill_q != 2'd3);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) phase_q != 2'd3);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(phase_q != PHASE_HEADER && !job_valid));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) {1'b0, buffer_fill_q} + {2'b0, issue_valid_q} <= 3'd2);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) (egr_valid_q || discard_valid_q) == (buffer_fill_q != 2'd0));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(egr_valid_q && egress_discard_q));
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !discard_valid_q || egress_discard_q);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(discard_now && job_head.first_count == 6'd0));

  // A word in the read stage always has its job, its credit return or a word
  // ahead of it in the buffer, which keeps the clock running for it.
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !issue_valid_q || job_valid || buffer_fill_q != 2'd0 || region_return_valid_q);

endmodule
