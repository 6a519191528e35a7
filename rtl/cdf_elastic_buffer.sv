// ============================================================================
// cdf_elastic_buffer.sv  Lane elastic buffer with Gray pointers
// ============================================================================
module cdf_elastic_buffer #(
  parameter int EB_DEPTH = 16
) (
  input  logic        scan_en,

  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_reset_late,
  input  logic        write_valid,
  input  logic [72:0] write_data,
  output logic        overflow,

  input  logic        read_clk,
  input  logic        read_gated_clk,
  input  logic        read_rst_n,
  output logic        write_reset_seen,
  output logic        read_active,
  output logic        head_valid,
  output logic [72:0] head_data,
  output logic        nearly_full,
  input  logic        head_pop
);

  // --------------------------------------------------------------------------
  // Pointer code
  // --------------------------------------------------------------------------
  // The binary pointer runs from FIRST to LAST, 2 x EB_DEPTH codes centred in
  // the 2^POINTER_BITS sequence, so the reflected Gray code of LAST and FIRST
  // differ in one bit and the wrap is a one-bit step like every other.
  localparam int POINTER_BITS = $clog2(2 * EB_DEPTH);
  localparam int INDEX_BITS   = $clog2(EB_DEPTH);
  localparam int FIRST        = 2 ** (POINTER_BITS - 1) - EB_DEPTH;
  localparam int LAST         = FIRST + 2 * EB_DEPTH - 1;

  localparam logic [POINTER_BITS-1:0] FIRST_CODE = POINTER_BITS'(FIRST);
  localparam logic [POINTER_BITS-1:0] LAST_CODE  = POINTER_BITS'(LAST);
  localparam logic [POINTER_BITS:0]   DEPTH_UP   = (POINTER_BITS + 1)'(EB_DEPTH);
  localparam logic [POINTER_BITS:0]   DEPTH_DOWN = -DEPTH_UP;
  localparam logic [POINTER_BITS:0]   CODES      = (POINTER_BITS + 1)'(2 * EB_DEPTH);
  localparam logic [POINTER_BITS:0]   HIGH_LEVEL = (POINTER_BITS + 1)'(EB_DEPTH - 4);
  localparam logic [INDEX_BITS-1:0]   LAST_INDEX = INDEX_BITS'(EB_DEPTH - 1);

  function automatic logic [POINTER_BITS-1:0] to_gray(input logic [POINTER_BITS-1:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [POINTER_BITS-1:0] to_binary(input logic [POINTER_BITS-1:0] gray);
    logic [POINTER_BITS-1:0] binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  function automatic logic [POINTER_BITS-1:0] step(input logic [POINTER_BITS-1:0] binary);
    return binary == LAST_CODE ? FIRST_CODE : binary + 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic                    write_rst;
  logic                    read_reset_seen;
  logic                    write_clear;
  logic [1:0]              write_hold_q;
  logic                    write_hold;
  logic [POINTER_BITS-1:0] write_binary_q;
  logic [POINTER_BITS-1:0] write_gray_q;
  logic [POINTER_BITS-1:0] read_gray_q;
  logic [INDEX_BITS-1:0]   write_index_q;
  logic [POINTER_BITS-1:0] read_gray_synced;
  logic [POINTER_BITS:0]   write_used;
  logic                    write_full;
  logic                    write_accept;
  logic [POINTER_BITS-1:0] write_next;
  logic                    read_rst_n_synced;

  assign write_rst = !write_rst_n;

  cdf_sync u_read_reset_sync (
    .clk (write_clk),
    .d   (read_rst_n),
    .q   (read_rst_n_synced)
  );

  cdf_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer_sync (
    .clk (write_clk),
    .d   (read_gray_q),
    .q   (read_gray_synced)
  );

  assign read_reset_seen = !read_rst_n_synced;
  assign write_clear     = write_reset_late || read_reset_seen;
  assign write_hold      = read_reset_seen || write_hold_q != 2'd0;

  always_ff @(posedge write_clk) begin
    if (read_reset_seen) begin
      write_hold_q <= 2'd2;
    end else if (write_rst) begin
      write_hold_q <= 2'd0;
    end else if (write_hold_q != 2'd0) begin
      write_hold_q <= write_hold_q - 2'd1;
    end
  end

  // One bit wider than the pointer, a distance of EB_DEPTH ahead or behind
  // differs from every other distance, the wrap included.
  assign write_used   = {1'b0, write_binary_q} - {1'b0, to_binary(read_gray_synced)};
  assign write_full   = write_used == DEPTH_UP || write_used == DEPTH_DOWN;
  assign write_accept = write_valid && !write_full && !write_hold && !write_rst;
  assign overflow     = write_valid && write_full && !write_hold && !write_rst;
  assign write_next   = step(write_binary_q);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_binary_q <= FIRST_CODE;
      write_gray_q   <= to_gray(FIRST_CODE);
      write_index_q  <= '0;
    end else if (write_accept) begin
      write_binary_q <= write_next;
      write_gray_q   <= to_gray(write_next);
      write_index_q  <= write_index_q == LAST_INDEX ? '0 : write_index_q + 1'b1;
    end
  end

  // Every pointer step changes one bit of the code that crosses
  always_ff @(posedge write_clk) begin
    if (!write_clear && write_accept) begin
      assert ($countones(to_gray(write_next) ^ write_gray_q) == 1);
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------
  // A branch gate opens on any write and each entry has its own gate below
  // it, so an entry is clocked only on its own write and the entry gates
  // see no clock while the lane idles. The read side sees each entry
  // through its one-hot select. The reset opens none of these gates,
  // because the read side may still load an entry until it sees the reset.
  logic                      write_branch_clk;
  logic [EB_DEPTH-1:0][72:0] entry_selected;
  logic [EB_DEPTH-1:0]       read_select_q;

  cdf_clock_gate u_write_gate (
    .clk_in  (write_clk),
    .enable  (write_accept),
    .scan_en (scan_en),
    .clk_out (write_branch_clk)
  );

  for (genvar i = 0; i < EB_DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [72:0] entry_q;

    assign entry_enable = write_index_q == INDEX_BITS'(i);

    cdf_clock_gate u_gate (
      .clk_in  (write_branch_clk),
      .enable  (entry_enable),
      .scan_en (scan_en),
      .clk_out (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= write_data;
    end

    assign entry_selected[i] = {73{read_select_q[i]}} & entry_q;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic                    read_rst;
  logic                    write_rst_n_synced;
  logic                    read_clear;
  logic [1:0]              read_hold_q;
  logic                    read_hold;
  logic [POINTER_BITS-1:0] read_binary_q;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic                    read_available;
  logic                    read_load;
  logic [POINTER_BITS-1:0] read_next;
  logic [POINTER_BITS:0]   read_distance;
  logic [POINTER_BITS:0]   read_used;
  logic                    head_valid_q;
  logic [72:0]             head_q;
  logic [72:0]             read_word;

  assign read_rst = !read_rst_n;

  cdf_sync u_write_reset_sync (
    .clk (read_clk),
    .d   (write_rst_n),
    .q   (write_rst_n_synced)
  );

  cdf_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk (read_clk),
    .d   (write_gray_q),
    .q   (write_gray_synced)
  );

  assign write_reset_seen = !write_rst_n_synced;
  assign read_clear       = read_rst || write_reset_seen;
  assign read_hold        = write_reset_seen || read_hold_q != 2'd0;

  always_ff @(posedge read_gated_clk) begin
    if (write_reset_seen) begin
      read_hold_q <= 2'd2;
    end else if (read_rst) begin
      read_hold_q <= 2'd0;
    end else if (read_hold_q != 2'd0) begin
      read_hold_q <= read_hold_q - 2'd1;
    end
  end

  assign read_available = read_gray_q != write_gray_synced && !read_hold && !read_rst;
  assign read_load      = read_available && !head_valid_q;
  assign read_next      = step(read_binary_q);

  // Entries behind the head, counted over the wrap
  assign read_distance = {1'b0, to_binary(write_gray_synced)} - {1'b0, read_binary_q};
  assign read_used     = read_distance[POINTER_BITS] ? read_distance + CODES : read_distance;
  assign nearly_full   = read_used >= HIGH_LEVEL && !read_hold && !read_rst;

  always_ff @(posedge read_gated_clk) begin
    if (read_clear) begin
      read_binary_q <= FIRST_CODE;
      read_gray_q   <= to_gray(FIRST_CODE);
      read_select_q <= EB_DEPTH'(1);
    end else if (read_load) begin
      read_binary_q <= read_next;
      read_gray_q   <= to_gray(read_next);
      read_select_q <= {read_select_q[EB_DEPTH-2:0], read_select_q[EB_DEPTH-1]};
    end
  end

  always_ff @(posedge read_gated_clk) begin
    if (!read_clear && read_load) begin
      assert ($countones(to_gray(read_next) ^ read_gray_q) == 1);
    end
  end

  always_comb begin
    read_word = '0;
    for (int i = 0; i < EB_DEPTH; i++) begin
      read_word = read_word | entry_selected[i];
    end
  end

  // --------------------------------------------------------------------------
  // Head register
  // --------------------------------------------------------------------------
  always_ff @(posedge read_gated_clk) begin
    if (read_clear) begin
      head_valid_q <= 1'b0;
    end else if (read_load) begin
      head_valid_q <= 1'b1;
    end else if (head_pop) begin
      head_valid_q <= 1'b0;
    end
  end

  // The head has its own gate, so the load does not fan out to 73 flops
  logic head_clk;

  cdf_clock_gate u_head_gate (
    .clk_in  (read_gated_clk),
    .enable  (read_load),
    .scan_en (scan_en),
    .clk_out (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= read_word;
  end

  assign read_active = write_reset_seen || read_hold_q != 2'd0 || read_load;
  assign head_valid  = head_valid_q;
  assign head_data   = head_q;

endmodule
