// Codeword of each write slot, with error injection, registered at the front's injection pins.
module clt_inject_stage
  import clt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slot_valid,
  input  logic                  slot_last,
  input  logic [2:0]            slot_op,
  input  logic [LOC_BITS-1:0]   slot_loc,
  input  logic [ENTRY_BITS-1:0] slot_entry,
  input  logic [WORD_BITS-1:0]  slot_codeword,
  input  logic [15:0]           ecc_inject,
  output logic                  inj_valid,
  output logic [2:0]            inj_op,
  output logic [LOC_BITS-1:0]   inj_loc,
  output logic [WORD_BITS-1:0]  inj_word,
  output logic [15:0]           inj_flip,
  output logic                  command_done
);

  logic [WORD_BITS-1:0] next_word;
  logic slot_clear;
  logic encoded_valid;
  logic encoded_last;
  logic [2:0] encoded_op;
  logic [LOC_BITS-1:0] encoded_loc;
  logic [ENTRY_BITS-1:0] encoded_entry;
  logic [WORD_BITS-1:0] encoded_codeword;

  // ENCODED REGISTER
  // The encoder's parity trees take most of a cycle, so the codeword is
  // registered before the error flips and the clear select.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      encoded_valid <= 1'b0;
    end else begin
      encoded_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    encoded_last <= slot_last;
    encoded_op <= slot_op;
    encoded_loc <= slot_loc;
    encoded_entry <= slot_entry;
    encoded_codeword <= slot_codeword;
  end

  // WORD TO WRITE
  assign slot_clear = (encoded_op == REQ_TABLE_CLEAR) || (encoded_op == REQ_STASH_CLEAR);

  always_comb begin
    if (slot_clear) begin
      next_word = {{(WORD_BITS - ENTRY_BITS){1'b0}}, encoded_entry};
    end else begin
      next_word = encoded_codeword;
    end
  end

  // INJECTION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= 1'b0;
      command_done <= 1'b0;
    end else begin
      inj_valid <= encoded_valid;
      command_done <= encoded_valid && encoded_last;
    end
  end

  always_ff @(posedge clk) begin
    inj_op <= encoded_op;
    inj_loc <= encoded_loc;
    inj_word <= next_word;
    // The front flips these positions after it has hashed the clean key, so
    // only table writes of an entry carry them.
    inj_flip <= (encoded_op == REQ_TABLE_WRITE) ? ecc_inject : 16'd0;
  end

endmodule
