// ============================================================================
// cdf_lookup.sv  Ingress capture and module-to-tower table read
// ============================================================================

module cdf_lookup (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SOURCE_ENABLE bit of this port, from the register bridge
  input  logic        config_write,
  input  logic        source_enable,

  // Ingress stream of the partition, edge 0
  input  logic        ing_valid,
  input  logic [1:0]  ing_kind,
  input  logic [29:0] ing_data,

  // Word to the source queue, sampled there at edge 3. The mask is the
  // table's byte for the module, before TOWER_ENABLE.
  output logic        valid,
  output logic [1:0]  kind,
  output logic [29:0] data,
  output logic [7:0]  mask,

  // Table access from the register bridge
  input  logic        table_request,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [31:0] table_write_data,
  output logic        table_ack,

  // SOURCE_WORDS and the table data of an access, to the register bridge
  input  logic        read_select,
  input  logic        counter_clear,
  output logic [31:0] read_word
);

  localparam logic [1:0] KIND_CLUSTER = 2'b10;

  // ==========================================================================
  // Clock gate and local reset
  // ==========================================================================

  logic gated_clk;
  logic reset_q;
  logic clock_enable;
  logic capture_valid_q;
  logic lookup_valid_q;
  logic table_pending_q;
  logic table_served_q;

  assign clock_enable = reset_q
                      | config_write
                      | ing_valid
                      | capture_valid_q
                      | lookup_valid_q
                      | table_request
                      | table_pending_q
                      | table_served_q
                      | table_data_valid_q
                      | read_select;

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

  // Static copy of the enable, loaded while the reset holds the gate open
  logic source_enable_q;

  always_ff @(posedge gated_clk) begin
    source_enable_q <= source_enable;
  end

  // ==========================================================================
  // Ingress capture, edge 1
  // ==========================================================================

  logic [1:0]  capture_kind_q;
  logic [29:0] capture_data_q;
  logic        capture_cluster;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      capture_valid_q <= 1'b0;
    end else begin
      capture_valid_q <= ing_valid & source_enable_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    capture_kind_q <= ing_kind;
    capture_data_q <= ing_data;
  end

  assign capture_cluster = capture_valid_q && capture_kind_q == KIND_CLUSTER;

  // ==========================================================================
  // Table RAM, address sampled at edge 2
  // ==========================================================================

  // A register access takes the RAM only in a cycle without a cluster read,
  // so the lookup goes first and the access waits in table_pending_q. Its
  // direction is held here, since the bridge's copy is across the die.
  logic        table_write_q;
  logic        table_data_valid_q;
  logic [31:0] table_data_q;
  logic        table_serve;
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [31:0] ram_read_data;

  assign table_serve = table_pending_q & !capture_cluster;
  assign ram_enable  = capture_cluster | table_serve;
  assign ram_write   = table_serve & table_write_q;
  assign ram_address = capture_cluster ? capture_data_q[29:22] : table_address;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      table_pending_q    <= 1'b0;
      table_served_q     <= 1'b0;
      table_data_valid_q <= 1'b0;
      table_write_q      <= 1'b0;
    end else begin
      table_pending_q    <= (table_pending_q | table_request) & !table_serve;
      table_served_q     <= table_serve;
      table_data_valid_q <= table_served_q;
      if (table_request) begin
        table_write_q <= table_write;
      end
    end
  end

  cdf_table_ram u_table_ram (
    .clk          (gated_clk),
    .enable       (ram_enable),
    .write_enable (ram_write),
    .address      (ram_address),
    .write_data   (table_write_data),
    .read_data    (ram_read_data)
  );

  // The RAM output is valid only in the cycle after an enabled edge. For a
  // register access it is registered here, beside the RAM, and answered a
  // cycle later, since the bridge is across the die. The register holds 0
  // outside the answer and for a write, so that the acknowledge does not
  // have to gate the data.
  always_ff @(posedge gated_clk) begin
    table_data_q <= table_served_q && !table_write_q ? ram_read_data : 32'd0;
  end

  assign table_ack = table_data_valid_q;

  // ==========================================================================
  // Lookup stage, edge 2
  // ==========================================================================

  // The kit's flip-flops have only an inverted output, so a register that
  // only copies another one is kept inverted where that removes the
  // inverters on both sides of it (the _n registers).
  logic [1:0]  lookup_kind_q;
  logic [29:0] lookup_data_n_q;
  logic [3:0]  lookup_byte_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      lookup_valid_q <= 1'b0;
    end else begin
      lookup_valid_q <= capture_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    lookup_kind_q   <= capture_kind_q;
    lookup_data_n_q <= ~capture_data_q;
    for (int b = 0; b < 4; b++) begin
      lookup_byte_q[b] <= capture_data_q[21:20] == 2'(b);
    end
  end

  // Byte module_id[1:0] of the word holds the module's tower mask. Its
  // select is decoded a stage early, since the RAM output and the mask
  // reach the source queue's head logic in this cycle.
  assign valid = lookup_valid_q;
  assign kind  = lookup_kind_q;
  assign data  = ~lookup_data_n_q;

  always_comb begin
    mask = '0;
    for (int b = 0; b < 4; b++) begin
      mask = mask | (lookup_byte_q[b] ? ram_read_data[8 * b +: 8] : 8'd0);
    end
  end

  // ==========================================================================
  // SOURCE_WORDS
  // ==========================================================================

  // A clear selects the increment alone, so that the bridge's strobes only
  // drive the last multiplexer.
  logic [31:0] words_q;

  always_ff @(posedge gated_clk) begin
    if (reset_q) begin
      words_q <= '0;
    end else if (read_select && counter_clear) begin
      words_q <= {31'd0, capture_valid_q};
    end else begin
      words_q <= words_q + {31'd0, capture_valid_q};
    end
  end

  assign read_word = (read_select ? words_q : 32'd0) | table_data_q;

  // ==========================================================================
  // Invariants
  // ==========================================================================

  assert property (@(posedge gated_clk) disable iff (rst || reset_q) !(table_request && (table_pending_q || table_served_q || table_data_valid_q)));

endmodule
