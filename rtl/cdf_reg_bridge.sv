// ============================================================================
// cdf_reg_bridge.sv  Register port crossing, decode and global registers
// ============================================================================

module cdf_reg_bridge (
  input  logic             reg_clk,
  input  logic             reg_rst,
  input  logic             core_clk,
  input  logic             core_rst,

  // Register port, reg_clk
  input  logic             reg_req,
  input  logic             reg_we,
  input  logic [15:0]      reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  // Broadcast, bits 14 to 12 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      bcast_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic             bcast_valid,
  output logic [11:0]      bcast_event,

  // Global registers, with a strobe after each write of one of them
  output logic             config_write,
  output logic [7:0]       source_enable,
  output logic [7:0]       tower_enable,
  output logic [15:0]      timeout,
  output logic [4:0]       mon_select,
  output logic [31:0]      bcast_status,

  // Partition configuration buses
  output logic [7:0]       cfg_req,
  output logic             cfg_we,
  output logic [5:0]       cfg_addr,
  output logic [31:0]      cfg_wdata,
  input  logic [7:0]       cfg_ack,
  input  logic [7:0][31:0] cfg_rdata,

  // Table accesses, answered through the lookup's read word
  output logic [7:0]       table_request,
  output logic             table_write,
  output logic [7:0]       table_address,
  output logic [31:0]      table_write_data,
  input  logic [7:0]       table_ack,

  // Counters. Each unit returns the counter that its select bit names, and
  // the RAM data of a table access, in its read word, which is 0 otherwise.
  // Bit order of a queue select: drops, skipped, unrouted, overflows. Of a
  // tower select: events, timeouts, late, words.
  output logic [7:0]       lookup_select,
  output logic [7:0][3:0]  queue_select,
  output logic [7:0][3:0]  tower_select,
  output logic [7:0]       lookup_clear,
  output logic [7:0]       queue_clear,
  output logic [7:0]       tower_clear,
  input  logic [7:0][31:0] lookup_word,
  input  logic [7:0][15:0] queue_word,
  input  logic [7:0][31:0] tower_word
);

  localparam logic [31:0] DESIGN_ID = 32'hCDF0_0001;

  // Local copy of the core reset. It keeps the top's reset net short and
  // gives the register side's synchronizer a single register as source.
  logic core_reset_q;

  always_ff @(posedge core_clk) begin
    core_reset_q <= core_rst;
  end

  // ==========================================================================
  // Register side, reg_clk
  // ==========================================================================

  localparam logic [1:0] HOST_IDLE = 2'd0;
  localparam logic [1:0] HOST_BUSY = 2'd1;
  localparam logic [1:0] HOST_DONE = 2'd2;

  logic [1:0]  host_state_q;
  logic [1:0]  host_holdoff_q;
  logic        request_toggle_q;
  logic        acknowledge_seen_q;
  logic        acknowledge_sync;
  logic        acknowledge_event;
  logic        core_held;
  logic        reg_ack_q;
  logic [31:0] reg_rdata_q;
  logic        host_we_q;
  logic [15:0] host_addr_q;
  logic [31:0] host_wdata_q;

  logic        acknowledge_toggle_q;
  logic [31:0] answer_q;

  cdf_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge_toggle_q),
    .q   (acknowledge_sync)
  );

  cdf_sync u_core_held_sync (
    .clk (reg_clk),
    .d   (core_reset_q),
    .q   (core_held)
  );

  assign acknowledge_event = acknowledge_sync ^ acknowledge_seen_q;

  // The edge detector follows the core's toggle through a reset, so a
  // toggle that lands during reset is absorbed. An access that is waiting
  // when the core enters reset is answered with 0.
  always_ff @(posedge reg_clk) begin
    acknowledge_seen_q <= acknowledge_sync;
  end

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      host_state_q     <= HOST_IDLE;
      host_holdoff_q   <= '0;
      request_toggle_q <= 1'b0;
      reg_ack_q        <= 1'b0;
      reg_rdata_q      <= '0;
    end else begin
      if (core_held) begin
        host_holdoff_q <= 2'd2;
      end else if (host_holdoff_q != 2'd0) begin
        host_holdoff_q <= host_holdoff_q - 2'd1;
      end
      case (host_state_q)
        HOST_IDLE: begin
          if (reg_req && !core_held && host_holdoff_q == 2'd0) begin
            request_toggle_q <= !request_toggle_q;
            host_state_q     <= HOST_BUSY;
          end
        end
        HOST_BUSY: begin
          if (core_held) begin
            reg_ack_q    <= 1'b1;
            reg_rdata_q  <= '0;
            host_state_q <= HOST_DONE;
          end else if (acknowledge_event) begin
            reg_ack_q    <= 1'b1;
            reg_rdata_q  <= host_we_q ? 32'd0 : answer_q;
            host_state_q <= HOST_DONE;
          end
        end
        default: begin
          if (!reg_req) begin
            reg_ack_q    <= 1'b0;
            reg_rdata_q  <= '0;
            host_state_q <= HOST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge reg_clk) begin
    if (host_state_q == HOST_IDLE) begin
      host_we_q    <= reg_we;
      host_addr_q  <= reg_addr;
      host_wdata_q <= reg_wdata;
    end
  end

  assign reg_ack   = reg_ack_q;
  assign reg_rdata = reg_rdata_q;

  // ==========================================================================
  // Core side, request crossing
  // ==========================================================================

  logic       request_sync;
  logic       request_seen_q;
  logic       request_event;
  logic       reg_held;
  logic       pending_q;
  logic [1:0] core_holdoff_q;
  logic       start;

  cdf_sync u_request_sync (
    .clk (core_clk),
    .d   (request_toggle_q),
    .q   (request_sync)
  );

  cdf_sync u_reg_held_sync (
    .clk (core_clk),
    .d   (reg_rst),
    .q   (reg_held)
  );

  assign request_event = request_sync ^ request_seen_q;

  always_ff @(posedge core_clk) begin
    request_seen_q <= request_sync;
  end

  // A reset of the register side clears its toggle, and that change can
  // arrive a cycle before reg_held. The event therefore waits a cycle in
  // pending_q, where reg_held can still cancel it.
  always_ff @(posedge core_clk) begin
    if (core_reset_q || reg_held) begin
      pending_q <= 1'b0;
    end else if (request_event) begin
      pending_q <= 1'b1;
    end else if (start) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      core_holdoff_q <= '0;
    end else if (reg_held) begin
      core_holdoff_q <= 2'd2;
    end else if (core_holdoff_q != 2'd0) begin
      core_holdoff_q <= core_holdoff_q - 2'd1;
    end
  end

  // ==========================================================================
  // Core side, access
  // ==========================================================================

  localparam logic [2:0] ACCESS_IDLE   = 3'd0;
  localparam logic [2:0] ACCESS_ISSUE  = 3'd1;
  localparam logic [2:0] ACCESS_GLOBAL = 3'd2;
  localparam logic [2:0] ACCESS_CONFIG = 3'd3;
  localparam logic [2:0] ACCESS_TABLE  = 3'd4;

  logic [2:0]  access_state_q;
  logic        access_we_q;
  logic [15:0] access_addr_q;
  logic [31:0] access_wdata_q;
  logic [4:1]  register_select_q;
  logic [7:0]  cfg_req_q;
  logic [7:0]  table_request_q;
  logic [7:0]  lookup_select_q;
  logic [7:0][3:0] queue_select_q;
  logic [7:0][3:0] tower_select_q;
  logic [7:0]  lookup_clear_q;
  logic [7:0]  queue_clear_q;
  logic [7:0]  tower_clear_q;

  logic        in_global;
  logic        in_config;
  logic        in_table;
  logic [7:0]  port;
  logic [9:0]  group;
  logic [7:0]  index;
  logic        finish;
  logic        finish_q;
  logic [31:0] answer_hold_q;
  logic [31:0] answer;
  logic [31:0] register_word_q;

  assign start = pending_q && access_state_q == ACCESS_IDLE && !reg_held && core_holdoff_q == 2'd0;

  assign in_global = access_addr_q[15:8] == 8'h00;
  assign in_config = access_addr_q[15:9] == 7'b0001_000;
  assign in_table  = access_addr_q[15:11] == 5'b1000_0;

  always_comb begin
    port  = '0;
    index = '0;
    port[in_config ? access_addr_q[8:6] : access_addr_q[10:8]] = 1'b1;
    index[access_addr_q[2:0]] = 1'b1;
  end

  // Global groups of eight: registers, then the counters in address order
  always_comb begin
    group = '0;
    if (in_global) begin
      case (access_addr_q[7:3])
        5'h00:   group[0] = 1'b1;
        5'h02:   group[1] = 1'b1;
        5'h03:   group[2] = 1'b1;
        5'h04:   group[3] = 1'b1;
        5'h05:   group[4] = 1'b1;
        5'h06:   group[5] = 1'b1;
        5'h08:   group[6] = 1'b1;
        5'h09:   group[7] = 1'b1;
        5'h0A:   group[8] = 1'b1;
        5'h0B:   group[9] = 1'b1;
        default: group    = '0;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (start) begin
      access_we_q    <= host_we_q;
      access_addr_q  <= host_addr_q;
      access_wdata_q <= host_wdata_q;
    end
  end

  // Every source of read data is 0 unless it is selected or acknowledging,
  // so the answer is the OR of all of them in every kind of access. The OR
  // across the die and the finish each end at a register, answer_hold_q and
  // finish_q, and the answer is taken and acknowledged a cycle later. No new
  // access can start before that acknowledge.
  always_comb begin
    answer = register_word_q;
    for (int p = 0; p < 8; p++) begin
      answer = answer | cfg_rdata[p] | lookup_word[p] | {16'd0, queue_word[p]} | tower_word[p];
    end
  end

  always_ff @(posedge core_clk) begin
    answer_hold_q <= answer;
  end

  always_comb begin
    case (access_state_q)
      ACCESS_ISSUE:  finish = !in_global && !in_config && !in_table;
      ACCESS_GLOBAL: finish = 1'b1;
      ACCESS_CONFIG: finish = cfg_ack != 8'd0;
      ACCESS_TABLE:  finish = table_ack != 8'd0;
      default:       finish = 1'b0;
    endcase
  end

  // The selects are set for the one cycle of a global access. A unit's clear
  // strobe comes with them for a write, and clears the selected counter.
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      access_state_q       <= ACCESS_IDLE;
      acknowledge_toggle_q <= 1'b0;
      answer_q             <= '0;
      finish_q             <= 1'b0;
      register_select_q    <= '0;
      lookup_select_q      <= '0;
      queue_select_q       <= '0;
      tower_select_q       <= '0;
      lookup_clear_q       <= '0;
      queue_clear_q        <= '0;
      tower_clear_q        <= '0;
      cfg_req_q            <= '0;
      table_request_q      <= '0;
    end else begin
      cfg_req_q         <= '0;
      table_request_q   <= '0;
      register_select_q <= '0;
      lookup_select_q   <= '0;
      queue_select_q    <= '0;
      tower_select_q    <= '0;
      lookup_clear_q    <= '0;
      queue_clear_q     <= '0;
      tower_clear_q     <= '0;
      if (start) begin
        access_state_q <= ACCESS_ISSUE;
      end
      if (access_state_q == ACCESS_ISSUE) begin
        if (in_global) begin
          register_select_q <= group[0] ? index[4:1] : 4'd0;
          lookup_select_q   <= group[1] ? index : 8'd0;
          for (int i = 0; i < 8; i++) begin
            queue_select_q[i] <= index[i] ? group[5:2] : 4'd0;
            tower_select_q[i] <= index[i] ? group[9:6] : 4'd0;
          end
          lookup_clear_q <= access_we_q && group[1] ? index : 8'd0;
          queue_clear_q  <= access_we_q && group[5:2] != 4'd0 ? index : 8'd0;
          tower_clear_q  <= access_we_q && group[9:6] != 4'd0 ? index : 8'd0;
          access_state_q  <= ACCESS_GLOBAL;
        end else if (in_config) begin
          cfg_req_q      <= port;
          access_state_q <= ACCESS_CONFIG;
        end else if (in_table) begin
          table_request_q <= port;
          access_state_q  <= ACCESS_TABLE;
        end
      end
      finish_q <= finish;
      if (finish) begin
        access_state_q <= ACCESS_IDLE;
      end
      if (finish_q) begin
        acknowledge_toggle_q <= !acknowledge_toggle_q;
        answer_q             <= answer_hold_q;
      end
    end
  end

  // Copies of the access for the partitions and lookups across the die.
  // They follow a cycle later, before any request reaches those units, and
  // keep the die-wide nets off the hold multiplexers of the access
  // registers.
  logic        unit_we_q;
  logic [7:0]  unit_addr_q;
  logic [31:0] unit_wdata_q;

  always_ff @(posedge core_clk) begin
    unit_we_q    <= access_we_q;
    unit_addr_q  <= access_addr_q[7:0];
    unit_wdata_q <= access_wdata_q;
  end

  assign cfg_req          = cfg_req_q;
  assign cfg_we           = unit_we_q;
  assign cfg_addr         = unit_addr_q[5:0];
  assign cfg_wdata        = unit_wdata_q;
  assign table_request    = table_request_q;
  assign table_write      = unit_we_q;
  assign table_address    = unit_addr_q;
  assign table_write_data = unit_wdata_q;
  assign lookup_select    = lookup_select_q;
  assign queue_select     = queue_select_q;
  assign tower_select     = tower_select_q;
  assign lookup_clear     = lookup_clear_q;
  assign queue_clear      = queue_clear_q;
  assign tower_clear      = tower_clear_q;

  // ==========================================================================
  // Global registers
  // ==========================================================================

  logic        global_write;
  logic        config_write_q;
  logic [7:0]  source_enable_q;
  logic [7:0]  tower_enable_q;
  logic [15:0] timeout_q;
  logic [4:0]  mon_select_q;

  assign global_write = access_state_q == ACCESS_GLOBAL && access_we_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      source_enable_q <= 8'hFF;
      tower_enable_q  <= 8'hFF;
      timeout_q       <= 16'd1024;
      mon_select_q    <= '0;
    end else begin
      if (global_write && register_select_q[1]) begin
        source_enable_q <= access_wdata_q[7:0];
      end
      if (global_write && register_select_q[2]) begin
        tower_enable_q <= access_wdata_q[7:0];
      end
      if (global_write && register_select_q[3]) begin
        timeout_q <= access_wdata_q[15:0];
      end
      if (global_write && register_select_q[4]) begin
        mon_select_q <= access_wdata_q[4:0];
      end
    end
  end

  // The units keep local copies of the enables and the timeout, and open
  // their clock gates for this strobe to load them.
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      config_write_q <= 1'b0;
    end else begin
      config_write_q <= global_write && register_select_q[3:1] != 3'd0;
    end
  end

  assign config_write  = config_write_q;
  assign source_enable = source_enable_q;
  assign tower_enable  = tower_enable_q;
  assign timeout       = timeout_q;
  assign mon_select    = mon_select_q;

  // ==========================================================================
  // Global register read
  // ==========================================================================

  // The word is read at the edge that sets the selects, because
  // BCAST_STATUS stands at the west edge and the answer at the east. It is
  // 0 outside the cycle of the answer.
  logic [5:0] register_read;

  assign register_read = access_state_q == ACCESS_ISSUE && in_global && group[0] ? index[5:0] : 6'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      register_word_q <= '0;
    end else begin
      register_word_q <= (register_read[0] ? DESIGN_ID : 32'd0)
                       | (register_read[1] ? {24'd0, source_enable_q} : 32'd0)
                       | (register_read[2] ? {24'd0, tower_enable_q} : 32'd0)
                       | (register_read[3] ? {16'd0, timeout_q} : 32'd0)
                       | (register_read[4] ? {27'd0, mon_select_q} : 32'd0)
                       | (register_read[5] ? bcast_status : 32'd0);
    end
  end

  // ==========================================================================
  // Broadcast input, west edge
  // ==========================================================================

  logic        bcast_valid_q;
  logic [11:0] bcast_event_q;
  logic        status_valid_q;
  logic [11:0] status_event_q;
  logic        bcast_seen_q;
  logic [11:0] bcast_last_q;

  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      bcast_valid_q <= 1'b0;
    end else begin
      bcast_valid_q <= bcast_data[15];
    end
  end

  always_ff @(posedge core_clk) begin
    bcast_event_q <= bcast_data[11:0];
  end

  // BCAST_STATUS follows a cycle later from its own copy, which keeps the
  // broadcast register's load to the sequencers.
  always_ff @(posedge core_clk) begin
    if (core_reset_q) begin
      status_valid_q <= 1'b0;
      bcast_seen_q   <= 1'b0;
      bcast_last_q   <= '0;
    end else begin
      status_valid_q <= bcast_valid_q;
      if (status_valid_q) begin
        bcast_seen_q <= 1'b1;
        bcast_last_q <= status_event_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    status_event_q <= bcast_event_q;
  end

  assign bcast_valid  = bcast_valid_q;
  assign bcast_event  = bcast_event_q;
  assign bcast_status = {15'd0, bcast_seen_q, 4'd0, bcast_last_q};

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge core_clk) disable iff (core_reset_q) access_state_q <= ACCESS_TABLE);

endmodule
