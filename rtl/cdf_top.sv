// ============================================================================
// cdf_top.sv  Switch core top level
// ============================================================================

module cdf_top (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        p0_rx0_clk,
  input  logic        p0_rx0_rst_n,
  input  logic [65:0] p0_rx0_data,
  input  logic        p0_rx1_clk,
  input  logic        p0_rx1_rst_n,
  input  logic [65:0] p0_rx1_data,
  input  logic        p0_tx_clk,
  input  logic        p0_tx_rst_n,
  output logic [65:0] p0_tx0_data,
  output logic [65:0] p0_tx1_data,

  input  logic        p1_rx0_clk,
  input  logic        p1_rx0_rst_n,
  input  logic [65:0] p1_rx0_data,
  input  logic        p1_rx1_clk,
  input  logic        p1_rx1_rst_n,
  input  logic [65:0] p1_rx1_data,
  input  logic        p1_tx_clk,
  input  logic        p1_tx_rst_n,
  output logic [65:0] p1_tx0_data,
  output logic [65:0] p1_tx1_data,

  input  logic        p2_rx0_clk,
  input  logic        p2_rx0_rst_n,
  input  logic [65:0] p2_rx0_data,
  input  logic        p2_rx1_clk,
  input  logic        p2_rx1_rst_n,
  input  logic [65:0] p2_rx1_data,
  input  logic        p2_tx_clk,
  input  logic        p2_tx_rst_n,
  output logic [65:0] p2_tx0_data,
  output logic [65:0] p2_tx1_data,

  input  logic        p3_rx0_clk,
  input  logic        p3_rx0_rst_n,
  input  logic [65:0] p3_rx0_data,
  input  logic        p3_rx1_clk,
  input  logic        p3_rx1_rst_n,
  input  logic [65:0] p3_rx1_data,
  input  logic        p3_tx_clk,
  input  logic        p3_tx_rst_n,
  output logic [65:0] p3_tx0_data,
  output logic [65:0] p3_tx1_data,

  input  logic        p4_rx0_clk,
  input  logic        p4_rx0_rst_n,
  input  logic [65:0] p4_rx0_data,
  input  logic        p4_rx1_clk,
  input  logic        p4_rx1_rst_n,
  input  logic [65:0] p4_rx1_data,
  input  logic        p4_tx_clk,
  input  logic        p4_tx_rst_n,
  output logic [65:0] p4_tx0_data,
  output logic [65:0] p4_tx1_data,

  input  logic        p5_rx0_clk,
  input  logic        p5_rx0_rst_n,
  input  logic [65:0] p5_rx0_data,
  input  logic        p5_rx1_clk,
  input  logic        p5_rx1_rst_n,
  input  logic [65:0] p5_rx1_data,
  input  logic        p5_tx_clk,
  input  logic        p5_tx_rst_n,
  output logic [65:0] p5_tx0_data,
  output logic [65:0] p5_tx1_data,

  input  logic        p6_rx0_clk,
  input  logic        p6_rx0_rst_n,
  input  logic [65:0] p6_rx0_data,
  input  logic        p6_rx1_clk,
  input  logic        p6_rx1_rst_n,
  input  logic [65:0] p6_rx1_data,
  input  logic        p6_tx_clk,
  input  logic        p6_tx_rst_n,
  output logic [65:0] p6_tx0_data,
  output logic [65:0] p6_tx1_data,

  input  logic        p7_rx0_clk,
  input  logic        p7_rx0_rst_n,
  input  logic [65:0] p7_rx0_data,
  input  logic        p7_rx1_clk,
  input  logic        p7_rx1_rst_n,
  input  logic [65:0] p7_rx1_data,
  input  logic        p7_tx_clk,
  input  logic        p7_tx_rst_n,
  output logic [65:0] p7_tx0_data,
  output logic [65:0] p7_tx1_data,

  input  logic [15:0] bcast_data,
  output logic [31:0] mon_data,

  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  // Chains 32 to 43 of scan_in are taken by scan insertion
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [43:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [43:0] scan_out
);

  // ==========================================================================
  // Scan clock muxes
  // ==========================================================================

  logic core_root_clk;
  logic reg_root_clk;

  cdf_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_root_clk)
  );

  cdf_clock_mux u_reg_clock_mux (
    .clk_func  (reg_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (reg_root_clk)
  );

  logic p0_rx0_root_clk;
  logic p0_rx1_root_clk;
  logic p0_tx_root_clk;

  cdf_clock_mux u_p0_rx0_clock_mux (
    .clk_func  (p0_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_rx0_root_clk)
  );

  cdf_clock_mux u_p0_rx1_clock_mux (
    .clk_func  (p0_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_rx1_root_clk)
  );

  cdf_clock_mux u_p0_tx_clock_mux (
    .clk_func  (p0_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p0_tx_root_clk)
  );

  logic p1_rx0_root_clk;
  logic p1_rx1_root_clk;
  logic p1_tx_root_clk;

  cdf_clock_mux u_p1_rx0_clock_mux (
    .clk_func  (p1_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_rx0_root_clk)
  );

  cdf_clock_mux u_p1_rx1_clock_mux (
    .clk_func  (p1_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_rx1_root_clk)
  );

  cdf_clock_mux u_p1_tx_clock_mux (
    .clk_func  (p1_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p1_tx_root_clk)
  );

  logic p2_rx0_root_clk;
  logic p2_rx1_root_clk;
  logic p2_tx_root_clk;

  cdf_clock_mux u_p2_rx0_clock_mux (
    .clk_func  (p2_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_rx0_root_clk)
  );

  cdf_clock_mux u_p2_rx1_clock_mux (
    .clk_func  (p2_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_rx1_root_clk)
  );

  cdf_clock_mux u_p2_tx_clock_mux (
    .clk_func  (p2_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p2_tx_root_clk)
  );

  logic p3_rx0_root_clk;
  logic p3_rx1_root_clk;
  logic p3_tx_root_clk;

  cdf_clock_mux u_p3_rx0_clock_mux (
    .clk_func  (p3_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_rx0_root_clk)
  );

  cdf_clock_mux u_p3_rx1_clock_mux (
    .clk_func  (p3_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_rx1_root_clk)
  );

  cdf_clock_mux u_p3_tx_clock_mux (
    .clk_func  (p3_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p3_tx_root_clk)
  );

  logic p4_rx0_root_clk;
  logic p4_rx1_root_clk;
  logic p4_tx_root_clk;

  cdf_clock_mux u_p4_rx0_clock_mux (
    .clk_func  (p4_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_rx0_root_clk)
  );

  cdf_clock_mux u_p4_rx1_clock_mux (
    .clk_func  (p4_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_rx1_root_clk)
  );

  cdf_clock_mux u_p4_tx_clock_mux (
    .clk_func  (p4_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p4_tx_root_clk)
  );

  logic p5_rx0_root_clk;
  logic p5_rx1_root_clk;
  logic p5_tx_root_clk;

  cdf_clock_mux u_p5_rx0_clock_mux (
    .clk_func  (p5_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_rx0_root_clk)
  );

  cdf_clock_mux u_p5_rx1_clock_mux (
    .clk_func  (p5_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_rx1_root_clk)
  );

  cdf_clock_mux u_p5_tx_clock_mux (
    .clk_func  (p5_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p5_tx_root_clk)
  );

  logic p6_rx0_root_clk;
  logic p6_rx1_root_clk;
  logic p6_tx_root_clk;

  cdf_clock_mux u_p6_rx0_clock_mux (
    .clk_func  (p6_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_rx0_root_clk)
  );

  cdf_clock_mux u_p6_rx1_clock_mux (
    .clk_func  (p6_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_rx1_root_clk)
  );

  cdf_clock_mux u_p6_tx_clock_mux (
    .clk_func  (p6_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p6_tx_root_clk)
  );

  logic p7_rx0_root_clk;
  logic p7_rx1_root_clk;
  logic p7_tx_root_clk;

  cdf_clock_mux u_p7_rx0_clock_mux (
    .clk_func  (p7_rx0_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_rx0_root_clk)
  );

  cdf_clock_mux u_p7_rx1_clock_mux (
    .clk_func  (p7_rx1_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_rx1_root_clk)
  );

  cdf_clock_mux u_p7_tx_clock_mux (
    .clk_func  (p7_tx_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (p7_tx_root_clk)
  );

  // ==========================================================================
  // Core and register resets
  // ==========================================================================

  logic core_rst_n_sync;
  logic reg_rst_n_sync;
  logic core_rst;
  logic reg_rst;

  cdf_reset_sync u_core_reset_sync (
    .clk       (core_root_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  cdf_reset_sync u_reg_reset_sync (
    .clk       (reg_root_clk),
    .rst_n_in  (reg_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reg_rst_n_sync)
  );

  assign core_rst = !core_rst_n_sync;
  assign reg_rst  = !reg_rst_n_sync;

  // ==========================================================================
  // Port partitions
  // ==========================================================================

  logic [7:0]       ing_valid;
  logic [7:0][1:0]  ing_kind;
  logic [7:0][31:0] ing_data;
  logic [7:0]       egr_valid;
  logic [7:0][1:0]  egr_kind;
  logic [7:0][31:0] egr_data;
  logic [7:0]       egr_ready;

  logic [7:0]       cfg_req;
  logic             cfg_we;
  logic [5:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       cfg_ack;
  logic [7:0][31:0] cfg_rdata;

  cdf_port u_port0 (
    .rx0_clk    (p0_rx0_root_clk),
    .rx0_rst_n  (p0_rx0_rst_n),
    .rx0_data   (p0_rx0_data),
    .rx1_clk    (p0_rx1_root_clk),
    .rx1_rst_n  (p0_rx1_rst_n),
    .rx1_data   (p0_rx1_data),
    .tx_clk     (p0_tx_root_clk),
    .tx_rst_n   (p0_tx_rst_n),
    .tx0_data   (p0_tx0_data),
    .tx1_data   (p0_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[0]),
    .ing_kind   (ing_kind[0]),
    .ing_data   (ing_data[0]),
    .egr_valid  (egr_valid[0]),
    .egr_kind   (egr_kind[0]),
    .egr_data   (egr_data[0]),
    .egr_ready  (egr_ready[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[0]),
    .cfg_rdata  (cfg_rdata[0]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  cdf_port u_port1 (
    .rx0_clk    (p1_rx0_root_clk),
    .rx0_rst_n  (p1_rx0_rst_n),
    .rx0_data   (p1_rx0_data),
    .rx1_clk    (p1_rx1_root_clk),
    .rx1_rst_n  (p1_rx1_rst_n),
    .rx1_data   (p1_rx1_data),
    .tx_clk     (p1_tx_root_clk),
    .tx_rst_n   (p1_tx_rst_n),
    .tx0_data   (p1_tx0_data),
    .tx1_data   (p1_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[1]),
    .ing_kind   (ing_kind[1]),
    .ing_data   (ing_data[1]),
    .egr_valid  (egr_valid[1]),
    .egr_kind   (egr_kind[1]),
    .egr_data   (egr_data[1]),
    .egr_ready  (egr_ready[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[1]),
    .cfg_rdata  (cfg_rdata[1]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  cdf_port u_port2 (
    .rx0_clk    (p2_rx0_root_clk),
    .rx0_rst_n  (p2_rx0_rst_n),
    .rx0_data   (p2_rx0_data),
    .rx1_clk    (p2_rx1_root_clk),
    .rx1_rst_n  (p2_rx1_rst_n),
    .rx1_data   (p2_rx1_data),
    .tx_clk     (p2_tx_root_clk),
    .tx_rst_n   (p2_tx_rst_n),
    .tx0_data   (p2_tx0_data),
    .tx1_data   (p2_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[2]),
    .ing_kind   (ing_kind[2]),
    .ing_data   (ing_data[2]),
    .egr_valid  (egr_valid[2]),
    .egr_kind   (egr_kind[2]),
    .egr_data   (egr_data[2]),
    .egr_ready  (egr_ready[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[2]),
    .cfg_rdata  (cfg_rdata[2]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  cdf_port u_port3 (
    .rx0_clk    (p3_rx0_root_clk),
    .rx0_rst_n  (p3_rx0_rst_n),
    .rx0_data   (p3_rx0_data),
    .rx1_clk    (p3_rx1_root_clk),
    .rx1_rst_n  (p3_rx1_rst_n),
    .rx1_data   (p3_rx1_data),
    .tx_clk     (p3_tx_root_clk),
    .tx_rst_n   (p3_tx_rst_n),
    .tx0_data   (p3_tx0_data),
    .tx1_data   (p3_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[3]),
    .ing_kind   (ing_kind[3]),
    .ing_data   (ing_data[3]),
    .egr_valid  (egr_valid[3]),
    .egr_kind   (egr_kind[3]),
    .egr_data   (egr_data[3]),
    .egr_ready  (egr_ready[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[3]),
    .cfg_rdata  (cfg_rdata[3]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  cdf_port u_port4 (
    .rx0_clk    (p4_rx0_root_clk),
    .rx0_rst_n  (p4_rx0_rst_n),
    .rx0_data   (p4_rx0_data),
    .rx1_clk    (p4_rx1_root_clk),
    .rx1_rst_n  (p4_rx1_rst_n),
    .rx1_data   (p4_rx1_data),
    .tx_clk     (p4_tx_root_clk),
    .tx_rst_n   (p4_tx_rst_n),
    .tx0_data   (p4_tx0_data),
    .tx1_data   (p4_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[4]),
    .ing_kind   (ing_kind[4]),
    .ing_data   (ing_data[4]),
    .egr_valid  (egr_valid[4]),
    .egr_kind   (egr_kind[4]),
    .egr_data   (egr_data[4]),
    .egr_ready  (egr_ready[4]),
    .cfg_req    (cfg_req[4]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[4]),
    .cfg_rdata  (cfg_rdata[4]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[19:16]),
    .scan_out   (scan_out[19:16])
  );

  cdf_port u_port5 (
    .rx0_clk    (p5_rx0_root_clk),
    .rx0_rst_n  (p5_rx0_rst_n),
    .rx0_data   (p5_rx0_data),
    .rx1_clk    (p5_rx1_root_clk),
    .rx1_rst_n  (p5_rx1_rst_n),
    .rx1_data   (p5_rx1_data),
    .tx_clk     (p5_tx_root_clk),
    .tx_rst_n   (p5_tx_rst_n),
    .tx0_data   (p5_tx0_data),
    .tx1_data   (p5_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[5]),
    .ing_kind   (ing_kind[5]),
    .ing_data   (ing_data[5]),
    .egr_valid  (egr_valid[5]),
    .egr_kind   (egr_kind[5]),
    .egr_data   (egr_data[5]),
    .egr_ready  (egr_ready[5]),
    .cfg_req    (cfg_req[5]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[5]),
    .cfg_rdata  (cfg_rdata[5]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:20]),
    .scan_out   (scan_out[23:20])
  );

  cdf_port u_port6 (
    .rx0_clk    (p6_rx0_root_clk),
    .rx0_rst_n  (p6_rx0_rst_n),
    .rx0_data   (p6_rx0_data),
    .rx1_clk    (p6_rx1_root_clk),
    .rx1_rst_n  (p6_rx1_rst_n),
    .rx1_data   (p6_rx1_data),
    .tx_clk     (p6_tx_root_clk),
    .tx_rst_n   (p6_tx_rst_n),
    .tx0_data   (p6_tx0_data),
    .tx1_data   (p6_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[6]),
    .ing_kind   (ing_kind[6]),
    .ing_data   (ing_data[6]),
    .egr_valid  (egr_valid[6]),
    .egr_kind   (egr_kind[6]),
    .egr_data   (egr_data[6]),
    .egr_ready  (egr_ready[6]),
    .cfg_req    (cfg_req[6]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[6]),
    .cfg_rdata  (cfg_rdata[6]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[27:24]),
    .scan_out   (scan_out[27:24])
  );

  cdf_port u_port7 (
    .rx0_clk    (p7_rx0_root_clk),
    .rx0_rst_n  (p7_rx0_rst_n),
    .rx0_data   (p7_rx0_data),
    .rx1_clk    (p7_rx1_root_clk),
    .rx1_rst_n  (p7_rx1_rst_n),
    .rx1_data   (p7_rx1_data),
    .tx_clk     (p7_tx_root_clk),
    .tx_rst_n   (p7_tx_rst_n),
    .tx0_data   (p7_tx0_data),
    .tx1_data   (p7_tx1_data),
    .core_clk   (core_root_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid[7]),
    .ing_kind   (ing_kind[7]),
    .ing_data   (ing_data[7]),
    .egr_valid  (egr_valid[7]),
    .egr_kind   (egr_kind[7]),
    .egr_data   (egr_data[7]),
    .egr_ready  (egr_ready[7]),
    .cfg_req    (cfg_req[7]),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack[7]),
    .cfg_rdata  (cfg_rdata[7]),
    .scan_mode  (scan_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:28]),
    .scan_out   (scan_out[31:28])
  );

  // ==========================================================================
  // Register bridge and broadcast
  // ==========================================================================

  logic             config_write;
  logic [7:0]       source_enable;
  logic [7:0]       tower_enable;
  logic [15:0]      timeout;
  logic [4:0]       mon_select;
  logic [31:0]      bcast_status;
  logic             bcast_valid;
  logic [11:0]      bcast_event;

  logic [7:0]       table_request;
  logic             table_write;
  logic [7:0]       table_address;
  logic [31:0]      table_write_data;
  logic [7:0]       table_ack;

  logic [7:0]       lookup_select;
  logic [7:0][3:0]  queue_select;
  logic [7:0][3:0]  tower_select;
  logic [7:0]       lookup_clear;
  logic [7:0]       queue_clear;
  logic [7:0]       tower_clear;
  logic [7:0][31:0] lookup_word;
  logic [7:0][15:0] queue_word;
  logic [7:0][31:0] tower_word;

  cdf_reg_bridge u_reg_bridge (
    .reg_clk                (reg_root_clk),
    .reg_rst                (reg_rst),
    .core_clk               (core_root_clk),
    .core_rst               (core_rst),
    .reg_req                (reg_req),
    .reg_we                 (reg_we),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_ack                (reg_ack),
    .reg_rdata              (reg_rdata),
    .bcast_data             (bcast_data),
    .bcast_valid            (bcast_valid),
    .bcast_event            (bcast_event),
    .config_write           (config_write),
    .source_enable          (source_enable),
    .tower_enable           (tower_enable),
    .timeout                (timeout),
    .mon_select             (mon_select),
    .bcast_status           (bcast_status),
    .cfg_req                (cfg_req),
    .cfg_we                 (cfg_we),
    .cfg_addr               (cfg_addr),
    .cfg_wdata              (cfg_wdata),
    .cfg_ack                (cfg_ack),
    .cfg_rdata              (cfg_rdata),
    .table_request          (table_request),
    .table_write            (table_write),
    .table_address          (table_address),
    .table_write_data       (table_write_data),
    .table_ack              (table_ack),
    .lookup_select          (lookup_select),
    .queue_select           (queue_select),
    .tower_select           (tower_select),
    .lookup_clear           (lookup_clear),
    .queue_clear            (queue_clear),
    .tower_clear            (tower_clear),
    .lookup_word            (lookup_word),
    .queue_word             (queue_word),
    .tower_word             (tower_word)
  );

  // ==========================================================================
  // Switch signals
  // ==========================================================================

  // Index order is [source][tower] for what a source queue drives and
  // [tower][source] for what an allocator drives.
  logic [7:0][7:0]  request;
  logic [7:0][7:0]  grant;
  logic [7:0][7:0]  crossbar_grant;
  logic [7:0][29:0] head_data;
  logic [7:0][7:0]  desc_room;

  logic [7:0]       trailer_valid;
  logic [7:0][11:0] trailer_event;
  logic [7:0][2:0]  trailer_flags;
  logic [7:0][7:0]  trailer_overflow;
  logic [7:0][7:0]  trailer_towers;

  logic [7:0][7:0]  request_by_tower;
  logic [7:0][7:0]  grant_by_source;
  logic [7:0][7:0]  granted_by_source;
  logic [7:0][7:0]  room_by_source;
  logic [7:0][7:0]  towers_by_tower;

  for (genvar s = 0; s < 8; s++) begin : g_transpose
    for (genvar t = 0; t < 8; t++) begin : g_pair
      assign request_by_tower[t][s] = request[s][t];
      assign grant_by_source[s][t]  = grant[t][s];
      assign granted_by_source[s][t] = crossbar_grant[t][s];
      assign room_by_source[s][t]   = desc_room[t][s];
      assign towers_by_tower[t][s]  = trailer_towers[s][t];
    end
  end

  // ==========================================================================
  // Lookup and source queue of each port
  // ==========================================================================

  for (genvar p = 0; p < 8; p++) begin : g_port
    logic        lookup_valid;
    logic [1:0]  lookup_kind;
    logic [29:0] lookup_data;
    logic [7:0]  lookup_mask;

    cdf_lookup u_lookup (
      .clk              (core_root_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .config_write     (config_write),
      .source_enable    (source_enable[p]),
      .ing_valid        (ing_valid[p]),
      .ing_kind         (ing_kind[p]),
      .ing_data         (ing_data[p][29:0]),
      .valid            (lookup_valid),
      .kind             (lookup_kind),
      .data             (lookup_data),
      .mask             (lookup_mask),
      .table_request    (table_request[p]),
      .table_write      (table_write),
      .table_address    (table_address),
      .table_write_data (table_write_data),
      .table_ack        (table_ack[p]),
      .read_select      (lookup_select[p]),
      .counter_clear    (lookup_clear[p]),
      .read_word        (lookup_word[p])
    );

    cdf_source_queue u_source_queue (
      .clk              (core_root_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .config_write     (config_write),
      .tower_enable     (tower_enable),
      .in_valid         (lookup_valid),
      .in_kind          (lookup_kind),
      .in_data          (lookup_data),
      .in_mask          (lookup_mask),
      .request          (request[p]),
      .grant            (grant_by_source[p]),
      .grant_q          (granted_by_source[p]),
      .head_data        (head_data[p]),
      .trailer_valid    (trailer_valid[p]),
      .trailer_event    (trailer_event[p]),
      .trailer_flags    (trailer_flags[p]),
      .trailer_overflow (trailer_overflow[p]),
      .trailer_towers   (trailer_towers[p]),
      .desc_room        (room_by_source[p]),
      .read_select      (queue_select[p]),
      .counter_clear    (queue_clear[p]),
      .read_word        (queue_word[p])
    );
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  logic [7:0]       write_valid;
  logic [7:0][2:0]  write_source;
  logic [7:0][29:0] write_data;
  logic [7:0][7:0]  trailer_bus_valid;
  logic [7:0][7:0]  trailer_bus_overflow;
  logic [7:0][11:0] trailer_bus_event;
  logic [7:0][2:0]  trailer_bus_flags;

  cdf_crossbar u_crossbar (
    .clk                  (core_root_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .head_data            (head_data),
    .trailer_valid        (trailer_valid),
    .trailer_event        (trailer_event),
    .trailer_flags        (trailer_flags),
    .trailer_overflow     (trailer_overflow),
    .trailer_towers       (trailer_towers),
    .grant                (crossbar_grant),
    .write_valid          (write_valid),
    .write_source         (write_source),
    .write_data           (write_data),
    .trailer_bus_valid    (trailer_bus_valid),
    .trailer_bus_overflow (trailer_bus_overflow),
    .trailer_bus_event    (trailer_bus_event),
    .trailer_bus_flags    (trailer_bus_flags)
  );

  // ==========================================================================
  // Allocator, merge buffer and sequencer of each tower
  // ==========================================================================

  logic [7:0] port_tx_rst_n;

  assign port_tx_rst_n = {p7_tx_rst_n, p6_tx_rst_n, p5_tx_rst_n, p4_tx_rst_n,
                          p3_tx_rst_n, p2_tx_rst_n, p1_tx_rst_n, p0_tx_rst_n};

  for (genvar t = 0; t < 8; t++) begin : g_tower
    logic [7:0]       desc_valid;
    logic [7:0][11:0] desc_event;
    logic [7:0][5:0]  desc_count;
    logic [7:0]       desc_error;
    logic [7:0]       desc_pop;
    logic             read_enable;
    logic [6:0]       read_address;
    logic [63:0]      read_data;
    logic             region_return_valid;
    logic [2:0]       region_return_source;
    logic [5:0]       region_return_count;
    logic [7:0]       desc_return;
    logic             transmit_rst_n_synced;

    // Port t's transmit reset, seen on the core clock, makes the sequencer
    // discard its egress words instead of stalling
    cdf_sync u_transmit_reset_sync (
      .clk (core_root_clk),
      .d   (port_tx_rst_n[t]),
      .q   (transmit_rst_n_synced)
    );

    cdf_allocator u_allocator (
      .clk                  (core_root_clk),
      .rst                  (core_rst),
      .scan_en              (scan_en),
      .request              (request_by_tower[t]),
      .grant                (grant[t]),
      .crossbar_grant       (crossbar_grant[t]),
      .trailer_valid        (trailer_valid),
      .trailer_to_tower     (towers_by_tower[t]),
      .desc_room            (desc_room[t]),
      .region_return_valid  (region_return_valid),
      .region_return_source (region_return_source),
      .region_return_count  (region_return_count),
      .desc_return          (desc_return)
    );

    cdf_merge_buffer u_merge_buffer (
      .clk              (core_root_clk),
      .rst              (core_rst),
      .scan_en          (scan_en),
      .write_valid      (write_valid[t]),
      .write_source     (write_source[t]),
      .write_data       (write_data[t]),
      .trailer_valid    (trailer_bus_valid[t]),
      .trailer_event    (trailer_bus_event),
      .trailer_flags    (trailer_bus_flags),
      .trailer_overflow (trailer_bus_overflow[t]),
      .desc_valid       (desc_valid),
      .desc_event       (desc_event),
      .desc_count       (desc_count),
      .desc_error       (desc_error),
      .desc_pop         (desc_pop),
      .read_enable      (read_enable),
      .read_address     (read_address),
      .read_data        (read_data)
    );

    cdf_sequencer u_sequencer (
      .clk                  (core_root_clk),
      .rst                  (core_rst),
      .scan_en              (scan_en),
      .bcast_valid          (bcast_valid),
      .bcast_event          (bcast_event),
      .config_write         (config_write),
      .source_enable        (source_enable),
      .timeout              (timeout),
      .desc_valid           (desc_valid),
      .desc_event           (desc_event),
      .desc_count           (desc_count),
      .desc_error           (desc_error),
      .desc_pop             (desc_pop),
      .read_enable          (read_enable),
      .read_address         (read_address),
      .read_data            (read_data),
      .egr_valid            (egr_valid[t]),
      .egr_kind             (egr_kind[t]),
      .egr_data             (egr_data[t]),
      .egr_ready            (egr_ready[t]),
      .transmit_reset       (!transmit_rst_n_synced),
      .region_return_valid  (region_return_valid),
      .region_return_source (region_return_source),
      .region_return_count  (region_return_count),
      .desc_return          (desc_return),
      .read_select          (tower_select[t]),
      .counter_clear        (tower_clear[t]),
      .read_word            (tower_word[t])
    );
  end

  // ==========================================================================
  // Monitoring bus
  // ==========================================================================

  cdf_monitor u_monitor (
    .clk          (core_root_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .select       (mon_select),
    .ing_valid    (ing_valid),
    .ing_data     (ing_data),
    .egr_valid    (egr_valid),
    .egr_ready    (egr_ready),
    .egr_data     (egr_data),
    .bcast_status (bcast_status),
    .mon_data     (mon_data)
  );

  // ==========================================================================
  // Top-level scan chains
  // ==========================================================================

  // Chains 32 to 43 are stitched through the top's own registers by scan
  // insertion, which replaces this tie-off.
  assign scan_out[43:32] = '0;

endmodule
