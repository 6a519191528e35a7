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
  input  logic [7:0] desc_return
);

  localparam logic [5:0] REGION_CREDITS     = 6'd32;
  localparam logic [2:0] DESCRIPTOR_CREDITS = 3'd4;

  // ==========================================================================
  // Clock gate and local reset
  // ==========================================================================

  logic       gated_clk;
  logic       reset_q;
  logic       clock_enable;
  logic [7:0] grant_q;
  logic       return_valid_q;
  logic [7:0] desc_return_q;
  logic [7:0] desc_take;

  assign desc_take = trailer_valid & trailer_to_tower;

  assign clock_enable = reset_q
                      | (request != 8'd0)
                      | (grant_q != 8'd0)
                      | (desc_take != 8'd0)
                      | region_return_valid
                      | return_valid_q
                      | (desc_return != 8'd0)
                      | (desc_return_q != 8'd0);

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
  // Round-robin grant
  // ==========================================================================

  // after_q marks the sources behind the last grant, which go first. Source
  // a goes before source b when a is behind the last grant and b is not, or
  // when both are on the same side and a is lower. These orders and the
  // credit flags come from registers, so a request passes one AND-OR level
  // to its grant. Keep holds the orders and the blocked flags as
  // boundaries of the technology mapping, which sees no wires and would
  // otherwise merge them into a deeper path from the requests.
  logic [7:0]                 credit_q;
  logic [7:0]                 after_q;
  (* keep *) logic [7:0][7:0] blocked_by;
  (* keep *) logic [7:0]      blocked;
  logic [7:0]      eligible;
  logic [7:0]      upper;
  logic [7:0]      upper_after;
  logic [7:0]      eligible_after;

  for (genvar a = 0; a < 8; a++) begin : g_grant
    for (genvar b = 0; b < 8; b++) begin : g_order
      if (a == b) begin : g_self
        assign blocked_by[a][b] = 1'b0;
      end else if (b < a) begin : g_lower
        assign blocked_by[a][b] = credit_q[b] && (after_q[b] || !after_q[a]);
      end else begin : g_higher
        assign blocked_by[a][b] = credit_q[b] && after_q[b] && !after_q[a];
      end
    end

    assign blocked[a] = (request & blocked_by[a]) != 8'd0;
    assign grant[a]   = request[a] && credit_q[a] && !blocked[a];
  end

  // The sources behind the grant are the prefix OR below it, formed beside
  // the grant rather than from it.
  assign eligible = request & credit_q;
  assign upper    = eligible & after_q;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      upper_after[s]    = (upper & ((8'd1 << s) - 8'd1)) != 8'd0;
      eligible_after[s] = (eligible & ((8'd1 << s) - 8'd1)) != 8'd0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      after_q <= '0;
      grant_q <= '0;
    end else begin
      if (upper != 8'd0) begin
        after_q <= upper_after;
      end else if (eligible != 8'd0) begin
        after_q <= eligible_after;
      end
      grant_q <= grant;
    end
  end

  assign crossbar_grant = grant_q;

  // ==========================================================================
  // Region credits
  // ==========================================================================

  // The count takes each grant a cycle late from grant_q, so the grant only
  // selects the next flag between two values formed from registers. Returns
  // from the sequencer cross the die and are registered on arrival.
  logic [2:0]      return_source_q;
  logic [5:0]      return_count_q;
  logic [7:0][5:0] region_count_q;
  logic [5:0]      returned_sum;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      return_valid_q <= 1'b0;
    end else begin
      return_valid_q <= region_return_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    return_source_q <= region_return_source;
    return_count_q  <= region_return_count;
  end

  assign returned_sum = region_count_q[return_source_q] + return_count_q;

  // The flags for both outcomes of the grant are kept apart for the same
  // reason, so that the grant only selects between them.
  for (genvar s = 0; s < 8; s++) begin : g_region
    logic [5:0]            kept;
    logic [5:0]            available;
    (* keep *) logic       credit_if_grant;
    (* keep *) logic       credit_if_not;

    assign credit_if_grant = available[5:1] != 5'd0;
    assign credit_if_not   = available != 6'd0;

    assign kept      = return_valid_q && return_source_q == 3'(s) ? returned_sum : region_count_q[s];
    assign available = kept - {5'd0, grant_q[s]};

    always_ff @(posedge gated_clk) begin
      if (reset_q) begin
        region_count_q[s] <= REGION_CREDITS;
        credit_q[s]       <= 1'b1;
      end else begin
        region_count_q[s] <= available;
        credit_q[s]       <= grant[s] ? credit_if_grant : credit_if_not;
      end
    end

    assert property (@(posedge gated_clk) disable iff (rst || reset_q) region_count_q[s] <= REGION_CREDITS);
  end

  // ==========================================================================
  // Descriptor credits
  // ==========================================================================

  logic [7:0][2:0] desc_count_q;
  logic [7:0]      desc_room_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      desc_return_q <= '0;
    end else begin
      desc_return_q <= desc_return;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_desc
    logic [2:0] desc_next;

    assign desc_next = desc_count_q[s] + {2'd0, desc_return_q[s]} - {2'd0, desc_take[s]};

    always_ff @(posedge gated_clk) begin
      if (reset_q) begin
        desc_count_q[s] <= DESCRIPTOR_CREDITS;
        desc_room_q[s]  <= 1'b1;
      end else begin
        desc_count_q[s] <= desc_next;
        desc_room_q[s]  <= desc_next != 3'd0;
      end
    end

    assert property (@(posedge gated_clk) disable iff (rst || reset_q) desc_count_q[s] <= DESCRIPTOR_CREDITS);
    assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(desc_take[s] && desc_count_q[s] == 3'd0));
  end

  assign desc_room = desc_room_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge gated_clk) disable iff (rst || reset_q) (grant & (grant - 8'd1)) == 8'd0);
  assert property (@(posedge gated_clk) disable iff (rst || reset_q) (grant & ~request) == 8'd0);

endmodule
