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
  output logic                  command_done
);

  logic [WORD_BITS-1:0] flip_mask;
  logic [WORD_BITS-1:0] next_word;
  logic slot_clear;

  // ERROR INJECTION
  // Positions 124 to 127 name no codeword bit and flip nothing
  always_comb begin
    for (int b = 0; b < WORD_BITS; b++) begin
      flip_mask[b] = (ecc_inject[7] && (ecc_inject[6:0] == 7'(b))) || (ecc_inject[15] && (ecc_inject[14:8] == 7'(b)));
    end
  end

  assign slot_clear = (slot_op == REQ_TABLE_CLEAR) || (slot_op == REQ_STASH_CLEAR);

  always_comb begin
    if (slot_clear) begin
      next_word = {{(WORD_BITS - ENTRY_BITS){1'b0}}, slot_entry};
    end else if (slot_op == REQ_TABLE_WRITE) begin
      next_word = slot_codeword ^ flip_mask;
    end else begin
      next_word = slot_codeword;
    end
  end

  // INJECTION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= 1'b0;
      command_done <= 1'b0;
    end else begin
      inj_valid <= slot_valid;
      command_done <= slot_valid && slot_last;
    end
  end

  always_ff @(posedge clk) begin
    inj_op <= slot_op;
    inj_loc <= slot_loc;
    inj_word <= next_word;
  end

endmodule
