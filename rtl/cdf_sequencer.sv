// ============================================================================
// cdf_sequencer.sv  Tower event building and egress emission
// ============================================================================

module cdf_sequencer (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Broadcast and configuration
  input  logic             bcast_valid,
  input  logic [11:0]      bcast_event,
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

  // Credits to the allocator
  output logic             region_return_valid,
  output logic [2:0]       region_return_source,
  output logic [5:0]       region_return_count,
  output logic [7:0]       desc_return,

  // Counters
  input  logic             events_clear,
  input  logic             timeouts_clear,
  input  logic             late_clear,
  input  logic             words_clear,
  output logic [31:0]      events_count,
  output logic [15:0]      timeouts_count,
  output logic [15:0]      late_count,
  output logic [31:0]      words_count
);

  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  localparam logic [1:0] PHASE_HEADER  = 2'd0;
  localparam logic [1:0] PHASE_BODY    = 2'd1;
  localparam logic [1:0] PHASE_TRAILER = 2'd2;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic gated_clk;
  logic clock_enable;

  cdf_clock_gate u_clock_gate (
    .clk_in  (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .clk_out (gated_clk)
  );

  // ==========================================================================
  // Current event, announcement and timeout
  // ==========================================================================

  logic        started_q;
  logic [11:0] current_q;
  logic [11:0] announced_event_q;
  logic        announced_q;
  logic [15:0] timer_q;
  logic        expired_q;
  logic        stale_q;
  logic [7:0]  absent_q;

  logic [11:0] announce_gap;
  logic        announce_behind;
  logic        timer_reached;

  logic        take_late;
  logic        take_event;
  logic        complete;
  logic [7:0]  waiting;

  assign announce_gap    = current_q - announced_event_q;
  assign announce_behind = announce_gap != 12'd0 && !announce_gap[11];
  assign timer_reached   = timer_q >= timeout;

  // The first announcement sets the current event. Every later one only
  // moves the announced limit, and the current event advances by emission.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      started_q         <= 1'b0;
      current_q         <= '0;
      announced_event_q <= '0;
    end else begin
      if (bcast_valid) begin
        started_q         <= 1'b1;
        announced_event_q <= bcast_event;
      end
      if (bcast_valid && !started_q) begin
        current_q <= bcast_event;
      end else if (take_event) begin
        current_q <= current_q + 12'd1;
      end
    end
  end

  // Announcement and expiry lag by one cycle, and are forced low in the cycle
  // after an emission so that they never describe the previous event.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      announced_q <= 1'b0;
      timer_q     <= '0;
      expired_q   <= 1'b0;
    end else begin
      announced_q <= started_q && !take_event && !announce_behind;
      expired_q   <= announced_q && !take_event && timer_reached;
      if (!announced_q || take_event) begin
        timer_q <= '0;
      end else if (!timer_reached) begin
        timer_q <= timer_q + 16'd1;
      end
    end
  end

  // A source becomes absent when it holds back a timed-out event, and is
  // waited for again once a descriptor of its own is queued.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      absent_q <= '0;
    end else if (take_event && !complete) begin
      absent_q <= (absent_q & ~desc_valid) | waiting;
    end else begin
      absent_q <= absent_q & ~desc_valid;
    end
  end

  // ==========================================================================
  // Descriptor heads against the current event
  // ==========================================================================

  logic [7:0]       known_q;
  logic [7:0]       late_q;
  logic [7:0]       equal_q;
  logic [7:0]       nonzero_q;
  logic [7:0][11:0] head_gap;
  logic [7:0]       head_late;
  logic [7:0]       head_equal;
  logic [7:0]       head_nonzero;

  for (genvar s = 0; s < 8; s++) begin : g_head
    assign head_gap[s]     = current_q - desc_event[s];
    assign head_equal[s]   = desc_valid[s] && desc_event[s] == current_q;
    assign head_late[s]    = desc_valid[s] && desc_event[s] != current_q && !head_gap[s][11];
    assign head_nonzero[s] = desc_count[s] != 6'd0;
  end

  // Heads are classified one cycle ahead. Every action of the decision and
  // every broadcast marks the classes and the announcement stale for a cycle,
  // and a head that has just arrived is known only in the cycle after.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      known_q   <= '0;
      late_q    <= '0;
      equal_q   <= '0;
      nonzero_q <= '0;
      stale_q   <= 1'b0;
    end else begin
      known_q   <= desc_valid;
      late_q    <= head_late;
      equal_q   <= head_equal;
      nonzero_q <= head_nonzero;
      stale_q <= take_late || take_event || bcast_valid;
    end
  end

  // ==========================================================================
  // Decision
  // ==========================================================================

  logic       job_room;
  logic       deciding;
  logic [7:0] unknown;
  logic [7:0] late_first;
  logic       late_discard;
  logic       closing;

  assign deciding     = started_q && !stale_q;
  assign unknown      = desc_valid & ~known_q;
  assign waiting      = source_enable & ~absent_q & ~desc_valid;
  assign late_first   = late_q & (~late_q + 8'd1);
  assign late_discard = |(late_first & nonzero_q);

  assign complete = waiting == 8'd0 && unknown == 8'd0 && (announced_q || desc_valid != 8'd0);
  assign closing  = complete || (expired_q && unknown == 8'd0);

  assign take_late  = deciding && late_q != 8'd0 && (job_room || !late_discard);
  assign take_event = deciding && late_q == 8'd0 && closing && job_room;

  always_comb begin
    desc_pop = '0;
    if (take_late) begin
      desc_pop = late_first;
    end else if (take_event) begin
      desc_pop = equal_q;
    end
  end

  logic [7:0] desc_return_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      desc_return_q <= '0;
    end else begin
      desc_return_q <= desc_pop;
    end
  end

  assign desc_return = desc_return_q;

  // ==========================================================================
  // Job queue
  // ==========================================================================

  // An event job holds everything its emission needs, so that the next
  // decision can be taken while it is emitted. The first source to read and
  // its count are found at the decision, and a discard job uses them alone.
  // Entry 0 is the head, so the emission reads registers directly.
  logic [1:0]      job_fill_q;
  logic            job_push;
  logic            job_pop;
  logic            job_valid;

  logic [7:0]      emit_mask;
  logic [7:0]      emit_first;
  logic [2:0]      first_source;
  logic [5:0]      first_count;

  assign job_push  = take_event || (take_late && late_discard);
  assign job_room  = job_fill_q != 2'd2;
  assign job_valid = job_fill_q != 2'd0;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      job_fill_q <= '0;
    end else begin
      job_fill_q <= job_fill_q + {1'b0, job_push} - {1'b0, job_pop};
    end
  end

  assign emit_mask  = late_q != 8'd0 ? late_first : equal_q & nonzero_q;
  assign emit_first = emit_mask & (~emit_mask + 8'd1);

  always_comb begin
    first_source = '0;
    first_count  = '0;
    for (int s = 0; s < 8; s++) begin
      if (emit_first[s]) begin
        first_source = first_source | 3'(s);
        first_count  = first_count | desc_count[s];
      end
    end
  end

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

  job_t job_new;
  job_t job_head;
  job_t job_next;
  logic job_head_clk;
  logic job_next_clk;
  logic job_head_load;
  logic job_shift;

  assign job_new.discard      = late_q != 8'd0;
  assign job_new.event_id     = current_q;
  assign job_new.included     = equal_q;
  assign job_new.error        = (source_enable & ~equal_q) | (equal_q & desc_error);
  assign job_new.timeout      = !complete;
  assign job_new.first_source = first_source;
  assign job_new.first_count  = first_count;
  assign job_new.rest         = emit_mask & ~emit_first;
  assign job_new.count        = desc_count;

  assign job_head_load = job_push && (job_fill_q == 2'd0 || job_pop);
  assign job_shift     = job_pop && job_fill_q == 2'd2;

  cdf_clock_gate u_job_head_gate (
    .clk_in  (gated_clk),
    .enable  (rst | job_head_load | job_shift),
    .scan_en (scan_en),
    .clk_out (job_head_clk)
  );

  cdf_clock_gate u_job_next_gate (
    .clk_in  (gated_clk),
    .enable  (rst | (job_push && !job_head_load)),
    .scan_en (scan_en),
    .clk_out (job_next_clk)
  );

  always_ff @(posedge job_head_clk) begin
    job_head <= job_shift ? job_next : job_new;
  end

  always_ff @(posedge job_next_clk) begin
    job_next <= job_new;
  end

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
  logic [7:0][5:0] head_count;
  logic [2:0]      next_source;
  logic [5:0]      next_count;
  logic [4:0]      read_slot;

  assign header_now  = job_valid && phase_q == PHASE_HEADER && !job_head.discard && credit;
  assign discard_now = job_valid && phase_q == PHASE_HEADER && job_head.discard;
  assign cluster_now = phase_q == PHASE_BODY && credit;
  assign trailer_now = phase_q == PHASE_TRAILER && credit;
  assign job_pop     = discard_now || trailer_now;

  // Next source to read, in source order
  assign pending_first = pending_q & (~pending_q + 8'd1);
  assign head_count    = job_head.count;

  always_comb begin
    next_source = '0;
    next_count  = '0;
    for (int s = 0; s < 8; s++) begin
      if (pending_first[s]) begin
        next_source = next_source | 3'(s);
        next_count  = next_count | head_count[s];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      phase_q        <= PHASE_HEADER;
      read_pointer_q <= '0;
    end else begin
      if (header_now) begin
        phase_q <= job_head.first_count == 6'd0 ? PHASE_TRAILER : PHASE_BODY;
      end
      if (cluster_now) begin
        read_pointer_q[source_q] <= read_slot + 5'd1;
        if (remaining_q == 6'd1 && pending_q == 8'd0) begin
          phase_q <= PHASE_TRAILER;
        end
      end
      if (trailer_now) begin
        phase_q <= PHASE_HEADER;
      end
      if (discard_now) begin
        read_pointer_q[job_head.first_source] <= read_pointer_q[job_head.first_source] + job_head.first_count[4:0];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (header_now) begin
      source_q    <= job_head.first_source;
      remaining_q <= job_head.first_count;
      pending_q   <= job_head.rest;
      clusters_q  <= '0;
    end else if (cluster_now) begin
      clusters_q <= clusters_q + 9'd1;
      if (remaining_q != 6'd1) begin
        remaining_q <= remaining_q - 6'd1;
      end else begin
        source_q    <= next_source;
        remaining_q <= next_count;
        pending_q   <= pending_q & ~pending_first;
      end
    end
  end

  assign read_slot    = read_pointer_q[source_q];
  assign read_enable  = cluster_now;
  assign read_address = {source_q, read_slot[4:1]};

  // ==========================================================================
  // Region credits
  // ==========================================================================

  logic       region_return_valid_q;
  logic [2:0] region_return_source_q;
  logic [5:0] region_return_count_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      region_return_valid_q <= 1'b0;
    end else begin
      region_return_valid_q <= cluster_now || discard_now;
    end
  end

  always_ff @(posedge gated_clk) begin
    region_return_source_q <= discard_now ? job_head.first_source : source_q;
    region_return_count_q  <= discard_now ? job_head.first_count : 6'd1;
  end

  assign region_return_valid  = region_return_valid_q;
  assign region_return_source = region_return_source_q;
  assign region_return_count  = region_return_count_q;

  // ==========================================================================
  // Read stage and output buffer
  // ==========================================================================

  // Every word is issued against a credit of the three-entry output buffer,
  // counting the word in the read stage, so a fall of egr_ready never loses
  // the word that the RAM is returning.
  logic        issue_valid_q;
  logic        issue_cluster_q;
  logic        issue_upper_q;
  logic [31:0] issue_word;
  logic        frame_clk;
  logic [31:0] frame_word_q;

  logic [1:0]  buffer_fill_q;
  logic        egr_valid_q;
  logic        accept;
  logic [1:0]  buffer_kept;
  logic [1:0]  buffer_next;
  logic [31:0] buffer_word [3];

  assign credit = ({1'b0, buffer_fill_q} + {2'b0, issue_valid_q}) < 3'd3;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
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
    .enable  (rst | header_now | trailer_now),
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

  assign accept      = egr_valid_q && egr_ready;
  assign buffer_kept = buffer_fill_q - {1'b0, accept};
  assign buffer_next = buffer_kept + {1'b0, issue_valid_q};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      buffer_fill_q <= '0;
      egr_valid_q   <= 1'b0;
    end else begin
      buffer_fill_q <= buffer_next;
      egr_valid_q   <= buffer_next != 2'd0;
    end
  end

  // Entry 0 is the egress register. Entries shift down on an accepted word,
  // and the returning word fills the first free entry.
  for (genvar i = 0; i < 3; i++) begin : g_buffer
    logic        entry_clk;
    logic        fill;
    logic        load;
    logic [31:0] word_q;

    assign fill = issue_valid_q && buffer_kept == 2'(i);
    assign load = fill || (accept && i < 2);

    cdf_clock_gate u_clock_gate (
      .clk_in  (gated_clk),
      .enable  (rst | load),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    if (i < 2) begin : g_shift
      always_ff @(posedge entry_clk) begin
        word_q <= fill ? issue_word : buffer_word[i + 1];
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        word_q <= issue_word;
      end
    end

    assign buffer_word[i] = word_q;
  end

  assign egr_valid = egr_valid_q;
  assign egr_data  = buffer_word[0];
  assign egr_kind  = egr_data[31:30];

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Egress increments are counted one cycle late, to keep egr_ready off the
  // 32-bit carry chains. A clear selects the increment alone, so the clear
  // strobes only drive the last multiplexer.
  logic        word_step_q;
  logic        event_step_q;
  logic        timeout_step_q;
  logic [5:0]  late_step;
  logic [16:0] late_sum;
  logic [31:0] events_count_q;
  logic [15:0] timeouts_count_q;
  logic [15:0] late_count_q;
  logic [31:0] words_count_q;

  assign late_step = discard_now ? job_head.first_count : 6'd0;
  assign late_sum  = {1'b0, late_count_q} + {11'd0, late_step};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      word_step_q      <= 1'b0;
      event_step_q     <= 1'b0;
      timeout_step_q   <= 1'b0;
      events_count_q   <= '0;
      timeouts_count_q <= '0;
      late_count_q     <= '0;
      words_count_q    <= '0;
    end else begin
      word_step_q    <= accept;
      event_step_q   <= accept && egr_data[31:30] == KIND_TRAILER;
      timeout_step_q <= accept && egr_data[31:29] == {KIND_TRAILER, 1'b1};

      if (events_clear) begin
        events_count_q <= {31'd0, event_step_q};
      end else begin
        events_count_q <= events_count_q + {31'd0, event_step_q};
      end

      if (words_clear) begin
        words_count_q <= {31'd0, word_step_q};
      end else begin
        words_count_q <= words_count_q + {31'd0, word_step_q};
      end

      if (timeouts_clear) begin
        timeouts_count_q <= {15'd0, timeout_step_q};
      end else if (timeout_step_q && timeouts_count_q != 16'hFFFF) begin
        timeouts_count_q <= timeouts_count_q + 16'd1;
      end

      if (late_clear) begin
        late_count_q <= {10'd0, late_step};
      end else if (late_sum[16]) begin
        late_count_q <= 16'hFFFF;
      end else begin
        late_count_q <= late_sum[15:0];
      end
    end
  end

  assign events_count   = events_count_q;
  assign timeouts_count = timeouts_count_q;
  assign late_count     = late_count_q;
  assign words_count    = words_count_q;

  // ==========================================================================
  // Clock gate enable
  // ==========================================================================

  assign clock_enable = rst
                      | bcast_valid
                      | events_clear
                      | timeouts_clear
                      | late_clear
                      | words_clear
                      | stale_q
                      | announced_q
                      | (desc_valid != 8'd0)
                      | job_valid
                      | (buffer_fill_q != 2'd0)
                      | region_return_valid_q
                      | word_step_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst) !(job_push && !job_room));
  assert property (@(posedge clk) disable iff (rst) job_fill_q != 2'd3);
  assert property (@(posedge clk) disable iff (rst) phase_q != 2'd3);
  assert property (@(posedge clk) disable iff (rst) !(phase_q != PHASE_HEADER && !job_valid));
  assert property (@(posedge clk) disable iff (rst) {1'b0, buffer_fill_q} + {2'b0, issue_valid_q} <= 3'd3);
  assert property (@(posedge clk) disable iff (rst) egr_valid_q == (buffer_fill_q != 2'd0));

  // A word in the read stage always has its job, its credit return or a word
  // ahead of it in the buffer, which keeps the clock running for it.
  assert property (@(posedge clk) disable iff (rst) !issue_valid_q || job_valid || buffer_fill_q != 2'd0 || region_return_valid_q);

endmodule
