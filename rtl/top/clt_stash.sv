// Stash entries in flops and the lookup's compare against them.
module clt_stash
  import clt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [2:0]            req_op,
  input  logic [LOC_BITS-1:0]   req_loc,
  input  logic [ENTRY_BITS-1:0] req_entry,
  input  logic [63:0]           req_meta,
  input  logic                  req_parse_error,
  output logic                  lookup_valid,
  output logic                  parse_error,
  output logic [63:0]           meta,
  output logic                  stash_hit,
  output logic [2:0]            stash_version,
  output logic [KEY_LO-1:0]     stash_fields
);

  localparam logic [STASH_DEPTH-1:0] NO_MATCH = '0;

  logic [STASH_DEPTH-1:0] entry_valid;
  logic [STASH_DEPTH-1:0] match;
  logic compare_valid;
  logic compare_parse_error;
  logic [63:0] compare_meta;
  logic [STASH_DEPTH-1:0] compare_match;
  logic [2:0] entry_version [STASH_DEPTH];
  logic [KEY_BITS-1:0] entry_key [STASH_DEPTH];
  logic [KEY_LO-1:0] entry_fields [STASH_DEPTH];
  logic stash_update;
  logic [KEY_BITS-1:0] lookup_key;
  logic [2:0] selected_version;
  logic [KEY_LO-1:0] selected_fields;

  assign stash_update = (req_op == REQ_STASH_WRITE) || (req_op == REQ_STASH_CLEAR);
  assign lookup_key = req_entry[KEY_HI:KEY_LO];

  // ENTRIES
  for (genvar i = 0; i < STASH_DEPTH; i++) begin : g_entry
    logic write_enable;
    logic gated_clk;
    logic valid_q;
    logic [VERSION_HI:0] data_q;

    assign write_enable = stash_update && (req_loc == LOC_BITS'(i));

    clt_clock_gate u_gate (
      .clk       (clk),
      .enable    (write_enable),
      .reset_open(!rst_n),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= (req_op == REQ_STASH_WRITE) && req_entry[VALID_BIT];
      end
    end

    always_ff @(posedge gated_clk) begin
      data_q <= req_entry[VERSION_HI:0];
    end

    assign entry_valid[i] = valid_q;
    assign entry_version[i] = data_q[VERSION_HI:VERSION_LO];
    assign entry_key[i] = data_q[KEY_HI:KEY_LO];
    assign entry_fields[i] = data_q[KEY_LO-1:0];
  end

  // COMPARE
  for (genvar i = 0; i < STASH_DEPTH; i++) begin : g_match
    assign match[i] = entry_valid[i] && (entry_key[i] == lookup_key);
  end

  // COMPARE STAGE REGISTER
  // The next slot's stash write lands at the edge that ends the select, so
  // the select below reads the entries as the compare saw them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= req_op == REQ_LOOKUP;
    end
  end

  always_ff @(posedge clk) begin
    compare_parse_error <= req_parse_error;
    compare_meta <= req_meta;
    compare_match <= match;
  end

  // VERSION SELECT
  // Two stash entries can hold one key while the CPU re-adds it, so the hits
  // are reduced as a tree in index order: each pair keeps its upper entry only
  // when that one is newer (modulo 8), so ties go to the lower index.
  localparam int TREE = 1 << $clog2(STASH_DEPTH);

  function automatic logic is_newer(input logic [2:0] candidate, input logic [2:0] kept);
    logic [2:0] distance;
    distance = candidate - kept;
    return (distance != 3'd0) && !distance[2];
  endfunction

  logic node_hit [TREE];
  logic [2:0] node_version [TREE];
  logic [KEY_LO-1:0] node_fields [TREE];
  logic take_upper;

  always_comb begin
    for (int i = 0; i < TREE; i++) begin
      node_hit[i] = (i < STASH_DEPTH) ? compare_match[i % STASH_DEPTH] : 1'b0;
      node_version[i] = entry_version[i % STASH_DEPTH];
      node_fields[i] = entry_fields[i % STASH_DEPTH];
    end
    take_upper = 1'b0;
    for (int width = TREE / 2; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        take_upper = node_hit[2 * k + 1] && (!node_hit[2 * k] || is_newer(node_version[2 * k + 1], node_version[2 * k]));
        node_hit[k] = node_hit[2 * k] || node_hit[2 * k + 1];
        node_version[k] = take_upper ? node_version[2 * k + 1] : node_version[2 * k];
        node_fields[k] = take_upper ? node_fields[2 * k + 1] : node_fields[2 * k];
      end
    end
    selected_version = node_version[0];
    selected_fields = node_fields[0];
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    parse_error <= compare_parse_error;
    meta <= compare_meta;
    stash_hit <= compare_match != NO_MATCH;
    stash_version <= selected_version;
    stash_fields <= selected_fields;
  end

endmodule
