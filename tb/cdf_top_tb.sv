// ============================================================================
// cdf_top_tb.sv  Self-checking top-level testbench of cdf_top
// ============================================================================

module cdf_top_tb;
  import cdf_model_pkg::*;
  import cdf_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string test_name;
  real   core_period_ns;
  int    skew_blocks;
  int    late_lane;
  int    ppm;
  real   watchdog_ns;
  bit    configured = 0;

  // Minimum reset lengths (ns)
  localparam real CORE_RESET_NS = 100.0;
  localparam real RX_RESET_NS   = 40.0;
  localparam real TX_RESET_NS   = 20.0;
  localparam real REG_RESET_NS  = 100.0;

  // Register map
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_SOURCE_ENABLE    = 16'h0001;
  localparam logic [15:0] REG_TOWER_ENABLE     = 16'h0002;
  localparam logic [15:0] REG_TIMEOUT          = 16'h0003;
  localparam logic [15:0] REG_MON_SELECT       = 16'h0004;
  localparam logic [15:0] REG_BCAST_STATUS     = 16'h0005;
  localparam logic [15:0] REG_SOURCE_WORDS     = 16'h0010;
  localparam logic [15:0] REG_SOURCE_DROPS     = 16'h0018;
  localparam logic [15:0] REG_SOURCE_SKIPPED   = 16'h0020;
  localparam logic [15:0] REG_SOURCE_UNROUTED  = 16'h0028;
  localparam logic [15:0] REG_SOURCE_OVERFLOWS = 16'h0030;
  localparam logic [15:0] REG_TOWER_EVENTS     = 16'h0040;
  localparam logic [15:0] REG_TOWER_TIMEOUTS   = 16'h0048;
  localparam logic [15:0] REG_TOWER_LATE       = 16'h0050;
  localparam logic [15:0] REG_TOWER_WORDS      = 16'h0058;

  localparam int LANE_STATUS       = 0;
  localparam int AM_INTERVAL       = 1;
  localparam int RX0_HEADER_ERRORS = 2;
  localparam int RX1_HEADER_ERRORS = 3;
  localparam int RX0_MARKER_ERRORS = 4;
  localparam int RX1_MARKER_ERRORS = 5;
  localparam int RX0_OVERFLOWS     = 6;
  localparam int RX1_OVERFLOWS     = 7;
  localparam int DESKEW_ERRORS     = 8;
  localparam int FRAMING_ERRORS    = 9;

  localparam logic [31:0] DESIGN_ID = 32'hCDF0_0001;

  // Elastic buffer depth of the partition, for the default lane skew and the
  // buffer overflow count
  localparam int EB_DEPTH = 24;

  function automatic logic [15:0] port_register(int port, int index);
    return 16'h1000 + 16'(port * 'h40) + 16'(index);
  endfunction

  function automatic logic [15:0] table_address(int port, int index);
    return 16'h8000 + 16'(port * 'h100) + 16'(index);
  endfunction

  // ==========================================================================
  // Clocks, resets and design ports
  // ==========================================================================
  logic        core_clk;
  logic        core_rst_n = 1'b1;
  logic        rx_clk   [NUM_LANES];
  logic        rx_rst_n [NUM_LANES];
  logic [65:0] rx_data  [NUM_LANES];
  logic        tx_clk   [NUM_PORTS];
  logic        tx_rst_n [NUM_PORTS];
  logic [65:0] tx_data  [NUM_LANES];
  logic [15:0] bcast_data = 16'h0000;
  logic [31:0] mon_data;
  logic        reg_clk;
  logic        reg_rst_n = 1'b1;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [15:0] reg_addr  = 16'h0000;
  logic [31:0] reg_wdata = 32'h0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_clk  = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en   = 1'b0;
  logic [43:0] scan_in   = 44'h0;
  logic [43:0] scan_out;

  longint rx_period_fs [NUM_LANES];
  real    rx_phase_ns  [NUM_LANES];
  real    tx_phase_ns  [NUM_PORTS];
  real    reg_phase_ns;

  // Every reset falls at time 0, ahead of the first clock edge, so that the
  // reset synchronizers see an asserting edge from any start state
  initial begin
    for (int i = 0; i < NUM_LANES; i++)
      rx_rst_n[i] = 1'b1;
    for (int i = 0; i < NUM_PORTS; i++)
      tx_rst_n[i] = 1'b1;
    #0.001;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    for (int i = 0; i < NUM_LANES; i++)
      rx_rst_n[i] = 1'b0;
    for (int i = 0; i < NUM_PORTS; i++)
      tx_rst_n[i] = 1'b0;
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  cdf_top dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .p0_rx0_clk   (rx_clk[0]),
    .p0_rx0_rst_n (rx_rst_n[0]),
    .p0_rx0_data  (rx_data[0]),
    .p0_rx1_clk   (rx_clk[1]),
    .p0_rx1_rst_n (rx_rst_n[1]),
    .p0_rx1_data  (rx_data[1]),
    .p0_tx_clk    (tx_clk[0]),
    .p0_tx_rst_n  (tx_rst_n[0]),
    .p0_tx0_data  (tx_data[0]),
    .p0_tx1_data  (tx_data[1]),
    .p1_rx0_clk   (rx_clk[2]),
    .p1_rx0_rst_n (rx_rst_n[2]),
    .p1_rx0_data  (rx_data[2]),
    .p1_rx1_clk   (rx_clk[3]),
    .p1_rx1_rst_n (rx_rst_n[3]),
    .p1_rx1_data  (rx_data[3]),
    .p1_tx_clk    (tx_clk[1]),
    .p1_tx_rst_n  (tx_rst_n[1]),
    .p1_tx0_data  (tx_data[2]),
    .p1_tx1_data  (tx_data[3]),
    .p2_rx0_clk   (rx_clk[4]),
    .p2_rx0_rst_n (rx_rst_n[4]),
    .p2_rx0_data  (rx_data[4]),
    .p2_rx1_clk   (rx_clk[5]),
    .p2_rx1_rst_n (rx_rst_n[5]),
    .p2_rx1_data  (rx_data[5]),
    .p2_tx_clk    (tx_clk[2]),
    .p2_tx_rst_n  (tx_rst_n[2]),
    .p2_tx0_data  (tx_data[4]),
    .p2_tx1_data  (tx_data[5]),
    .p3_rx0_clk   (rx_clk[6]),
    .p3_rx0_rst_n (rx_rst_n[6]),
    .p3_rx0_data  (rx_data[6]),
    .p3_rx1_clk   (rx_clk[7]),
    .p3_rx1_rst_n (rx_rst_n[7]),
    .p3_rx1_data  (rx_data[7]),
    .p3_tx_clk    (tx_clk[3]),
    .p3_tx_rst_n  (tx_rst_n[3]),
    .p3_tx0_data  (tx_data[6]),
    .p3_tx1_data  (tx_data[7]),
    .p4_rx0_clk   (rx_clk[8]),
    .p4_rx0_rst_n (rx_rst_n[8]),
    .p4_rx0_data  (rx_data[8]),
    .p4_rx1_clk   (rx_clk[9]),
    .p4_rx1_rst_n (rx_rst_n[9]),
    .p4_rx1_data  (rx_data[9]),
    .p4_tx_clk    (tx_clk[4]),
    .p4_tx_rst_n  (tx_rst_n[4]),
    .p4_tx0_data  (tx_data[8]),
    .p4_tx1_data  (tx_data[9]),
    .p5_rx0_clk   (rx_clk[10]),
    .p5_rx0_rst_n (rx_rst_n[10]),
    .p5_rx0_data  (rx_data[10]),
    .p5_rx1_clk   (rx_clk[11]),
    .p5_rx1_rst_n (rx_rst_n[11]),
    .p5_rx1_data  (rx_data[11]),
    .p5_tx_clk    (tx_clk[5]),
    .p5_tx_rst_n  (tx_rst_n[5]),
    .p5_tx0_data  (tx_data[10]),
    .p5_tx1_data  (tx_data[11]),
    .p6_rx0_clk   (rx_clk[12]),
    .p6_rx0_rst_n (rx_rst_n[12]),
    .p6_rx0_data  (rx_data[12]),
    .p6_rx1_clk   (rx_clk[13]),
    .p6_rx1_rst_n (rx_rst_n[13]),
    .p6_rx1_data  (rx_data[13]),
    .p6_tx_clk    (tx_clk[6]),
    .p6_tx_rst_n  (tx_rst_n[6]),
    .p6_tx0_data  (tx_data[12]),
    .p6_tx1_data  (tx_data[13]),
    .p7_rx0_clk   (rx_clk[14]),
    .p7_rx0_rst_n (rx_rst_n[14]),
    .p7_rx0_data  (rx_data[14]),
    .p7_rx1_clk   (rx_clk[15]),
    .p7_rx1_rst_n (rx_rst_n[15]),
    .p7_rx1_data  (rx_data[15]),
    .p7_tx_clk    (tx_clk[7]),
    .p7_tx_rst_n  (tx_rst_n[7]),
    .p7_tx0_data  (tx_data[14]),
    .p7_tx1_data  (tx_data[15]),
    .bcast_data   (bcast_data),
    .mon_data     (mon_data),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .scan_clk     (scan_clk),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Clock generators
  // ==========================================================================
  // Edges are computed on an exact femtosecond time line and rounded to the
  // picosecond, so that a 100 ppm offset is kept on average. Every lane 0
  // shares one phase, every lane 1 another and every transmit clock a third,
  // because each distinct edge time costs a full evaluation of the design;
  // the phases still drift against the core clock. +free_phases gives every
  // clock its own phase, at about a third of the speed.
  function automatic longint edge_ps(input longint edge_fs);
    return (edge_fs + 500) / 1000;
  endfunction

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rx_clock
    logic clock = 1'b0;
    assign rx_clk[lane] = clock;
    initial begin
      longint edge_fs;
      longint now_ps;
      longint target_ps;
      wait (configured);
      now_ps  = 0;
      edge_fs = longint'(rx_phase_ns[lane] * 1.0e6);
      forever begin
        target_ps = edge_ps(edge_fs);
        #(real'(target_ps - now_ps) / 1000.0);
        now_ps = target_ps;
        clock  = ~clock;
        edge_fs += rx_period_fs[lane] / 2;
      end
    end
  end

  // A held transmit clock stays low on its own edge grid, as from a SerDes
  // that stops its transmit clock, and resumes with a rising edge
  bit tx_clock_held [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tx_clock
    logic clock = 1'b0;
    assign tx_clk[port] = clock;
    initial begin
      longint edge_fs;
      longint now_ps;
      longint target_ps;
      wait (configured);
      now_ps  = 0;
      edge_fs = longint'(tx_phase_ns[port] * 1.0e6);
      forever begin
        target_ps = edge_ps(edge_fs);
        #(real'(target_ps - now_ps) / 1000.0);
        now_ps = target_ps;
        if (clock || !tx_clock_held[port])
          clock = ~clock;
        edge_fs += 1_600_000;
      end
    end
  end

  logic core_clock = 1'b0;
  assign core_clk = core_clock;
  initial begin
    longint edge_fs;
    longint now_ps;
    longint target_ps;
    wait (configured);
    now_ps  = 0;
    edge_fs = 0;
    forever begin
      target_ps = edge_ps(edge_fs);
      #(real'(target_ps - now_ps) / 1000.0);
      now_ps = target_ps;
      core_clock = ~core_clock;
      edge_fs += longint'(core_period_ns * 1.0e6) / 2;
    end
  end

  logic reg_clock = 1'b0;
  assign reg_clk = reg_clock;
  initial begin
    longint edge_fs;
    longint now_ps;
    longint target_ps;
    wait (configured);
    now_ps  = 0;
    edge_fs = longint'(reg_phase_ns * 1.0e6);
    forever begin
      target_ps = edge_ps(edge_fs);
      #(real'(target_ps - now_ps) / 1000.0);
      now_ps = target_ps;
      reg_clock = ~reg_clock;
      edge_fs += 12_500_000;
    end
  end

  // ==========================================================================
  // Bench objects
  // ==========================================================================
  switch_model   model;
  event_plan     plan;
  scoreboard     board;
  port_source    sources[NUM_PORTS];
  tower_receiver receivers[NUM_PORTS];

  // ==========================================================================
  // Receive lanes
  // ==========================================================================
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rx_drive
    always @(posedge rx_clk[lane])
      rx_data[lane] <= sources[lane / 2].next_block(lane % 2, $realtime);
  end

  // ==========================================================================
  // Transmit lanes
  // ==========================================================================
  // The partition's transmit domain leaves reset on the second edge after
  // its pin rises, so the lanes carry reset values up to the third sample
  localparam int TX_RESET_SAMPLES = 3;
  int tx_high_edges [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tx_monitor
    always @(posedge tx_clk[port]) begin
      logic [65:0] block[2];
      block[0] = tx_data[2 * port];
      block[1] = tx_data[2 * port + 1];
      receivers[port].sample(block, !tx_rst_n[port] || tx_high_edges[port] < TX_RESET_SAMPLES);
      tx_high_edges[port] = tx_rst_n[port] ? tx_high_edges[port] + 1 : 0;
    end
  end

  // ==========================================================================
  // Core clock: broadcast and monitoring bus
  // ==========================================================================
  longint      core_cycle = 0;
  bit          quiet_broadcast = 0;
  int          broadcasts = 0;
  bit          bcast_seen = 0;
  logic [11:0] bcast_last = 12'd0;
  bit          mon_counting = 0;
  longint      mon_words = 0;
  longint      mon_cycles = 0;
  longint      mon_gaps = 0;
  int          mon_events = 0;
  int          mon_short_events = 0;
  int          mon_event_words = 0;
  bit          mon_logging = 0;
  logic [31:0] mon_log[$];
  longint      mon_log_cycle[$];
  real         mon_log_time[$];
  bit          mon_trailer_watch = 0;
  logic [11:0] mon_trailers[$];

  // A broadcast driven at the third edge after core_rst_n rises is sampled in
  // the first cycle after release. Until then every cycle carries a decoy
  // announcement, which the design must ignore.
  int          core_high_edges = 0;
  logic [11:0] decoy_event = 12'($urandom);
  bit          release_announce = 0;
  int          release_broadcasts = 0;
  longint      announce_cycle[int];

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_high_edges = core_rst_n ? core_high_edges + 1 : 0;

    if (core_high_edges >= 3 && plan.announce_queue.size() > 0) begin
      logic [11:0] id;
      id = plan.announce_queue.pop_front();
      bcast_data  <= {1'b1, 3'($urandom), id};
      announce_cycle[int'(id)] = core_cycle;
      broadcasts++;
      bcast_seen  = 1;
      bcast_last  = id;
      if (release_announce) begin
        if (core_high_edges != 3)
          fail($sformatf("bench: broadcast after the core reset driven at edge %0d", core_high_edges));
        release_announce = 0;
        release_broadcasts++;
      end
    end else if (core_high_edges < 3)
      bcast_data <= {1'b1, 3'($urandom), decoy_event};
    else
      bcast_data <= quiet_broadcast ? 16'h0000 : {1'b0, 15'($urandom)};

    if (mon_trailer_watch && mon_data[31:30] == KIND_TRAILER)
      mon_trailers.push_back(mon_data[11:0]);
    if (mon_logging && mon_data != 32'd0) begin
      mon_log.push_back(mon_data);
      mon_log_cycle.push_back(core_cycle);
      mon_log_time.push_back($realtime);
    end
    if (mon_counting) begin
      mon_cycles++;
      if (mon_data != 32'd0)
        mon_words++;
      else
        mon_gaps++;
      if (mon_data[31:30] == KIND_HEADER)
        mon_event_words = 0;
      if (mon_data != 32'd0)
        mon_event_words++;
      if (mon_data[31:30] == KIND_TRAILER) begin
        mon_events++;
        if (mon_event_words == 9)
          mon_short_events++;
      end
    end
  end

  // ==========================================================================
  // Register port host
  // ==========================================================================
  // reg_high_edges counts the edges since reg_rst_n rose. A request raised at
  // the third of them is sampled in the first cycle after release.
  bit reg_busy = 0;
  int reg_accesses = 0;
  int reg_idle_cycles = 0;
  bit reg_ack_check = 0;
  int reg_hold_cycles = 0;
  int reg_high_edges = 0;
  int reg_low_edges = 0;
  int reg_release_accesses = 0;

  always @(posedge reg_clk) begin
    reg_high_edges  <= reg_rst_n ? reg_high_edges + 1 : 0;
    reg_low_edges   <= reg_rst_n ? 0 : reg_low_edges + 1;
    reg_idle_cycles <= reg_req ? 0 : reg_idle_cycles + 1;
    if (reg_ack_check && reg_rst_n && reg_ack && !reg_req && reg_idle_cycles > 4)
      fail("reg_ack high without a request");
    if (reg_ack_check && !reg_rst_n && reg_low_edges >= 2 && reg_ack)
      fail("reg_ack high during a register reset");
  end

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    wait (!reg_busy);
    reg_busy = 1;
    done = 0;
    read_data = 32'h0;
    @(posedge reg_clk);
    while (!reg_rst_n || reg_ack || reg_high_edges < 2)
      @(posedge reg_clk);
    if (reg_high_edges == 2)
      reg_release_accesses++;
    reg_addr  <= address;
    reg_we    <= write;
    reg_wdata <= data;
    reg_req   <= 1'b1;
    waited = 0;
    forever begin
      @(posedge reg_clk);
      if (!reg_rst_n)
        break;
      if (reg_ack) begin
        done = 1;
        break;
      end
      waited++;
      if (waited > 400) begin
        fail($sformatf("register access to %h not acknowledged", address));
        break;
      end
    end
    read_data = reg_rdata;

    // A slow host keeps the request up after the acknowledge, which must
    // hold with its data until the request falls
    for (int k = 0; k < reg_hold_cycles && done && reg_rst_n; k++) begin
      @(posedge reg_clk);
      if (reg_rst_n && (!reg_ack || reg_rdata !== read_data))
        fail($sformatf("reg_ack %b, reg_rdata %h while the request to %h is held", reg_ack, reg_rdata, address));
    end
    reg_req <= 1'b0;
    if (done) begin
      if (write && read_data != 32'h0)
        fail($sformatf("reg_rdata %h during a write to %h", read_data, address));
      for (int k = 0; k < 4 && reg_ack && reg_rst_n; k++)
        @(posedge reg_clk);
      if (reg_ack && reg_rst_n)
        fail($sformatf("reg_ack did not fall within three cycles (address %h)", address));
    end
    reg_accesses++;
    reg_busy = 0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit          done;
    reg_access(1'b1, address, data, unused, done);
  endtask

  // A read carries random write data, which must change nothing
  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    bit done;
    reg_access(1'b0, address, $urandom, data, done);
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, value, expected));
  endtask

  task automatic reg_expect_range(input logic [15:0] address, input int low, input int high,
                                  input string name);
    logic [31:0] value;
    reg_read(address, value);
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s (%h) reads %0d, expected %0d to %0d", name, address, value, low, high));
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================
  task automatic wait_core(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // Poll LANE_STATUS until every selected port is locked and aligned
  task automatic wait_aligned(input logic [7:0] ports, input int limit_ns);
    logic [7:0]  pending;
    logic [31:0] status;
    real         give_up;
    pending = ports;
    give_up = $realtime + limit_ns;
    while (pending != 8'h00) begin
      for (int p = 0; p < NUM_PORTS; p++)
        if (pending[p]) begin
          reg_read(port_register(p, LANE_STATUS), status);
          if (status[7:0] == 8'h1F)
            pending[p] = 0;
        end
      if (pending != 8'h00 && $realtime > give_up) begin
        fail($sformatf("ports %b not aligned after %0d ns", pending, limit_ns));
        break;
      end
    end
  endtask

  // Wait until every checked tower has emitted every event up to the last one
  task automatic wait_drain(input int last_event, input int limit_cycles);
    int waited;
    bit done;
    waited = 0;
    forever begin
      done = 1;
      for (int t = 0; t < NUM_TOWERS; t++)
        if (board.checked[t] && model.tower_enable[t]) begin
          if (!board.next_valid[t])
            done = 0;
          else if (board.next_event[t] != 12'(last_event + 1))
            done = 0;
        end
      if (done)
        break;
      wait_core(16);
      waited += 16;
      if (waited > limit_cycles) begin
        string state;
        state = "";
        for (int t = 0; t < NUM_TOWERS; t++)
          state = {state, $sformatf(" %0d", board.next_event[t])};
        fail($sformatf("towers not drained to event %0d after %0d cycles, next events%s",
                       12'(last_event), limit_cycles, state));
        break;
      end
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  task automatic core_reset_effects();
    decoy_event = 12'(paced_next + 1000);
    model.source_enable = 8'hFF;
    model.tower_enable  = 8'hFF;
    bcast_seen = 0;
    bcast_last = 12'd0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      receivers[p].resync();
      receivers[p].am_interval = 256;
      receivers[p].interval_free = 1;
    end
  endtask

  // Every reset pin rises a quarter period after an edge of its clock, so
  // that the edges after it are counted without a race
  task automatic release_core();
    @(posedge core_clk);
    #(core_period_ns / 4.0);
    core_rst_n = 1'b1;
  endtask

  task automatic release_reg();
    @(posedge reg_clk);
    #6.25;
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    core_reset_effects();
    #(length_ns);
    release_core();
  endtask

  task automatic pulse_reg_reset(input real length_ns);
    reg_rst_n = 1'b0;
    #(length_ns);
    release_reg();
  endtask

  // Lane and transmit resets are driven by one process for each clock, and
  // the tasks below only post an order to it and poll for its end. An event
  // control on an indexed clock inside a task is shared between concurrent
  // calls in Verilator, which lost pulses that overlapped.
  typedef enum int {PULSE_NONE, PULSE_PLAIN, PULSE_ON_MARKER} pulse_t;

  pulse_t rx_order       [NUM_LANES];
  bit     rx_after_edge  [NUM_LANES];
  real    rx_offset_ns   [NUM_LANES];
  real    rx_length_ns   [NUM_LANES];
  longint rx_first_pair  [NUM_LANES];
  real    rx_release_ns  [NUM_LANES];
  pulse_t tx_order       [NUM_PORTS];
  bit     tx_after_edge  [NUM_PORTS];
  real    tx_offset_ns   [NUM_PORTS];
  real    tx_length_ns   [NUM_PORTS];

  // A lane released on a marker rises so that the block sampled in the first
  // cycle after release is a marker. With markers every 16 blocks, the first
  // block written after the 64 blocks that gain block lock is then a marker
  // too. rx_first_pair returns the pair number of that first block.
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_rx_reset
    initial begin
      rx_order[lane] = PULSE_NONE;
      forever begin
        wait (rx_order[lane] != PULSE_NONE);
        if (rx_after_edge[lane]) begin
          @(posedge rx_clk[lane]);
          #(rx_offset_ns[lane]);
        end
        rx_rst_n[lane] = 1'b0;
        #(rx_length_ns[lane]);
        if (rx_order[lane] == PULSE_ON_MARKER) begin
          forever begin
            @(posedge rx_clk[lane]);
            #0.05;
            if (sources[lane / 2].marker_ahead(lane % 2, 3))
              break;
          end
          #(real'(rx_period_fs[lane]) / 2.0e6 - 0.05);
          rx_rst_n[lane] = 1'b1;
          rx_release_ns[lane] = $realtime;
          repeat (3)
            @(posedge rx_clk[lane]);
          #0.05;
          rx_first_pair[lane] = sources[lane / 2].popped_pair[lane % 2];
          if (!sources[lane / 2].popped_marker[lane % 2])
            fail($sformatf("bench: lane %0d released on block pair %0d, not a marker", lane, rx_first_pair[lane]));
        end else begin
          @(posedge rx_clk[lane]);
          #1.6;
          rx_rst_n[lane] = 1'b1;
          rx_release_ns[lane] = $realtime;
        end
        rx_order[lane] = PULSE_NONE;
      end
    end
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tx_reset
    initial begin
      tx_order[port] = PULSE_NONE;
      forever begin
        wait (tx_order[port] != PULSE_NONE);
        if (tx_after_edge[port]) begin
          @(posedge tx_clk[port]);
          #(tx_offset_ns[port]);
        end
        tx_rst_n[port] = 1'b0;
        #(tx_length_ns[port]);
        @(posedge tx_clk[port]);
        #0.8;
        tx_rst_n[port] = 1'b1;
        tx_order[port] = PULSE_NONE;
      end
    end
  end

  task automatic rx_pulse(input int lane, input pulse_t order, input bit after_edge, input real offset_ns,
                          input real length_ns);
    rx_after_edge[lane] = after_edge;
    rx_offset_ns[lane]  = offset_ns;
    rx_length_ns[lane]  = length_ns;
    rx_order[lane]      = order;
    while (rx_order[lane] != PULSE_NONE)
      #0.5;
  endtask

  task automatic pulse_rx_reset(input int lane, input real length_ns);
    rx_pulse(lane, PULSE_PLAIN, 1'b0, 0.0, length_ns);
  endtask

  task automatic pulse_tx_reset(input int port, input bit after_edge, input real offset_ns,
                                input real length_ns);
    tx_after_edge[port] = after_edge;
    tx_offset_ns[port] = offset_ns;
    tx_length_ns[port] = length_ns;
    tx_order[port]     = PULSE_PLAIN;
    while (tx_order[port] != PULSE_NONE)
      #0.5;
  endtask

  // ==========================================================================
  // Bring-up
  // ==========================================================================
  logic [47:0] table_entries[0:63];
  int          table_count;

  task automatic load_table_file();
    for (int i = 0; i < 64; i++)
      table_entries[i] = 48'hFFFF_FFFF_FFFF;
    $readmemh("tests/cases/module_tables.memh", table_entries);
    table_count = 0;
    while (table_count < 64 && table_entries[table_count] != 48'hFFFF_FFFF_FFFF)
      table_count++;
    if (table_count == 0)
      fail("no table entries read from tests/cases/module_tables.memh");
  endtask

  task automatic load_tables();
    for (int i = 0; i < table_count; i++) begin
      int          port;
      int          index;
      logic [31:0] value;
      port  = table_entries[i][47:40];
      index = table_entries[i][39:32];
      value = table_entries[i][31:0];
      reg_write(table_address(port, index), value);
      model.write_table_word(port, index, value);
      for (int b = 0; b < 4; b++)
        plan.port_modules[port].push_back(10'(index * 4 + b));
    end
  endtask

  // Words 0x30 and 0x31 of every port send modules 192 to 199 to one tower
  // each, and word 0x32 sends module 200 to every tower and 201 to none. The
  // first two differ only in address bit 0.
  localparam int SPREAD_WORD = 'h30;

  task automatic load_spread_words(input bit single_towers);
    logic [31:0] words[3];
    words = '{32'h0804_0201, 32'h8040_2010, 32'h0000_00FF};
    for (int p = 0; p < NUM_PORTS; p++)
      for (int w = single_towers ? 0 : 2; w < 3; w++) begin
        reg_write(table_address(p, SPREAD_WORD + w), words[w]);
        model.write_table_word(p, SPREAD_WORD + w, words[w]);
      end
    for (int t = 0; t < NUM_TOWERS; t++)
      plan.single_module[t] = 10'(4 * SPREAD_WORD + t);
    plan.all_tower_module = 10'(4 * SPREAD_WORD + 8);
    plan.unrouted_module  = 10'(4 * SPREAD_WORD + 9);
  endtask

  // One event in which every port sends a cluster to each tower alone, one
  // to every tower and one to none
  function automatic event_entry spread_event(input int id);
    event_entry entry;
    entry = plan.create_event(id);
    for (int p = 0; p < NUM_PORTS; p++) begin
      entry.sources[p].clusters.delete();
      for (int t = 0; t < NUM_TOWERS; t++)
        plan.add_cluster(entry, p, plan.single_module[t]);
      plan.add_cluster(entry, p, plan.all_tower_module);
      plan.add_cluster(entry, p, plan.unrouted_module);
      plan.build_items(entry, p);
    end
    return entry;
  endfunction

  // Every reset is asserted from time 0 and released at its minimum length.
  // Receive lanes stay in reset while AM_INTERVAL is written. Traffic may
  // start once the first marker pair has passed, because the lanes write
  // data from block lock and deskew aligns on that pair.
  longint marker_base[NUM_PORTS];
  bit     hold_rx_lanes = 0;

  task automatic release_rx_resets();
    for (int p = 0; p < NUM_PORTS; p++)
      marker_base[p] = sources[p].marker_pairs;
    for (int i = 0; i < NUM_LANES; i++)
      rx_rst_n[i] = 1'b1;
  endtask

  task automatic bring_up(input bit tables, input int am_interval[NUM_PORTS]);
    bit set_interval;
    set_interval = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (am_interval[p] != 256)
        set_interval = 1;

    fork
      begin
        #(TX_RESET_NS);
        @(posedge tx_clk[0]);
        #0.8;
        for (int p = 0; p < NUM_PORTS; p++)
          tx_rst_n[p] = 1'b1;
      end
      begin
        #(RX_RESET_NS);
        if (!set_interval && !hold_rx_lanes)
          release_rx_resets();
      end
      begin
        #(CORE_RESET_NS);
        release_core();
      end
      begin
        #(REG_RESET_NS);
        release_reg();
      end
    join
    reg_ack_check = 1;

    if (set_interval) begin
      // The transmit side may change its marker spacing before the write is
      // acknowledged, so spacing is not checked until the writes are done
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].interval_changing = 1;
        reg_write(port_register(p, AM_INTERVAL), 32'(am_interval[p]));
        sources[p].am_interval = am_interval[p] < 16 ? 16 : am_interval[p];
        receivers[p].am_interval = sources[p].am_interval;
      end
      wait_core(64);
      for (int p = 0; p < NUM_PORTS; p++) begin
        receivers[p].interval_free = 1;
        receivers[p].interval_changing = 0;
      end
      for (int p = 0; p < NUM_PORTS; p++)
        sources[p].marker_countdown = 80 + $urandom_range(3);
      if (!hold_rx_lanes)
        release_rx_resets();
    end

    if (tables)
      load_tables();
    if (hold_rx_lanes)
      return;
    wait_first_markers();
    note($sformatf("links up, core cycle %0d", core_cycle));
  endtask

  // Wait until every port has sent a marker pair since its lanes left reset,
  // and 8 more block pairs
  task automatic wait_first_markers();
    bit done;
    do begin
      wait_core(16);
      done = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (sources[p].marker_pairs == marker_base[p] || sources[p].pair_count - sources[p].last_marker_pair < 8)
          done = 0;
    end while (!done);
  endtask

  function automatic void default_intervals(output int am_interval[NUM_PORTS]);
    for (int p = 0; p < NUM_PORTS; p++)
      am_interval[p] = 256;
  endfunction

  // ==========================================================================
  // Traffic
  // ==========================================================================
  int first_event;

  task automatic start_pull(input profile_t profile, input int first);
    plan.profile = profile;
    plan.start_at(first);
    plan.announce_on_header = 1;
    plan.pull_last = -1;
    plan.pull_enabled = 1;
  endtask

  // Let every port finish the events already started, and return the last one
  task automatic stop_pull(output int last);
    last = plan.next_generated - 1;
    plan.pull_last = last;
    foreach (plan.next_pull[p])
      if (!plan.silent[p])
        while (plan.next_pull[p] <= last)
          void'(plan.pull(p, sources[p].stream));
    plan.pull_enabled = 0;
  endtask

  // One paced event: built, handed to every port at once and announced
  function automatic event_entry paced_event(input int id);
    event_entry entry;
    entry = plan.create_event(id);
    return entry;
  endfunction

  task automatic release_event(input event_entry entry);
    for (int p = 0; p < NUM_PORTS; p++)
      foreach (entry.items[p][i])
        sources[p].push(entry.items[p][i]);
    plan.announce(entry.event_id);
  endtask

  // Paced traffic runs in the background until paced_on falls
  bit paced_on = 0;
  int paced_next = 0;
  int paced_period = 300;

  bit paced_running = 0;

  task automatic paced_traffic();
    paced_running = 1;
    while (paced_on) begin
      event_entry entry;
      entry = paced_event(paced_next);
      release_event(entry);
      paced_next++;
      wait_core(paced_period);
    end
    paced_running = 0;
  endtask

  task automatic start_paced(input int next, input int period);
    wait (!paced_running);
    plan.profile = PROFILE_PACED;
    plan.announce_on_header = 0;
    plan.pull_enabled = 0;
    paced_next = next;
    paced_period = period;
    paced_on = 1;
    fork
      paced_traffic();
    join_none
    #0;
  endtask

  // Stop paced traffic, let the ports send what they hold, and drain
  task automatic stop_paced(input int limit_cycles);
    paced_on = 0;
    wait (!paced_running);
    wait_ports_idle();
    wait_drain(paced_next - 1, limit_cycles);
  endtask

  // Wait until every port has sent a marker pair after now, and 8 pairs more
  task automatic wait_next_markers();
    longint seen[NUM_PORTS];
    bit     done;
    for (int p = 0; p < NUM_PORTS; p++)
      seen[p] = sources[p].marker_pairs;
    do begin
      wait_core(8);
      done = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        if (sources[p].marker_pairs == seen[p] || sources[p].pair_count - sources[p].last_marker_pair < 8)
          done = 0;
    end while (!done);
  endtask

  task automatic all_towers_expect(input int id);
    for (int t = 0; t < NUM_TOWERS; t++)
      board.expect_next(t, id);
  endtask

  function automatic bit ports_idle();
    for (int p = 0; p < NUM_PORTS; p++)
      if (!sources[p].stream_empty())
        return 0;
    return 1;
  endfunction

  task automatic wait_ports_idle();
    while (!ports_idle())
      wait_core(8);
  endtask

  // ==========================================================================
  // Checks common to every run
  // ==========================================================================
  task automatic check_source_counters(input logic [7:0] ports, input bit drops, input bit words);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p]) begin
        if (drops)
          reg_expect(REG_SOURCE_DROPS + 16'(p), 32'd0, $sformatf("SOURCE_DROPS[%0d]", p));
        if (words)
          reg_expect(REG_SOURCE_WORDS + 16'(p), 32'(sources[p].words_sent), $sformatf("SOURCE_WORDS[%0d]", p));
      end
  endtask

  task automatic check_accounting(input logic [7:0] ports);
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p]) begin
        int skipped;
        int dropped;
        board.account(p, skipped, dropped, 1);
        note($sformatf("source %0d: %0d events skipped, %0d clusters dropped", p, skipped, dropped));
        reg_expect(REG_SOURCE_SKIPPED + 16'(p), 32'(skipped), $sformatf("SOURCE_SKIPPED[%0d]", p));
        reg_expect(REG_SOURCE_DROPS + 16'(p), 32'(dropped), $sformatf("SOURCE_DROPS[%0d]", p));
      end
  endtask

  task automatic report_towers();
    for (int t = 0; t < NUM_TOWERS; t++)
      note($sformatf("tower %0d: %0d events, %0d words, %0d timeouts, %0d events lost at the egress",
                     t, board.events_checked[t], board.words_checked[t], board.timeouts_seen[t],
                     board.events_lost[t]));
    note($sformatf("%0d strict and %0d lossy tower events checked", board.strict_events, board.lossy_events));
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================
  task automatic test_workload();
    int          intervals[NUM_PORTS];
    logic [31:0] first_words[NUM_PORTS];
    longint      first_cycle[NUM_PORTS];
    real         rate;
    real         least;
    int          last;
    default_intervals(intervals);
    bring_up(1, intervals);

    first_event = 4000 + $urandom_range(90);
    all_towers_expect(first_event);
    start_pull(PROFILE_WORKLOAD, first_event);
    wait_core(1200);

    // Words taken in by each port over the window
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_read(REG_SOURCE_WORDS + 16'(p), first_words[p]);
      first_cycle[p] = core_cycle;
    end
    wait_core(6000);
    least = 1.0e9;
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] words;
      reg_read(REG_SOURCE_WORDS + 16'(p), words);
      rate = 1000.0 * real'(words - first_words[p]) / real'(core_cycle - first_cycle[p]);
      note($sformatf("port %0d: %0d words in %0d core cycles, %0.2f per 1,000", p,
                     words - first_words[p], core_cycle - first_cycle[p], rate));
      if (rate < least)
        least = rate;
    end
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE port_in_per_kcycle %0.2f", least);

    stop_pull(last);
    wait_drain(last, 4000);
    check_source_counters(8'hFF, 1, 1);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(REG_SOURCE_SKIPPED + 16'(p), 32'd0, $sformatf("SOURCE_SKIPPED[%0d]", p));
      reg_expect(port_register(p, RX0_OVERFLOWS), 32'd0, $sformatf("RX0_OVERFLOWS of port %0d", p));
      reg_expect(port_register(p, RX1_OVERFLOWS), 32'd0, $sformatf("RX1_OVERFLOWS of port %0d", p));
    end
    if (board.lossy_events != 0)
      fail("workload events checked as lossy");
  endtask

  // ==========================================================================
  // Run: idle links
  // ==========================================================================
  task automatic test_idle();
    int intervals[NUM_PORTS];
    default_intervals(intervals);
    quiet_broadcast = 1;
    bring_up(0, intervals);

    // The window opens once every lane has seen two marker pairs and holds
    // marker lock
    for (int p = 0; p < NUM_PORTS; p++)
      while (sources[p].marker_pairs < 2 || sources[p].pair_count - sources[p].last_marker_pair < 16)
        wait_core(16);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    wait_core(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (receivers[p].data_pairs != 0)
        fail($sformatf("port %0d sent %0d data blocks with no events", p, receivers[p].data_pairs));
      if (receivers[p].marker_pairs < 2 || receivers[p].idle_pairs < 1000)
        fail($sformatf("port %0d sent %0d marker pairs and %0d idle pairs", p, receivers[p].marker_pairs,
                       receivers[p].idle_pairs));
      reg_expect(port_register(p, LANE_STATUS), 32'h1F, $sformatf("LANE_STATUS of port %0d", p));
    end
    reg_expect(REG_BCAST_STATUS, 32'h0, "BCAST_STATUS");
    reg_expect(REG_TOWER_EVENTS, 32'h0, "TOWER_EVENTS[0]");

    // After the window, lane p mod 2 of every port loses block lock just
    // after a marker pair. Nothing else arrives before the next marker pair,
    // so the loss of alignment must be counted without any entry to read.
    begin
      int waiting;
      waiting = NUM_PORTS;
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          begin
            while (sources[port].marker_countdown < 230)
              wait_core(8);
            sources[port].inject(INJECT_SYNC_ON_IDLE, port % 2, 40, 0);
            waiting--;
          end
        join_none
      while (waiting > 0 || injections_pending())
        wait_core(16);
    end
    wait_next_markers();
    wait_aligned(8'hFF, 6000);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(port_register(p, DESKEW_ERRORS), 32'd1, $sformatf("DESKEW_ERRORS of port %0d", p));
      reg_expect_range(port_register(p, RX0_HEADER_ERRORS + p % 2), 16, 31,
                       $sformatf("RX%0d_HEADER_ERRORS of port %0d", p % 2, p));
    end
    for (int p = 0; p < NUM_PORTS; p++)
      if (receivers[p].data_pairs != 0)
        fail($sformatf("port %0d sent %0d data blocks with no events", p, receivers[p].data_pairs));

    // Lane 1 - p mod 2 of every port held in reset. The counters run holds
    // the other lane, so every lane's reset is seen in LANE_STATUS.
    for (int p = 0; p < NUM_PORTS; p++)
      rx_rst_n[2 * p + 1 - p % 2] = 1'b0;
    #(2.0 * RX_RESET_NS);
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(port_register(p, LANE_STATUS), p % 2 == 0 ? 32'h43 : 32'h2C,
                 $sformatf("LANE_STATUS of port %0d with lane %0d in reset", p, 1 - p % 2));
  endtask

  // ==========================================================================
  // Run: lane skew and clock offset
  // ==========================================================================
  task automatic test_skew();
    int intervals[NUM_PORTS];
    int last;
    default_intervals(intervals);
    bring_up(1, intervals);

    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    start_pull(PROFILE_WORKLOAD, first_event);
    wait_core(2800);
    stop_pull(last);
    fork
      wait_drain(last, 4000);
      marker_at_wrap();
    join

    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(port_register(p, RX0_OVERFLOWS), 32'd0, $sformatf("RX0_OVERFLOWS of port %0d", p));
      reg_expect(port_register(p, RX1_OVERFLOWS), 32'd0, $sformatf("RX1_OVERFLOWS of port %0d", p));
      reg_expect(port_register(p, DESKEW_ERRORS), 32'd0, $sformatf("DESKEW_ERRORS of port %0d", p));
    end
    check_source_counters(8'hFF, 1, 1);
    if (board.lossy_events != 0)
      fail("skew events checked as lossy");
  endtask

  // On quiet links the early lane's marker waits for its partner with
  // WRAP_ROWS entries behind it, across the wrap of the buffer pointers.
  // Every data block and marker since block lock at bring-up took one of
  // the 2 x EB_DEPTH pointer codes, so rows of fill words ahead of the
  // marker place it at code WRAP_MARKER_CODE from the start of the range.
  // The buffer is not nearly full and the wait is within its limit, so the
  // port must stay aligned.
  localparam int WRAP_MARKER_CODE = 41;
  localparam int WRAP_ROWS        = 12;

  task automatic marker_at_wrap();
    int pending;
    pending = NUM_PORTS;
    for (int p = 0; p < NUM_PORTS; p++)
      fork
        automatic int port = p;
        begin
          longint       written;
          longint       marker;
          int           ahead;
          stream_item_t rows[$];
          while (!sources[port].stream_empty() || sources[port].held.size() > 0)
            wait_core(8);
          forever begin
            written = sources[port].data_pairs + sources[port].marker_pairs;
            ahead = int'((WRAP_MARKER_CODE - 1 - written) % (2 * EB_DEPTH));
            if (ahead < 0)
              ahead += 2 * EB_DEPTH;
            if (sources[port].marker_countdown > ahead + 2)
              break;
            wait_core(8);
          end
          marker = sources[port].pair_count + sources[port].marker_countdown + 1;
          fill_rows(ahead + WRAP_ROWS, rows);
          sources[port].hold(rows, marker - ahead);
          while (sources[port].pair_count < marker + skew_blocks + WRAP_ROWS + 8)
            wait_core(8);
          pending--;
        end
      join_none
    while (pending > 0)
      wait_core(16);
    wait_core(60);
  endtask

  // ==========================================================================
  // Run: saturated tower and overload
  // ==========================================================================
  task automatic test_tower();
    int     intervals[NUM_PORTS];
    int     last;
    int     tail;
    default_intervals(intervals);
    bring_up(1, intervals);
    reg_write(REG_MON_SELECT, 32'd9);

    // Nine-word events on tower 0, faster than it can emit them
    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    plan.set_default_check(CHECK_LOSSY);
    start_pull(PROFILE_SATURATE_SHORT, first_event);
    wait_core(800);
    mon_counting = 1;
    wait_core(3000);
    mon_counting = 0;
    $display("FIGURE tower_out_per_kcycle %0.2f", 1000.0 * real'(mon_words) / real'(mon_cycles));
    note($sformatf("tower 0: %0d words in %0d core cycles, %0d cycles without a word, %0d events, %0d of 9 words",
                   mon_words, mon_cycles, mon_gaps, mon_events, mon_short_events));
    if (mon_short_events < mon_events / 2)
      fail($sformatf("only %0d of %0d events in the window have 9 words", mon_short_events, mon_events));

    // Three ports send every cluster to tower 0
    plan.profile = PROFILE_OVERLOAD;
    wait_core(2500);
    stop_pull(last);
    wait_drain(last, 30000);

    // Clean events to show that every tower keeps going
    plan.set_default_check(CHECK_STRICT);
    plan.profile = PROFILE_PACED;
    plan.announce_on_header = 0;
    tail = last + 1;
    for (int k = 0; k < 6; k++) begin
      event_entry entry;
      entry = paced_event(tail + k);
      if (k < 2)
        for (int p = 0; p < NUM_PORTS; p++)
          entry.check[p] = CHECK_LOSSY;
      release_event(entry);
      wait_core(250);
    end
    wait_drain(tail + 5, 4000);

    // Spread words, looked up in one strict event
    load_spread_words(1'b1);
    release_event(spread_event(tail + 6));
    wait_core(300);
    wait_drain(tail + 6, 3000);

    // Every port sends every cluster to every tower at line rate, so that
    // each allocator always sees all eight sources. Round robin gives every
    // source the same share, and the ports, sending alike, must drop alike.
    begin
      logic [31:0] drops_before[NUM_PORTS];
      logic [31:0] after;
      int          least;
      int          most;
      for (int p = 0; p < NUM_PORTS; p++)
        reg_read(REG_SOURCE_DROPS + 16'(p), drops_before[p]);
      plan.set_default_check(CHECK_LOSSY);
      plan.burst_clusters = 24;
      start_pull(PROFILE_ALL_TOWERS, tail + 7);
      wait_core(1600);
      stop_pull(last);
      wait_drain(last, 20000);
      plan.set_default_check(CHECK_STRICT);
      least = 1 << 30;
      most  = 0;
      for (int p = 0; p < NUM_PORTS; p++) begin
        int dropped;
        reg_read(REG_SOURCE_DROPS + 16'(p), after);
        dropped = int'(after - drops_before[p]);
        note($sformatf("source %0d: %0d clusters dropped under load on every tower", p, dropped));
        if (dropped < least)
          least = dropped;
        if (dropped > most)
          most = dropped;
      end
      if (least == 0 || most - least > most / 5)
        fail($sformatf("drops under equal load on every tower range from %0d to %0d", least, most));
    end

    check_accounting(8'hFF);
    reg_expect(REG_TOWER_TIMEOUTS, 32'd0, "TOWER_TIMEOUTS[0]");
  endtask

  // ==========================================================================
  // Run: missing trailer, timeout, late data, long timeout with a silent port
  // ==========================================================================
  task automatic test_review();
    int          intervals[NUM_PORTS];
    int          id;
    int          last;
    int          silent_first;
    int          tail;
    event_entry  entry;
    default_intervals(intervals);

    // Markers at the same place on every port, so that ports sending the
    // same words deliver them in the same core cycles
    for (int p = 1; p < NUM_PORTS; p++)
      sources[p].marker_countdown = sources[0].marker_countdown;
    bring_up(1, intervals);
    reg_write(REG_TIMEOUT, 32'd250);

    plan.profile = PROFILE_PACED;
    plan.paced_clusters = 10;
    plan.announce_on_header = 0;
    first_event = $urandom_range(4095);
    id = first_event;
    all_towers_expect(id);

    for (int step = 0; step < 14; step++) begin
      entry = plan.create_event(id);
      case (step)
        2: begin
          // Every port loses its trailer, and its next header follows at once
          event_entry following;
          following = plan.create_event(id + 1);
          for (int p = 0; p < NUM_PORTS; p++) begin
            void'(entry.items[p].pop_back());
            entry.sources[p].truncated = 1;
            foreach (following.items[p][i])
              entry.items[p].push_back(following.items[p][i]);
            following.items[p].delete();
          end
          release_event(entry);
          wait_core(500);
          release_event(following);
          wait_core(500);
          id += 2;
          continue;
        end
        4: begin
          // Ports 0 to 3 close with another event's ID, and ports 4 to 7 send a
          // cluster after their trailer, which has no event
          for (int p = 0; p < 4; p++) begin
            entry.items[p][entry.items[p].size() - 1].value = trailer_word(12'(id + 100 + p));
            entry.sources[p].truncated = 1;
          end
          for (int p = 4; p < NUM_PORTS; p++)
            entry.items[p].push_back('{ITEM_WORD, 12'(id), cluster_word(plan.module_any(p), 1'b0, 19'h7FFFF)});
        end
        6: begin
          // Port 5 sends the next event in this one's place
          event_entry following;
          following = plan.create_event(id + 1);
          entry.items[5] = following.items[5];
          following.items[5].delete();
          entry.check[5] = CHECK_EXCLUDED;
          entry.sources[5].sent = 0;
          release_event(entry);
          wait_core(500);
          release_event(following);
          wait_core(500);
          id += 2;
          continue;
        end
        9: begin
          // Port 6 holds its trailer back past the timeout
          stream_item_t trailer;
          trailer = entry.items[6].pop_back();
          entry.items[6].push_back('{ITEM_PAUSE, 12'(id), 32'd39});
          entry.items[6].push_back(trailer);
          entry.check[6] = CHECK_EXCLUDED;
          entry.timeout = TIMEOUT_YES;
          for (int t = 0; t < NUM_TOWERS; t++) begin
            cluster_t kept[$];
            bit       overflow;
            model.tower_copies(entry.sources[6], t, kept, overflow);
            board.late_expected[t] += kept.size();
          end
        end
        11: begin
          // 40 clusters of port 0 to tower 0, and exactly 32 of port 2 to tower 2
          entry.sources[0].clusters.delete();
          entry.sources[2].clusters.delete();
          for (int c = 0; c < 40; c++)
            plan.add_cluster(entry, 0, plan.module_for_tower(0, 0));
          for (int c = 0; c < 32; c++)
            plan.add_cluster(entry, 2, plan.module_for_tower(2, 2));
          plan.build_items(entry, 0);
          plan.build_items(entry, 2);
        end
        default: ;
      endcase
      release_event(entry);
      wait_core(500);
      id++;
    end
    wait_drain(id - 1, 3000);

    // Port 7 silent through a long timeout while the others run at line rate.
    // Traffic goes on well past the timeout, so that the sources have stopped
    // skipping before their last events.
    reg_write(REG_TIMEOUT, 32'd2000);
    silent_first = id;
    plan.silent[7] = 1;
    plan.paced_clusters = 40;
    plan.set_default_check(CHECK_LOSSY);
    plan.default_check[7] = CHECK_EXCLUDED;
    plan.profile = PROFILE_SILENT_7;
    plan.start_at(silent_first);
    entry = plan.precreate(silent_first);
    entry.timeout = TIMEOUT_YES;
    start_pull(PROFILE_SILENT_7, silent_first);
    plan.next_generated = silent_first + 1;
    wait_core(4500);
    stop_pull(last);
    note($sformatf("silent port phase: events %0d to %0d", silent_first, last));
    wait_drain(last, 20000);
    plan.set_default_check(CHECK_STRICT);
    plan.paced_clusters = 10;

    // Port 7 comes back. Its first event goes ahead of the others, so that its
    // descriptor ends the absence before the tower can emit that event.
    plan.profile = PROFILE_PACED;
    plan.announce_on_header = 0;
    plan.silent[7] = 0;
    tail = last + 1;
    for (int k = 0; k < 5; k++) begin
      entry = plan.create_event(tail + k);
      if (k == 0) begin
        for (int p = 0; p < 7; p++)
          entry.check[p] = CHECK_LOSSY;
        foreach (entry.items[7][i])
          sources[7].push(entry.items[7][i]);
        entry.items[7].delete();
        wait_core(400);
      end
      release_event(entry);
      wait_core(400);
    end
    wait_drain(tail + 4, 4000);

    // Counters. A trailer with another event's ID may or may not count as a
    // framing error, so ports 0 to 3 read 1 or 2.
    for (int p = 0; p < NUM_PORTS; p++)
      if (p < 4)
        reg_expect_range(port_register(p, FRAMING_ERRORS), 1, 2, $sformatf("FRAMING_ERRORS of port %0d", p));
      else
        reg_expect(port_register(p, FRAMING_ERRORS), 32'd2, $sformatf("FRAMING_ERRORS of port %0d", p));
    for (int p = 0; p < 3; p++) begin
      int copies;
      copies = 0;
      foreach (plan.order[k])
        copies += model.overflow_copies(plan.get(plan.order[k]).sources[p]);
      reg_expect(REG_SOURCE_OVERFLOWS + 16'(p), 32'(copies), $sformatf("SOURCE_OVERFLOWS[%0d]", p));
    end
    for (int t = 0; t < NUM_TOWERS; t++) begin
      reg_expect(REG_TOWER_TIMEOUTS + 16'(t), 32'd2, $sformatf("TOWER_TIMEOUTS[%0d]", t));
      reg_expect(REG_TOWER_LATE + 16'(t), 32'(board.late_expected[t]), $sformatf("TOWER_LATE[%0d]", t));
    end
    check_accounting(8'h7F);

    // Every port sends the same empty events at line rate and in step, and
    // the transmit clocks stop three times for 250 cycles, about 64 events
    // against the 18 that a transmit FIFO takes. The trailer queues fill and
    // the sources skip events until the towers drain them again. Every source
    // sees the same words in the same cycles and the towers return their
    // descriptor credits together, so each event must include every source
    // or none.
    begin
      int first;
      int skipped;
      first = tail + 5;
      reg_write(REG_TIMEOUT, 32'd300);
      plan.paced_clusters = 0;
      plan.set_default_check(CHECK_LOSSY);
      plan.open_timeout_window($realtime);
      start_pull(PROFILE_PACED, first);
      for (int k = 0; k < 3; k++) begin
        wait_core(150);
        hold_transmit(1);
        wait_core(250);
        hold_transmit(0);
      end
      wait_core(150);
      stop_pull(last);
      wait_drain(last, 8000);
      plan.close_timeout_window($realtime);
      plan.set_default_check(CHECK_STRICT);
      skipped = 0;
      for (int k = first; k <= last; k++)
        for (int t = 0; t < NUM_TOWERS; t++) begin
          logic [7:0] included;
          for (int p = 0; p < NUM_PORTS; p++)
            included[p] = plan.get(k).included_towers[p][t];
          if (included != 8'h00 && included != 8'hFF)
            fail($sformatf("tower %0d event %0d: sources %b included of eight sending in step", t, k & 'hFFF,
                           included));
          if (t == 0 && included == 8'h00)
            skipped++;
        end
      note($sformatf("empty events in step: %0d of %0d skipped by every source", skipped, last - first + 1));
      if (skipped == 0)
        fail("bench: no event skipped by the sources sending in step");
    end
  endtask

  // ==========================================================================
  // Run: link errors
  // ==========================================================================
  // Lane a of port p is lane p mod 2 and lane b the other one
  function automatic bit injections_pending();
    for (int p = 0; p < NUM_PORTS; p++)
      if (sources[p].injections.size() > 0)
        return 1;
    return 0;
  endfunction

  task automatic test_errors();
    int          intervals[NUM_PORTS];
    logic [31:0] status;
    real         give_up;
    int          marker_runs[NUM_PORTS];
    // Markers every 16 blocks, so that lock is lost and regained quickly.
    // Ports 6 and 7 are set to 10, which acts as 16.
    for (int p = 0; p < NUM_PORTS; p++)
      intervals[p] = p >= 6 ? 10 : 16;
    bring_up(1, intervals);

    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    plan.paced_clusters = 12;
    start_paced(first_event, 300);

    // Under traffic: bad headers on idle blocks of lane a, a bad header on a
    // block of four clusters on lane b, and bit errors in idle blocks of lane a
    for (int p = 0; p < NUM_PORTS; p++) begin
      sources[p].inject(INJECT_SYNC_ON_IDLE, p % 2, 3, 0);
      sources[p].inject(INJECT_SYNC_ON_IDLE, p % 2, 2, 1);
      sources[p].inject(INJECT_SYNC_ON_CLUSTER_ROW, 1 - p % 2, 1, 0);
      sources[p].inject(INJECT_BIT_ON_IDLE, p % 2, 1, 20);
      sources[p].inject(INJECT_BIT_ON_IDLE, p % 2, 1, 2);
    end
    give_up = $realtime + 8000.0;
    while (injections_pending() && $realtime < give_up)
      wait_core(32);
    if (injections_pending())
      fail("link errors under traffic were not all injected");
    wait_core(600);
    stop_paced(3000);

    // On quiet links, in two halves: four ports lose block lock on lane a
    // (40 bad headers, so that a fixed 64-block window as in IEEE 802.3 also
    // counts 16), while the other four see one bad marker or four in a row
    // on lane b
    for (int half = 0; half < 2; half++) begin
      int first_lock_port;
      first_lock_port = half == 0 ? 0 : 4;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (p / 4 == half)
          sources[p].inject(INJECT_SYNC_ON_IDLE, p % 2, 40, 0);
        else begin
          marker_runs[p] = p % 4 < 2 ? 1 : 4;
          sources[p].inject(p % 2 == 0 ? INJECT_MARKER_LANE : INJECT_MARKER_PATTERN, 1 - p % 2, marker_runs[p], 0);
        end
      end
      while (sources[first_lock_port].injections.size() > 0 &&
             sources[first_lock_port].injections[0].count > 8)
        wait_core(4);
      reg_read(port_register(first_lock_port, LANE_STATUS), status);
      if (status[2 * (first_lock_port % 2)] || status[4])
        fail($sformatf("port %0d LANE_STATUS %h while lane %0d has lost block lock", first_lock_port, status,
                       first_lock_port % 2));
      while (injections_pending())
        wait_core(16);
      wait_aligned(8'hFF, 4000);
      wait_next_markers();
    end

    // A data block in place of a marker on lane a faces the marker of lane b
    // and is discarded. The next marker pair then differs in its sequence
    // numbers and ends the alignment.
    for (int p = 0; p < NUM_PORTS; p++)
      sources[p].inject(INJECT_MARKER_AS_DATA, p % 2, 1, 0);
    while (injections_pending())
      wait_core(16);
    wait_aligned(8'hFF, 4000);
    wait_next_markers();

    // Traffic again, every event whole
    start_paced(paced_next, 300);
    wait_core(1800);
    stop_paced(3000);

    for (int p = 0; p < NUM_PORTS; p++) begin
      int lane_a;
      int lane_b;
      lane_a = p % 2;
      lane_b = 1 - p % 2;
      reg_expect_range(port_register(p, RX0_HEADER_ERRORS + lane_a), 20, 36,
                       $sformatf("RX%0d_HEADER_ERRORS of port %0d", lane_a, p));
      reg_expect(port_register(p, RX0_HEADER_ERRORS + lane_b), 32'd1,
                 $sformatf("RX%0d_HEADER_ERRORS of port %0d", lane_b, p));
      if (marker_runs[p] == 1)
        reg_expect(port_register(p, RX0_MARKER_ERRORS + lane_b), 32'd1,
                   $sformatf("RX%0d_MARKER_ERRORS of port %0d", lane_b, p));
      else
        reg_expect_range(port_register(p, RX0_MARKER_ERRORS + lane_b), 3, 4,
                         $sformatf("RX%0d_MARKER_ERRORS of port %0d", lane_b, p));
      reg_expect(port_register(p, DESKEW_ERRORS), 32'd5, $sformatf("DESKEW_ERRORS of port %0d", p));
    end
    reg_expect(port_register(3, FRAMING_ERRORS), 32'd0, "FRAMING_ERRORS of port 3");
    reg_expect(port_register(6, AM_INTERVAL), 32'd10, "AM_INTERVAL of port 6");
    reg_write(port_register(0, DESKEW_ERRORS), 32'hFFFF_FFFF);
    reg_expect(port_register(0, DESKEW_ERRORS), 32'd0, "DESKEW_ERRORS of port 0 after a write");
    if (board.lossy_events != 0)
      fail("link error events checked as lossy");
  endtask

  // ==========================================================================
  // Run: registers, monitoring bus and contention
  // ==========================================================================
  // Compare a logged stretch of the monitoring bus with a word stream
  task automatic check_mon_log(input string name, input logic [31:0] stream[$]);
    int start;
    start = -1;
    if (mon_log.size() < 8) begin
      fail($sformatf("monitoring bus showed %0d words of %s", mon_log.size(), name));
      return;
    end
    foreach (stream[i])
      if (stream[i] == mon_log[0] && (i + mon_log.size() <= stream.size())) begin
        start = i;
        break;
      end
    if (start < 0) begin
      fail($sformatf("monitoring bus word %h is not in %s", mon_log[0], name));
      return;
    end
    foreach (mon_log[i])
      if (mon_log[i] != stream[start + i]) begin
        fail($sformatf("monitoring bus word %0d of %s is %h, expected %h", i, name, mon_log[i], stream[start + i]));
        return;
      end
    note($sformatf("monitoring bus: %0d words of %s match", mon_log.size(), name));
  endtask

  // A broadcast driven at edge k is sampled at k + 1 and reaches BCAST_STATUS
  // at k + 3. The bus shows the status two cycles later, and the bench reads
  // the bus one edge after that.
  localparam int MON_BROADCAST_CYCLES = 6;

  task automatic mon_select(input int select);
    reg_write(REG_MON_SELECT, 32'(select));
    wait_core(8);
    mon_log.delete();
    mon_log_cycle.delete();
    mon_log_time.delete();
  endtask

  task automatic test_registers();
    int          intervals[NUM_PORTS];
    logic [31:0] value;
    logic [31:0] ingress[$];
    int          id;
    longint      clear_request;
    longint      clear_done;
    longint      mon_before;
    longint      mon_after;
    int          table_port;
    int          table_index;
    logic [15:0] unmapped[14];
    int          latency;
    int          unrouted_ports[4];
    logic [15:0] clears[9];
    logic [31:0] old_word;
    logic [31:0] new_word;
    default_intervals(intervals);
    for (int p = 0; p < NUM_PORTS; p++)
      sources[p].log_words = 1;
    board.log_egress = 1;

    // Reset values, before anything is written
    fork
      bring_up(0, intervals);
      begin
        wait (reg_rst_n);
        reg_expect(REG_ID, DESIGN_ID, "ID");
        reg_expect(REG_SOURCE_ENABLE, 32'hFF, "SOURCE_ENABLE");
        reg_expect(REG_TOWER_ENABLE, 32'hFF, "TOWER_ENABLE");
        reg_expect(REG_TIMEOUT, 32'd1024, "TIMEOUT");
        reg_expect(REG_MON_SELECT, 32'd0, "MON_SELECT");
        reg_expect(REG_BCAST_STATUS, 32'd0, "BCAST_STATUS");
        reg_expect(port_register(5, AM_INTERVAL), 32'd256, "AM_INTERVAL of port 5");
        for (int a = RX0_HEADER_ERRORS; a <= FRAMING_ERRORS; a++)
          reg_expect(port_register(5, a), 32'd0, $sformatf("register %0d of port 5", a));
      end
    join
    load_tables();

    // Table words whose indices differ in one bit, so that a stuck address
    // bit makes two of them share a word: words 0, 1 and 128 of every port,
    // and word 0 and each power of two on port 3
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < (p == 3 ? 9 : 3); k++) begin
        logic [7:0] index;
        index = k == 0 ? 8'h00 : p != 3 && k == 2 ? 8'h80 : 8'(1 << (k - 1));
        reg_write(table_address(p, index), {8'(p), index, 8'(k), ~index});
        model.write_table_word(p, index, {8'(p), index, 8'(k), ~index});
      end
    for (int p = 0; p < NUM_PORTS; p++)
      for (int k = 0; k < (p == 3 ? 9 : 3); k++) begin
        logic [7:0] index;
        index = k == 0 ? 8'h00 : p != 3 && k == 2 ? 8'h80 : 8'(1 << (k - 1));
        reg_expect(table_address(p, index), {8'(p), index, 8'(k), ~index}, $sformatf("table word %h of port %0d", index, p));
      end

    // Fields, read-only registers and unmapped addresses
    reg_write(REG_TIMEOUT, 32'hABCD_0123);
    reg_expect(REG_TIMEOUT, 32'h0000_0123, "TIMEOUT after writing ABCD0123");
    reg_write(REG_MON_SELECT, 32'hFFFF_FFE5);
    reg_expect(REG_MON_SELECT, 32'h0000_0005, "MON_SELECT after writing FFFFFFE5");
    begin
      bit done;
      reg_access(1'b0, REG_MON_SELECT, 32'h0000_001A, value, done);
      reg_access(1'b0, REG_TIMEOUT, 32'h0000_0013, value, done);
      reg_write(table_address(1, 8'h00), 32'h0000_0011);
      model.write_table_word(1, 8'h00, 32'h0000_0011);
      reg_write(port_register(1, FRAMING_ERRORS), 32'h0000_0011);
    end
    reg_expect(REG_MON_SELECT, 32'h0000_0005, "MON_SELECT after reads and writes of other registers");
    reg_hold_cycles = 3;
    reg_write(REG_TIMEOUT, 32'd777);
    reg_expect(REG_TIMEOUT, 32'd777, "TIMEOUT read by a host that holds its request");
    reg_hold_cycles = 0;
    reg_write(REG_TIMEOUT, 32'h0000_0123);
    reg_write(REG_MON_SELECT, 32'd0);
    reg_write(port_register(3, AM_INTERVAL), 32'hFFFF_0100);
    reg_expect(port_register(3, AM_INTERVAL), 32'h0000_0100, "AM_INTERVAL of port 3 after writing FFFF0100");
    reg_write(REG_ID, 32'h0);
    reg_expect(REG_ID, DESIGN_ID, "ID after a write");
    reg_write(REG_BCAST_STATUS, 32'hFFFF_FFFF);
    reg_write(port_register(2, LANE_STATUS), 32'hFFFF_FFFF);
    reg_write(16'h0006, 32'hFFFF_FFFF);
    reg_write(port_register(1, 10), 32'hFFFF_FFFF);
    reg_write(16'h1200, 32'hFFFF_FFFF);
    reg_write(16'h8800, 32'hFFFF_FFFF);
    unmapped = '{16'h0006, 16'h000F, 16'h0038, 16'h0060, 16'h00FF, 16'h0100, 16'h0FFF, 16'h100A,
                 16'h11FF, 16'h1200, 16'h4000, 16'h7FFF, 16'h8800, 16'hFFFF};
    foreach (unmapped[i])
      reg_expect(unmapped[i], 32'h0, $sformatf("unmapped address %h", unmapped[i]));
    reg_expect(REG_BCAST_STATUS, 32'd0, "BCAST_STATUS after a write");
    reg_expect(REG_TIMEOUT, 32'h0000_0123, "TIMEOUT after writes to unmapped addresses");
    reg_expect(port_register(1, AM_INTERVAL), 32'd256, "AM_INTERVAL of port 1 after writes to unmapped addresses");
    reg_write(REG_TIMEOUT, 32'd1024);
    reg_expect(table_address(0, table_entries[0][39:32]), table_entries[0][31:0], "table word of port 0");
    reg_expect(table_address(7, table_entries[7][39:32]), table_entries[7][31:0], "table word of port 7");
    reg_write(table_address(4, 8'h00), 32'h1234_5678);
    reg_expect(table_address(4, 8'h00), 32'h1234_5678, "table word 0 of port 4");
    reg_expect(port_register(0, LANE_STATUS), 32'h1F, "LANE_STATUS of port 0");

    // Monitoring bus, with every port sending at line rate
    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    start_pull(PROFILE_WORKLOAD, first_event);
    wait_core(300);
    for (int select = 1; select <= 8; select++) begin
      mon_select(select);
      mon_logging = 1;
      wait_core(100);
      mon_logging = 0;
      check_mon_log($sformatf("port %0d ingress", select - 1), sources[select - 1].word_log);
    end
    for (int select = 9; select <= 16; select++) begin
      mon_select(select);
      mon_logging = 1;
      wait_core(100);
      mon_logging = 0;
      wait_core(300);
      check_mon_log($sformatf("tower %0d egress", select - 9), board.egress_log[select - 9]);
    end

    // Broadcast status, which follows each announcement a fixed number of
    // cycles after the bench drives it
    mon_select(17);
    mon_logging = 1;
    wait_core(300);
    mon_logging = 0;
    latency = -1;
    foreach (mon_log[i]) begin
      int id;
      id = int'(mon_log[i][11:0]);
      if (mon_log[i][31:17] != 0 || mon_log[i][15:12] != 0 || !mon_log[i][16] ||
          !plan.has(id) || !plan.get(id).announced)
        fail($sformatf("monitoring bus shows broadcast status %h", mon_log[i]));
      else if (i > 0 && mon_log[i] != mon_log[i - 1]) begin
        if (!announce_cycle.exists(id))
          fail($sformatf("monitoring bus shows event %0d, which was not broadcast", id));
        else if (latency < 0)
          latency = int'(mon_log_cycle[i] - announce_cycle[id]);
        else if (mon_log_cycle[i] - announce_cycle[id] != longint'(latency))
          fail($sformatf("broadcast of event %0d on the monitoring bus after %0d cycles, earlier after %0d", id,
                         mon_log_cycle[i] - announce_cycle[id], latency));
      end
    end
    note($sformatf("monitoring bus shows a broadcast %0d cycles after it is driven", latency));
    if (latency != MON_BROADCAST_CYCLES)
      fail($sformatf("broadcast status on the monitoring bus after %0d cycles, expected %0d", latency,
                     MON_BROADCAST_CYCLES));
    if (mon_log.size() < 250)
      fail($sformatf("monitoring bus showed the broadcast status in %0d cycles", mon_log.size()));

    // Every other select value shows 0, while every port and tower is busy
    for (int select = 0; select < 32; select++)
      if (select == 0 || select > 17) begin
        mon_select(select);
        mon_logging = 1;
        wait_core(40);
        mon_logging = 0;
        if (mon_log.size() != 0)
          fail($sformatf("monitoring bus not 0 with MON_SELECT %0d (%h)", select, mon_log[0]));
      end
    begin
      int last;
      stop_pull(last);
      wait_drain(last, 4000);
      start_paced(last + 1, 250);
    end

    // Counter clear against the increments of port 1 ingress, seen on the bus
    mon_select(2);
    mon_logging = 1;
    wait_core(40 + $urandom_range(200));
    clear_request = core_cycle;
    reg_write(REG_SOURCE_WORDS + 16'd1, 32'h0);
    clear_done = core_cycle;
    stop_paced(3000);
    mon_logging = 0;
    mon_before = 0;
    mon_after = 0;
    foreach (mon_log_cycle[i]) begin
      if (mon_log_cycle[i] >= clear_request)
        mon_before++;
      if (mon_log_cycle[i] > clear_done + 4)
        mon_after++;
    end
    reg_expect_range(REG_SOURCE_WORDS + 16'd1, int'(mon_after), int'(mon_before), "SOURCE_WORDS[1] cleared under traffic");

    // Exact counts
    for (int p = 0; p < NUM_PORTS; p++)
      if (p != 1)
        reg_expect(REG_SOURCE_WORDS + 16'(p), 32'(sources[p].words_sent), $sformatf("SOURCE_WORDS[%0d]", p));
    // Each read clocks the tower's counters once, so two reads in a row must
    // agree while the tower is quiet
    for (int t = 0; t < NUM_TOWERS; t++) begin
      reg_expect(REG_TOWER_EVENTS + 16'(t), 32'(receivers[t].events), $sformatf("TOWER_EVENTS[%0d]", t));
      reg_expect(REG_TOWER_EVENTS + 16'(t), 32'(receivers[t].events), $sformatf("TOWER_EVENTS[%0d] read again", t));
      reg_expect(REG_TOWER_WORDS + 16'(t), 32'(receivers[t].words), $sformatf("TOWER_WORDS[%0d]", t));
    end

    // Table write against lookups: port 3 sends a burst in which every other
    // cluster has one module, whose mask moves between towers 3 and 5 and
    // back while the burst is looked up
    table_port  = 3;
    table_index = table_entries[3][39:32];
    old_word = table_entries[3][31:0];
    new_word = {old_word[31:8], 8'h20};
    id = paced_next;
    for (int round = 0; round < 2; round++) begin
      event_entry  entry;
      logic [31:0] written;
      logic [7:0]  old_mask;
      logic [7:0]  new_mask;
      written  = round == 0 ? new_word : old_word;
      old_mask = round == 0 ? old_word[7:0] : new_word[7:0];
      new_mask = written[7:0];
      entry = plan.create_event(id);
      entry.sources[table_port].clusters.delete();
      for (int c = 0; c < 60; c++) begin
        plan.add_cluster(entry, table_port, 10'(table_index * 4 + (c % 2 == 0 ? 0 : 2)));
        if (c % 2 == 0) begin
          entry.sources[table_port].clusters[c].mask = old_mask;
          entry.sources[table_port].clusters[c].other_mask = new_mask;
        end
      end
      entry.has_alternatives = 1;
      plan.build_items(entry, table_port);
      release_event(entry);
      reg_write(table_address(table_port, table_index), written);
      model.write_table_word(table_port, table_index, written);
      wait_core(400);
      id++;
    end
    paced_next = id;
    wait_drain(id - 1, 3000);
    check_table_switch(table_port, id - 2);
    check_table_switch(table_port, id - 1);

    // Port 6 and tower 7 disabled while the links are quiet
    reg_write(REG_SOURCE_ENABLE, 32'hBF);
    reg_write(REG_TOWER_ENABLE, 32'h7F);
    model.source_enable = 8'hBF;
    model.tower_enable  = 8'h7F;
    board.checked[7] = 0;
    reg_read(REG_SOURCE_WORDS + 16'd6, value);
    begin
      int unrouted[NUM_PORTS];
      int words6;
      words6 = sources[6].words_sent;
      for (int p = 0; p < NUM_PORTS; p++)
        unrouted[p] = 0;
      start_paced(paced_next, 250);
      wait_core(1000);
      stop_paced(3000);
      for (int k = id; k < paced_next; k++) begin
        event_entry entry;
        entry = plan.get(k);
        for (int p = 0; p < NUM_PORTS; p++)
          foreach (entry.sources[p].clusters[c])
            if (entry.sources[p].clusters[c].mask == 8'h00)
              unrouted[p]++;
      end
      reg_expect(REG_SOURCE_WORDS + 16'd6, value, "SOURCE_WORDS[6] while port 6 is disabled");
      unrouted_ports = '{3, 5, 7, 0};
      foreach (unrouted_ports[i])
        reg_expect(REG_SOURCE_UNROUTED + 16'(unrouted_ports[i]), 32'(unrouted[unrouted_ports[i]]),
                   $sformatf("SOURCE_UNROUTED[%0d]", unrouted_ports[i]));
    end
    reg_expect(REG_BCAST_STATUS, {15'd0, 1'b1, 4'd0, bcast_last}, "BCAST_STATUS");

    // Any write clears a counter
    clears[0] = REG_SOURCE_DROPS + 16'd2;
    clears[1] = REG_SOURCE_SKIPPED + 16'd3;
    clears[2] = REG_SOURCE_UNROUTED + 16'd5;
    clears[3] = REG_SOURCE_OVERFLOWS + 16'd1;
    clears[4] = REG_TOWER_EVENTS + 16'd4;
    clears[5] = REG_TOWER_TIMEOUTS + 16'd6;
    clears[6] = REG_TOWER_LATE + 16'd2;
    clears[7] = REG_TOWER_WORDS + 16'd0;
    clears[8] = port_register(4, FRAMING_ERRORS);
    foreach (clears[i]) begin
      reg_write(clears[i], 32'h5A5A_5A5A);
      reg_expect(clears[i], 32'd0, $sformatf("counter %h after a write", clears[i]));
    end
  endtask

  // Clusters of one event sent while their table word changed: each went to
  // the old or the new mask whole, and no old one after a new one
  task automatic check_table_switch(input int port, input int id);
    event_entry entry;
    bit         switched;
    int         old_count;
    int         new_count;
    entry = plan.get(id);
    switched = 0;
    old_count = 0;
    new_count = 0;
    foreach (entry.sources[port].clusters[c]) begin
      cluster_t cluster;
      cluster = entry.sources[port].clusters[c];
      if (cluster.mask == cluster.other_mask)
        continue;
      if (cluster.seen == cluster.mask && !switched)
        old_count++;
      else if (cluster.seen == cluster.other_mask) begin
        switched = 1;
        new_count++;
      end else
        fail($sformatf("event %0d cluster %h of port %0d seen by towers %b, masks %b and %b%s", id,
                       cluster.word, port, cluster.seen, cluster.mask, cluster.other_mask,
                       switched ? " after the switch" : ""));
    end
    note($sformatf("table write under lookups: %0d clusters with the old mask, %0d with the new", old_count, new_count));
  endtask

  // ==========================================================================
  // Run: receive and transmit resets
  // ==========================================================================
  // Assert one lane's reset a given number of core periods after its clock
  // edge. The port is absent at the towers after the timeouts that the reset
  // causes, so its first event behind the first marker written after the
  // new block lock may still be left out, and every later one must arrive
  // whole.
  task automatic rx_reset_at(input int lane, input int offset);
    int     port;
    longint first_pair;
    real    first_header;
    port = lane / 2;
    plan.open_lossy(port, $realtime - 150.0);
    rx_pulse(lane, PULSE_ON_MARKER, 1'b1, real'(offset) * core_period_ns / 2.0, RX_RESET_NS);
    first_pair = rx_first_pair[lane];
    sources[port].watch_pair = first_pair + 64;
    while (sources[port].pair_count <= first_pair + 64)
      wait_core(4);
    first_header = -1.0;
    while (first_header < 0.0) begin
      foreach (plan.order[k]) begin
        real sent;
        sent = plan.get(plan.order[k]).header_time[port];
        if (sent > sources[port].watch_time && (first_header < 0.0 || sent < first_header))
          first_header = sent;
      end
      if (first_header < 0.0)
        wait_core(8);
    end
    plan.close_lossy(port, first_header);
  endtask

  // A lane released on a marker serves the block pair before rx_first_pair
  // in its first cycle, so this pair holds its 64th block
  localparam int LOCK_HEADER_PAIR = 62;

  task automatic tx_reset_at(input int port, input int offset);
    pulse_tx_reset(port, 1'b1, real'(offset) * core_period_ns / 2.0, TX_RESET_NS);
  endtask

  // A source that skips an event and sends no later one leaves the towers
  // waiting for it until the timeout. No other source can cause a timeout
  // in the saturated segment, whose events all arrive well within it.
  function automatic logic [7:0] check_trailing_skips(input int first, input int last);
    logic [7:0] left_out;
    for (int id = first; id <= last; id++) begin
      event_entry entry;
      bit         trailing;
      entry = plan.get(id);
      if (entry.timeout_towers == 8'h00)
        continue;
      trailing = 0;
      for (int s = 0; s < NUM_PORTS; s++)
        if (model.source_enable[s]) begin
          bit all_out;
          all_out = 1;
          for (int k = id; k <= last; k++)
            if (plan.get(k).included_towers[s] != 8'h00)
              all_out = 0;
          if (all_out)
            trailing = 1;
        end
      if (!trailing)
        fail($sformatf("event %0d closed by the timeout at towers %b, but every source left out sent a later event",
                       entry.event_id, entry.timeout_towers));
    end
    left_out = 8'h00;
    for (int s = 0; s < NUM_PORTS; s++)
      if (model.source_enable[s] && plan.get(last).included_towers[s] == 8'h00) begin
        left_out[s] = 1;
        note($sformatf("source %0d skipped event %0d", s, plan.get(last).event_id));
      end
    return left_out;
  endfunction

  task automatic test_reset_link();
    int         intervals[NUM_PORTS];
    logic [7:0] skipped_last;
    for (int p = 0; p < NUM_PORTS; p++)
      intervals[p] = 16;
    bring_up(1, intervals);
    reg_write(REG_TIMEOUT, 32'd400);

    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    plan.paced_clusters = 12;
    start_paced(first_event, 200);
    wait_core(600);

    // One lane reset on four ports at a time, each while its port sends,
    // at sixteen offsets of half a core period from the lane's clock edge
    for (int round = 0; round < 4; round++) begin
      int         lanes[4];
      logic [7:0] ports;
      ports = 8'h00;
      for (int k = 0; k < 4; k++) begin
        int port;
        port = round % 2 == 0 ? k : k + 4;
        lanes[k] = 2 * port + (round == 1 || round == 2 ? 1 : 0);
        ports[port] = 1;
      end
      while (sources[lanes[0] / 2].stream_empty())
        wait_core(2);
      wait_core(6);
      plan.open_timeout_window($realtime - 600.0);
      fork
        rx_reset_at(lanes[0], round * 4 + 0);
        rx_reset_at(lanes[1], round * 4 + 1);
        rx_reset_at(lanes[2], round * 4 + 2);
        rx_reset_at(lanes[3], round * 4 + 3);
      join
      wait_aligned(ports, 4000);
      wait_core(800);
      plan.close_timeout_window($realtime);
    end

    // One lane of every port reset on quiet links. The block that would be
    // the 64th valid header carries a bad one, so block lock restarts there
    // and no header error may be counted. The next event is held back to the
    // block after the first marker written behind the new block lock, and
    // must arrive whole.
    stop_paced(4000);
    begin
      event_entry entry;
      int         resetting;
      longint     unlocked_pair[NUM_PORTS];
      entry = paced_event(paced_next);
      resetting = NUM_PORTS;
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          begin
            int     lane;
            longint first_pair;
            lane = 2 * port + 1 - port % 2;
            #(real'($urandom_range(6400)) / 1000.0);
            rx_pulse(lane, PULSE_ON_MARKER, 1'b0, 0.0, RX_RESET_NS);
            first_pair = rx_first_pair[lane];
            unlocked_pair[port] = first_pair + LOCK_HEADER_PAIR;
            sources[port].inject(INJECT_SYNC_AT_PAIR, lane % 2, 1, int'(unlocked_pair[port]));
            sources[port].hold(entry.items[port], first_pair + 65 + 64);
            resetting--;
          end
        join_none
      while (resetting > 0)
        wait_core(4);
      for (int p = 0; p < NUM_PORTS; p++)
        while (sources[p].held.size() > 0)
          wait_core(4);
      plan.announce(entry.event_id);
      paced_next++;
      fork
        wait_drain(entry.event_id, 3000);
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (sources[p].injected_pair != unlocked_pair[p])
            fail($sformatf("bench: bad header of port %0d sent in block pair %0d, not %0d", p,
                           sources[p].injected_pair, unlocked_pair[p]));
          reg_expect(port_register(p, RX0_HEADER_ERRORS + 1 - p % 2), 32'd0,
                     $sformatf("RX%0d_HEADER_ERRORS of port %0d, bad header before block lock", 1 - p % 2, p));
        end
      join
      wait_aligned(8'hFF, 4000);
    end

    // Every transmit reset held while one event reaches every tower, which
    // discards it, then released on one edge. The next event is the same at
    // every tower, so all ports must send the same blocks from then on.
    load_spread_words(1'b0);
    for (int p = 0; p < NUM_PORTS; p++)
      tx_rst_n[p] = 1'b0;
    wait_core(24);
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(port_register(p, LANE_STATUS), 32'h9F, $sformatf("LANE_STATUS of port %0d in a transmit reset", p));
    begin
      event_entry discarded;
      event_entry entry;
      int         differing;
      plan.profile = PROFILE_ALL_TOWERS;
      plan.burst_clusters = 5;
      discarded = paced_event(paced_next);
      release_event(discarded);
      paced_next++;
      wait_core(600);
      @(posedge tx_clk[0]);
      #0.8;
      for (int p = 0; p < NUM_PORTS; p++)
        tx_rst_n[p] = 1'b1;
      entry = paced_event(paced_next);
      release_event(entry);
      paced_next++;
      differing = 0;
      if (!$test$plusargs("free_phases"))
        repeat (400) begin
          @(posedge tx_clk[0]);
          for (int p = 1; p < NUM_PORTS; p++)
            if ({tx_data[2 * p + 1], tx_data[2 * p]} != {tx_data[1], tx_data[0]}) begin
              if (differing == 0)
                fail($sformatf("port %0d transmits %h %h where port 0 transmits %h %h", p, tx_data[2 * p + 1],
                               tx_data[2 * p], tx_data[1], tx_data[0]));
              differing++;
            end
        end
      wait_drain(entry.event_id, 3000);
      if (discarded.checked_towers != 8'h00)
        fail($sformatf("event %0d, taken during every transmit reset, emitted by towers %b", discarded.event_id,
                       discarded.checked_towers));
    end

    // Every tower saturated, against lanes that take fewer words than a tower
    // emits because they send a marker pair every 16 blocks, so that
    // egr_ready holds every tower back. Sources then skip events while their
    // trailer queues are full.
    begin
      int last;
      reg_write(REG_TIMEOUT, 32'd8000);
      plan.set_default_check(CHECK_LOSSY);
      plan.burst_clusters = 24;
      start_pull(PROFILE_ALL_TOWERS, paced_next);
      wait_core(1200);
      stop_pull(last);
      for (int id = paced_next; id <= last; id++)
        plan.get(id).timeout = TIMEOUT_ANY;
      wait_drain(last, 20000);
      skipped_last = check_trailing_skips(paced_next, last);
      plan.set_default_check(CHECK_STRICT);
      reg_write(REG_TIMEOUT, 32'd400);
      paced_next = last + 1;
    end

    // Each port's transmit reset alone, four times, at 32 offsets of half a
    // core period from the transmit clock edge (five transmit cycles), under
    // traffic at line rate so that the towers are emitting when it hits.
    // A source that skipped the last saturated event flags its next one, and
    // may still be absent at the towers when it arrives.
    start_pull(PROFILE_WORKLOAD, paced_next);
    begin
      event_entry entry;
      entry = plan.precreate(paced_next);
      for (int p = 0; p < NUM_PORTS; p++)
        if (skipped_last[p])
          entry.check[p] = CHECK_AFTER_SKIP;
    end
    wait_core(400);
    for (int k = 0; k < 32; k++) begin
      tx_reset_at(k % 8, k);
      wait_core(100);
    end
    wait_core(300);
    begin
      int last;
      stop_pull(last);
      wait_drain(last, 4000);
    end
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(port_register(p, LANE_STATUS), 32'h1F, $sformatf("LANE_STATUS of port %0d", p));
    report_lost();
    core_reset_full_fifos();
    core_reset_before_marker();
  endtask

  // Core reset with every transmit FIFO backed up. Events of two clusters
  // to every tower keep each tower emitting a word in every cycle, which is
  // 2.6% more than lanes with a marker pair every 16 blocks take. The
  // transmit side sees the reset through its two synchronizer stages, and
  // the rows already read still leave, so data blocks are allowed for
  // TX_CORE_RESET_CYCLES transmit cycles and none after them.
  localparam int TX_CORE_RESET_CYCLES = 4;

  task automatic core_reset_full_fifos();
    longint data_pairs[NUM_PORTS];
    plan.set_default_check(CHECK_LOSSY);
    plan.burst_clusters = 2;
    start_pull(PROFILE_ALL_TOWERS, plan.next_generated);
    wait_core(1400);
    plan.pull_enabled = 0;

    // The core reset returns AM_INTERVAL to 256 under the running lanes
    for (int p = 0; p < NUM_PORTS; p++)
      receivers[p].interval_changing = 1;
    fork
      pulse_core_reset(CORE_RESET_NS);
      begin
        string trace;
        longint start_pairs;
        trace = "";
        start_pairs = receivers[0].data_pairs;
        for (int k = 0; k < 16; k++) begin
          @(posedge tx_clk[0]);
          #0.1;
          trace = {trace, $sformatf(" %0d", receivers[0].data_pairs - start_pairs)};
          if (k == TX_CORE_RESET_CYCLES)
            for (int p = 0; p < NUM_PORTS; p++)
              data_pairs[p] = receivers[p].data_pairs;
        end
        note($sformatf("port 0 data blocks by transmit cycle into the core reset:%s", trace));
      end
    join
    for (int p = 0; p < NUM_PORTS; p++)
      if (receivers[p].data_pairs != data_pairs[p])
        fail($sformatf("port %0d sent %0d data blocks more than %0d transmit cycles into a core reset", p,
                       receivers[p].data_pairs - data_pairs[p], TX_CORE_RESET_CYCLES));
  endtask

  // Core reset on quiet links, released so that a marker pair of port 0
  // arrives one block too early to be written. The core side leaves reset
  // on the second core edge after the pin, and each lane sees that through
  // two stages and holds two cycles more, so the first block written is
  // sampled on the fifth lane edge after that core edge. A lane edge of the
  // leading lane (whose edges come first) is placed between the first and
  // the second core edge, and the marker on the fourth lane edge after it.
  // Port 0 must align on the next pair, and drop the row of clusters with
  // no event that follows the first, which would count as framing errors.
  localparam real RELEASE_MARGIN_NS = 0.1;

  task automatic core_reset_before_marker();
    int           lead;
    longint       marker;
    bit           placed;
    logic [31:0]  status;
    stream_item_t row[$];
    wait_ports_idle();
    lead = rx_phase_ns[1] < rx_phase_ns[0] ? 1 : 0;
    core_rst_n = 1'b0;
    core_reset_effects();
    #(CORE_RESET_NS);

    placed = 0;
    marker = -1;
    while (!placed) begin
      real lane_edge;
      real next_core;
      int  queued;
      @(posedge rx_clk[lead]);
      lane_edge = $realtime + real'(rx_period_fs[lead]) / 1.0e6;
      #0.05;
      if (!sources[0].marker_ahead(lead, 4))
        continue;
      queued = sources[0].lane_queue[lead].size();
      marker = queued >= 4 ? sources[0].lane_pair[lead][3] : sources[0].pair_count + 4 - queued;
      forever begin
        @(posedge core_clk);
        next_core = $realtime + core_period_ns;
        if (next_core >= lane_edge - RELEASE_MARGIN_NS)
          break;
        if (next_core > lane_edge - core_period_ns + RELEASE_MARGIN_NS) begin
          #(core_period_ns / 4.0);
          core_rst_n = 1'b1;
          placed = 1;
          break;
        end
      end
    end

    for (int i = 0; i < 4; i++)
      row.push_back('{ITEM_WORD, 12'hFFF, cluster_word(10'(i), 1'b0, 19'h5A5A5)});
    sources[0].hold(row, marker + 1);
    while (sources[0].pair_count < marker + sources[0].am_interval + 8)
      wait_core(8);
    wait_core(60);
    // The row never reaches the ingress, so SOURCE_WORDS does not count it
    sources[0].words_sent -= 4;
    reg_expect(port_register(0, FRAMING_ERRORS), 32'd0,
               "FRAMING_ERRORS of port 0 after a marker one block before the buffers take blocks again");
    reg_read(port_register(0, LANE_STATUS), status);
    if (!status[4])
      fail($sformatf("port 0 not aligned on the marker pair after a core reset (LANE_STATUS %h)", status));
  endtask

  task automatic report_lost();
    int lost;
    lost = 0;
    for (int t = 0; t < NUM_TOWERS; t++)
      lost += board.events_lost[t];
    note($sformatf("%0d events lost at the egress over all towers", lost));
  endtask

  // ==========================================================================
  // Run: core and register resets
  // ==========================================================================
  // Reset the core in mid-traffic so that it is released some 24 blocks
  // before a marker pair, announce the next event in the first cycle after
  // the release, and read a register from the first register cycle after it.
  // The event's data follows the marker pair, where deskew aligns again.
  task automatic core_reset_mid_traffic();
    int next;
    while (sources[0].marker_countdown != 40)
      #0.5;
    paced_on = 0;
    plan.open_timeout_window($realtime);
    pulse_core_reset(CORE_RESET_NS);
    next = paced_next;
    announce_after_reset(next);
    fork
      reg_expect(REG_TIMEOUT, 32'd1024, "TIMEOUT in the first access after a core reset");
    join_none
    wait_next_markers();
    reg_expect(REG_BCAST_STATUS, {15'd0, 1'b1, 4'd0, 12'(next)}, "BCAST_STATUS after the core reset");
    release_event(plan.get(next));
    plan.close_timeout_window($realtime);
    paced_next = next + 1;
    wait_core(paced_period);
    start_paced(paced_next, paced_period);
  endtask

  // The first event after a core reset is announced in the first core cycle
  // after the release, and every tower must start from it
  task automatic announce_after_reset(input int next);
    plan.announce_queue.delete();
    void'(paced_event(next));
    plan.announce(next);
    release_announce = 1;
    for (int t = 0; t < NUM_TOWERS; t++)
      board.expect_after_reset(t, next);
  endtask

  // A write requested early in a register reset and held through it, three
  // times the minimum length. The bridge must not acknowledge it during the
  // reset (checked on every reg_clk edge), and takes it once released.
  task automatic request_through_reg_reset();
    int          waited;
    logic [31:0] value;
    wait (!reg_busy);
    reg_busy = 1;
    @(posedge reg_clk);
    #6.25;
    reg_rst_n = 1'b0;
    repeat (2)
      @(posedge reg_clk);
    reg_addr  <= REG_TIMEOUT;
    reg_we    <= 1'b1;
    reg_wdata <= 32'd850;
    reg_req   <= 1'b1;
    #(3.0 * REG_RESET_NS);
    release_reg();
    waited = 0;
    while (!reg_ack && waited < 400) begin
      @(posedge reg_clk);
      waited++;
    end
    if (!reg_ack)
      fail("write held through a register reset not acknowledged after the release");
    else if (reg_high_edges < 3)
      fail($sformatf("write held through a register reset acknowledged %0d cycles after the release",
                     reg_high_edges));
    reg_req <= 1'b0;
    while (reg_ack)
      @(posedge reg_clk);
    reg_busy = 0;
    reg_read(REG_TIMEOUT, value);
    if (value != 32'd850)
      fail($sformatf("TIMEOUT reads %0d after a write held through a register reset, expected 850", value));
    reg_write(REG_TIMEOUT, 32'd1024);
  endtask

  // Write data on the pins without a request, through a register reset at
  // its minimum length, twice. The reset clears the bridge's request toggle,
  // and the second time that toggle is set by the read in between, so the
  // core side must not take its fall for a request.
  task automatic pins_through_reg_reset();
    for (int k = 0; k < 2; k++) begin
      wait (!reg_busy);
      reg_busy = 1;
      @(posedge reg_clk);
      reg_addr  <= REG_TIMEOUT;
      reg_we    <= 1'b1;
      reg_wdata <= 32'(555 + k);
      @(posedge reg_clk);
      #6.25;
      pulse_reg_reset(REG_RESET_NS);
      reg_busy = 0;
      reg_expect(REG_TIMEOUT, 32'd1024, "TIMEOUT after a register reset with write data but no request");
    end
  endtask

  task automatic test_reset_core();
    int          intervals[NUM_PORTS];
    logic [31:0] value;
    longint      quiet_pairs[NUM_PORTS];
    default_intervals(intervals);
    bring_up(1, intervals);

    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    plan.paced_clusters = 12;
    start_paced(first_event, 250);
    wait_core(1000);

    // Core reset alone in mid-traffic
    reg_write(REG_TIMEOUT, 32'd1000);
    core_reset_mid_traffic();
    wait_core(1200);

    // Register reset alone in mid-traffic, swept across an access. The
    // abandoned read must leave no answer behind.
    for (int k = 0; k < 6; k++) begin
      fork
        begin
          logic [31:0] unused;
          bit          done;
          reg_access(1'b0, REG_ID, 32'h0, unused, done);
        end
        begin
          @(posedge reg_clk);
          #(real'(k) * 27.0 + 3.0);
          pulse_reg_reset(REG_RESET_NS);
        end
      join
      reg_expect(REG_TIMEOUT, 32'd1024, "TIMEOUT in the first access after a register reset");
    end
    begin
      logic [31:0] unused;
      bit          done;
      fork
        reg_access(1'b1, REG_TIMEOUT, 32'd900, unused, done);
        begin
          @(posedge reg_clk);
          #40.0;
          pulse_reg_reset(REG_RESET_NS);
        end
      join
      reg_read(REG_TIMEOUT, value);
      if (value != 32'd900 && value != 32'd1024)
        fail($sformatf("TIMEOUT reads %h after an abandoned write of 900", value));
      reg_write(REG_TIMEOUT, 32'd1024);
    end
    request_through_reg_reset();
    pins_through_reg_reset();
    stop_paced(3000);

    // Core reset swept across a register read, on quiet links. No tower has
    // anything to send, so no lane may carry a data block meanwhile.
    for (int p = 0; p < NUM_PORTS; p++)
      quiet_pairs[p] = receivers[p].data_pairs;
    for (int k = 0; k < 6; k++) begin
      logic [31:0] read_value;
      reg_write(REG_TIMEOUT, 32'(700 + k));
      fork
        begin
          bit done;
          reg_access(1'b0, REG_TIMEOUT, 32'h0, read_value, done);
          if (!done)
            fail("register read not answered across a core reset");
        end
        begin
          @(posedge reg_clk);
          #(real'(k) * 27.0 + 3.0);
          pulse_core_reset(CORE_RESET_NS);
        end
      join
      if (read_value != 32'(700 + k) && read_value != 32'd0 && read_value != 32'd1024)
        fail($sformatf("register read across a core reset returned %h", read_value));
      reg_expect(REG_ID, DESIGN_ID, "ID after a core reset");
    end
    reg_expect(REG_TIMEOUT, 32'd1024, "TIMEOUT after the core resets");
    for (int p = 0; p < NUM_PORTS; p++)
      if (receivers[p].data_pairs != quiet_pairs[p])
        fail($sformatf("port %0d sent %0d data blocks across core resets on quiet links", p,
                       receivers[p].data_pairs - quiet_pairs[p]));

    // Traffic again after the sweep
    wait_next_markers();
    for (int t = 0; t < NUM_TOWERS; t++)
      board.expect_after_reset(t, paced_next);
    start_paced(paced_next, 250);
    wait_core(1000);

    // Every reset together, each at its minimum length, from a random point
    // in the traffic, some 84 blocks before a marker pair so that the lanes
    // regain block lock first
    wait_core($urandom_range(200));
    while (sources[0].marker_countdown != 90)
      #0.5;
    paced_on = 0;
    plan.open_timeout_window($realtime);
    fork
      begin
        pulse_core_reset(CORE_RESET_NS);
        announce_after_reset(paced_next);
      end
      pulse_reg_reset(REG_RESET_NS);
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          pulse_tx_reset(port, 1'b0, 0.0, TX_RESET_NS);
          pulse_rx_reset(2 * port, RX_RESET_NS);
          pulse_rx_reset(2 * port + 1, RX_RESET_NS);
        join_none
    join
    begin
      int next;
      next = paced_next;
      fork
        reg_expect(REG_ID, DESIGN_ID, "ID in the first access after every reset");
      join_none
      wait_next_markers();
      release_event(plan.get(next));
      plan.close_timeout_window($realtime);
      paced_next = next + 1;
    end
    wait_core(250);
    start_paced(paced_next, 250);
    wait_core(1500);
    stop_paced(3000);
    report_lost();
    if (release_broadcasts != 2 || reg_release_accesses < 8)
      fail($sformatf("bench: %0d broadcasts and %0d register requests in the first cycle after a reset",
                     release_broadcasts, reg_release_accesses));
  endtask

  // ==========================================================================
  // Run: counters, receive buffer overflow, timeout and enable changes
  // ==========================================================================
  localparam int LANE_RESET_ROWS = 33;
  localparam int OVERFLOW_ROWS   = 32;
  localparam int OVERFLOW_SKEW   = 40;

  // Rows of fill words, which the partition drops after deskew
  function automatic void fill_rows(input int rows, ref stream_item_t items[$]);
    items.delete();
    for (int i = 0; i < 4 * rows; i++)
      items.push_back('{ITEM_WORD, 12'hFFF, 32'd0});
  endfunction

  // A paced event whose one silent port never sends it, so that the towers
  // wait for that port until the timeout
  function automatic event_entry silent_event(input int id, input int port);
    event_entry entry;
    entry = plan.create_event(id);
    entry.items[port].delete();
    entry.sources[port].sent = 0;
    entry.check[port] = CHECK_EXCLUDED;
    entry.timeout = TIMEOUT_YES;
    return entry;
  endfunction

  // Core cycle of the first tower header of an event in the monitoring log
  function automatic longint mon_header_cycle(input int id);
    foreach (mon_log[i])
      if (mon_log[i][31:30] == KIND_HEADER && mon_log[i][11:0] == 12'(id))
        return mon_log_cycle[i];
    fail($sformatf("tower header of event %0d not seen on the monitoring bus", id));
    return 0;
  endfunction

  task automatic wait_announced(input int id);
    while (!announce_cycle.exists(id & 'hFFF))
      wait_core(1);
  endtask

  task automatic test_counters();
    int          intervals[NUM_PORTS];
    int          id;
    int          last;
    longint      latency;
    event_entry  entry;
    logic [31:0] value;
    default_intervals(intervals);
    bring_up(1, intervals);
    load_spread_words(1'b0);
    first_event = $urandom_range(4095);
    id = first_event;
    all_towers_expect(id);

    // Lane reset under traffic. Lane p mod 2 of every port is held in reset
    // just after a marker pair, and rows of fill words follow the other
    // lane's next marker. That marker waits only until its buffer is nearly
    // full, and the search then discards the rows behind it, so the buffer
    // never overflows.
    begin
      int waiting;
      waiting = NUM_PORTS;
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          begin
            stream_item_t rows[$];
            longint       first_marker;
            while (sources[port].marker_countdown < 200)
              wait_core(8);
            rx_rst_n[2 * port + port % 2] = 1'b0;
            first_marker = sources[port].pair_count + sources[port].marker_countdown + 1;
            fill_rows(LANE_RESET_ROWS, rows);
            sources[port].hold(rows, first_marker + 1);
            while (sources[port].held.size() > 0)
              wait_core(4);
            waiting--;
          end
        join_none
      while (waiting > 0 || !ports_idle())
        wait_core(8);
      wait_core(60);
      for (int p = 0; p < NUM_PORTS; p++)
        reg_expect(port_register(p, RX0_OVERFLOWS + 1 - p % 2), 32'd0,
                   $sformatf("RX%0d_OVERFLOWS of port %0d with lane %0d in reset", 1 - p % 2, p, p % 2));
      for (int p = 0; p < NUM_PORTS; p++)
        reg_expect(port_register(p, LANE_STATUS), p % 2 == 0 ? 32'h2C : 32'h43,
                   $sformatf("LANE_STATUS of port %0d with lane %0d in reset", p, p % 2));
      waiting = NUM_PORTS;
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          begin
            rx_pulse(2 * port + port % 2, PULSE_PLAIN, 1'b0, 0.0, 0.0);
            waiting--;
          end
        join_none
      while (waiting > 0)
        wait_core(8);
      wait_aligned(8'hFF, 8000);
    end

    // Receive buffer overflow. From just after a marker pair, lane p mod 2
    // of every port (the late lane) falls OVERFLOW_SKEW blocks behind the
    // other, beyond the buffer depth, while OVERFLOW_ROWS rows of fill words
    // pass. Deskew holds a data head while the other buffer is empty, so each
    // lane in turn keeps EB_DEPTH entries and its head, drops the rest and
    // then loses the kept entries against the newer slots of the other lane.
    // One more row clears the late lane's entries, and the early lane falls
    // back as far, so the lanes are in step again and hold one entry, which
    // the next marker pair clears. The port stays aligned. Its markers now
    // come OVERFLOW_SKEW blocks after their expected positions, so the
    // lanes may lose marker lock for a few intervals.
    begin
      int          waiting;
      logic [31:0] overflows_before[NUM_PORTS][2];
      logic [31:0] errors_before[NUM_PORTS];
      longint      marker_seen[NUM_PORTS];
      for (int p = 0; p < NUM_PORTS; p++) begin
        for (int l = 0; l < 2; l++)
          reg_read(port_register(p, RX0_OVERFLOWS + l), overflows_before[p][l]);
        reg_read(port_register(p, DESKEW_ERRORS), errors_before[p]);
      end
      waiting = NUM_PORTS;
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          begin
            stream_item_t rows[$];
            longint       start;
            while (sources[port].marker_countdown < 200 || sources[port].marker_countdown > 250)
              wait_core(4);
            sources[port].skew_lane(port % 2, OVERFLOW_SKEW);
            start = sources[port].pair_count + 1;
            fill_rows(OVERFLOW_ROWS, rows);
            sources[port].hold(rows, start);
            while (sources[port].held.size() > 0 || !sources[port].stream_empty())
              wait_core(2);

            // The row that clears the late lane leaves the early lane after
            // the late lane has taken its whole burst
            fill_rows(1, rows);
            sources[port].hold(rows, start + OVERFLOW_SKEW + OVERFLOW_ROWS + 2);
            while (sources[port].held.size() > 0 || !sources[port].stream_empty())
              wait_core(2);
            sources[port].skew_lane(1 - port % 2, OVERFLOW_SKEW);
            marker_seen[port] = sources[port].marker_pairs;
            while (sources[port].marker_pairs == marker_seen[port] ||
                   sources[port].pair_count - sources[port].last_marker_pair < OVERFLOW_SKEW + 8)
              wait_core(8);
            waiting--;
          end
        join_none
      while (waiting > 0)
        wait_core(8);
      wait_core(60);
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [31:0] value;
        for (int l = 0; l < 2; l++) begin
          reg_read(port_register(p, RX0_OVERFLOWS + l), value);
          if (value - overflows_before[p][l] != 32'(OVERFLOW_ROWS - EB_DEPTH - 1))
            fail($sformatf("RX%0d_OVERFLOWS of port %0d rose by %0d with a skew of %0d blocks, expected %0d", l, p,
                           value - overflows_before[p][l], OVERFLOW_SKEW, OVERFLOW_ROWS - EB_DEPTH - 1));
        end
        reg_read(port_register(p, DESKEW_ERRORS), value);
        if (value - errors_before[p] != 32'(2 * EB_DEPTH + 4))
          fail($sformatf("DESKEW_ERRORS of port %0d rose by %0d with a skew of %0d blocks, expected %0d", p,
                         value - errors_before[p], OVERFLOW_SKEW, 2 * EB_DEPTH + 4));
        reg_read(port_register(p, LANE_STATUS), value);
        if ((value & 32'h15) != 32'h15)
          fail($sformatf("LANE_STATUS of port %0d after the skew reads %h, without block lock or alignment", p,
                         value));
      end
    end

    // Saturation. Every port sends events of 600 clusters to every tower, and
    // each cluster beyond the 32nd of its event that is not dropped discards
    // eight copies. SOURCE_OVERFLOWS passes 0xFFFF and must stay there.
    begin
      longint clusters_before[NUM_PORTS];
      int     events;
      bit     sending;
      reg_write(REG_TIMEOUT, 32'd40000);
      for (int p = 0; p < NUM_PORTS; p++)
        clusters_before[p] = sources[p].words_sent;
      plan.set_default_check(CHECK_LOSSY);
      plan.burst_clusters = 600;
      plan.burst_unrouted = 2;
      start_pull(PROFILE_ALL_TOWERS, id);
      sending = 1;
      while (sending) begin
        wait_core(256);
        sending = 0;
        for (int p = 0; p < NUM_PORTS; p++)
          if (sources[p].words_sent - clusters_before[p] < 11000)
            sending = 1;
      end
      stop_pull(last);
      wait_drain(last, 30000);
      plan.set_default_check(CHECK_STRICT);
      events = last - id + 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        longint floor_copies;
        logic [31:0] dropped;
        reg_read(REG_SOURCE_DROPS + 16'(p), dropped);
        floor_copies = 8 * (longint'(events) * (plan.burst_clusters - 32) - longint'(dropped));
        note($sformatf("port %0d: %0d events of %0d clusters, %0d dropped, at least %0d copies discarded", p, events,
                       plan.burst_clusters, dropped, floor_copies));
        if (floor_copies < 65536)
          fail($sformatf("bench: port %0d discarded at least %0d copies, too few to saturate", p, floor_copies));
        reg_expect(REG_SOURCE_OVERFLOWS + 16'(p), 32'h0000_FFFF, $sformatf("SOURCE_OVERFLOWS[%0d] saturated", p));
      end
      reg_write(REG_SOURCE_OVERFLOWS + 16'd7, 32'd1);
      reg_expect(REG_SOURCE_OVERFLOWS + 16'd7, 32'd0, "SOURCE_OVERFLOWS[7] after a write");
      id = last + 1;
    end

    // TIMEOUT changed while a count runs, seen at tower 0's egress on the
    // monitoring bus. Each event has one silent port, which the towers wait
    // for until the timeout.
    plan.profile = PROFILE_PACED;
    plan.paced_clusters = 8;
    plan.announce_on_header = 0;
    mon_select(9);
    mon_logging = 1;
    reg_write(REG_TIMEOUT, 32'd600);
    entry = silent_event(id, 7);
    release_event(entry);
    wait_drain(id, 3000);
    wait_core(10);
    latency = mon_header_cycle(id) - announce_cycle[id & 'hFFF] - 600;
    note($sformatf("tower 0 starts a timed-out event %0d cycles after its timeout", latency));

    // A count of 300 raised to 900 by a write from 3000
    reg_write(REG_TIMEOUT, 32'd3000);
    id++;
    entry = silent_event(id, 6);
    release_event(entry);
    wait_announced(id);
    while (core_cycle < announce_cycle[id & 'hFFF] + 300)
      wait_core(1);
    reg_write(REG_TIMEOUT, 32'd900);
    wait_drain(id, 4000);
    wait_core(10);
    if (mon_header_cycle(id) - announce_cycle[id & 'hFFF] != 900 + latency)
      fail($sformatf("event %0d timed out after %0d cycles with TIMEOUT raised to 900 during the count", id,
                     mon_header_cycle(id) - announce_cycle[id & 'hFFF] - latency));

    // A count of 1000 cut to 400, which ends it in the cycle after the write
    reg_write(REG_TIMEOUT, 32'd3000);
    id++;
    entry = silent_event(id, 5);
    release_event(entry);
    wait_announced(id);
    while (core_cycle < announce_cycle[id & 'hFFF] + 1000)
      wait_core(1);
    begin
      longint request;
      longint done;
      longint expired;
      request = core_cycle;
      reg_write(REG_TIMEOUT, 32'd400);
      done = core_cycle;
      wait_drain(id, 4000);
      wait_core(10);
      expired = mon_header_cycle(id) - latency;
      if (expired < request || expired > done)
        fail($sformatf("event %0d timed out at cycle %0d, TIMEOUT cut from cycle %0d to %0d", id, expired, request, done));
    end
    mon_logging = 0;
    reg_write(REG_TIMEOUT, 32'd1024);

    // Port 5 is absent after its timeout, so its next event goes ahead of the
    // others and ends the absence before the towers decide
    id++;
    entry = plan.create_event(id);
    foreach (entry.items[5][i])
      sources[5].push(entry.items[5][i]);
    entry.items[5].delete();
    wait_core(300);
    release_event(entry);
    wait_drain(id, 3000);

    // Enable changes between events, on quiet links. In the first event port
    // 7 also sends 36 clusters to every tower, four beyond a region.
    id++;
    entry = plan.create_event(id);
    for (int c = 0; c < 36; c++)
      plan.add_cluster(entry, 7, plan.all_tower_module);
    plan.build_items(entry, 7);
    release_event(entry);
    wait_drain(id, 4000);
    reg_expect(REG_SOURCE_OVERFLOWS + 16'd7, 32'(model.overflow_copies(entry.sources[7])),
               "SOURCE_OVERFLOWS[7] after a write and one event");

    // Port 3 disabled: not taken in, not waited for, no error bit
    reg_write(REG_SOURCE_ENABLE, 32'hF7);
    model.source_enable = 8'hF7;
    reg_read(REG_SOURCE_WORDS + 16'd3, value);
    id++;
    release_event(paced_event(id));
    wait_drain(id, 3000);
    reg_expect(REG_SOURCE_WORDS + 16'd3, value, "SOURCE_WORDS[3] while port 3 is disabled");

    // Port 3 back, tower 2 disabled. Tower 2 times its events out while its
    // sources send it nothing, so they are absent there when it returns and
    // it emits its first event at once, taking the clusters that follow as
    // late data.
    reg_write(REG_SOURCE_ENABLE, 32'hFF);
    model.source_enable = 8'hFF;
    reg_write(REG_TOWER_ENABLE, 32'hFB);
    model.tower_enable = 8'hFB;
    reg_write(REG_TIMEOUT, 32'd300);
    board.checked[2] = 0;
    id++;
    release_event(paced_event(id));
    wait_drain(id, 3000);
    while (receivers[2].last_event != 12'(id))
      wait_core(8);
    reg_write(REG_TOWER_ENABLE, 32'hFF);
    model.tower_enable = 8'hFF;
    id++;
    entry = paced_event(id);
    release_event(entry);
    wait_drain(id, 3000);
    while (receivers[2].last_event != 12'(id))
      wait_core(8);
    begin
      int late;
      late = 0;
      for (int p = 0; p < NUM_PORTS; p++)
        foreach (entry.sources[p].clusters[c])
          if (entry.sources[p].clusters[c].mask[2])
            late++;
      wait_core(200);
      reg_expect(REG_TOWER_LATE + 16'd2, 32'(late), "TOWER_LATE[2] after tower 2 returns");
    end
    board.checked[2] = 1;
    board.expect_next(2, id + 1);
    reg_write(REG_TIMEOUT, 32'd1024);
    id++;
    release_event(paced_event(id));
    wait_drain(id, 3000);

    // A core reset returns every counter that this run has moved to 0
    wait_core(200);
    pulse_core_reset(CORE_RESET_NS);
    wait_core(20);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_expect(REG_SOURCE_WORDS + 16'(p), 32'd0, $sformatf("SOURCE_WORDS[%0d] after a core reset", p));
      reg_expect(REG_SOURCE_DROPS + 16'(p), 32'd0, $sformatf("SOURCE_DROPS[%0d] after a core reset", p));
      reg_expect(REG_SOURCE_UNROUTED + 16'(p), 32'd0, $sformatf("SOURCE_UNROUTED[%0d] after a core reset", p));
      reg_expect(REG_SOURCE_OVERFLOWS + 16'(p), 32'd0, $sformatf("SOURCE_OVERFLOWS[%0d] after a core reset", p));
      reg_expect(REG_TOWER_EVENTS + 16'(p), 32'd0, $sformatf("TOWER_EVENTS[%0d] after a core reset", p));
      reg_expect(REG_TOWER_TIMEOUTS + 16'(p), 32'd0, $sformatf("TOWER_TIMEOUTS[%0d] after a core reset", p));
      reg_expect(REG_TOWER_WORDS + 16'(p), 32'd0, $sformatf("TOWER_WORDS[%0d] after a core reset", p));
      reg_expect(port_register(p, RX0_OVERFLOWS + 1 - p % 2), 32'd0,
                 $sformatf("RX%0d_OVERFLOWS of port %0d after a core reset", 1 - p % 2, p));
    end
    reg_expect(REG_TOWER_LATE + 16'd2, 32'd0, "TOWER_LATE[2] after a core reset");
  endtask

  // ==========================================================================
  // Run: tower decisions in the cases that the protocol models found
  // ==========================================================================
  // Every transmit clock stopped, so that the transmit FIFOs fill, egr_ready
  // falls and the towers stall with their job queues and regions filling.
  // A transmit reset cannot hold a tower back, because the tower then
  // discards its words. The FIFO and the gather take up to 33 words before
  // the tower stalls, so a held tower stalls inside an event only when it
  // has more words than that.
  localparam int HELD_WORDS = 33;

  task automatic hold_transmit(input bit hold);
    for (int p = 0; p < NUM_PORTS; p++)
      tx_clock_held[p] = hold;
  endtask

  // Count the copies of one source's event as late at every tower
  function automatic void expect_late(source_event record);
    for (int t = 0; t < NUM_TOWERS; t++) begin
      cluster_t kept[$];
      bit       overflow;
      model.tower_copies(record, t, kept, overflow);
      board.late_expected[t] += kept.size();
    end
  endfunction

  // An event whose items of one port are taken out to be sent later
  function automatic event_entry event_without(input int id, input int port, ref stream_item_t items[$]);
    event_entry entry;
    entry = plan.create_event(id);
    items = entry.items[port];
    entry.items[port].delete();
    return entry;
  endfunction

  task automatic push_items(input int port, input stream_item_t items[$]);
    foreach (items[i])
      sources[port].push(items[i]);
  endtask

  task automatic push_empty_event(input int port, input logic [11:0] id);
    sources[port].push('{ITEM_WORD, id, header_word(id, 12'($urandom))});
    sources[port].push('{ITEM_WORD, id, trailer_word(id)});
  endtask

  // An event in which every port sends the same number of clusters, each to
  // every tower
  function automatic event_entry uniform_event(input int id, input int clusters);
    event_entry entry;
    entry = plan.create_event(id);
    for (int p = 0; p < NUM_PORTS; p++) begin
      entry.sources[p].clusters.delete();
      for (int c = 0; c < clusters; c++)
        plan.add_cluster(entry, p, plan.all_tower_module);
      plan.build_items(entry, p);
    end
    return entry;
  endfunction

  task automatic expect_whole(input int first, input int last, input string name);
    for (int id = first; id <= last; id++)
      if (plan.get(id).checked_towers != 8'hFF)
        fail($sformatf("%s: event %0d emitted by towers %b only", name, id & 'hFFF, plan.get(id).checked_towers));
  endtask

  // Expiry sweep: the trailer leaves SWEEP_EDGES lane edges after the sweep
  // starts and reaches the ingress about SWEEP_LINK_CYCLES after the later
  // block of its row. The trials place it from 3 cycles before the timeout
  // to 4 after it, around the last arrival that is kept (TIMEOUT + 1 cycles
  // after the broadcast, as seen on the monitoring bus).
  localparam int SWEEP_TRIALS      = 16;
  localparam int SWEEP_TIMEOUT     = 120;
  localparam int SWEEP_PORT        = 4;
  localparam int SWEEP_LINK_CYCLES = 17;
  localparam int SWEEP_EDGES       = 16;

  task automatic test_decisions();
    int           intervals[NUM_PORTS];
    int           id;
    event_entry   entry;
    stream_item_t held[$];
    default_intervals(intervals);
    bring_up(1, intervals);
    load_spread_words(1'b0);
    plan.profile = PROFILE_PACED;
    plan.paced_clusters = 8;
    plan.announce_on_header = 0;
    first_event = $urandom_range(4095);
    id = first_event;
    all_towers_expect(id);

    // Late descriptor at the head while the timeout decides. With the
    // egress held, the job queue fills with one whole event of 50 words
    // per tower, which stalls in emission, and the timed-out event N - 1, so the late descriptor of port 3 for N - 1
    // still waits at the head, with port 3's descriptor for N behind it,
    // when N times out for want of port 6. Port 3 must be included in N.
    reg_write(REG_TIMEOUT, 32'd300);
    hold_transmit(1);
    release_event(uniform_event(id, 6));
    entry = event_without(id + 1, 3, held);
    entry.check[3] = CHECK_EXCLUDED;
    entry.timeout = TIMEOUT_YES;
    expect_late(entry.sources[3]);
    release_event(entry);
    wait_core(500);
    push_items(3, held);
    entry = event_without(id + 2, 6, held);
    entry.sources[6].sent = 0;
    entry.check[6] = CHECK_EXCLUDED;
    entry.timeout = TIMEOUT_YES;
    release_event(entry);
    wait_core(500);
    hold_transmit(0);
    wait_drain(id + 2, 4000);
    expect_whole(id, id + 2, "late descriptor at the timeout");

    // Port 6 ends its absence ahead of the others
    id += 3;
    entry = event_without(id, 6, held);
    push_items(6, held);
    wait_core(200);
    release_event(entry);
    wait_drain(id, 3000);
    id++;

    // Region credits return only as clusters are read. With the egress held,
    // port 2 fills its region in every tower with event K, and the 12
    // clusters of K + 1 that follow must wait in its queue. Port 5 then
    // sends an old event, whose discard must wait behind the reads of K.
    // Ports 0 and 1 send 20 clusters each to every tower, so that every
    // tower stalls before it reads a cluster of port 2. Port 2's part
    // follows 200 cycles later. Sent together with the others, its queue
    // can fill and drop a cluster, because a tower that the paced ports
    // also load grants each of four sources only every fourth cycle.
    reg_write(REG_TIMEOUT, 32'd1000);
    hold_transmit(1);
    entry = paced_event(id);
    for (int p = 0; p < 3; p++) begin
      entry.sources[p].clusters.delete();
      for (int c = 0; c < (p == 2 ? REGION_CLUSTERS : 20); c++)
        plan.add_cluster(entry, p, plan.all_tower_module);
      plan.build_items(entry, p);
    end
    held = entry.items[2];
    entry.items[2].delete();
    release_event(entry);
    wait_core(200);
    push_items(2, held);
    wait_core(200);
    begin
      event_entry old;
      plan.set_default_check(CHECK_EXCLUDED);
      old = plan.create_event(id - 1000);
      plan.set_default_check(CHECK_STRICT);
      old.sources[5].clusters.delete();
      for (int c = 0; c < 4; c++)
        plan.add_cluster(old, 5, plan.all_tower_module);
      plan.build_items(old, 5);
      expect_late(old.sources[5]);
      push_items(5, old.items[5]);
    end
    entry = paced_event(id + 1);
    entry.sources[2].clusters.delete();
    for (int c = 0; c < 12; c++)
      plan.add_cluster(entry, 2, plan.all_tower_module);
    plan.build_items(entry, 2);
    release_event(entry);
    wait_core(300);
    hold_transmit(0);
    wait_drain(id + 1, 4000);
    expect_whole(id, id + 1, "region credits");
    id += 2;

    // A late descriptor without clusters takes no job. With the egress held,
    // the job queue holds events E, 42 words per tower and stalled in
    // emission, and E + 1 when port 3 sends an old empty event, and E + 2
    // times out for want of port 5. Port 5's part follows once E's trailer
    // is seen, while E + 1, 114 words, is still emitted.
    // Every tower holds the same clusters and emits in step, so all must
    // decide alike on port 5.
    reg_write(REG_TIMEOUT, 32'd200);
    mon_select(9);
    hold_transmit(1);
    release_event(uniform_event(id, 5));
    release_event(uniform_event(id + 1, 14));
    wait_core(400);
    push_empty_event(3, 12'(id - 700));
    entry = uniform_event(id + 2, 1);
    held = entry.items[5];
    entry.items[5].delete();
    entry.check[5] = CHECK_LOSSY;
    entry.timeout = TIMEOUT_ANY;
    release_event(entry);
    wait_core(500);
    mon_trailers.delete();
    mon_trailer_watch = 1;
    hold_transmit(0);
    while (mon_trailers.size() == 0)
      wait_core(1);
    mon_trailer_watch = 0;
    push_items(5, held);
    wait_drain(id + 2, 4000);
    for (int t = 0; t < NUM_TOWERS; t++) begin
      cluster_t kept[$];
      bit       overflow;
      bit       in_event;
      in_event = entry.included_towers[5][t];
      if (in_event != entry.included_towers[5][0])
        fail($sformatf("event %0d: towers 0 and %0d differ on port 5 after a late empty event", id + 2 & 'hFFF, t));
      if (in_event == entry.timeout_towers[t])
        fail($sformatf("tower %0d event %0d: port 5 %s with the timeout flag %0d", t, id + 2 & 'hFFF,
                       in_event ? "included" : "left out", entry.timeout_towers[t]));
      model.tower_copies(entry.sources[5], t, kept, overflow);
      if (!in_event)
        board.late_expected[t] += kept.size();
    end
    mon_select(0);
    id += 3;

    // Descriptor written in the expiry cycle. Port 4 sends its part of
    // event E as one row, so that its trailer reaches the ingress near the
    // timeout, swept one core cycle at a time across it. E must either include it
    // whole without the timeout flag, or leave it out with the flag and
    // count its clusters late. Its part of E + 1 follows 60 cycles behind
    // the others, and E + 1 must include it: port 4 never stays absent.
    reg_write(REG_TIMEOUT, 32'(SWEEP_TIMEOUT));
    plan.paced_clusters = 4;
    mon_select(1 + SWEEP_PORT);
    begin
      int arrival[SWEEP_TRIALS];
      bit included[SWEEP_TRIALS];
      int latest_in;
      int earliest_out;
      int leading_lane;
      real partner_lag;
      int hits;
      int timeouts;
      string trace;
      latest_in = -1;
      earliest_out = 1 << 30;
      timeouts = 0;

      // The lane whose edge comes first in a block period builds each block
      // pair. Its partner's block is still queued just after that edge. The
      // look is taken 1 ps after the edge, since the partner's edge may
      // follow within a few picoseconds.
      @(posedge rx_clk[2 * SWEEP_PORT]);
      #0.001;
      leading_lane = sources[SWEEP_PORT].lane_queue[1].size() > 0 ? 0 : 1;

      // The row reaches the port only with its partner lane's block, which
      // leaves on the first edge of that lane after the leading one. The lane
      // phases come from the seed, so this lag of up to one block period is
      // measured and added to the broadcast's place.
      @(posedge rx_clk[2 * SWEEP_PORT + leading_lane]);
      partner_lag = $realtime;
      @(posedge rx_clk[2 * SWEEP_PORT + 1 - leading_lane]);
      partner_lag = $realtime - partner_lag;
      if (partner_lag >= real'(rx_period_fs[2 * SWEEP_PORT]) / 1.0e6 - 0.001)
        partner_lag = 0.0;
      for (int trial = 0; trial < SWEEP_TRIALS; trial++) begin
        event_entry   race;
        event_entry   next;
        stream_item_t race_items[$];
        stream_item_t next_items[$];
        logic [31:0]  trailer;
        longint       announced;
        real          send_at;
        race = event_without(id, SWEEP_PORT, race_items);
        race.sources[SWEEP_PORT].clusters.delete();
        for (int c = 0; c < 2; c++)
          plan.add_cluster(race, SWEEP_PORT, plan.module_any(SWEEP_PORT));
        plan.build_items(race, SWEEP_PORT);
        race_items = race.items[SWEEP_PORT];
        race.items[SWEEP_PORT].delete();
        race.check[SWEEP_PORT] = CHECK_LOSSY;
        race.timeout = TIMEOUT_ANY;
        next = event_without(id + 1, SWEEP_PORT, next_items);
        trailer = race_items[race_items.size() - 1].value;
        mon_log.delete();
        mon_log_cycle.delete();
        mon_logging = 1;
        // The trailer is pushed just after an edge of the leading lane, so
        // that it leaves in the block pair of the next edge, and the
        // broadcast is placed against that edge
        @(posedge rx_clk[2 * SWEEP_PORT + leading_lane]);
        send_at = $realtime + real'(SWEEP_EDGES) * real'(rx_period_fs[2 * SWEEP_PORT]) / 1.0e6;
        while ($realtime < send_at + partner_lag
                           - real'(SWEEP_TIMEOUT + trial % 8 - 3 - SWEEP_LINK_CYCLES) * core_period_ns)
          wait_core(1);
        release_event(race);
        wait_announced(id);
        announced = announce_cycle[id & 'hFFF];
        while ($realtime < send_at - real'(rx_period_fs[2 * SWEEP_PORT]) / 1.0e6 - 1.0)
          wait_core(1);
        @(posedge rx_clk[2 * SWEEP_PORT + leading_lane]);
        #0.1;
        push_items(SWEEP_PORT, race_items);
        wait_core(40);
        release_event(next);
        wait_core(20);
        push_items(SWEEP_PORT, next_items);
        wait_drain(id + 1, 2000);
        mon_logging = 0;

        arrival[trial] = -1;
        foreach (mon_log[i])
          if (mon_log[i] == trailer)
            arrival[trial] = int'(mon_log_cycle[i] - announced);
        if (arrival[trial] < 0)
          fail($sformatf("trailer of port %0d for event %0d not seen on the monitoring bus", SWEEP_PORT, id));
        included[trial] = race.included_towers[SWEEP_PORT][0];
        for (int t = 0; t < NUM_TOWERS; t++) begin
          cluster_t kept[$];
          bit       overflow;
          bit       in_event;
          in_event = race.included_towers[SWEEP_PORT][t];
          model.tower_copies(race.sources[SWEEP_PORT], t, kept, overflow);
          if (in_event == race.timeout_towers[t])
            fail($sformatf("tower %0d event %0d: port %0d %s with the timeout flag %0d", t, id & 'hFFF, SWEEP_PORT,
                           in_event ? "included" : "left out", race.timeout_towers[t]));
          if (in_event) begin
            foreach (kept[i])
              if (!kept[i].seen[t])
                fail($sformatf("tower %0d event %0d: cluster %h of port %0d missing", t, id & 'hFFF, kept[i].word,
                               SWEEP_PORT));
          end else begin
            board.late_expected[t] += kept.size();
            timeouts++;
          end
          if (in_event != included[trial])
            fail($sformatf("event %0d: towers 0 and %0d differ on port %0d", id & 'hFFF, t, SWEEP_PORT));
        end
        if (included[trial] && arrival[trial] > latest_in)
          latest_in = arrival[trial];
        if (!included[trial] && arrival[trial] < earliest_out)
          earliest_out = arrival[trial];
        id += 2;
      end
      if (latest_in < 0 || earliest_out == 1 << 30)
        fail($sformatf("expiry sweep did not cross the timeout: latest arrival kept %0d, earliest left out %0d",
                       latest_in, earliest_out));
      else if (latest_in >= earliest_out)
        fail($sformatf("expiry sweep: a trailer %0d cycles after the broadcast was kept, one at %0d left out",
                       latest_in, earliest_out));
      hits = 0;
      trace = "";
      foreach (arrival[i]) begin
        if (arrival[i] == latest_in)
          hits++;
        trace = {trace, $sformatf(" %0d%s", arrival[i], included[i] ? "" : "x")};
      end
      note($sformatf("expiry sweep: trailers kept up to %0d cycles after the broadcast, left out from %0d, %0d of %0d trials at %0d (arrivals%s)",
                     latest_in, earliest_out, hits, SWEEP_TRIALS, latest_in, trace));
      mon_select(0);
    end
    for (int t = 0; t < NUM_TOWERS; t++)
      reg_expect(REG_TOWER_LATE + 16'(t), 32'(board.late_expected[t]), $sformatf("TOWER_LATE[%0d]", t));

    // TOWER_TIMEOUTS past 8192. With TIMEOUT 0 an announced event times out
    // whenever an enabled source is awaited. Port s sends empty events whose
    // IDs equal s modulo 8, each one as soon as tower 0 has emitted the one
    // eight before it. Event N then includes port N mod 8 and times out
    // waiting for port N - 1, whose next descriptor is still on its way.
    for (int t = 0; t < NUM_TOWERS; t++)
      board.checked[t] = 0;
    reg_write(REG_TIMEOUT, 32'd0);
    for (int t = 0; t < NUM_TOWERS; t++)
      reg_write(REG_TOWER_TIMEOUTS + 16'(t), 32'd0);
    mon_select(9);
    begin
      int          base[NUM_TOWERS];
      logic [11:0] announced;
      for (int t = 0; t < NUM_TOWERS; t++)
        base[t] = receivers[t].timeouts;
      mon_trailers.delete();
      mon_trailer_watch = 1;
      for (int p = 0; p < NUM_PORTS; p++)
        push_empty_event(p, 12'(id + p));
      announced = 12'(id + 16);
      plan.announce_queue.push_back(announced);
      while (receivers[0].timeouts - base[0] < 8300) begin
        while (mon_trailers.size() > 0) begin
          logic [11:0] emitted;
          emitted = mon_trailers.pop_front();
          push_empty_event(int'(3'(emitted - 12'(id))), emitted + 12'd8);
          if (12'(announced - emitted) < 12'd8) begin
            announced = emitted + 12'd16;
            plan.announce_queue.push_back(announced);
          end
        end
        wait_core(1);
      end
      mon_trailer_watch = 0;
      wait_ports_idle();
      for (int t = 0; t < NUM_TOWERS; t++)
        while (receivers[t].last_event != announced)
          wait_core(8);
      for (int t = 0; t < NUM_TOWERS; t++) begin
        int seen;
        seen = receivers[t].timeouts - base[t];
        note($sformatf("tower %0d: %0d events closed by the timeout", t, seen));
        reg_expect(REG_TOWER_TIMEOUTS + 16'(t), 32'(seen > 65535 ? 65535 : seen), $sformatf("TOWER_TIMEOUTS[%0d]", t));
      end
      id = announced + 1;
    end
    mon_select(0);

    // After a core reset every tower waits for the first broadcast, even
    // with a whole event from every port queued ahead of it
    pulse_core_reset(CORE_RESET_NS);
    for (int t = 0; t < NUM_TOWERS; t++) begin
      board.checked[t] = 1;
      board.expect_after_reset(t, id);
    end
    wait_next_markers();
    begin
      int events_before[NUM_TOWERS];
      entry = paced_event(id);
      for (int p = 0; p < NUM_PORTS; p++)
        push_items(p, entry.items[p]);
      for (int t = 0; t < NUM_TOWERS; t++)
        events_before[t] = receivers[t].events;
      wait_ports_idle();
      wait_core(300);
      for (int t = 0; t < NUM_TOWERS; t++)
        if (receivers[t].events != events_before[t])
          fail($sformatf("tower %0d emitted %0d events after the core reset before the first broadcast", t,
                         receivers[t].events - events_before[t]));
      plan.announce(id);
      wait_drain(id, 2000);
      expect_whole(id, id, "first broadcast after a core reset");
    end
  endtask

  // ==========================================================================
  // Run: deskew after a lane reset, a wrong marker and a late lane
  // ==========================================================================
  // Markers every 64 blocks, more than an elastic buffer holds, so that a
  // lane whose marker waits for a partner fills up under traffic
  localparam int  DESKEW_INTERVAL = 64;
  localparam real RX_PERIOD_NS    = 6.4;

  // A released lane writes again once it has block lock. The first cycle
  // after release is the fourth edge, lock takes 64 valid headers, and two
  // more cycles are allowed for the lock to act.
  localparam int  LOCK_CYCLES     = 70;

  // On idle links a port must be aligned this many blocks after the marker
  // pair that follows a wrong marker
  localparam int  REALIGN_BLOCKS  = 16;

  logic [31:0] overflow_seen [NUM_PORTS][2];

  // The first marker pair that a port sends after a given time
  task automatic marker_after(input int port, input real after, output real made, output longint pair);
    made = -1.0;
    pair = -1;
    while (made < 0.0) begin
      foreach (sources[port].marker_made[i])
        if (made < 0.0 && sources[port].marker_made[i] > after) begin
          made = sources[port].marker_made[i];
          pair = sources[port].marker_pair[i];
        end
      if (made < 0.0)
        wait_core(8);
    end
  endtask

  // The first event header that a port sends after a given time
  task automatic header_after(input int port, input real after, output real sent);
    sent = -1.0;
    while (sent < 0.0) begin
      foreach (plan.order[k]) begin
        real header;
        header = plan.get(plan.order[k]).header_time[port];
        if (header > after && (sent < 0.0 || header < sent))
          sent = header;
      end
      if (sent < 0.0)
        wait_core(8);
    end
  endtask

  typedef enum int {DISTURB_LATE_LANE, DISTURB_LANE_RESET, DISTURB_OLDER_MARKER} disturbance_t;

  // A string kept across a wait in a task that runs in several processes
  // at once reads the last caller's value in Verilator, so the name is
  // formed at each use
  function automatic string disturbance_name(input disturbance_t disturbance, input int port, input int lane);
    case (disturbance)
      DISTURB_LATE_LANE:  return $sformatf("start-up with lane 1 %0d intervals late", 1 + port / 2 % 2);
      DISTURB_LANE_RESET: return $sformatf("lane %0d reset", lane);
      default:            return $sformatf("older marker on lane %0d", lane);
    endcase
  endfunction

  // Port 0 must deliver the header sent at header_time, the first behind
  // the marker pair that it aligns on
  function automatic void check_header_delivered(input real header_time, input string what);
    logic [31:0] header;
    header = 32'd0;
    foreach (plan.order[k])
      if (plan.get(plan.order[k]).header_time[0] == header_time)
        header = plan.get(plan.order[k]).items[0][0].value;
    foreach (mon_log[i])
      if (mon_log[i] == header)
        return;
    fail($sformatf("port 0, %s: header %h sent at %0.1f ns did not reach the ingress", what, header, header_time));
  endfunction

  // The port must align on the first marker pair sent after lock_from. Its
  // lossy window closes at the first header behind that pair, so every
  // later event of the port must arrive whole. Each lane may drop at most
  // the blocks sent from the disturbance up to that pair, which the port
  // loses in any case, and none once aligned.
  task automatic expect_realigned(input int port, input disturbance_t disturbance, input int lane,
                                  input real lock_from, input longint disturbed_pair);
    real         marker_time;
    longint      marker_pair;
    real         header_time;
    logic [31:0] status;
    logic [31:0] count;
    marker_after(port, lock_from, marker_time, marker_pair);
    header_after(port, marker_time, header_time);
    plan.close_lossy(port, header_time);
    reg_read(port_register(port, LANE_STATUS), status);
    if (!status[4])
      fail($sformatf("port %0d, %s: not aligned at %0.1f ns (LANE_STATUS %h), marker pair %0d was sent at %0.1f ns",
                     port, disturbance_name(disturbance, port, lane), $realtime, status, marker_pair, marker_time));
    if (port == 0 && mon_logging)
      check_header_delivered(header_time, disturbance_name(disturbance, port, lane));
    for (int l = 0; l < 2; l++) begin
      reg_read(port_register(port, RX0_OVERFLOWS + l), count);
      if (count - overflow_seen[port][l] > 32'(marker_pair - disturbed_pair))
        fail($sformatf("port %0d, %s: RX%0d_OVERFLOWS rose by %0d, more than the %0d blocks sent up to marker pair %0d",
                       port, disturbance_name(disturbance, port, lane), l, count - overflow_seen[port][l],
                       marker_pair - disturbed_pair, marker_pair));
      overflow_seen[port][l] = count;
    end
    note($sformatf("port %0d, %s: marker pair %0d sent %0.1f ns after the lane could write, LANE_STATUS %h, %0d and %0d overflows",
                   port, disturbance_name(disturbance, port, lane), marker_pair, marker_time - lock_from, status,
                   overflow_seen[port][0], overflow_seen[port][1]));
  endtask

  task automatic expect_overflows_steady(input string what);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int l = 0; l < 2; l++)
        reg_expect(port_register(p, RX0_OVERFLOWS + l), overflow_seen[p][l],
                   $sformatf("RX%0d_OVERFLOWS of port %0d, aligned since the %s", l, p, what));
  endtask

  // Every ingress word of port 0 must be one that its far end sent, in the
  // order sent. The partition may leave words out, and may close an open
  // event with a truncated trailer of its own.
  task automatic check_ingress_order(input string what);
    int          position;
    int          checked;
    bit          is_open;
    logic [11:0] open_event;
    position = 0;
    checked = 0;
    is_open = 0;
    open_event = 12'd0;
    foreach (mon_log[i]) begin
      logic [31:0] word;
      bit          found;
      word = mon_log[i];
      if (word[31:30] == KIND_TRAILER && word[12] && is_open && word[11:0] == open_event) begin
        is_open = 0;
        continue;
      end
      found = 0;
      while (!found && position < sources[0].word_log.size()) begin
        found = sources[0].word_log[position] == word;
        position++;
      end
      if (!found) begin
        fail($sformatf("%s: ingress word %0d of port 0 (%h) was never sent, or not in this order", what, i, word));
        break;
      end
      checked++;
      if (word[31:30] == KIND_HEADER) begin
        is_open = 1;
        open_event = word[11:0];
      end else if (word[31:30] == KIND_TRAILER)
        is_open = 0;
    end
    note($sformatf("%s: %0d ingress words of port 0 checked against %0d sent", what, checked,
                   sources[0].word_log.size()));
    if (checked == 0)
      fail($sformatf("%s: no ingress word of port 0 seen", what));
  endtask

  task automatic start_ingress_log();
    sources[0].word_log.delete();
    sources[0].log_words = 1;
    wait_core(240);
    mon_select(1);
    mon_logging = 1;
  endtask

  task automatic test_deskew_hold();
    int         intervals[NUM_PORTS];
    int         interval;
    int         last;
    logic [7:0] group[2];
    if (!$value$plusargs("am_interval=%d", interval))
      interval = DESKEW_INTERVAL;
    for (int p = 0; p < NUM_PORTS; p++)
      intervals[p] = interval;
    hold_rx_lanes = 1;
    bring_up(1, intervals);
    hold_rx_lanes = 0;
    load_spread_words(1'b0);
    reg_write(REG_TIMEOUT, 32'd200);
    for (int p = 0; p < NUM_PORTS; p++)
      for (int l = 0; l < 2; l++)
        overflow_seen[p][l] = 32'd0;

    // Half of the ports at a time are disturbed, so that the towers keep
    // waiting for the others and an aligned port's events are not late
    group[0] = 8'h55;
    group[1] = 8'hAA;
    for (int p = 0; p < NUM_PORTS; p++)
      if (group[1][p]) begin
        rx_rst_n[2 * p] = 1'b1;
        rx_rst_n[2 * p + 1] = 1'b1;
      end
    wait_aligned(group[1], 4000);
    sources[0].log_words = 1;
    reg_write(REG_MON_SELECT, 32'd1);
    mon_logging = 1;

    // Start-up of the even ports while the far end sends data, lane 1
    // released one or two marker intervals after lane 0
    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    // While the towers wait TIMEOUT cycles for a disturbed port, the other
    // sources must hold their clusters and trailers. Three of four clusters
    // go to no tower and events are long, so that neither their regions nor
    // their four descriptors fill.
    for (int p = 0; p < NUM_PORTS; p++)
      if (group[0][p])
        plan.open_lossy(p, 0.0);
    start_pull(PROFILE_SPARSE, first_event);
    disturb(group[0], DISTURB_LATE_LANE, interval);
    expect_overflows_steady("start-up");

    // One lane reset for 40 ns in mid-traffic, lane 1 of the even ports and
    // then lane 0 of the odd ones, at eight offsets from the lane clock edge
    disturb(group[0], DISTURB_LANE_RESET, interval);
    disturb(group[1], DISTURB_LANE_RESET, interval);
    expect_overflows_steady("lane reset");

    // One marker three sequence numbers behind, on lane 0 of the even ports
    // and then on lane 1 of the odd ones
    disturb(group[0], DISTURB_OLDER_MARKER, interval);
    disturb(group[1], DISTURB_OLDER_MARKER, interval);
    expect_overflows_steady("older marker");
    stop_pull(last);
    wait_drain(last, 6000);

    // Idle links: one marker 65 sequence numbers ahead on lane 1 of every
    // port. An event sent REALIGN_BLOCKS blocks after the next marker pair
    // must arrive whole.
    begin
      event_entry entry;
      int         pending;
      plan.profile = PROFILE_PACED;
      plan.announce_on_header = 0;
      entry = paced_event(last + 1);
      for (int p = 0; p < NUM_PORTS; p++)
        sources[p].inject(INJECT_MARKER_SEQUENCE, 1, 1, 65);
      pending = NUM_PORTS;
      for (int p = 0; p < NUM_PORTS; p++)
        fork
          automatic int port = p;
          begin
            real    marker_time;
            longint marker_pair;
            while (sources[port].injections.size() > 0)
              wait_core(4);
            marker_after(port, sources[port].injected_time + 1.0, marker_time, marker_pair);
            sources[port].hold(entry.items[port], marker_pair + REALIGN_BLOCKS);
            pending--;
          end
        join_none
      while (pending > 0)
        wait_core(16);
      for (int p = 0; p < NUM_PORTS; p++)
        while (sources[p].held.size() > 0)
          wait_core(4);
      plan.announce(entry.event_id);
      wait_drain(entry.event_id, 3000);
      for (int p = 0; p < NUM_PORTS; p++) begin
        logic [31:0] status;
        reg_read(port_register(p, LANE_STATUS), status);
        if (!status[4])
          fail($sformatf("port %0d not aligned after a marker 65 ahead on idle links (LANE_STATUS %h)", p, status));
      end
    end
    expect_overflows_steady("marker 65 ahead");
    check_ingress_order("deskew");
  endtask

  // One disturbance on each port of a group at once, in mid-traffic
  task automatic disturb(input logic [7:0] ports, input disturbance_t disturbance, input int interval);
    int pending;
    plan.open_timeout_window($realtime - 400.0);
    pending = 0;
    for (int p = 0; p < NUM_PORTS; p++)
      if (ports[p]) begin
        pending++;
        fork
          automatic int port = p;
          begin
            int     lane;
            longint start_pair;
            case (disturbance)
              DISTURB_LATE_LANE: begin
                real late_ns;
                late_ns = real'((1 + port / 2 % 2) * interval) * RX_PERIOD_NS + real'($urandom_range(6400)) / 1000.0;
                rx_pulse(2 * port, PULSE_PLAIN, 1'b0, 0.0, 0.0);
                start_pair = sources[port].pair_count;
                rx_pulse(2 * port + 1, PULSE_PLAIN, 1'b0, 0.0, late_ns);
                expect_realigned(port, disturbance, 1, $realtime + LOCK_CYCLES * RX_PERIOD_NS, start_pair);
              end
              DISTURB_LANE_RESET: begin
                lane = 1 - port % 2;
                plan.open_lossy(port, $realtime - 150.0);
                start_pair = sources[port].pair_count;
                rx_pulse(2 * port + lane, PULSE_PLAIN, 1'b1, real'(port) * 0.8, RX_RESET_NS);
                expect_realigned(port, disturbance, lane, $realtime + LOCK_CYCLES * RX_PERIOD_NS, start_pair);
              end
              default: begin
                lane = port % 2;
                sources[port].inject(INJECT_MARKER_SEQUENCE, lane, 1, -3);
                while (sources[port].injections.size() > 0)
                  wait_core(4);
                plan.open_lossy(port, sources[port].injected_time - 150.0);
                expect_realigned(port, disturbance, lane, sources[port].injected_time + 1.0,
                                 sources[port].injected_pair);
              end
            endcase
            pending--;
          end
        join_none
      end
    while (pending > 0)
      wait_core(16);
    plan.close_timeout_window($realtime);
    wait_core(800);
  endtask

  // ==========================================================================
  // Run: transmit rows and receive entries across resets
  // ==========================================================================
  // The core reset falls at CORE_RESET_PHASES points of the transmit clock
  // cycle, while every tower emits a word in each cycle
  localparam int CORE_RESET_PHASES = 8;

  // Port 0 must send exactly the words that tower 0 gave its egress, in
  // order. The monitoring bus misses the words of the last cycles before a
  // core reset, so three words beyond its log are allowed.
  task automatic check_egress_order(input string what);
    int position;
    int extra;
    position = -1;
    extra = 0;
    foreach (receivers[0].word_log[i]) begin
      logic [31:0] word;
      word = receivers[0].word_log[i];
      if (position < 0) begin
        foreach (mon_log[j])
          if (position < 0 && mon_log[j] == word)
            position = j;
        if (position < 0)
          continue;
      end else if (position >= mon_log.size()) begin
        extra++;
        if (extra > 3) begin
          fail($sformatf("%s: port 0 sent %h and %0d more words after the last that tower 0 gave", what, word,
                         receivers[0].word_log.size() - i - 1));
          break;
        end
        continue;
      end else if (mon_log[position] != word) begin
        fail($sformatf("%s: port 0 sent %h where tower 0 gave %h (word %0d of %0d logged)", what, word,
                       mon_log[position], position, mon_log.size()));
        break;
      end
      position++;
    end
    if (position < 0)
      fail($sformatf("%s: port 0 sent none of the %0d words that tower 0 gave", what, mon_log.size()));
  endtask

  // Every link held in reset while AM_INTERVAL is written. The far ends
  // restart their marker spacing together, as at bring-up.
  task automatic program_intervals(input int interval);
    for (int p = 0; p < NUM_PORTS; p++) begin
      tx_rst_n[p] = 1'b0;
      rx_rst_n[2 * p] = 1'b0;
      rx_rst_n[2 * p + 1] = 1'b0;
      receivers[p].interval_changing = 1;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_write(port_register(p, AM_INTERVAL), 32'(interval));
      sources[p].am_interval = interval;
      receivers[p].am_interval = interval;
    end
    for (int p = 0; p < NUM_PORTS; p++)
      sources[p].marker_countdown = 80 + $urandom_range(3);
    @(posedge tx_clk[0]);
    #0.8;
    for (int p = 0; p < NUM_PORTS; p++)
      tx_rst_n[p] = 1'b1;
    release_rx_resets();
    wait_core(64);
    for (int p = 0; p < NUM_PORTS; p++) begin
      receivers[p].interval_free = 1;
      receivers[p].interval_changing = 0;
    end
    wait_first_markers();
  endtask

  task automatic test_reset_rows();
    int          intervals[NUM_PORTS];
    int          next;
    int          pending;
    logic [31:0] deskew_before[NUM_PORTS];
    default_intervals(intervals);
    bring_up(1, intervals);
    load_spread_words(1'b0);

    // Core reset swept over the transmit clock cycle. Events of two clusters
    // to every tower keep every egr_valid at 1 and rows in flight in every
    // transmit FIFO. Each reset is released some 24 blocks before a marker
    // pair, so that the next event follows soon after.
    first_event = $urandom_range(4095);
    all_towers_expect(first_event);
    plan.set_default_check(CHECK_LOSSY);
    plan.open_timeout_window(0.0);
    plan.burst_clusters = 2;
    receivers[0].log_words = 1;
    mon_logging = 1;
    next = first_event;
    for (int phase = 0; phase < CORE_RESET_PHASES; phase++) begin
      longint data_pairs[NUM_PORTS];
      int     reset_event;
      mon_select(9);
      receivers[0].word_log.delete();
      start_pull(PROFILE_ALL_TOWERS, next);
      wait_core(400);
      while (sources[0].marker_countdown != 40)
        #0.5;
      plan.pull_enabled = 0;
      reset_event = plan.next_generated;
      @(posedge tx_clk[0]);
      #(real'(phase) * 3.2 / real'(CORE_RESET_PHASES) + 0.05);
      fork
        begin
          pulse_core_reset(CORE_RESET_NS);
          announce_after_reset(reset_event);
        end
        begin
          for (int k = 0; k < 28; k++) begin
            @(posedge tx_clk[0]);
            #0.1;
            if (k == TX_CORE_RESET_CYCLES)
              for (int p = 0; p < NUM_PORTS; p++)
                data_pairs[p] = receivers[p].data_pairs;
          end
          for (int p = 0; p < NUM_PORTS; p++)
            if (receivers[p].data_pairs != data_pairs[p])
              fail($sformatf("phase %0d: port %0d sent %0d data block pairs more than %0d transmit cycles into a core reset",
                             phase, p, receivers[p].data_pairs - data_pairs[p], TX_CORE_RESET_CYCLES));
        end
      join
      note($sformatf("core reset at phase %0d of %0d: port 0 sent %0d words of the %0d that tower 0 gave", phase,
                     CORE_RESET_PHASES, receivers[0].word_log.size(), mon_log.size()));
      check_egress_order($sformatf("core reset at phase %0d of %0d", phase, CORE_RESET_PHASES));
      wait_next_markers();
      release_event(plan.get(reset_event));
      next = reset_event + 1;
    end
    wait_drain(next - 1, 4000);
    plan.close_timeout_window($realtime);
    plan.set_default_check(CHECK_STRICT);
    receivers[0].log_words = 0;
    mon_logging = 0;

    // Lane resets that fall late in the lane clock cycle, so that the lane
    // clock edge that takes the reset comes shortly before the core side
    // sees it. Markers every 16 blocks keep deskew within the buffers.
    // Each reset must cost exactly one loss of alignment, and port 0 must
    // pass on only words that its far end sent.
    program_intervals(16);
    reg_write(REG_TIMEOUT, 32'd400);
    for (int p = 0; p < NUM_PORTS; p++)
      reg_read(port_register(p, DESKEW_ERRORS), deskew_before[p]);
    start_ingress_log();
    plan.paced_clusters = 12;
    start_paced(next, 200);
    wait_core(600);
    for (int round = 0; round < 2; round++) begin
      logic [7:0] ports;
      ports = round == 0 ? 8'h0F : 8'hF0;
      while (sources[4 * round].stream_empty())
        wait_core(2);
      wait_core(6);
      plan.open_timeout_window($realtime - 600.0);
      pending = 4;
      for (int p = 4 * round; p < 4 * round + 4; p++)
        fork
          automatic int lane = 2 * p + p % 2;
          automatic int offset = 12 + p % 4;
          begin
            rx_reset_at(lane, offset);
            pending--;
          end
        join_none
      while (pending > 0)
        wait_core(16);
      wait_aligned(ports, 4000);
      wait_core(800);
      plan.close_timeout_window($realtime);
    end
    stop_paced(4000);
    for (int p = 0; p < NUM_PORTS; p++)
      reg_expect(port_register(p, DESKEW_ERRORS), deskew_before[p] + 32'd1,
                 $sformatf("DESKEW_ERRORS of port %0d after its lane reset", p));
    check_ingress_order("lane resets");
  endtask

  // ==========================================================================
  // Run: one transmit reset held while every other tower emits
  // ==========================================================================
  localparam int HELD_EVENTS = 40;
  localparam int HELD_PERIOD = 150;

  task automatic read_source_counters(output logic [31:0] skipped[NUM_PORTS], output logic [31:0] dropped[NUM_PORTS]);
    for (int p = 0; p < NUM_PORTS; p++) begin
      reg_read(REG_SOURCE_SKIPPED + 16'(p), skipped[p]);
      reg_read(REG_SOURCE_DROPS + 16'(p), dropped[p]);
    end
  endtask

  // Short events, one every HELD_PERIOD cycles, each announced, until every
  // tower but the held one has emitted them
  task automatic held_tower_events(inout int id);
    for (int k = 0; k < HELD_EVENTS; k++) begin
      release_event(paced_event(id));
      id++;
      wait_core(HELD_PERIOD);
    end
    wait_drain(id - 1, 4000);
  endtask

  task automatic test_tx_reset_towers(input bit chained);
    int          intervals[NUM_PORTS];
    int          held;
    int          id;
    int          first;
    logic [31:0] skipped_before[NUM_PORTS];
    logic [31:0] dropped_before[NUM_PORTS];
    logic [31:0] skipped[NUM_PORTS];
    logic [31:0] dropped[NUM_PORTS];
    logic [31:0] words_before;
    real         tx_edge;
    if (!chained) begin
      default_intervals(intervals);
      bring_up(1, intervals);
      id = $urandom_range(4095);
      all_towers_expect(id);
    end else
      id = plan.next_generated;
    held = $urandom_range(NUM_TOWERS - 1);
    note($sformatf("transmit reset of port %0d held", held));
    reg_write(REG_TIMEOUT, 32'd65535);
    plan.set_default_check(CHECK_STRICT);
    plan.profile = PROFILE_SHORT;
    plan.short_clusters = 6;
    plan.announce_on_header = 0;
    plan.pull_enabled = 0;
    read_source_counters(skipped_before, dropped_before);
    reg_read(REG_TOWER_WORDS + 16'(held), words_before);
    board.checked[held] = 0;
    tx_rst_n[held] = 1'b0;
    wait_core(40);

    // No cluster routed to the held tower: nothing may be lost anywhere
    plan.avoid_tower = held;
    held_tower_events(id);
    read_source_counters(skipped, dropped);
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (skipped[p] != skipped_before[p])
        fail($sformatf("SOURCE_SKIPPED[%0d] rose by %0d with tower %0d held, no cluster routed to it", p,
                       skipped[p] - skipped_before[p], held));
      if (dropped[p] != dropped_before[p])
        fail($sformatf("SOURCE_DROPS[%0d] rose by %0d with tower %0d held, no cluster routed to it", p,
                       dropped[p] - dropped_before[p], held));
    end

    // Clusters routed to every tower: the other towers still lose nothing.
    // Drops of the held tower's copies may set error bits, so events are
    // checked as lossy and every other tower's copies are counted below.
    plan.avoid_tower = -1;
    plan.set_default_check(CHECK_LOSSY);
    first = id;
    held_tower_events(id);
    for (int k = first; k < id; k++) begin
      event_entry entry;
      entry = plan.get(k);
      for (int t = 0; t < NUM_TOWERS; t++) begin
        if (t == held || !model.tower_enable[t])
          continue;
        for (int s = 0; s < NUM_PORTS; s++) begin
          int lost;
          lost = 0;
          foreach (entry.sources[s].clusters[c])
            if (entry.sources[s].clusters[c].mask[t] && !entry.sources[s].clusters[c].seen[t])
              lost++;
          if (!entry.included_towers[s][t] || lost > 0)
            fail($sformatf("event %0d at tower %0d with tower %0d held: source %0d included %0d, %0d clusters lost",
                           k & 'hFFF, t, held, s, entry.included_towers[s][t], lost));
        end
      end
    end
    read_source_counters(skipped, dropped);
    for (int p = 0; p < NUM_PORTS; p++) begin
      note($sformatf("source %0d: %0d clusters dropped with tower %0d held", p, dropped[p] - dropped_before[p], held));
      if (skipped[p] != skipped_before[p])
        fail($sformatf("SOURCE_SKIPPED[%0d] rose by %0d with tower %0d held", p, skipped[p] - skipped_before[p], held));
    end
    reg_expect(REG_TOWER_WORDS + 16'(held), words_before, $sformatf("TOWER_WORDS[%0d] while held", held));
    plan.set_default_check(CHECK_STRICT);

    // Every transmit reset again, with a word held in each gather
    wait_tx_rise(held, tx_edge);
    #(tx_edge + 0.8 - $realtime);
    tx_rst_n[held] = 1'b1;
    wait_core(200);
    board.checked[held] = 1;
    if (!chained)
      load_spread_words(1'b0);
    held_row_resets(id);
  endtask

  // ==========================================================================
  // Transmit resets with a word held in every gather
  // ==========================================================================
  // With the transmit clocks stopped, an event of 34 words per tower leaves
  // seven rows in each FIFO and the 29th word in its gather, and the transmit
  // resets are asserted as the clocks resume. The gather can close a row only
  // once the write side's two-cycle hold after the release has ended, and
  // only after a cycle without an offer, so a tower header first offered in
  // the second cycle of the hold must join the held word.
  //
  // Tower 0's header shows where port 0's hold lies: offered before the hold
  // ends, it is taken in the third cycle, when egr_ready returns. A try whose
  // header misses the second cycle is repeated with the release and the
  // broadcast placed by what it showed.
  localparam int  HELD_ROW_CLUSTERS = 4;
  localparam int  HELD_ROW_TRIES    = 3;
  localparam int  MON_EGRESS_CYCLES = 3;
  localparam real TX_PERIOD_NS      = 3.2;
  localparam real EDGE_CLEAR_NS     = 0.02;

  // Last rising edge of each transmit clock. Tasks poll it rather than wait
  // on an indexed clock, for the reason given at the reset processes.
  real tx_rise_ns [NUM_PORTS];

  for (genvar port = 0; port < NUM_PORTS; port++) begin : g_tx_rise
    always @(posedge tx_clk[port])
      tx_rise_ns[port] = $realtime;
  end

  task automatic wait_tx_rise(input int port, output real edge_time);
    real after;
    after = $realtime;
    while (tx_rise_ns[port] <= after)
      #0.1;
    edge_time = tx_rise_ns[port];
  endtask

  // An announced event that no port sends
  function automatic event_entry unsent_event(input int id);
    event_entry entry;
    entry = plan.create_event(id);
    for (int p = 0; p < NUM_PORTS; p++) begin
      entry.items[p].delete();
      entry.sources[p].clusters.delete();
      entry.sources[p].sent = 0;
    end
    return entry;
  endfunction

  task automatic set_source_enable(input logic [7:0] enable);
    reg_write(REG_SOURCE_ENABLE, 32'(enable));
    model.source_enable = enable;
  endtask

  // One try. The third cycle of port 0's hold is expected ready_delay core
  // cycles after its reset synchronizer output rises, and the header is
  // aimed at the cycle before.
  task automatic held_row_try(input int id, input longint latency, inout int ready_delay, output bit hit);
    real         tx_edge[NUM_PORTS];
    longint      seen_edge[NUM_PORTS];
    real         fall_time;
    real         rise_time;
    real         edge_time;
    longint      edge_index;
    real         announce_time;
    longint      announce_at;
    longint      offered;
    longint      taken;
    bit          found;
    int          tries;
    logic [31:0] header;

    // Every FIFO filled and every tower stalled inside one event
    set_source_enable(8'hFF);
    hold_transmit(1);
    release_event(uniform_event(id, HELD_ROW_CLUSTERS));
    wait_ports_idle();
    wait_core(300);
    set_source_enable(8'h00);

    // Resets asserted as the clocks resume. A held clock resumes on either
    // edge of its grid, so its rising edges are taken afresh.
    for (int p = 0; p < NUM_PORTS; p++)
      tx_rst_n[p] = 1'b0;
    hold_transmit(0);
    fall_time = $realtime;
    for (int p = 0; p < NUM_PORTS; p++)
      wait_tx_rise(p, tx_edge[p]);
    @(posedge core_clk);
    #0.01;
    edge_index = core_cycle - 1;
    edge_time  = $realtime - 0.01;

    // Release 0.8 ns after an edge of port 0's clock. The synchronizer output
    // of each port rises on the second transmit edge after that, and must lie
    // clear of the core edges for the hold to start in a known cycle.
    rise_time = tx_edge[0] + 0.8;
    found = 0;
    tries = 0;
    while (!found && tries < 32) begin
      rise_time += TX_PERIOD_NS;
      tries++;
      found = rise_time - fall_time >= TX_RESET_NS && rise_time > $realtime + 0.1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        real    synced;
        longint passed;
        real    gap;
        synced = tx_edge[p] + TX_PERIOD_NS * ($floor((rise_time - tx_edge[p]) / TX_PERIOD_NS) + 2.0);
        passed = longint'($floor((synced - edge_time) / core_period_ns));
        gap = synced - edge_time - real'(passed) * core_period_ns;
        if (gap < EDGE_CLEAR_NS || core_period_ns - gap < EDGE_CLEAR_NS)
          found = 0;
        seen_edge[p] = edge_index + passed + 1;
      end
      announce_at = seen_edge[0] + ready_delay - 1 - latency + MON_EGRESS_CYCLES;
      announce_time = edge_time + real'(announce_at - edge_index) * core_period_ns - core_period_ns / 2.0;
      if (announce_time < $realtime + 0.1)
        found = 0;
    end
    if (!found) begin
      fail("bench: no release time clear of the core edges");
      return;
    end

    void'(unsent_event(id + 1));
    fork
      begin
        #(rise_time - $realtime);
        for (int p = 0; p < NUM_PORTS; p++)
          tx_rst_n[p] = 1'b1;
      end
      begin
        #(announce_time - $realtime);
        plan.announce(id + 1);
      end
    join
    wait_drain(id + 1, 2000);
    wait_core(8);
    if (announce_cycle[(id + 1) & 'hFFF] != announce_at)
      fail($sformatf("bench: event %0d broadcast in cycle %0d, planned for %0d", (id + 1) & 'hFFF,
                     announce_cycle[(id + 1) & 'hFFF], announce_at));

    // Hold of port 0 as tower 0's header shows it
    offered = announce_at + latency - MON_EGRESS_CYCLES;
    taken = mon_header_cycle(id + 1) - MON_EGRESS_CYCLES;
    if (taken < offered)
      fail($sformatf("bench: tower 0 took the header of event %0d %0d cycles before it was offered",
                     (id + 1) & 'hFFF, offered - taken));
    if (taken > offered && taken - seen_edge[0] < 3)
      fail($sformatf("port 0: egr_ready returned in cycle %0d after the transmit reset was seen, inside the hold",
                     taken - seen_edge[0]));
    hit = taken == offered + 1;
    note($sformatf("held rows: tower 0's header offered %0d cycles after its broadcast and taken %0d cycles later",
                   latency - MON_EGRESS_CYCLES, taken - offered));

    // The first row after each reset holds the held word, and the header
    // too if it was offered before the hold ended. Where the header was not
    // held back, the hold of a port whose reset was seen later is unknown.
    header = tower_header_word(8'h00, 12'(id + 1));
    for (int p = 0; p < NUM_PORTS; p++) begin
      logic [31:0] row[4];
      longint      ready;
      bit          joined;
      string       expected;
      ready = taken + seen_edge[p] - seen_edge[0];
      if (taken == offered && seen_edge[p] > seen_edge[0])
        continue;
      joined = offered < ready;
      expected = joined ? "must join it" : "must follow in a row of its own";
      row = receivers[p].first_row;
      if (receivers[p].rows_after_reset == 0)
        fail($sformatf("port %0d sent no data row after its transmit reset", p));
      else if (row[0][31:30] != KIND_CLUSTER)
        fail($sformatf("bench: port %0d held no word of event %0d through its transmit reset (first row %h %h %h %h)",
                       p, id & 'hFFF, row[0], row[1], row[2], row[3]));
      else if ((row[1] == header) != joined)
        fail($sformatf("port %0d: first row after the transmit reset is %h %h %h %h, and the header %h offered in cycle %0d of the hold %s",
                       p, row[0], row[1], row[2], row[3], header, offered - ready + 3, expected));
    end

    // Aim of the next try
    if (taken > offered)
      ready_delay = int'(taken - seen_edge[0]);
    else
      ready_delay--;
  endtask

  task automatic held_row_resets(inout int id);
    longint latency;
    int     ready_delay;
    bit     hit;

    set_source_enable(8'h00);
    mon_select(9);
    mon_logging = 1;

    // Broadcast to tower 0's header on a free egress
    void'(unsent_event(id));
    plan.announce(id);
    wait_drain(id, 2000);
    wait_core(8);
    latency = mon_header_cycle(id) - announce_cycle[id & 'hFFF];
    id++;

    // Two cycles of synchronizer and two of hold, as a first aim
    ready_delay = 3;
    hit = 0;
    for (int k = 0; k < HELD_ROW_TRIES && !hit; k++) begin
      held_row_try(id, latency, ready_delay, hit);
      id += 2;
    end
    if (!hit)
      fail($sformatf("bench: no tower header reached the second cycle of the hold in %0d tries", HELD_ROW_TRIES));

    mon_logging = 0;
    set_source_enable(8'hFF);
  endtask

  // ==========================================================================
  // Run selection
  // ==========================================================================
  string tests[$];

  // +test=a,b runs b after a, on the links that a leaves up
  function automatic void split_tests(input string names, output string list[$]);
    int start;
    list.delete();
    start = 0;
    for (int i = 0; i <= names.len(); i++)
      if (i == names.len() || names[i] == ",") begin
        list.push_back(names.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(input string name, input bit chained);
    if (chained && name != "tx_reset_towers") begin
      fail($sformatf("test %s cannot follow another", name));
      return;
    end
    case (name)
      "workload":        test_workload();
      "idle":            test_idle();
      "skew":            test_skew();
      "tower":           test_tower();
      "review":          test_review();
      "errors":          test_errors();
      "registers":       test_registers();
      "reset_link":      test_reset_link();
      "reset_core":      test_reset_core();
      "counters":        test_counters();
      "decisions":       test_decisions();
      "deskew_hold":     test_deskew_hold();
      "reset_rows":      test_reset_rows();
      "tx_reset_towers": test_tx_reset_towers(chained);
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8317;
    if (!$value$plusargs("skew=%d", skew_blocks))
      skew_blocks = test_name == "skew" ? EB_DEPTH - 8 : 0;
    if (!$value$plusargs("late_lane=%d", late_lane))
      late_lane = 0;
    if (!$value$plusargs("ppm=%d", ppm))
      ppm = 0;
    if ($value$plusargs("error_limit=%d", error_limit))
      note($sformatf("the first %0d errors are printed", error_limit));
    split_tests(test_name, tests);
    watchdog_ns = 0.0;
    foreach (tests[i])
      watchdog_ns += tests[i] == "registers" || tests[i] == "counters" || tests[i] == "decisions" ? 90000.0 : 40000.0;

    model = new();
    plan  = new(model);
    board = new(model, plan);
    for (int p = 0; p < NUM_PORTS; p++) begin
      sources[p]   = new(p, plan);
      receivers[p] = new(p, board);
      sources[p].marker_countdown = 80 + $urandom_range(3);
    end
    load_table_file();

    // Receive clocks: every lane of a port at the same frequency
    begin
      real lane_phase[2];
      real transmit_phase;
      lane_phase[0] = real'($urandom_range(6000)) / 1000.0;
      lane_phase[1] = real'($urandom_range(6000)) / 1000.0;
      transmit_phase = real'($urandom_range(3000)) / 1000.0;
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        int lane_ppm;
        lane_ppm = (lane / 2) < 4 ? ppm : -ppm;
        rx_period_fs[lane] = longint'(6.4e6 / (1.0 + real'(lane_ppm) * 1.0e-6));
        rx_phase_ns[lane]  = $test$plusargs("free_phases") ? real'($urandom_range(6000)) / 1000.0 : lane_phase[lane % 2];
      end
      for (int p = 0; p < NUM_PORTS; p++)
        tx_phase_ns[p] = $test$plusargs("free_phases") ? real'($urandom_range(3000)) / 1000.0 : transmit_phase;
    end
    reg_phase_ns  = real'($urandom_range(12000)) / 1000.0;

    // Lane skew: the late lane of every port starts this many blocks behind
    if (skew_blocks > 0)
      for (int p = 0; p < NUM_PORTS; p++)
        sources[p].skew_lane(late_lane, skew_blocks);

    note($sformatf("test %s, core period %0.4f ns, skew %0d blocks on lane %0d, clock offset %0d ppm",
                   test_name, core_period_ns, skew_blocks, late_lane, ppm));
    #0.01;
    configured = 1;

    foreach (tests[i])
      run_test(tests[i], i > 0);

    finish_run();
  end

  initial begin
    wait (configured);
    #(watchdog_ns);
    fail($sformatf("watchdog expired at %0.1f ns", $realtime));
    finish_run();
  end

  task automatic finish_run();
    report_towers();
    $display("FIGURE cycles %0d", core_cycle);
    note($sformatf("%0d register accesses, %0d broadcasts", reg_accesses, broadcasts));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

endmodule
