// ============================================================================
// cdf_port_regs.sv  Partition registers, counters and status on cfg_
// ============================================================================
module cdf_port_regs (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  // No register is wider than 16 bits, so cfg_wdata[31:16] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic [1:0]  rx_block_lock,
  input  logic [1:0]  rx_marker_lock,
  input  logic [1:0]  rx_header_toggle,
  input  logic [1:0]  rx_marker_toggle,
  input  logic [1:0]  rx_overflow_toggle,
  input  logic [1:0]  rx_reset_seen,
  input  logic        tx_reset_seen,
  input  logic        aligned,
  input  logic        deskew_error,
  input  logic        framing_error,

  output logic [1:0]  block_lock,
  output logic [15:0] am_interval
);

  localparam logic [5:0]  ADDR_LANE_STATUS = 6'd0;
  localparam logic [5:0]  ADDR_AM_INTERVAL = 6'd1;
  localparam logic [5:0]  ADDR_COUNTERS    = 6'd2;
  localparam int          COUNTERS         = 8;
  localparam logic [15:0] AM_DEFAULT       = 16'd256;
  localparam logic [15:0] AM_MINIMUM       = 16'd16;

  // --------------------------------------------------------------------------
  // Lane status
  // --------------------------------------------------------------------------
  logic [1:0] block_lock_synced;
  logic [1:0] marker_lock_synced;
  logic [7:0] lane_status;

  cdf_sync #(
    .WIDTH (2)
  ) u_lane0_status_sync (
    .clk (clk),
    .d   ({rx_marker_lock[0], rx_block_lock[0]}),
    .q   ({marker_lock_synced[0], block_lock_synced[0]})
  );

  cdf_sync #(
    .WIDTH (2)
  ) u_lane1_status_sync (
    .clk (clk),
    .d   ({rx_marker_lock[1], rx_block_lock[1]}),
    .q   ({marker_lock_synced[1], block_lock_synced[1]})
  );

  assign lane_status = {tx_reset_seen,
                        rx_reset_seen,
                        aligned,
                        marker_lock_synced[1],
                        block_lock_synced[1],
                        marker_lock_synced[0],
                        block_lock_synced[0]};

  assign block_lock = block_lock_synced;

  // --------------------------------------------------------------------------
  // Receive events
  // --------------------------------------------------------------------------
  // Counter order: header errors, marker errors, overflows, lane 0 first.
  // A lane's reset clears its toggles while the lane is seen in reset, so
  // edges are not counted then.
  logic [5:0]          toggle_synced;
  logic [5:0]          toggle_seen_q;
  logic [5:0]          toggle_mask;
  logic [COUNTERS-1:0] increment;

  cdf_sync #(
    .WIDTH (3)
  ) u_lane0_event_sync (
    .clk (clk),
    .d   ({rx_overflow_toggle[0], rx_marker_toggle[0], rx_header_toggle[0]}),
    .q   ({toggle_synced[4], toggle_synced[2], toggle_synced[0]})
  );

  cdf_sync #(
    .WIDTH (3)
  ) u_lane1_event_sync (
    .clk (clk),
    .d   ({rx_overflow_toggle[1], rx_marker_toggle[1], rx_header_toggle[1]}),
    .q   ({toggle_synced[5], toggle_synced[3], toggle_synced[1]})
  );

  always_ff @(posedge clk) begin
    toggle_seen_q <= toggle_synced;
  end

  assign toggle_mask = {3{~rx_reset_seen}};
  assign increment   = {framing_error, deskew_error, (toggle_synced ^ toggle_seen_q) & toggle_mask};

  // --------------------------------------------------------------------------
  // Access
  // --------------------------------------------------------------------------
  // The cfg_ inputs are registered at the partition edge and decoded in the
  // next cycle, in which a write takes effect and a read selects its word.
  // cfg_ack follows two cycles after cfg_req. A request during reset is
  // still acknowledged, with read data 0 and no write, so that a requester
  // released a cycle earlier never waits for cfg_ack.
  logic        request_q;
  logic        accepted_q;
  logic        ack_q;
  logic        capture_clk;
  logic        we_q;
  logic [5:0]  addr_q;
  logic [15:0] wdata_q;
  logic        write;

  always_ff @(posedge clk) begin
    request_q  <= cfg_req;
    accepted_q <= cfg_req && !rst;
    ack_q      <= request_q;
  end

  cdf_clock_gate u_capture_gate (
    .clk_in  (clk),
    .enable  (cfg_req),
    .scan_en (scan_en),
    .clk_out (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    we_q    <= cfg_we;
    addr_q  <= cfg_addr;
    wdata_q <= cfg_wdata[15:0];
  end

  assign write = accepted_q && we_q && !rst;

  // --------------------------------------------------------------------------
  // AM_INTERVAL
  // --------------------------------------------------------------------------
  logic        am_enable;
  logic        am_clk;
  logic [15:0] am_interval_q;

  assign am_enable = (write && addr_q == ADDR_AM_INTERVAL) || rst;

  cdf_clock_gate u_am_gate (
    .clk_in  (clk),
    .enable  (am_enable),
    .scan_en (scan_en),
    .clk_out (am_clk)
  );

  always_ff @(posedge am_clk) begin
    am_interval_q <= rst ? AM_DEFAULT : wdata_q;
  end

  // Read by the receive and transmit domains as a static value
  assign am_interval = am_interval_q[15:4] == 12'd0 ? AM_MINIMUM : am_interval_q;

  // --------------------------------------------------------------------------
  // Error counters
  // --------------------------------------------------------------------------
  logic [COUNTERS-1:0][15:0] count;

  for (genvar e = 0; e < COUNTERS; e++) begin : g_counter
    logic        clear;
    logic        count_enable;
    logic        count_clk;
    logic [15:0] count_q;

    assign clear        = write && addr_q == ADDR_COUNTERS + 6'(e);
    assign count_enable = increment[e] || clear || rst;

    cdf_clock_gate u_gate (
      .clk_in  (clk),
      .enable  (count_enable),
      .scan_en (scan_en),
      .clk_out (count_clk)
    );

    // The clock runs only on an increment, a clear or the reset
    always_ff @(posedge count_clk) begin
      if (rst) begin
        count_q <= '0;
      end else if (clear) begin
        count_q <= {15'd0, increment[e]};
      end else if (count_q != 16'hFFFF) begin
        count_q <= count_q + 16'd1;
      end
    end

    assign count[e] = count_q;
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // The read register loads the word in the cycle after the capture and 0
  // in the acknowledge cycle, so cfg_rdata is 0 outside cfg_ack.
  logic        read;
  logic        read_enable;
  logic        read_clk;
  logic [15:0] read_word;
  logic [15:0] read_data_q;

  assign read        = accepted_q && !we_q && !rst;
  assign read_enable = request_q || ack_q || rst;

  cdf_clock_gate u_read_gate (
    .clk_in  (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .clk_out (read_clk)
  );

  // The addresses are exclusive, so the selected words are simply ORed
  always_comb begin
    read_word = {16{read && addr_q == ADDR_LANE_STATUS}} & {8'd0, lane_status};
    read_word = read_word | ({16{read && addr_q == ADDR_AM_INTERVAL}} & am_interval_q);
    for (int e = 0; e < COUNTERS; e++) begin
      read_word = read_word | ({16{read && addr_q == ADDR_COUNTERS + 6'(e)}} & count[e]);
    end
  end

  always_ff @(posedge read_clk) begin
    read_data_q <= read_word;
  end

  assign cfg_ack   = ack_q;
  assign cfg_rdata = {16'd0, read_data_q};

endmodule
