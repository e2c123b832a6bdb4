// Merge of the four ways' results and the stash into the lookup's descriptor.
module clt_merge
  import clt_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lookup_valid,
  input  logic                        parse_error,
  input  logic [63:0]                 meta,
  input  logic                        stash_hit,
  input  logic [2:0]                  stash_version,
  input  logic [KEY_LO-1:0]           stash_fields,
  input  logic [WAYS-1:0]             way_hit,
  input  logic [WAYS-1:0]             way_slot,
  input  logic [WAYS-1:0]             way_corrected,
  input  logic [WAYS-1:0]             way_uncorrectable,
  input  logic [WAYS-1:0][2:0]        way_version,
  input  logic [WAYS-1:0][KEY_LO-1:0] way_fields,
  output logic                        desc_valid,
  output logic [58:0]                 desc_flags,   // descriptor bits 127:69
  output logic [63:0]                 desc_meta
);

  // The stash result is registered two edges after the request, the way
  // results five edges after it, so the stash side waits three stages.
  localparam int ALIGN_STAGES = 3;
  localparam int CANDIDATES = WAYS + 1;

  typedef struct packed {
    logic              parse_error;
    logic [63:0]       meta;
    logic              stash_hit;
    logic [2:0]        stash_version;
    logic [KEY_LO-1:0] stash_fields;
  } lookup_context_t;

  logic [ALIGN_STAGES-1:0] valid_pipe;
  lookup_context_t context_pipe [ALIGN_STAGES];
  lookup_context_t aligned;
  logic [CANDIDATES-1:0] candidate_hit;
  logic [2:0] candidate_version [CANDIDATES];
  logic [KEY_LO-1:0] candidate_fields [CANDIDATES];
  logic [CANDIDATES-1:0] newer [CANDIDATES];
  logic [CANDIDATES-1:0] winner;
  logic beats_kept;
  logic [2:0] source;
  logic win_slot;
  logic [2:0] win_version;
  logic [KEY_LO-1:0] win_fields;
  logic any_corrected;
  logic any_uncorrectable;

  // ALIGNMENT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[ALIGN_STAGES-2:0], lookup_valid};
    end
  end

  always_ff @(posedge clk) begin
    context_pipe[0] <= {parse_error, meta, stash_hit, stash_version, stash_fields};
    for (int i = 1; i < ALIGN_STAGES; i++) begin
      context_pipe[i] <= context_pipe[i-1];
    end
  end

  assign aligned = context_pipe[ALIGN_STAGES-1];

  // CANDIDATES
  always_comb begin
    for (int c = 0; c < WAYS; c++) begin
      candidate_hit[c] = way_hit[c] && !aligned.parse_error;
      candidate_version[c] = way_version[c];
      candidate_fields[c] = way_fields[c];
    end
    candidate_hit[WAYS] = aligned.stash_hit && !aligned.parse_error;
    candidate_version[WAYS] = aligned.stash_version;
    candidate_fields[WAYS] = aligned.stash_fields;
  end

  // Version a is newer than b when (a - b) mod 8 is 1, 2 or 3
  always_comb begin
    for (int c = 0; c < CANDIDATES; c++) begin
      for (int j = 0; j < CANDIDATES; j++) begin
        logic [2:0] distance;
        distance = candidate_version[c] - candidate_version[j];
        newer[c][j] = (distance != 3'd0) && !distance[2];
      end
    end
  end

  // FOLD IN CANDIDATE ORDER
  always_comb begin
    winner = '0;
    beats_kept = 1'b0;
    for (int c = 0; c < CANDIDATES; c++) begin
      beats_kept = (winner == '0) || ((winner & newer[c]) != '0);
      if (candidate_hit[c] && beats_kept) begin
        winner = CANDIDATES'(1) << c;
      end
    end
  end

  // WINNING FIELDS
  always_comb begin
    win_slot = 1'b0;
    win_version = '0;
    win_fields = '0;
    for (int c = 0; c < CANDIDATES; c++) begin
      win_version = win_version | ({3{winner[c]}} & candidate_version[c]);
      win_fields = win_fields | ({KEY_LO{winner[c]}} & candidate_fields[c]);
    end
    for (int c = 0; c < WAYS; c++) begin
      win_slot = win_slot | (winner[c] && way_slot[c]);
    end
  end

  assign source[2] = winner[WAYS];
  assign source[1] = winner[2] || winner[3];
  assign source[0] = winner[1] || winner[3];
  assign any_corrected = (way_corrected != '0) && !aligned.parse_error;
  assign any_uncorrectable = (way_uncorrectable != '0) && !aligned.parse_error;

  // DESCRIPTOR REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= valid_pipe[ALIGN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    desc_flags <= {winner != '0, source, win_slot, win_version, win_fields,
                   any_corrected, any_uncorrectable, aligned.parse_error};
    desc_meta <= aligned.meta;
  end

endmodule
