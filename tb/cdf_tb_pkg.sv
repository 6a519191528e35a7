// ============================================================================
// cdf_tb_pkg.sv  Stimulus, link receiver and scoreboard of the top bench
// ============================================================================

package cdf_tb_pkg;
  import cdf_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Reporting
  // ==========================================================================
  int error_count = 0;
  int error_limit = 40;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_limit)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns %s", $realtime, message);
  endfunction

  // ==========================================================================
  // Event checks
  // ==========================================================================
  // STRICT     included, every copy present, error bit only for a known flag
  // EXCLUDED   not included, error bit set
  // LOSSY      copies may be missing (error bit then set), or not included
  // AFTER_SKIP error bit set, and included with every copy or not included
  typedef enum int {CHECK_STRICT, CHECK_EXCLUDED, CHECK_LOSSY, CHECK_AFTER_SKIP} check_t;
  typedef enum int {TIMEOUT_NO, TIMEOUT_YES, TIMEOUT_ANY} timeout_t;

  // Stream items of one port
  typedef enum logic [1:0] {ITEM_WORD, ITEM_PAUSE} item_op_t;

  typedef struct packed {
    item_op_t    op;
    logic [11:0] event_id;
    logic [31:0] value;
  } stream_item_t;

  typedef enum int {
    PROFILE_WORKLOAD,
    PROFILE_PACED,
    PROFILE_SATURATE_SHORT,
    PROFILE_OVERLOAD,
    PROFILE_SILENT_7,
    PROFILE_ALL_TOWERS,
    PROFILE_SHORT,
    PROFILE_SPARSE
  } profile_t;

  class event_entry;
    logic [11:0] event_id;
    source_event sources[NUM_PORTS];
    stream_item_t items[NUM_PORTS][$];
    check_t      check[NUM_PORTS];
    timeout_t    timeout;
    real         header_time[NUM_PORTS];
    real         trailer_time[NUM_PORTS];
    logic [7:0]  included_towers[NUM_PORTS];
    logic [7:0]  error_towers[NUM_PORTS];
    bit          has_alternatives;
    logic [7:0]  checked_towers;
    logic [7:0]  lost_towers;
    logic [7:0]  timeout_towers;
    bit          announced;
    real         announce_time;

    function new(logic [11:0] id);
      event_id = id;
      timeout  = TIMEOUT_NO;
      announced = 0;
      announce_time = -1.0;
      checked_towers = 8'h00;
      lost_towers = 8'h00;
      timeout_towers = 8'h00;
      for (int p = 0; p < NUM_PORTS; p++) begin
        sources[p]         = new(p, id);
        check[p]           = CHECK_STRICT;
        header_time[p]     = -1.0;
        trailer_time[p]    = -1.0;
        included_towers[p] = 8'h00;
        error_towers[p]    = 8'h00;
      end
      has_alternatives = 0;
    endfunction
  endclass

  // ==========================================================================
  // Event plan: what every port sends, and the expected outcome
  // ==========================================================================
  class event_plan;
    switch_model model;
    event_entry  events[int];
    int          order[$];
    profile_t    profile;

    // Pull mode keeps every port's stream full
    bit          pull_enabled;
    int          pull_last;
    int          next_generated;
    int          next_pull[NUM_PORTS];
    bit          announce_on_header;
    logic [11:0] announce_queue[$];

    // Modules of each port, from the loaded table
    logic [9:0]  port_modules[NUM_PORTS][$];

    // Time windows in which a port's events may be damaged, and in which an
    // announced event may time out
    real         lossy_start[NUM_PORTS][$];
    real         lossy_end[NUM_PORTS][$];
    real         timeout_start[$];
    real         timeout_end[$];

    int          paced_clusters;
    bit          silent[NUM_PORTS];
    check_t      default_check[NUM_PORTS];

    // Modules of the spread table words, written by the runs that use them:
    // one for each tower alone, one for every tower and one with no tower
    logic [9:0]  single_module[NUM_TOWERS];
    logic [9:0]  all_tower_module;
    logic [9:0]  unrouted_module;
    int          burst_clusters;
    int          burst_unrouted;

    // Short events: up to short_clusters per port, none to avoid_tower when
    // it is set
    int          short_clusters;
    int          avoid_tower;

    function new(switch_model m);
      model = m;
      profile = PROFILE_WORKLOAD;
      pull_enabled = 0;
      pull_last = -1;
      next_generated = 0;
      announce_on_header = 1;
      paced_clusters = 12;
      burst_clusters = 24;
      burst_unrouted = 0;
      short_clusters = 6;
      avoid_tower = -1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        next_pull[p] = 0;
        silent[p] = 0;
        default_check[p] = CHECK_STRICT;
      end
    endfunction

    function void set_default_check(check_t check);
      for (int p = 0; p < NUM_PORTS; p++)
        default_check[p] = check;
    endfunction

    function void start_at(int first_event);
      next_generated = first_event;
      for (int p = 0; p < NUM_PORTS; p++)
        next_pull[p] = first_event;
    endfunction

    function bit has(int id);
      return events.exists(id & 12'hFFF);
    endfunction

    function event_entry get(int id);
      return events[id & 12'hFFF];
    endfunction

    // ------------------------------------------------------------------------
    // Module choice
    // ------------------------------------------------------------------------
    function logic [9:0] module_for_tower(int port, int tower);
      foreach (port_modules[port][i])
        if (model.table_mask[port][port_modules[port][i]] == 8'(1 << tower))
          return port_modules[port][i];
      foreach (port_modules[port][i])
        if (model.table_mask[port][port_modules[port][i]][tower])
          return port_modules[port][i];
      fail($sformatf("no module of port %0d reaches tower %0d", port, tower));
      return 10'd0;
    endfunction

    function logic [9:0] module_avoiding(int port, int tower);
      logic [9:0] candidates[$];
      foreach (port_modules[port][i])
        if (!model.table_mask[port][port_modules[port][i]][tower])
          candidates.push_back(port_modules[port][i]);
      return candidates[$urandom_range(candidates.size() - 1)];
    endfunction

    function logic [9:0] module_any(int port);
      return port_modules[port][$urandom_range(port_modules[port].size() - 1)];
    endfunction

    // ------------------------------------------------------------------------
    // Event construction
    // ------------------------------------------------------------------------
    function void add_cluster(event_entry entry, int port, logic [9:0] module_id);
      cluster_t    cluster;
      int          index;
      index = entry.sources[port].clusters.size();
      cluster.word       = cluster_word(module_id, 1'($urandom), {3'(port), entry.event_id[7:0], 8'(index)});
      cluster.mask       = model.lookup(port, cluster.word);
      cluster.other_mask = cluster.mask;
      cluster.seen       = 8'h00;
      entry.sources[port].clusters.push_back(cluster);
    endfunction

    function void build_items(event_entry entry, int port);
      source_event record;
      record = entry.sources[port];
      entry.items[port].delete();
      entry.items[port].push_back('{ITEM_WORD, entry.event_id,
                                    header_word(entry.event_id, 12'($urandom))});
      foreach (record.clusters[i])
        entry.items[port].push_back('{ITEM_WORD, entry.event_id, record.clusters[i].word});
      entry.items[port].push_back('{ITEM_WORD, entry.event_id, trailer_word(entry.event_id)});
      record.sent = 1;
    endfunction

    function event_entry create_event(int id);
      event_entry entry;
      int         clusters;
      id = id & 12'hFFF;
      entry = new(12'(id));
      events[id] = entry;
      order.push_back(id);
      for (int p = 0; p < NUM_PORTS; p++)
        entry.check[p] = default_check[p];

      case (profile)
        PROFILE_WORKLOAD: begin
          clusters = $urandom_range(40);
          for (int p = 0; p < NUM_PORTS; p++)
            for (int c = 0; c < clusters; c++)
              add_cluster(entry, p, module_any(p));
        end
        PROFILE_PACED, PROFILE_SILENT_7: begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            clusters = $urandom_range(paced_clusters, paced_clusters / 2);
            for (int c = 0; c < clusters; c++)
              add_cluster(entry, p, module_any(p));
          end
        end
        PROFILE_SATURATE_SHORT: begin
          // Ports 0, 2, 4 and 6 give tower 0 seven clusters, one row each
          for (int p = 0; p < NUM_PORTS; p++)
            for (int c = 0; c < 2; c++)
              if (p == 0 || p == 4 || p == 6 || (p == 2 && c == 0))
                add_cluster(entry, p, module_for_tower(p, 0));
              else
                add_cluster(entry, p, module_avoiding(p, 0));
        end
        PROFILE_OVERLOAD: begin
          // Ports 0, 4 and 6 send every cluster to tower 0
          for (int p = 0; p < NUM_PORTS; p++)
            for (int c = 0; c < 30; c++)
              if (p == 0 || p == 4 || p == 6)
                add_cluster(entry, p, module_for_tower(p, 0));
              else
                add_cluster(entry, p, module_avoiding(p, 0));
        end
        PROFILE_ALL_TOWERS: begin
          // Every port sends every cluster to every tower, with a few
          // unrouted ones among the first
          for (int p = 0; p < NUM_PORTS; p++)
            for (int c = 0; c < burst_clusters + burst_unrouted; c++)
              add_cluster(entry, p, c % 4 == 1 && c / 4 < burst_unrouted ? unrouted_module : all_tower_module);
        end
        PROFILE_SPARSE: begin
          // Line rate with a quarter of the workload's load on the towers,
          // in events of at least ten rows
          clusters = $urandom_range(40, 30);
          for (int p = 0; p < NUM_PORTS; p++)
            for (int c = 0; c < clusters; c++)
              add_cluster(entry, p, $urandom_range(3) == 0 ? module_any(p) : unrouted_module);
        end
        PROFILE_SHORT: begin
          for (int p = 0; p < NUM_PORTS; p++) begin
            clusters = $urandom_range(short_clusters);
            for (int c = 0; c < clusters; c++)
              add_cluster(entry, p, avoid_tower >= 0 ? module_avoiding(p, avoid_tower) : module_any(p));
          end
        end
        default: ;
      endcase

      for (int p = 0; p < NUM_PORTS; p++) begin
        if (profile == PROFILE_SILENT_7 && p == 7)
          continue;
        build_items(entry, p);
      end
      return entry;
    endfunction

    // An event made ahead of pull mode, so that its expectation can be set
    function event_entry precreate(int id);
      event_entry entry;
      entry = create_event(id);
      if (next_generated <= id)
        next_generated = id + 1;
      return entry;
    endfunction

    // Pull mode: the next event's items for one port
    function bit pull(int port, ref stream_item_t stream[$]);
      event_entry entry;
      int         id;
      if (!pull_enabled || silent[port])
        return 0;
      if (pull_last >= 0 && next_pull[port] > pull_last)
        return 0;
      id = next_pull[port];
      if (id >= next_generated) begin
        void'(create_event(id));
        next_generated = id + 1;
      end
      entry = get(id);
      foreach (entry.items[port][i])
        stream.push_back(entry.items[port][i]);
      next_pull[port] = id + 1;
      return 1;
    endfunction

    function void announce(int id);
      id = id & 12'hFFF;
      if (has(id) && get(id).announced)
        return;
      if (has(id)) begin
        get(id).announced = 1;
        get(id).announce_time = $realtime;
      end
      announce_queue.push_back(12'(id));
    endfunction

    // ------------------------------------------------------------------------
    // Send-time records, called by the port stimulus
    // ------------------------------------------------------------------------
    function void word_sent(int port, stream_item_t item, real now);
      event_entry entry;
      if (!has(item.event_id))
        return;
      entry = get(item.event_id);
      if (item.value[31:30] == KIND_HEADER) begin
        entry.header_time[port] = now;
        if (announce_on_header)
          announce(item.event_id);
      end
      if (item.value[31:30] == KIND_TRAILER)
        entry.trailer_time[port] = now;
    endfunction

    // Clusters of a row lost on the link are taken out of the expectation
    function void row_lost(int port, stream_item_t row[$]);
      foreach (row[i]) begin
        event_entry entry;
        if (!has(row[i].event_id))
          continue;
        entry = get(row[i].event_id);
        foreach (entry.sources[port].clusters[c])
          if (entry.sources[port].clusters[c].word == row[i].value) begin
            entry.sources[port].clusters.delete(c);
            break;
          end
      end
    endfunction

    function void open_lossy(int port, real start);
      lossy_start[port].push_back(start);
      lossy_end[port].push_back(1.0e18);
    endfunction

    function void close_lossy(int port, real stop);
      if (lossy_end[port].size() > 0)
        lossy_end[port][lossy_end[port].size() - 1] = stop;
    endfunction

    function void open_timeout_window(real start);
      timeout_start.push_back(start);
      timeout_end.push_back(1.0e18);
    endfunction

    function void close_timeout_window(real stop);
      if (timeout_end.size() > 0)
        timeout_end[timeout_end.size() - 1] = stop;
    endfunction

    function timeout_t timeout_expected(event_entry entry);
      if (entry.timeout != TIMEOUT_NO)
        return entry.timeout;
      foreach (timeout_start[i])
        if (entry.announce_time >= timeout_start[i] && entry.announce_time <= timeout_end[i])
          return TIMEOUT_ANY;
      return TIMEOUT_NO;
    endfunction

    // A port's event overlapping a lossy window, or not fully sent, is lossy
    function bit in_lossy_window(event_entry entry, int port);
      real first;
      real last;
      first = entry.header_time[port];
      last  = entry.trailer_time[port] < 0.0 ? 1.0e18 : entry.trailer_time[port];
      if (first < 0.0)
        first = last;
      foreach (lossy_start[port][i])
        if (first <= lossy_end[port][i] && last >= lossy_start[port][i])
          return 1;
      return 0;
    endfunction
  endclass

  // ==========================================================================
  // Stimulus of one port: two lanes sent in step
  // ==========================================================================
  typedef enum int {
    INJECT_SYNC_ON_IDLE,
    INJECT_SYNC_ON_CLUSTER_ROW,
    INJECT_BIT_ON_IDLE,
    INJECT_MARKER_LANE,
    INJECT_MARKER_PATTERN,
    INJECT_MARKER_AS_DATA,
    INJECT_MARKER_SEQUENCE,
    INJECT_SYNC_AT_PAIR
  } inject_t;

  typedef struct {
    inject_t kind;
    int      lane;
    int      count;
    int      detail;
  } injection_t;

  class port_source;
    int           port;
    event_plan    plan;
    int           am_interval;
    int           marker_countdown;
    logic [7:0]   marker_sequence;
    logic [57:0]  scrambler[2];
    logic [65:0]  lane_queue[2][$];
    longint       lane_pair[2][$];
    bit           lane_marker[2][$];
    longint       popped_pair[2];
    bit           popped_marker[2];
    stream_item_t stream[$];
    stream_item_t held[$];
    longint       held_pair;
    longint       watch_pair;
    real          watch_time;
    int           pause_slots;
    longint       pair_count;
    longint       marker_pairs;
    longint       last_marker_pair;
    real          marker_made[$];
    longint       marker_pair[$];
    real          injected_time;
    longint       injected_pair;
    longint       data_pairs;
    longint       words_sent;
    bit           log_words;
    logic [31:0]  word_log[$];
    injection_t   injections[$];
    int           idle_run;
    int           injected_header_errors[2];

    function new(int index, event_plan p);
      port = index;
      plan = p;
      am_interval = 256;
      marker_countdown = 70;
      marker_sequence = 8'($urandom);
      scrambler[0] = SCRAMBLER_SEED ^ 58'({$urandom, $urandom});
      scrambler[1] = SCRAMBLER_SEED ^ 58'({$urandom, $urandom});
      pause_slots = 0;
      pair_count = 0;
      marker_pairs = 0;
      last_marker_pair = 0;
      data_pairs = 0;
      words_sent = 0;
      log_words = 0;
      idle_run = 0;
      held_pair = -1;
      injected_time = -1.0;
      injected_pair = -1;
      watch_pair = -1;
      watch_time = 0.0;
      for (int l = 0; l < 2; l++) begin
        injected_header_errors[l] = 0;
        popped_pair[l] = -1;
        popped_marker[l] = 0;
      end
    endfunction

    // Delay one lane by whole blocks
    function void skew_lane(int lane, int blocks);
      for (int i = 0; i < blocks; i++) begin
        lane_queue[lane].push_back({scramble(idle_payload(), scrambler[lane]), SYNC_CONTROL});
        lane_pair[lane].push_back(-1);
        lane_marker[lane].push_back(0);
      end
    endfunction

    function logic [65:0] next_block(int lane, real now);
      while (lane_queue[lane].size() == 0)
        make_pair(now);
      popped_pair[lane]   = lane_pair[lane].pop_front();
      popped_marker[lane] = lane_marker[lane].pop_front();
      return lane_queue[lane].pop_front();
    endfunction

    // The block that a lane sends this many blocks from now, with the
    // marker spacing as it stands
    function bit marker_ahead(int lane, int ahead);
      int queued;
      queued = lane_queue[lane].size();
      if (ahead <= queued)
        return lane_marker[lane][ahead - 1];
      return marker_countdown == ahead - queued - 1;
    endfunction

    // Items held back until a given block pair
    function void hold(stream_item_t items[$], longint pair);
      foreach (items[i])
        held.push_back(items[i]);
      held_pair = pair;
    endfunction

    function void push(stream_item_t item);
      stream.push_back(item);
    endfunction

    function bit stream_empty();
      return stream.size() == 0 && pause_slots == 0;
    endfunction

    // ------------------------------------------------------------------------
    // One block pair
    // ------------------------------------------------------------------------
    function void make_pair(real now);
      logic [63:0]  payload[2];
      logic [1:0]   sync[2];
      stream_item_t row[$];
      bit           is_marker;
      bit           is_data;

      pair_count++;
      is_marker = 0;
      is_data   = 0;
      if (pair_count == watch_pair)
        watch_time = now;
      if (held.size() > 0 && pair_count >= held_pair) begin
        foreach (held[i])
          stream.push_back(held[i]);
        held.delete();
      end

      if (marker_countdown == 0) begin
        is_marker = 1;
        for (int l = 0; l < 2; l++) begin
          payload[l] = marker_payload(l, marker_sequence);
          sync[l]    = SYNC_CONTROL;
        end
        marker_sequence++;
        marker_countdown = am_interval - 1;
        marker_pairs++;
        last_marker_pair = pair_count;
        marker_made.push_back(now);
        marker_pair.push_back(pair_count);
      end else begin
        marker_countdown--;
        if (pause_slots > 0)
          pause_slots--;
        else
          while (row.size() < 4) begin
            stream_item_t item;
            if (stream.size() == 0 && !plan.pull(port, stream))
              break;
            item = stream.pop_front();
            if (item.op == ITEM_PAUSE) begin
              pause_slots = row.size() == 0 ? int'(item.value) - 1 : int'(item.value);
              break;
            end
            row.push_back(item);
          end

        if (row.size() > 0) begin
          logic [31:0] words[4];
          is_data = 1;
          for (int i = 0; i < 4; i++)
            words[i] = i < row.size() ? row[i].value : 32'd0;
          payload[0] = data_payload(words[0], words[1]);
          payload[1] = data_payload(words[2], words[3]);
          sync[0] = SYNC_DATA;
          sync[1] = SYNC_DATA;
          data_pairs++;
          foreach (row[i]) begin
            if (row[i].value[31:30] != KIND_FILL)
              words_sent++;
            if (log_words)
              word_log.push_back(row[i].value);
            plan.word_sent(port, row[i], now);
          end
        end else begin
          for (int l = 0; l < 2; l++) begin
            payload[l] = idle_payload();
            sync[l]    = SYNC_CONTROL;
          end
        end
      end

      idle_run = (is_data || is_marker) ? 0 : idle_run + 1;
      apply_injections(payload, sync, row, is_marker, is_data);
    endfunction

    // ------------------------------------------------------------------------
    // Link errors
    // ------------------------------------------------------------------------
    function void inject(inject_t kind, int lane, int count, int detail);
      injections.push_back('{kind, lane, count, detail});
    endfunction

    function void apply_injections(logic [63:0] payload[2], logic [1:0] sync[2], stream_item_t row[$],
                                   bit is_marker, bit is_data);
      logic [65:0] block[2];
      int          flip_bit;
      bit          cluster_row;
      flip_bit = -1;

      cluster_row = is_data && row.size() == 4;
      foreach (row[i])
        if (row[i].value[31:30] != KIND_CLUSTER)
          cluster_row = 0;

      if (injections.size() > 0) begin
        injection_t job;
        bit         applied;
        job = injections[0];
        applied = 0;
        case (job.kind)
          INJECT_SYNC_ON_IDLE:
            if (!is_data && !is_marker && idle_run >= 2) begin
              sync[job.lane] = job.detail[0] ? 2'b11 : 2'b00;
              injected_header_errors[job.lane]++;
              applied = 1;
            end
          INJECT_SYNC_ON_CLUSTER_ROW:
            if (cluster_row) begin
              sync[job.lane] = 2'b00;
              injected_header_errors[job.lane]++;
              plan.row_lost(port, row);
              applied = 1;
            end
          INJECT_BIT_ON_IDLE:
            if (!is_data && !is_marker && idle_run >= 2 && stream_empty() && marker_countdown > 0) begin
              flip_bit = job.detail;
              applied = 1;
            end
          INJECT_MARKER_LANE:
            if (is_marker) begin
              payload[job.lane][15:8] = 8'(job.lane ^ 1);
              applied = 1;
            end
          INJECT_MARKER_PATTERN:
            if (is_marker) begin
              payload[job.lane][40] = ~payload[job.lane][40];
              applied = 1;
            end
          INJECT_MARKER_AS_DATA:
            if (is_marker) begin
              // Two clusters with no event, which would count as framing
              // errors if the block were ever taken into a row
              payload[job.lane] = data_payload(cluster_word(10'd0, 1'b0, 19'h5A5A5),
                                               cluster_word(10'd1, 1'b1, 19'h2A2A2));
              sync[job.lane] = SYNC_DATA;
              applied = 1;
            end
          INJECT_MARKER_SEQUENCE:
            if (is_marker) begin
              payload[job.lane][23:16] = payload[job.lane][23:16] + 8'(job.detail);
              applied = 1;
            end
          INJECT_SYNC_AT_PAIR:
            if (pair_count >= longint'(job.detail)) begin
              sync[job.lane] = 2'b00;
              injected_header_errors[job.lane]++;
              if (is_data)
                plan.row_lost(port, row);
              applied = 1;
            end
          default: ;
        endcase
        if (applied) begin
          injected_time = $realtime;
          injected_pair = pair_count;
          injections[0].count--;
          if (injections[0].count <= 0)
            void'(injections.pop_front());
        end
        for (int l = 0; l < 2; l++) begin
          block[l] = {scramble(payload[l], scrambler[l]), sync[l]};
          if (applied && flip_bit >= 0 && l == job.lane)
            block[l][flip_bit + 2] = ~block[l][flip_bit + 2];
        end
      end else
        for (int l = 0; l < 2; l++)
          block[l] = {scramble(payload[l], scrambler[l]), sync[l]};

      for (int l = 0; l < 2; l++) begin
        lane_queue[l].push_back(block[l]);
        lane_pair[l].push_back(pair_count);
        lane_marker[l].push_back(is_marker);
      end
    endfunction
  endclass

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class scoreboard;
    switch_model model;
    event_plan   plan;
    bit          next_valid[NUM_TOWERS];
    logic [11:0] next_event[NUM_TOWERS];
    bit          resync[NUM_TOWERS];
    int          resync_first[NUM_TOWERS];
    bit          checked[NUM_TOWERS];
    int          events_checked[NUM_TOWERS];
    int          events_lost[NUM_TOWERS];
    longint      words_checked[NUM_TOWERS];
    int          timeouts_seen[NUM_TOWERS];
    int          late_expected[NUM_TOWERS];
    int          strict_events;
    int          lossy_events;
    logic [31:0] egress_log[NUM_TOWERS][$];
    bit          log_egress;
    bit          trace;

    function new(switch_model m, event_plan p);
      model = m;
      plan  = p;
      strict_events = 0;
      lossy_events = 0;
      log_egress = 0;
      trace = $test$plusargs("trace_events");
      for (int t = 0; t < NUM_TOWERS; t++) begin
        next_valid[t] = 0;
        next_event[t] = 12'd0;
        resync[t] = 0;
        resync_first[t] = -1;
        checked[t] = 1;
        events_checked[t] = 0;
        events_lost[t] = 0;
        words_checked[t] = 0;
        timeouts_seen[t] = 0;
        late_expected[t] = 0;
      end
    endfunction

    function void expect_next(int tower, int id);
      next_valid[tower] = 1;
      next_event[tower] = 12'(id);
    endfunction

    function void start_resync(int tower);
      resync[tower] = 1;
    endfunction

    // After a core reset the first event is the first one announced
    function void expect_after_reset(int tower, int id);
      resync[tower] = 1;
      resync_first[tower] = id & 12'hFFF;
    endfunction

    function void mark_lost(int tower, logic [11:0] first, logic [11:0] stop);
      int gap;
      gap = 12'(stop - first);
      for (int k = 0; k < gap; k++)
        if (plan.has(first + k))
          plan.get(first + k).lost_towers[tower] = 1;
      events_lost[tower] += gap;
    endfunction

    // ------------------------------------------------------------------------
    // One event emitted by tower t
    // ------------------------------------------------------------------------
    function void tower_event(int tower, logic [31:0] words[$]);
      logic [31:0] header;
      logic [31:0] trailer;
      logic [11:0] id;
      logic [7:0]  included;
      logic [7:0]  error_mask;
      logic [7:0]  enabled;
      logic [7:0]  model_included;
      logic [7:0]  flagged;
      int          count;
      event_entry  entry;
      cluster_t    got[NUM_PORTS][$];
      int          last_source;
      bit          all_strict;
      string       where;

      if (log_egress)
        foreach (words[i])
          egress_log[tower].push_back(words[i]);

      // A disabled tower receives no trailers, so it includes no source
      if (!model.tower_enable[tower] && words[0][19:12] != 8'h00)
        fail($sformatf("tower %0d, disabled, emits event %0d with sources %b included", tower, words[0][11:0],
                       words[0][19:12]));
      if (!checked[tower])
        return;
      if (trace)
        note($sformatf("tower %0d emits event %0d: %0d words, included %b, error %b, timeout %0d", tower,
                       words[0][11:0], words.size(), words[0][19:12], words[words.size() - 1][19:12],
                       words[words.size() - 1][29]));

      header     = words[0];
      trailer    = words[words.size() - 1];
      id         = header[11:0];
      included   = header[19:12];
      error_mask = trailer[19:12];
      count      = trailer[28:20];
      enabled    = model.source_enable;
      where      = $sformatf("tower %0d event %0d", tower, id);
      words_checked[tower] += words.size();

      if (header[29:20] != 10'd0)
        fail($sformatf("%s: header bits [29:20] not zero (%h)", where, header));
      if (trailer[11:0] != id)
        fail($sformatf("%s: trailer carries event %0d", where, trailer[11:0]));
      if (trailer[29])
        timeouts_seen[tower]++;
      if (trailer[29] && (included & enabled) == enabled)
        fail($sformatf("%s: closed by timeout with every enabled source included", where));

      // Order of events. After a reset of the transmit side whole events may
      // be lost; after a core reset the first announced event must come next.
      if (resync[tower] && resync_first[tower] >= 0) begin
        if (event_older(id, 12'(resync_first[tower]))) begin
          next_event[tower] = id + 12'd1;
          next_valid[tower] = 1;
        end else begin
          if (id != 12'(resync_first[tower]))
            fail($sformatf("%s: first event after the core reset, expected %0d", where, resync_first[tower]));
          if (next_valid[tower] && !event_older(id, next_event[tower]))
            mark_lost(tower, next_event[tower], id);
          resync[tower] = 0;
          resync_first[tower] = -1;
          next_valid[tower] = 1;
          next_event[tower] = id + 12'd1;
        end
      end else begin
        if (next_valid[tower] && id != next_event[tower]) begin
          if (resync[tower] && !event_older(id, next_event[tower]))
            mark_lost(tower, next_event[tower], id);
          else
            fail($sformatf("%s: expected event %0d next", where, next_event[tower]));
        end
        resync[tower] = 0;
        next_valid[tower] = 1;
        next_event[tower] = id + 12'd1;
      end
      events_checked[tower]++;

      if (!plan.has(id)) begin
        fail($sformatf("%s: event was never sent", where));
        return;
      end
      entry = plan.get(id);
      if (entry.checked_towers[tower])
        fail($sformatf("%s: emitted twice", where));
      entry.checked_towers[tower] = 1;
      entry.timeout_towers[tower] = trailer[29];

      if (count != words.size() - 2)
        fail($sformatf("%s: trailer counts %0d clusters, %0d emitted", where, count, words.size() - 2));

      // Clusters by source, source order
      last_source = 0;
      for (int i = 1; i < words.size() - 1; i++) begin
        logic [31:0] word;
        int          source;
        bit          found;
        word = words[i];
        if (word[31:30] != KIND_CLUSTER) begin
          fail($sformatf("%s: word %0d is %h, not a cluster", where, i, word));
          continue;
        end
        source = word[18:16];
        if (source < last_source)
          fail($sformatf("%s: cluster %h of source %0d after source %0d", where, word, source, last_source));
        last_source = source;
        if (!included[source])
          fail($sformatf("%s: cluster %h of source %0d, which is not included", where, word, source));
        found = 0;
        foreach (entry.sources[source].clusters[c])
          if (entry.sources[source].clusters[c].word == word) begin
            got[source].push_back(entry.sources[source].clusters[c]);
            entry.sources[source].clusters[c].seen[tower] = 1;
            found = 1;
            break;
          end
        if (!found)
          fail($sformatf("%s: cluster %h does not belong to this event of source %0d", where, word, source));
      end

      // Each source against its expectation
      all_strict = 1;
      model_included = enabled;
      flagged = 8'h00;
      for (int s = 0; s < NUM_PORTS; s++) begin
        check_t check;
        check = entry.check[s];
        if (check == CHECK_STRICT && plan.in_lossy_window(entry, s))
          check = CHECK_LOSSY;
        if (check == CHECK_AFTER_SKIP) begin
          flagged[s] = 1;
          model_included[s] = included[s];
        end else if (check != CHECK_STRICT)
          all_strict = 0;
        if (included[s])
          entry.included_towers[s][tower] = 1;
        if (error_mask[s])
          entry.error_towers[s][tower] = 1;

        if (!enabled[s]) begin
          if (included[s] || error_mask[s])
            fail($sformatf("%s: disabled source %0d included %0d error %0d", where, s, included[s], error_mask[s]));
          continue;
        end

        case (check)
          CHECK_STRICT: begin
            if (!included[s])
              fail($sformatf("%s: source %0d not included", where, s));
            else
              check_exact(where, tower, entry, s, got[s], error_mask[s], 1'b0);
          end
          CHECK_AFTER_SKIP: begin
            if (!error_mask[s])
              fail($sformatf("%s: source %0d, after a skipped event, without its error bit", where, s));
            if (included[s])
              check_exact(where, tower, entry, s, got[s], error_mask[s], 1'b1);
          end
          CHECK_EXCLUDED: begin
            if (included[s])
              fail($sformatf("%s: source %0d included, expected left out", where, s));
            if (!error_mask[s])
              fail($sformatf("%s: source %0d left out without its error bit", where, s));
          end
          CHECK_LOSSY: begin
            if (!included[s]) begin
              if (!error_mask[s])
                fail($sformatf("%s: source %0d left out without its error bit", where, s));
            end else
              check_subsequence(where, tower, entry, s, got[s], error_mask[s]);
          end
          default: ;
        endcase
      end

      // Timeout flag
      case (plan.timeout_expected(entry))
        TIMEOUT_NO:  if (trailer[29])  fail($sformatf("%s: closed by timeout", where));
        TIMEOUT_YES: if (!trailer[29]) fail($sformatf("%s: not closed by timeout", where));
        default: ;
      endcase

      // A fully strict event is also compared word for word with the model
      if (all_strict && !entry.has_alternatives) begin
        logic [31:0] expected[$];
        model.tower_event(tower, id, entry.sources, model_included, flagged, trailer[29], expected);
        if (expected.size() != words.size())
          fail($sformatf("%s: %0d words, model gives %0d", where, words.size(), expected.size()));
        else
          foreach (expected[i])
            if (expected[i] != words[i]) begin
              fail($sformatf("%s: word %0d is %h, model gives %h", where, i, words[i], expected[i]));
              break;
            end
        strict_events++;
      end else
        lossy_events++;
    endfunction

    function void check_exact(string where, int tower, event_entry entry, int s, cluster_t got[$],
                              logic error_bit, bit flagged);
      cluster_t kept[$];
      bit       overflow;
      bit       expect_error;
      int       position;
      model.tower_copies(entry.sources[s], tower, kept, overflow);
      if (!entry.has_alternatives) begin
        if (got.size() != kept.size())
          fail($sformatf("%s: source %0d has %0d clusters, %0d expected", where, s, got.size(), kept.size()));
        else
          foreach (kept[i])
            if (got[i].word != kept[i].word) begin
              fail($sformatf("%s: source %0d cluster %0d is %h, expected %h", where, s, i, got[i].word, kept[i].word));
              break;
            end
      end else begin
        // A cluster whose table word was rewritten may take either mask, so
        // the overflow is known only from what the tower kept
        int candidates;
        position = 0;
        candidates = 0;
        foreach (entry.sources[s].clusters[i]) begin
          cluster_t c;
          c = entry.sources[s].clusters[i];
          if (!c.mask[tower] && !c.other_mask[tower])
            continue;
          candidates++;
          if (position < got.size() && got[position].word == c.word)
            position++;
          else if (c.mask[tower] && c.other_mask[tower])
            fail($sformatf("%s: source %0d cluster %h missing", where, s, c.word));
        end
        if (position != got.size())
          fail($sformatf("%s: source %0d clusters out of order", where, s));
        overflow = got.size() >= REGION_CLUSTERS && candidates > got.size();
      end
      expect_error = overflow || entry.sources[s].truncated || flagged;
      if (error_bit != expect_error)
        fail($sformatf("%s: source %0d error bit %0d, expected %0d", where, s, error_bit, expect_error));
    endfunction

    function void check_subsequence(string where, int tower, event_entry entry, int s, cluster_t got[$],
                                    logic error_bit);
      int position;
      int total;
      total = 0;
      position = 0;
      foreach (entry.sources[s].clusters[i])
        if (entry.sources[s].clusters[i].mask[tower] || entry.sources[s].clusters[i].other_mask[tower]) begin
          total++;
          if (position < got.size() && got[position].word == entry.sources[s].clusters[i].word)
            position++;
        end
      if (position != got.size())
        fail($sformatf("%s: source %0d clusters out of order", where, s));
      if (got.size() > REGION_CLUSTERS)
        fail($sformatf("%s: source %0d has %0d clusters, more than a region", where, s, got.size()));
      if (got.size() != total && !error_bit)
        fail($sformatf("%s: source %0d lost %0d clusters without its error bit", where, s, total - got.size()));
    endfunction

    // ------------------------------------------------------------------------
    // Losses by source, over events that every checked tower has emitted
    // ------------------------------------------------------------------------
    function void account(int source, output int skipped, output int dropped, input bit check_flags);
      logic [7:0] towers;
      bit         pending_skip;
      skipped = 0;
      dropped = 0;
      pending_skip = 0;
      towers = 8'h00;
      for (int t = 0; t < NUM_TOWERS; t++)
        if (checked[t] && model.tower_enable[t])
          towers[t] = 1;
      foreach (plan.order[k]) begin
        event_entry  entry;
        source_event record;
        logic [7:0]  included;
        int          lost;
        entry = plan.get(plan.order[k]);
        record = entry.sources[source];
        if ((entry.checked_towers & towers) != towers || entry.lost_towers != 8'h00)
          continue;
        if (!record.sent || !model.source_enable[source])
          continue;
        included = entry.included_towers[source] & towers;
        if (included == 8'h00) begin
          if (entry.check[source] != CHECK_EXCLUDED && entry.check[source] != CHECK_AFTER_SKIP) begin
            skipped++;
            pending_skip = 1;
          end
          continue;
        end
        if (included != towers) begin
          if (check_flags)
            fail($sformatf("event %0d of source %0d included by towers %b only", entry.event_id, source, included));
          continue;
        end
        // A copy missing only where a tower kept 32 copies of this event is an
        // overflow, not a drop
        lost = 0;
        begin
          int kept_count[NUM_TOWERS];
          for (int t = 0; t < NUM_TOWERS; t++)
            kept_count[t] = 0;
          foreach (record.clusters[i])
            for (int t = 0; t < NUM_TOWERS; t++)
              if (record.clusters[i].seen[t])
                kept_count[t]++;
          foreach (record.clusters[i]) begin
            logic [7:0] routed;
            bit         capped;
            routed = record.clusters[i].mask & towers;
            capped = 0;
            for (int t = 0; t < NUM_TOWERS; t++)
              if (routed[t] && kept_count[t] >= REGION_CLUSTERS)
                capped = 1;
            if (routed != 8'h00 && record.clusters[i].seen == 8'h00 && !capped)
              lost++;
          end
        end
        dropped += lost;
        if (check_flags && (lost > 0 || pending_skip) && (entry.error_towers[source] & towers) != towers)
          fail($sformatf("event %0d of source %0d: %0d clusters dropped%s, error bit only from towers %b",
                         entry.event_id, source, lost, pending_skip ? " after a skipped event" : "",
                         entry.error_towers[source] & towers));
        pending_skip = 0;
      end
    endfunction
  endclass

  // ==========================================================================
  // Receiver of one port's transmit lanes
  // ==========================================================================
  class tower_receiver;
    int           port;
    scoreboard    board;
    logic [57:0]  descrambler[2];
    bit           started;
    bit           expect_start_marker;
    int           reset_cycles;
    int           am_interval;
    bit           interval_free;
    bit           interval_changing;
    bit           marker_seen;
    int           since_marker;
    logic [7:0]   marker_sequence;
    logic [31:0]  event_words[$];
    bit           in_event;
    bit           discarding;
    bit           transmit_resync;
    bit           core_resync;
    bit           held_boundary;
    bit           first_row_padded;
    int           rows_after_reset;
    logic [31:0]  first_row[4];
    int           remainder_words;
    longint       data_pairs;
    longint       idle_pairs;
    longint       marker_pairs;
    longint       words;
    int           events;
    int           timeouts;
    logic [11:0]  last_event;
    bit           log_words;
    logic [31:0]  word_log[$];

    function new(int index, scoreboard b);
      port = index;
      board = b;
      started = 0;
      expect_start_marker = 0;
      reset_cycles = 0;
      am_interval = 256;
      interval_free = 1;
      interval_changing = 0;
      marker_seen = 0;
      since_marker = 0;
      marker_sequence = 8'd0;
      in_event = 0;
      discarding = 0;
      transmit_resync = 0;
      core_resync = 0;
      held_boundary = 0;
      first_row_padded = 0;
      rows_after_reset = 0;
      remainder_words = 0;
      data_pairs = 0;
      idle_pairs = 0;
      marker_pairs = 0;
      words = 0;
      events = 0;
      timeouts = 0;
      last_event = 12'd0;
      log_words = 0;
    endfunction

    // Words after a reset of this port or of the core are dropped up to the next header
    function void resync();
      event_words.delete();
      in_event = 0;
      discarding = 1;
      transmit_resync = 0;
      core_resync = 1;
      held_boundary = 0;
      board.start_resync(port);
    endfunction

    // After a transmit reset the first data row begins with up to three
    // words that the gather held through the reset. The tower's first word
    // after its discard is a header, which follows them in that row, or
    // opens the second row when the first was closed with fill words. Only
    // at that header may the held words' event be cut, or events be missing.
    function void transmit_reset();
      resync();
      core_resync = 0;
      transmit_resync = 1;
      held_boundary = 1;
      first_row_padded = 0;
      rows_after_reset = 0;
      remainder_words = 0;
    endfunction

    function bit at_held_boundary(int position);
      if (!held_boundary)
        return 0;
      if (rows_after_reset == 0)
        return position > 0;
      return rows_after_reset == 1 && position == 0 && first_row_padded;
    endfunction

    function void sample(logic [65:0] block[2], bit in_reset);
      logic [63:0] payload[2];
      block_kind_t kind[2];
      string       where;
      where = $sformatf("port %0d transmit", port);

      if (in_reset) begin
        reset_cycles++;
        if (reset_cycles > 3 && (block[0] != 66'd0 || block[1] != 66'd0))
          fail($sformatf("%s: lanes not 0 during reset", where));
        if (started)
          transmit_reset();
        started = 0;
        expect_start_marker = 1;
        marker_seen = 0;
        descrambler[0] = SCRAMBLER_SEED;
        descrambler[1] = SCRAMBLER_SEED;
        return;
      end
      reset_cycles = 0;
      if (!started) begin
        if (block[0] == 66'd0 && block[1] == 66'd0)
          return;
        started = 1;
      end

      for (int l = 0; l < 2; l++) begin
        payload[l] = descramble(block[l][65:2], descrambler[l]);
        kind[l]    = classify(block[l][1:0], payload[l], l);
        if (kind[l] == BLOCK_BAD_HEADER || kind[l] == BLOCK_BAD_CONTROL)
          fail($sformatf("%s lane %0d: invalid block %h (payload %h)", where, l, block[l], payload[l]));
        if (kind[l] == BLOCK_IDLE && payload[l][63:8] != 56'd0)
          fail($sformatf("%s lane %0d: idle block with payload %h", where, l, payload[l]));
      end
      if (kind[0] != kind[1])
        fail($sformatf("%s: lanes out of step (%s, %s)", where, kind[0].name(), kind[1].name()));
      if (expect_start_marker) begin
        if (kind[0] != BLOCK_MARKER || kind[1] != BLOCK_MARKER || payload[0][23:16] != 8'd0 ||
            payload[1][23:16] != 8'd0)
          fail($sformatf("%s: first blocks after the reset are %s and %s, not the marker pair 0", where,
                         kind[0].name(), kind[1].name()));
        expect_start_marker = 0;
      end

      since_marker++;
      if (kind[0] == BLOCK_MARKER && kind[1] == BLOCK_MARKER) begin
        marker_pairs++;
        if (payload[0][23:16] != payload[1][23:16])
          fail($sformatf("%s: marker sequence numbers %0d and %0d", where, payload[0][23:16], payload[1][23:16]));
        if (marker_seen && payload[0][23:16] != marker_sequence + 8'd1)
          fail($sformatf("%s: marker sequence %0d after %0d", where, payload[0][23:16], marker_sequence));
        if (marker_seen && !interval_free && !interval_changing && since_marker != am_interval)
          fail($sformatf("%s: markers %0d blocks apart, expected %0d", where, since_marker, am_interval));
        if (marker_seen)
          interval_free = 0;
        marker_seen = 1;
        marker_sequence = payload[0][23:16];
        since_marker = 0;
      end else if (kind[0] == BLOCK_IDLE && kind[1] == BLOCK_IDLE)
        idle_pairs++;
      else if (kind[0] == BLOCK_DATA && kind[1] == BLOCK_DATA) begin
        logic [31:0] row[4];
        data_pairs++;
        row[0] = payload[0][31:0];
        row[1] = payload[0][63:32];
        row[2] = payload[1][31:0];
        row[3] = payload[1][63:32];
        check_row(row);
        if (rows_after_reset == 0) begin
          first_row_padded = row[3][31:30] == KIND_FILL;
          first_row = row;
        end
        for (int i = 0; i < 4; i++)
          take_word(row[i], i);
        rows_after_reset++;
      end
      if (marker_seen && since_marker > am_interval && !interval_free && !interval_changing)
        fail($sformatf("%s: no marker for %0d blocks", where, since_marker));
    endfunction

    // Fill words only pad a row at its end
    function void check_row(logic [31:0] row[4]);
      for (int i = 1; i < 4; i++)
        if (row[i - 1][31:30] == KIND_FILL && row[i][31:30] != KIND_FILL) begin
          fail($sformatf("port %0d transmit: row %h %h %h %h has a fill word before a data word", port,
                         row[0], row[1], row[2], row[3]));
          return;
        end
      if (row[0][31:30] == KIND_FILL)
        fail($sformatf("port %0d transmit: data block pair of four fill words", port));
    endfunction

    function void take_word(logic [31:0] word, int position);
      string where;
      where = $sformatf("tower %0d", port);
      if (word[31:30] == KIND_FILL) begin
        if (word != 32'd0)
          fail($sformatf("%s: fill word %h", where, word));
        return;
      end
      if (log_words)
        word_log.push_back(word);
      words++;
      if (discarding) begin
        if (word[31:30] != KIND_HEADER) begin
          if (transmit_resync) begin
            remainder_words++;
            if (rows_after_reset > 0)
              fail($sformatf("%s: word %h after the transmit reset, beyond the first row and ahead of a header",
                             where, word));
            else if (remainder_words > 3)
              fail($sformatf("%s: first row after the transmit reset holds no tower header", where));
          end
          return;
        end
        discarding = 0;
        transmit_resync = 0;
      end
      case (word[31:30])
        KIND_HEADER: begin
          bit cut;
          bit gap;
          cut = in_event;
          gap = board.next_valid[port] && !board.resync[port] && word[11:0] != board.next_event[port];
          if ((cut || gap) && at_held_boundary(position)) begin
            held_boundary = 0;
            board.start_resync(port);
          end else if (cut && !(core_resync && board.resync[port]))
            fail($sformatf("%s: header %h inside event %0d", where, word, event_words[0][11:0]));
          event_words.delete();
          event_words.push_back(word);
          in_event = 1;
        end
        KIND_CLUSTER: begin
          if (!in_event)
            fail($sformatf("%s: cluster %h outside an event", where, word));
          else
            event_words.push_back(word);
        end
        KIND_TRAILER: begin
          if (!in_event)
            fail($sformatf("%s: trailer %h outside an event", where, word));
          else begin
            event_words.push_back(word);
            events++;
            if (word[29])
              timeouts++;
            last_event = word[11:0];
            board.tower_event(port, event_words);
          end
          in_event = 0;
          event_words.delete();
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
