// ============================================================================
// cdf_fourstate_tb.sv  Four-state reset bench of the gate-level top
// ============================================================================

`timescale 1ns/1ps

module cdf_fourstate_tb;

  // ==========================================================================
  // Reset lengths and release times
  // ==========================================================================
  // Minimum reset lengths of the specification (ns)
  localparam real CORE_RESET_NS = 100.0;
  localparam real RX_RESET_NS   = 40.0;
  localparam real TX_RESET_NS   = 20.0;
  localparam real REG_RESET_NS  = 100.0;

  // A domain leaves reset on the third edge of its clock after the pin rises
  localparam int RELEASE_EDGES = 3;

  localparam real CORE_PERIOD_NS = 0.8317;
  localparam real RX_PERIOD_NS   = 6.3993;
  localparam real TX_PERIOD_NS   = 3.2;
  localparam real REG_PERIOD_NS  = 25.0;

  localparam logic [31:0] DESIGN_ID = 32'hCDF0_0001;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  reg          core_clk   = 1'b0;
  reg          core_rst_n = 1'b0;
  reg          reg_clk    = 1'b0;
  reg          reg_rst_n  = 1'b0;
  reg  [15:0]  rx_clk     = 16'h0;
  reg  [15:0]  rx_rst_n   = 16'h0;
  reg  [7:0]   tx_clk     = 8'h0;
  reg  [7:0]   tx_rst_n   = 8'h0;
  wire [65:0]  tx_data [0:15];
  reg  [15:0]  bcast_data = 16'h0;
  wire [31:0]  mon_data;
  reg          reg_req    = 1'b0;
  reg          reg_we     = 1'b0;
  reg  [15:0]  reg_addr   = 16'h0;
  reg  [31:0]  reg_wdata  = 32'h0;
  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [43:0]  scan_out;

  // Idle links: every receive block is all zeros, an invalid sync header,
  // so no lane locks and nothing but the resets moves the design
  wire [65:0]  rx_data = 66'd0;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Each receive and transmit clock has its own phase
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD_NS / 2.0)  reg_clk  = ~reg_clk;

  genvar lane;
  genvar port;
  generate
    for (lane = 0; lane < 16; lane = lane + 1) begin : g_rx_clock
      initial begin
        #(0.37 * lane);
        forever #(RX_PERIOD_NS / 2.0) rx_clk[lane] = ~rx_clk[lane];
      end
    end
    for (port = 0; port < 8; port = port + 1) begin : g_tx_clock
      initial begin
        #(0.29 * port);
        forever #(TX_PERIOD_NS / 2.0) tx_clk[port] = ~tx_clk[port];
      end
    end
  endgenerate

  // ==========================================================================
  // Design under test
  // ==========================================================================
  cdf_top dut (
    .core_clk     (core_clk),      .core_rst_n   (core_rst_n),
    .p0_rx0_clk   (rx_clk[0]),     .p0_rx0_rst_n (rx_rst_n[0]),  .p0_rx0_data (rx_data),
    .p0_rx1_clk   (rx_clk[1]),     .p0_rx1_rst_n (rx_rst_n[1]),  .p0_rx1_data (rx_data),
    .p0_tx_clk    (tx_clk[0]),     .p0_tx_rst_n  (tx_rst_n[0]),
    .p0_tx0_data  (tx_data[0]),    .p0_tx1_data  (tx_data[1]),
    .p1_rx0_clk   (rx_clk[2]),     .p1_rx0_rst_n (rx_rst_n[2]),  .p1_rx0_data (rx_data),
    .p1_rx1_clk   (rx_clk[3]),     .p1_rx1_rst_n (rx_rst_n[3]),  .p1_rx1_data (rx_data),
    .p1_tx_clk    (tx_clk[1]),     .p1_tx_rst_n  (tx_rst_n[1]),
    .p1_tx0_data  (tx_data[2]),    .p1_tx1_data  (tx_data[3]),
    .p2_rx0_clk   (rx_clk[4]),     .p2_rx0_rst_n (rx_rst_n[4]),  .p2_rx0_data (rx_data),
    .p2_rx1_clk   (rx_clk[5]),     .p2_rx1_rst_n (rx_rst_n[5]),  .p2_rx1_data (rx_data),
    .p2_tx_clk    (tx_clk[2]),     .p2_tx_rst_n  (tx_rst_n[2]),
    .p2_tx0_data  (tx_data[4]),    .p2_tx1_data  (tx_data[5]),
    .p3_rx0_clk   (rx_clk[6]),     .p3_rx0_rst_n (rx_rst_n[6]),  .p3_rx0_data (rx_data),
    .p3_rx1_clk   (rx_clk[7]),     .p3_rx1_rst_n (rx_rst_n[7]),  .p3_rx1_data (rx_data),
    .p3_tx_clk    (tx_clk[3]),     .p3_tx_rst_n  (tx_rst_n[3]),
    .p3_tx0_data  (tx_data[6]),    .p3_tx1_data  (tx_data[7]),
    .p4_rx0_clk   (rx_clk[8]),     .p4_rx0_rst_n (rx_rst_n[8]),  .p4_rx0_data (rx_data),
    .p4_rx1_clk   (rx_clk[9]),     .p4_rx1_rst_n (rx_rst_n[9]),  .p4_rx1_data (rx_data),
    .p4_tx_clk    (tx_clk[4]),     .p4_tx_rst_n  (tx_rst_n[4]),
    .p4_tx0_data  (tx_data[8]),    .p4_tx1_data  (tx_data[9]),
    .p5_rx0_clk   (rx_clk[10]),    .p5_rx0_rst_n (rx_rst_n[10]), .p5_rx0_data (rx_data),
    .p5_rx1_clk   (rx_clk[11]),    .p5_rx1_rst_n (rx_rst_n[11]), .p5_rx1_data (rx_data),
    .p5_tx_clk    (tx_clk[5]),     .p5_tx_rst_n  (tx_rst_n[5]),
    .p5_tx0_data  (tx_data[10]),   .p5_tx1_data  (tx_data[11]),
    .p6_rx0_clk   (rx_clk[12]),    .p6_rx0_rst_n (rx_rst_n[12]), .p6_rx0_data (rx_data),
    .p6_rx1_clk   (rx_clk[13]),    .p6_rx1_rst_n (rx_rst_n[13]), .p6_rx1_data (rx_data),
    .p6_tx_clk    (tx_clk[6]),     .p6_tx_rst_n  (tx_rst_n[6]),
    .p6_tx0_data  (tx_data[12]),   .p6_tx1_data  (tx_data[13]),
    .p7_rx0_clk   (rx_clk[14]),    .p7_rx0_rst_n (rx_rst_n[14]), .p7_rx0_data (rx_data),
    .p7_rx1_clk   (rx_clk[15]),    .p7_rx1_rst_n (rx_rst_n[15]), .p7_rx1_data (rx_data),
    .p7_tx_clk    (tx_clk[7]),     .p7_tx_rst_n  (tx_rst_n[7]),
    .p7_tx0_data  (tx_data[14]),   .p7_tx1_data  (tx_data[15]),
    .bcast_data   (bcast_data),
    .mon_data     (mon_data),
    .reg_clk      (reg_clk),       .reg_rst_n    (reg_rst_n),
    .reg_req      (reg_req),       .reg_we       (reg_we),
    .reg_addr     (reg_addr),      .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),       .reg_rdata    (reg_rdata),
    .scan_clk     (1'b0),          .scan_mode    (1'b0),
    .scan_en      (1'b0),          .scan_in      (44'd0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Unknown counts
  // ==========================================================================
  // Every flip-flop model counts itself and reports its unknown output at
  // check_registers, and the output checks below count unknown ports.
  event   check_registers;
  integer checked_registers = 0;
  integer unknown_registers = 0;
  integer unknown_outputs   = 0;
  integer output_checks     = 0;
  integer check_rounds      = 0;
  integer report_limit      = 100;

  initial
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = 100;

  // The time printed is that of the check, which the cone judgement of
  // unknown registers reads back
  task check_all_registers(input string phase);
    integer before_checked;
    integer before_unknown;
    realtime check_time;
    begin
      before_checked = checked_registers;
      before_unknown = unknown_registers;
      check_time = $realtime;
      -> check_registers;
      #0.001;
      $display("%0.3f ns %0s: %0d registers checked, %0d unknown", check_time, phase,
               checked_registers - before_checked, unknown_registers - before_unknown);
      if (checked_registers == before_checked) begin
        $display("ERROR %0s: no register answered the check", phase);
        unknown_outputs = unknown_outputs + 1;
      end
      check_rounds = check_rounds + 1;
    end
  endtask

  // ==========================================================================
  // Control outputs
  // ==========================================================================
  // Top: reg_ack, reg_rdata while reg_ack is high, scan_out and, once each
  // transmit domain has left reset, its lanes, which have no qualifier.
  // Each partition: ing_valid, egr_valid, egr_ready, cfg_ack and cfg_rdata
  // while cfg_ack is high. mon_data is a data bus and is only counted. Each
  // output is sampled on its own clock from its domain's release on.
  reg core_live = 1'b0;
  reg reg_live  = 1'b0;
  reg [7:0] tx_live = 8'h0;
  integer unknown_monitor = 0;

  task report_output(input string name, input [65:0] value);
    begin
      if (unknown_outputs < report_limit)
        $display("%0.3f ns UNKNOWN output %0s = %0b", $realtime, name, value);
      unknown_outputs = unknown_outputs + 1;
    end
  endtask

  task check_partition(input string name, input ing_valid, input egr_valid, input egr_ready,
                       input cfg_ack, input [31:0] cfg_rdata);
    begin
      if ($isunknown(ing_valid))
        report_output({name, ".ing_valid"}, ing_valid);
      if ($isunknown(egr_valid))
        report_output({name, ".egr_valid"}, egr_valid);
      if ($isunknown(egr_ready))
        report_output({name, ".egr_ready"}, egr_ready);
      if ($isunknown(cfg_ack))
        report_output({name, ".cfg_ack"}, cfg_ack);
      if (cfg_ack === 1'b1 && $isunknown(cfg_rdata))
        report_output({name, ".cfg_rdata"}, cfg_rdata);
    end
  endtask

  always @(posedge reg_clk) begin
    if (reg_live) begin
      output_checks = output_checks + 1;
      if ($isunknown(reg_ack))
        report_output("reg_ack", reg_ack);
      if (reg_ack === 1'b1 && $isunknown(reg_rdata))
        report_output("reg_rdata", reg_rdata);
      if ($isunknown(scan_out))
        report_output("scan_out", scan_out);
    end
  end

  always @(posedge core_clk) begin
    if (core_live) begin
      output_checks = output_checks + 1;
      if ($isunknown(mon_data))
        unknown_monitor = unknown_monitor + 1;
      check_partition("u_port0", dut.u_port0.ing_valid, dut.u_port0.egr_valid, dut.u_port0.egr_ready,
                      dut.u_port0.cfg_ack, dut.u_port0.cfg_rdata);
      check_partition("u_port1", dut.u_port1.ing_valid, dut.u_port1.egr_valid, dut.u_port1.egr_ready,
                      dut.u_port1.cfg_ack, dut.u_port1.cfg_rdata);
      check_partition("u_port2", dut.u_port2.ing_valid, dut.u_port2.egr_valid, dut.u_port2.egr_ready,
                      dut.u_port2.cfg_ack, dut.u_port2.cfg_rdata);
      check_partition("u_port3", dut.u_port3.ing_valid, dut.u_port3.egr_valid, dut.u_port3.egr_ready,
                      dut.u_port3.cfg_ack, dut.u_port3.cfg_rdata);
      check_partition("u_port4", dut.u_port4.ing_valid, dut.u_port4.egr_valid, dut.u_port4.egr_ready,
                      dut.u_port4.cfg_ack, dut.u_port4.cfg_rdata);
      check_partition("u_port5", dut.u_port5.ing_valid, dut.u_port5.egr_valid, dut.u_port5.egr_ready,
                      dut.u_port5.cfg_ack, dut.u_port5.cfg_rdata);
      check_partition("u_port6", dut.u_port6.ing_valid, dut.u_port6.egr_valid, dut.u_port6.egr_ready,
                      dut.u_port6.cfg_ack, dut.u_port6.cfg_rdata);
      check_partition("u_port7", dut.u_port7.ing_valid, dut.u_port7.egr_valid, dut.u_port7.egr_ready,
                      dut.u_port7.cfg_ack, dut.u_port7.cfg_rdata);
    end
  end

  generate
    for (port = 0; port < 8; port = port + 1) begin : g_tx_check
      always @(posedge tx_clk[port]) begin
        if (tx_live[port]) begin
          output_checks = output_checks + 1;
          if ($isunknown(tx_data[2 * port]))
            report_output($sformatf("p%0d_tx0_data", port), tx_data[2 * port]);
          if ($isunknown(tx_data[2 * port + 1]))
            report_output($sformatf("p%0d_tx1_data", port), tx_data[2 * port + 1]);
        end
      end
    end
  endgenerate

  // ==========================================================================
  // Reset sequences
  // ==========================================================================
  // Each pin rises a quarter period after an edge of its clock. The domain
  // is live from the third edge after that.
  task release_core;
    begin
      @(posedge core_clk);
      #(CORE_PERIOD_NS / 4.0);
      core_rst_n = 1'b1;
      repeat (RELEASE_EDGES) @(posedge core_clk);
      #0.01;
      core_live = 1'b1;
    end
  endtask

  task release_reg;
    begin
      @(posedge reg_clk);
      #(REG_PERIOD_NS / 4.0);
      reg_rst_n = 1'b1;
      repeat (RELEASE_EDGES) @(posedge reg_clk);
      #0.01;
      reg_live = 1'b1;
    end
  endtask

  task release_rx;
    begin
      @(posedge rx_clk[15]);
      #(RX_PERIOD_NS / 4.0);
      rx_rst_n = 16'hFFFF;
      repeat (RELEASE_EDGES + 1) @(posedge rx_clk[0]);
    end
  endtask

  task release_tx;
    begin
      @(posedge tx_clk[7]);
      #(TX_PERIOD_NS / 4.0);
      tx_rst_n = 8'hFF;
      repeat (RELEASE_EDGES + 1) @(posedge tx_clk[0]);
      #0.01;
      tx_live = 8'hFF;
    end
  endtask

  // One register read, whose answer must be known and right
  task read_id(input string phase);
    integer waited;
    begin
      @(posedge reg_clk);
      reg_addr <= 16'h0000;
      reg_we   <= 1'b0;
      reg_req  <= 1'b1;
      waited = 0;
      while (reg_ack !== 1'b1 && waited < 40) begin
        @(posedge reg_clk);
        waited = waited + 1;
      end
      if (reg_ack !== 1'b1 || reg_rdata !== DESIGN_ID) begin
        $display("ERROR %0s: ID read gives reg_ack %b, reg_rdata %h", phase, reg_ack, reg_rdata);
        unknown_outputs = unknown_outputs + 1;
      end
      reg_req <= 1'b0;
      repeat (4) @(posedge reg_clk);
    end
  endtask

  initial begin
    // Power-up: every reset pin low from time 0, clocks running, each
    // released at its minimum length
    fork
      begin
        #(TX_RESET_NS);
        release_tx;
      end
      begin
        #(RX_RESET_NS);
        release_rx;
      end
      begin
        #(CORE_RESET_NS);
        release_core;
      end
      begin
        #(REG_RESET_NS);
        release_reg;
      end
    join
    check_all_registers("power-up");
    read_id("power-up");

    // Each reset alone, at its minimum length
    core_live = 1'b0;
    core_rst_n = 1'b0;
    #(CORE_RESET_NS);
    release_core;
    check_all_registers("core reset");

    reg_live = 1'b0;
    reg_rst_n = 1'b0;
    #(REG_RESET_NS);
    release_reg;
    check_all_registers("register reset");

    rx_rst_n = 16'h0;
    #(RX_RESET_NS);
    release_rx;
    check_all_registers("receive resets");

    tx_live = 8'h0;
    tx_rst_n = 8'h0;
    #(TX_RESET_NS);
    release_tx;
    check_all_registers("transmit resets");
    read_id("after every reset alone");

    // Unknown registers are judged against the reset-less list afterwards
    $display("%0d register checks in %0d rounds, %0d unknown", checked_registers, check_rounds,
             unknown_registers);
    $display("%0d output samples, %0d unknown; mon_data unknown in %0d core samples (data, not judged)",
             output_checks, unknown_outputs, unknown_monitor);
    if (unknown_outputs == 0 && output_checks > 0)
      $display("OUTPUTS PASS");
    else
      $display("OUTPUTS FAIL");
    $finish;
  end

  // Watchdog
  initial begin
    #5000.0;
    $display("ERROR watchdog expired");
    $display("OUTPUTS FAIL");
    $finish;
  end

endmodule
