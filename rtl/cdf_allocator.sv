// ============================================================================
// cdf_allocator.sv  Round-robin grant and credits of one tower
// ============================================================================

module cdf_allocator (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,

  // Source queues, bit s for source s
  input  logic [7:0] request,
  output logic [7:0] grant,
  output logic [7:0] crossbar_grant,

  // Trailer buses
  input  logic [7:0] trailer_valid,
  input  logic [7:0] trailer_to_tower,
  output logic [7:0] desc_room,

  // Credit returns from the sequencer
  input  logic       region_return_valid,
  input  logic [2:0] region_return_source,
  input  logic [5:0] region_return_count,
  input  logic [7:0] desc_return,

  // Registered core reset for the tower's merge buffer and sequencer
  output logic       tower_rst
);

  localparam logic [5:0] REGION_CREDITS     = 6'd32;
  localparam logic [2:0] DESCRIPTOR_CREDITS = 3'd4;

  // ==========================================================================
  // Clock gate
  // ==========================================================================

  logic       gated_clk;
  logic       reset_q;
  logic       clock_enable;
  logic [7:0] crossbar_grant_q;
  logic [7:0] desc_take;

  assign desc_take = trailer_valid & trailer_to_tower;

  assign clock_enable = rst
                      | reset_q
                      | (request != 8'd0)
                      | (crossbar_grant_q != 8'd0)
                      | (desc_take != 8'd0)
                      | region_return_valid
                      | (desc_return != 8'd0);

  cdf_clock_gate u_clock_gate (
    .clk_in  (clk),
    .enable  (clock_enable),
    .scan_en (scan_en),
    .clk_out (gated_clk)
  );

  // Local copy of the core reset on the unit's own gated clock, which
  // synthesis cannot merge with the copies of other units. The top's reset
  // net then reaches only these registers and the gate enables.
  always_ff @(posedge gated_clk) begin
    reset_q <= rst;
  end

  assign tower_rst = reset_q;

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  // after_q marks the sources behind the last grant, which go first. The
  // sources behind the first set bit of a vector are its prefix OR, so the
  // next after_q is formed beside the grant and not from it.
  logic [7:0] credit_q;
  logic [7:0] after_q;
  logic [7:0] eligible;
  logic [7:0] upper;
  logic [7:0] upper_first;
  logic [7:0] eligible_first;
  logic [7:0] upper_after;
  logic [7:0] eligible_after;

  assign eligible = request & credit_q;
  assign upper    = eligible & after_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      upper_after[s]    = (upper & ((8'd1 << s) - 8'd1)) != 8'd0;
      eligible_after[s] = (eligible & ((8'd1 << s) - 8'd1)) != 8'd0;
      upper_first[s]    = upper[s] && !upper_after[s];
      eligible_first[s] = eligible[s] && !eligible_after[s];
    end
  end

  assign grant = upper != 8'd0 ? upper_first : eligible_first;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      after_q          <= '0;
      crossbar_grant_q <= '0;
    end else begin
      if (upper != 8'd0) begin
        after_q <= upper_after;
      end else if (eligible != 8'd0) begin
        after_q <= eligible_after;
      end
      crossbar_grant_q <= grant;
    end
  end

  assign crossbar_grant = crossbar_grant_q;

  // ==========================================================================
  // Region and descriptor credits
  // ==========================================================================

  // The sequencer returns credits to one source at a time, so one adder
  // serves all eight sources. Both outcomes of a grant are formed from the
  // counts before it arrives, so the grant only selects the next count and
  // flag.
  logic [7:0][5:0] region_count_q;
  logic [7:0][2:0] desc_count_q;
  logic [7:0]      desc_room_q;
  logic [5:0]      returned_sum;

  assign returned_sum = region_count_q[region_return_source] + region_return_count;

  for (genvar s = 0; s < 8; s++) begin : g_credit
    logic [5:0] kept;
    logic [5:0] taken;
    logic [2:0] desc_next;

    assign kept      = region_return_valid && region_return_source == 3'(s) ? returned_sum : region_count_q[s];
    assign taken     = kept - 6'd1;
    assign desc_next = desc_count_q[s] + {2'd0, desc_return[s]} - {2'd0, desc_take[s]};

    always_ff @(posedge gated_clk) begin
      if (reset_q) begin
        region_count_q[s] <= REGION_CREDITS;
        credit_q[s]       <= 1'b1;
        desc_count_q[s]   <= DESCRIPTOR_CREDITS;
        desc_room_q[s]    <= 1'b1;
      end else begin
        region_count_q[s] <= grant[s] ? taken : kept;
        credit_q[s]       <= grant[s] ? kept[5:1] != 5'd0 : kept != 6'd0;
        desc_count_q[s]   <= desc_next;
        desc_room_q[s]    <= desc_next != 3'd0;
      end
    end

    assert property (@(posedge gated_clk) disable iff (reset_q) region_count_q[s] <= REGION_CREDITS);
    assert property (@(posedge gated_clk) disable iff (reset_q) desc_count_q[s] <= DESCRIPTOR_CREDITS);
    assert property (@(posedge gated_clk) disable iff (reset_q) !(desc_take[s] && desc_count_q[s] == 3'd0));
  end

  assign desc_room = desc_room_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge gated_clk) disable iff (reset_q) (grant & (grant - 8'd1)) == 8'd0);

endmodule
