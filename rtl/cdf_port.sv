// ============================================================================
// cdf_port.sv  Port partition: two receive lanes and transmit
// ============================================================================
module cdf_port #(
  parameter int EB_DEPTH = 24
) (
  input  logic        rx0_clk,
  input  logic        rx0_rst_n,
  input  logic [65:0] rx0_data,
  input  logic        rx1_clk,
  input  logic        rx1_rst_n,
  input  logic [65:0] rx1_data,

  input  logic        tx_clk,
  input  logic        tx_rst_n,
  output logic [65:0] tx0_data,
  output logic [65:0] tx1_data,

  input  logic        core_clk,
  input  logic        core_rst_n,

  output logic        ing_valid,
  output logic [1:0]  ing_kind,
  output logic [31:0] ing_data,

  input  logic        egr_valid,
  // The word's kind is taken from egr_data[31:30], which carries the same bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  egr_kind,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] egr_data,
  output logic        egr_ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------
  logic core_rst_n_synced;
  logic core_rst;

  cdf_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_synced)
  );

  assign core_rst = !core_rst_n_synced;

  // --------------------------------------------------------------------------
  // Receive lanes and elastic buffers
  // --------------------------------------------------------------------------
  logic [1:0]        rx_clk;
  logic [1:0]        rx_rst_n;
  logic [1:0][65:0]  rx_data;
  logic [15:0]       am_interval;
  logic              receive_clk;
  logic [1:0]        block_lock;
  logic [1:0]        marker_lock;
  logic [1:0]        header_toggle;
  logic [1:0]        marker_toggle;
  logic [1:0]        overflow_toggle;
  logic [1:0]        rx_reset_seen;
  logic [1:0]        read_active;
  logic [1:0]        head_valid;
  logic [1:0][72:0]  head_data;
  logic [1:0]        nearly_full;
  logic [1:0]        head_pop;

  assign rx_clk   = {rx1_clk, rx0_clk};
  assign rx_rst_n = {rx1_rst_n, rx0_rst_n};
  assign rx_data  = {rx1_data, rx0_data};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        rst_n_synced;
    logic        reset_late;
    logic        write_valid;
    logic [72:0] write_data;
    logic        overflow;

    cdf_reset_sync u_reset (
      .clk       (rx_clk[lane]),
      .rst_n_in  (rx_rst_n[lane]),
      .scan_mode (scan_mode),
      .rst_n_out (rst_n_synced)
    );

    cdf_rx_lane #(
      .LANE (8'(lane))
    ) u_lane (
      .clk                 (rx_clk[lane]),
      .rst                 (!rst_n_synced),
      .rx_data             (rx_data[lane]),
      .am_interval         (am_interval),
      .write_valid         (write_valid),
      .write_data          (write_data),
      .overflow            (overflow),
      .block_lock          (block_lock[lane]),
      .marker_lock         (marker_lock[lane]),
      .reset_late          (reset_late),
      .header_error_toggle (header_toggle[lane]),
      .marker_error_toggle (marker_toggle[lane]),
      .overflow_toggle     (overflow_toggle[lane])
    );

    cdf_elastic_buffer #(
      .EB_DEPTH (EB_DEPTH)
    ) u_buffer (
      .scan_en          (scan_en),
      .write_clk        (rx_clk[lane]),
      .write_rst_n      (rst_n_synced),
      .write_reset_late (reset_late),
      .write_valid      (write_valid),
      .write_data       (write_data),
      .overflow         (overflow),
      .read_clk         (core_clk),
      .read_gated_clk   (receive_clk),
      .read_rst_n       (core_rst_n_synced),
      .write_reset_seen (rx_reset_seen[lane]),
      .read_active      (read_active[lane]),
      .head_valid       (head_valid[lane]),
      .head_data        (head_data[lane]),
      .nearly_full      (nearly_full[lane]),
      .head_pop         (head_pop[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Receive read branch
  // --------------------------------------------------------------------------
  // Deskew, unpack and the read side of both buffers share one gate, open
  // while a buffer holds an unread entry or this branch has work.
  logic       receive_enable;
  logic [1:0] drop;
  logic       take_row;
  logic       alignment_lost;
  logic       aligned;
  logic       deskew_error;
  logic       deskew_active;
  logic       row_busy;
  logic       row_done;
  logic       framing_error;
  logic       unpack_active;
  logic [1:0] block_lock_synced;

  assign receive_enable = core_rst || read_active != 2'b00 || deskew_active || unpack_active;

  cdf_clock_gate u_receive_gate (
    .clk_in  (core_clk),
    .enable  (receive_enable),
    .scan_en (scan_en),
    .clk_out (receive_clk)
  );

  cdf_deskew #(
    .EB_DEPTH (EB_DEPTH)
  ) u_deskew (
    .clk            (receive_clk),
    .rst            (core_rst),
    .head_valid     (head_valid),
    .head_marker    ({head_data[1][72], head_data[0][72]}),
    .head_slot0     (head_data[0][71:64]),
    .head_slot1     (head_data[1][71:64]),
    .head_sequence0 (head_data[0][23:16]),
    .head_sequence1 (head_data[1][23:16]),
    .lane_down      (~block_lock_synced | rx_reset_seen),
    .nearly_full    (nearly_full),
    .row_busy       (row_busy),
    .drop           (drop),
    .take_row       (take_row),
    .alignment_lost (alignment_lost),
    .aligned        (aligned),
    .deskew_error   (deskew_error),
    .active         (deskew_active)
  );

  cdf_rx_unpack u_unpack (
    .clk            (receive_clk),
    .rst            (core_rst),
    .take_row       (take_row),
    .row_data       ({head_data[1][63:0], head_data[0][63:0]}),
    .alignment_lost (alignment_lost),
    .row_busy       (row_busy),
    .row_done       (row_done),
    .ing_valid      (ing_valid),
    .ing_data       (ing_data),
    .framing_error  (framing_error),
    .active         (unpack_active)
  );

  assign head_pop = drop | {2{row_done}};
  assign ing_kind = ing_data[31:30];

  // --------------------------------------------------------------------------
  // Transmit
  // --------------------------------------------------------------------------
  logic         tx_rst_n_synced;
  logic         tx_rst;
  logic         gather_clk;
  logic         gather_enable;
  logic         gather_active;
  logic         row_room;
  logic         row_write;
  logic [127:0] row_data;
  logic         tx_reset_seen;
  logic         fifo_write_active;
  logic         read_valid;
  logic [127:0] read_data;
  logic         read_pop;
  logic         control;
  logic [63:0]  payload0;
  logic [63:0]  payload1;

  cdf_reset_sync u_tx_reset (
    .clk       (tx_clk),
    .rst_n_in  (tx_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (tx_rst_n_synced)
  );

  assign tx_rst = !tx_rst_n_synced;

  assign gather_enable = core_rst || egr_valid || gather_active || fifo_write_active;

  cdf_clock_gate u_gather_gate (
    .clk_in  (core_clk),
    .enable  (gather_enable),
    .scan_en (scan_en),
    .clk_out (gather_clk)
  );

  cdf_tx_gather u_gather (
    .clk       (gather_clk),
    .rst       (core_rst),
    .scan_en   (scan_en),
    .egr_valid (egr_valid),
    .egr_data  (egr_data),
    .egr_ready (egr_ready),
    .row_room  (row_room),
    .row_write (row_write),
    .row_data  (row_data),
    .active    (gather_active)
  );

  cdf_tx_fifo u_tx_fifo (
    .scan_en        (scan_en),
    .core_clk       (core_clk),
    .core_gated_clk (gather_clk),
    .core_rst_n     (core_rst_n_synced),
    .row_write      (row_write),
    .row_data       (row_data),
    .row_room       (row_room),
    .egr_ready      (egr_ready),
    .tx_reset_seen  (tx_reset_seen),
    .write_active   (fifo_write_active),
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n_synced),
    .read_valid     (read_valid),
    .read_data      (read_data),
    .read_pop       (read_pop)
  );

  cdf_tx_pack u_tx_pack (
    .clk         (tx_clk),
    .rst         (tx_rst),
    .am_interval (am_interval),
    .read_valid  (read_valid),
    .read_data   (read_data),
    .read_pop    (read_pop),
    .control     (control),
    .payload0    (payload0),
    .payload1    (payload1)
  );

  cdf_tx_lane u_tx_lane0 (
    .clk     (tx_clk),
    .rst     (tx_rst),
    .control (control),
    .payload (payload0),
    .tx_data (tx0_data)
  );

  cdf_tx_lane u_tx_lane1 (
    .clk     (tx_clk),
    .rst     (tx_rst),
    .control (control),
    .payload (payload1),
    .tx_data (tx1_data)
  );

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  cdf_port_regs u_regs (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .rx_block_lock      (block_lock),
    .rx_marker_lock     (marker_lock),
    .rx_header_toggle   (header_toggle),
    .rx_marker_toggle   (marker_toggle),
    .rx_overflow_toggle (overflow_toggle),
    .rx_reset_seen      (rx_reset_seen),
    .tx_reset_seen      (tx_reset_seen),
    .aligned            (aligned),
    .deskew_error       (deskew_error),
    .framing_error      (framing_error),
    .block_lock         (block_lock_synced),
    .am_interval        (am_interval)
  );

  assign scan_out = '0;

endmodule
