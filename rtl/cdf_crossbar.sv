// ============================================================================
// cdf_crossbar.sv  Eight 8:1 cluster multiplexers and trailer buses
// ============================================================================

module cdf_crossbar (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Source queues, index s
  input  logic [7:0][29:0] head_data,
  input  logic [7:0]       trailer_valid,
  input  logic [7:0][11:0] trailer_event,
  input  logic [7:0][2:0]  trailer_flags,
  input  logic [7:0][7:0]  trailer_overflow,
  input  logic [7:0][7:0]  trailer_towers,

  // Registered grants of the allocators, index [t][s]
  input  logic [7:0][7:0]  grant,

  // Towers, edge 5, with event and flags shared by all towers
  output logic [7:0]       write_valid,
  output logic [7:0][2:0]  write_source,
  output logic [7:0][29:0] write_data,
  output logic [7:0][7:0]  trailer_bus_valid,
  output logic [7:0][7:0]  trailer_bus_overflow,
  output logic [7:0][11:0] trailer_bus_event,
  output logic [7:0][2:0]  trailer_bus_flags
);

  // ==========================================================================
  // Clock gate and local reset
  // ==========================================================================

  logic gated_clk;
  logic reset_q;
  logic clock_enable;
  logic offered;
  logic active_q;

  assign offered      = grant != '0 || trailer_valid != 8'd0;
  assign clock_enable = reset_q | offered | active_q;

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
  // Cluster copies
  // ==========================================================================

  logic [7:0]       write_valid_q;
  logic [7:0][2:0]  write_source_q;
  logic [7:0][29:0] write_data_q;

  for (genvar t = 0; t < 8; t++) begin : g_copy
    logic [7:0]  tower_grant;
    logic [2:0]  source;
    logic [29:0] selected;

    assign tower_grant = grant[t];

    always_comb begin
      source   = '0;
      selected = '0;
      for (int s = 0; s < 8; s++) begin
        source   = source | (tower_grant[s] ? 3'(s) : 3'd0);
        selected = selected | (tower_grant[s] ? head_data[s] : 30'd0);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (reset_q) begin
        write_valid_q[t] <= 1'b0;
      end else begin
        write_valid_q[t] <= tower_grant != 8'd0;
      end
    end

    always_ff @(posedge gated_clk) begin
      write_source_q[t] <= source;
      write_data_q[t]   <= selected;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      active_q <= 1'b0;
    end else begin
      active_q <= offered;
    end
  end

  assign write_valid  = write_valid_q;
  assign write_source = write_source_q;
  assign write_data   = write_data_q;

  // ==========================================================================
  // Trailer buses
  // ==========================================================================

  // The kit's flip-flops have only an inverted output, so a register that
  // only copies another one is kept inverted where that removes the
  // inverters on both sides of it (the _n registers).
  logic [7:0][7:0]  trailer_valid_q;
  logic [7:0][11:0] trailer_event_n_q;
  logic [7:0][2:0]  trailer_flags_q;
  logic [7:0][7:0]  trailer_overflow_q;

  // Each tower takes its own bit of every source's destination and
  // overflow masks.
  for (genvar t = 0; t < 8; t++) begin : g_trailer
    logic [7:0] to_tower;

    for (genvar s = 0; s < 8; s++) begin : g_source
      assign to_tower[s]                = trailer_towers[s][t];
      assign trailer_bus_overflow[t][s] = trailer_overflow_q[s][t];
    end

    always_ff @(posedge gated_clk) begin
      if (reset_q) begin
        trailer_valid_q[t] <= '0;
      end else begin
        trailer_valid_q[t] <= trailer_valid & to_tower;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    trailer_event_n_q  <= ~trailer_event;
    trailer_flags_q    <= trailer_flags;
    trailer_overflow_q <= trailer_overflow;
  end

  assign trailer_bus_valid = trailer_valid_q;
  assign trailer_bus_event = ~trailer_event_n_q;
  assign trailer_bus_flags = trailer_flags_q;

endmodule
