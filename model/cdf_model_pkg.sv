// ============================================================================
// cdf_model_pkg.sv  Reference model of the Calidris-DF switch core
// ============================================================================

package cdf_model_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int NUM_PORTS       = 8;
  localparam int NUM_TOWERS      = 8;
  localparam int NUM_LANES       = 16;
  localparam int REGION_CLUSTERS = 32;
  localparam int TABLE_WORDS     = 256;

  // ==========================================================================
  // Link blocks
  // ==========================================================================
  localparam logic [1:0]  SYNC_DATA      = 2'b01;
  localparam logic [1:0]  SYNC_CONTROL   = 2'b10;
  localparam logic [7:0]  TYPE_IDLE      = 8'h1E;
  localparam logic [7:0]  TYPE_MARKER    = 8'h4B;
  localparam logic [39:0] MARKER_PATTERN = 40'hC3_96_5A_3C_A5;
  localparam logic [57:0] SCRAMBLER_SEED = '1;

  typedef enum logic [2:0] {
    BLOCK_DATA,
    BLOCK_IDLE,
    BLOCK_MARKER,
    BLOCK_BAD_HEADER,
    BLOCK_BAD_CONTROL
  } block_kind_t;

  // Self-synchronizing scrambler 1 + x^39 + x^58, payload bit 0 first.
  // state[k] is the line bit k + 1 places back. Line bit i takes bits i - 39
  // and i - 58 of the line, so a block is formed in three slices, each
  // reaching back only into the state or into slices already formed.
  function automatic logic [63:0] scramble(input logic [63:0] payload, inout logic [57:0] state);
    logic [63:0] line;
    logic [57:0] past;
    past = {<<{state}};
    line[38:0]  = payload[38:0] ^ past[57:19] ^ past[38:0];
    line[57:39] = payload[57:39] ^ line[18:0] ^ past[57:39];
    line[63:58] = payload[63:58] ^ line[24:19] ^ line[5:0];
    state = {<<{line[63:6]}};
    return line;
  endfunction

  function automatic logic [63:0] descramble(input logic [63:0] line, inout logic [57:0] state);
    logic [63:0] payload;
    logic [57:0] past;
    past = {<<{state}};
    payload[38:0]  = line[38:0] ^ past[57:19] ^ past[38:0];
    payload[57:39] = line[57:39] ^ line[18:0] ^ past[57:39];
    payload[63:58] = line[63:58] ^ line[24:19] ^ line[5:0];
    state = {<<{line[63:6]}};
    return payload;
  endfunction

  function automatic logic [63:0] idle_payload();
    return {56'd0, TYPE_IDLE};
  endfunction

  function automatic logic [63:0] marker_payload(input int lane, input logic [7:0] sequence_number);
    return {MARKER_PATTERN, sequence_number, 8'(lane), TYPE_MARKER};
  endfunction

  function automatic logic [63:0] data_payload(input logic [31:0] word0, input logic [31:0] word1);
    return {word1, word0};
  endfunction

  // Classify one descrambled block as the receiver does
  function automatic block_kind_t classify(input logic [1:0] sync, input logic [63:0] payload,
                                           input int lane);
    if (sync == SYNC_DATA)
      return BLOCK_DATA;
    if (sync != SYNC_CONTROL)
      return BLOCK_BAD_HEADER;
    if (payload[7:0] == TYPE_IDLE)
      return BLOCK_IDLE;
    if (payload[7:0] == TYPE_MARKER && payload[63:24] == MARKER_PATTERN && payload[15:8] == 8'(lane))
      return BLOCK_MARKER;
    return BLOCK_BAD_CONTROL;
  endfunction

  // ==========================================================================
  // Words
  // ==========================================================================
  localparam logic [1:0] KIND_FILL    = 2'b00;
  localparam logic [1:0] KIND_HEADER  = 2'b01;
  localparam logic [1:0] KIND_CLUSTER = 2'b10;
  localparam logic [1:0] KIND_TRAILER = 2'b11;

  function automatic logic [31:0] header_word(input logic [11:0] event_id, input logic [11:0] bunch_crossing);
    return {KIND_HEADER, 6'd0, bunch_crossing, event_id};
  endfunction

  function automatic logic [31:0] cluster_word(input logic [9:0] module_id, input logic strip,
                                               input logic [18:0] data);
    return {KIND_CLUSTER, module_id, strip, data};
  endfunction

  function automatic logic [31:0] trailer_word(input logic [11:0] event_id);
    return {KIND_TRAILER, 17'd0, 1'b0, event_id};
  endfunction

  function automatic logic [31:0] tower_header_word(input logic [7:0] included, input logic [11:0] event_id);
    return {KIND_HEADER, 10'd0, included, event_id};
  endfunction

  function automatic logic [31:0] tower_trailer_word(input logic timed_out, input int count,
                                                     input logic [7:0] error_mask,
                                                     input logic [11:0] event_id);
    return {KIND_TRAILER, timed_out, 9'(count), error_mask, event_id};
  endfunction

  function automatic logic [9:0] cluster_module(input logic [31:0] word);
    return word[29:20];
  endfunction

  // Event IDs are compared modulo 4096
  function automatic bit event_older(input logic [11:0] a, input logic [11:0] b);
    logic [11:0] difference;
    difference = b - a;
    return difference >= 12'd1 && difference <= 12'd2047;
  endfunction

  // ==========================================================================
  // Cluster and event records
  // ==========================================================================
  // A cluster may have a second possible mask while a table word is rewritten
  // under traffic, because the lookup that meets the write may see either.
  typedef struct {
    logic [31:0] word;
    logic [7:0]  mask;
    logic [7:0]  other_mask;
    logic [7:0]  seen;
  } cluster_t;

  class source_event;
    int          port;
    logic [11:0] event_id;
    bit          sent;
    bit          truncated;
    cluster_t    clusters[$];

    function new(int port_index, logic [11:0] id);
      port      = port_index;
      event_id  = id;
      sent      = 0;
      truncated = 0;
    endfunction
  endclass

  // ==========================================================================
  // Lookup and source queue rules
  // ==========================================================================
  class switch_model;
    logic [7:0] table_mask [NUM_PORTS][1024];
    logic [7:0] source_enable;
    logic [7:0] tower_enable;

    function new();
      source_enable = 8'hFF;
      tower_enable  = 8'hFF;
      for (int p = 0; p < NUM_PORTS; p++)
        for (int m = 0; m < 1024; m++)
          table_mask[p][m] = 8'h00;
    endfunction

    // Table word i of port p holds modules 4i to 4i + 3, module 4i in bits [7:0]
    function void write_table_word(int port, int index, logic [31:0] value);
      for (int b = 0; b < 4; b++)
        table_mask[port][index * 4 + b] = value[b * 8 +: 8];
    endfunction

    // Tower mask of a cluster from port p
    function logic [7:0] lookup(int port, logic [31:0] word);
      return table_mask[port][cluster_module(word)] & tower_enable;
    endfunction

    // Copies that tower t keeps of one source's event: the first 32
    function void tower_copies(source_event record, int tower, ref cluster_t kept[$], output bit overflow);
      int count;
      kept.delete();
      count    = 0;
      overflow = 0;
      foreach (record.clusters[i])
        if (record.clusters[i].mask[tower]) begin
          if (count < REGION_CLUSTERS)
            kept.push_back(record.clusters[i]);
          else
            overflow = 1;
          count++;
        end
    endfunction

    // Copies beyond the 32nd of one event to one tower, over all towers
    function int overflow_copies(source_event record);
      int total;
      total = 0;
      for (int t = 0; t < NUM_TOWERS; t++) begin
        int count;
        count = 0;
        foreach (record.clusters[i])
          if (record.clusters[i].mask[t])
            count++;
        if (count > REGION_CLUSTERS)
          total += count - REGION_CLUSTERS;
      end
      return total;
    endfunction

    // ========================================================================
    // Expected tower event
    // ========================================================================
    // The included sources give their kept copies in source order. A source
    // that is enabled and not included, or included with a truncated,
    // dropped, skipped or own overflow flag, sets its error mask bit.
    function void tower_event(int tower, logic [11:0] event_id, source_event records[NUM_PORTS],
                              logic [7:0] included, logic [7:0] flagged, logic timed_out,
                              ref logic [31:0] words[$]);
      logic [7:0]  error_mask;
      int          count;
      cluster_t    kept[$];
      bit          overflow;
      logic [31:0] body[$];

      error_mask = 8'h00;
      count      = 0;
      for (int s = 0; s < NUM_PORTS; s++) begin
        if (!source_enable[s])
          continue;
        if (!included[s]) begin
          error_mask[s] = 1;
          continue;
        end
        tower_copies(records[s], tower, kept, overflow);
        if (overflow || records[s].truncated || flagged[s])
          error_mask[s] = 1;
        foreach (kept[i])
          body.push_back(kept[i].word);
        count += kept.size();
      end

      words.delete();
      words.push_back(tower_header_word(included & source_enable, event_id));
      foreach (body[i])
        words.push_back(body[i]);
      words.push_back(tower_trailer_word(timed_out, count, error_mask, event_id));
    endfunction
  endclass

endpackage
