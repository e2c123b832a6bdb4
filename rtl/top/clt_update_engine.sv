// Update engine: checks each command and turns it into one or two write slots.
module clt_update_engine
  import clt_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [WAYS-1:0]       way_init_done,
  input  logic                  head_valid,
  input  logic [127:0]          head,
  output logic                  pop,
  output logic                  init_done,
  output logic                  rejected,
  output logic                  slot_valid,
  output logic                  slot_last,
  output logic [2:0]            slot_op,
  output logic [LOC_BITS-1:0]   slot_loc,
  output logic [ENTRY_BITS-1:0] slot_entry
);

  logic command_valid;
  logic second_slot;
  logic [127:0] command;
  logic gated_clk;
  logic [2:0] opcode;
  logic [LOC_BITS-1:0] location_a;
  logic [LOC_BITS-1:0] location_b;
  logic [VERSION_HI:0] payload;
  logic a_in_table;
  logic b_in_table;
  logic a_in_stash;
  logic b_in_stash;
  logic accepted;
  logic two_slots;
  logic finishing;
  logic issue;
  logic [ENTRY_BITS-1:0] new_copy;
  logic [ENTRY_BITS-1:0] bumped_copy;
  logic [ENTRY_BITS-1:0] key_only;
  logic [2:0] next_op;
  logic [LOC_BITS-1:0] next_loc;
  logic [ENTRY_BITS-1:0] next_entry;

  // INIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= 1'b0;
    end else begin
      init_done <= &way_init_done;
    end
  end

  // CURRENT COMMAND
  assign pop = init_done && head_valid && (!command_valid || finishing);

  clt_clock_gate u_gate (
    .clk       (clk),
    .enable    (pop),
    .reset_open(!rst_n),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    command <= head;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      second_slot <= 1'b0;
    end else begin
      if (pop) begin
        command_valid <= 1'b1;
      end else if (finishing) begin
        command_valid <= 1'b0;
      end
      second_slot <= issue && !finishing;
    end
  end

  // CHECKS
  assign opcode = command[127:125];
  assign location_a = command[124:120];
  assign location_b = command[119:115];
  assign payload = command[VERSION_HI:0];
  assign a_in_table = location_a[4:3] == 2'd0;
  assign b_in_table = location_b[4:3] == 2'd0;
  assign a_in_stash = 32'(location_a) < STASH_DEPTH;
  assign b_in_stash = 32'(location_b) < STASH_DEPTH;

  always_comb begin
    accepted = 1'b0;
    two_slots = 1'b0;
    case (opcode)
      CMD_ADD, CMD_DELETE: begin
        accepted = a_in_table;
      end
      CMD_MOVE: begin
        accepted = a_in_table && b_in_table && (location_a != location_b);
        two_slots = 1'b1;
      end
      CMD_STASH_ADD, CMD_STASH_DELETE: begin
        accepted = a_in_stash;
      end
      CMD_MOVE_TO_STASH: begin
        accepted = a_in_table && b_in_stash;
        two_slots = 1'b1;
      end
      CMD_MOVE_FROM_STASH: begin
        accepted = a_in_stash && b_in_table;
        two_slots = 1'b1;
      end
      default: begin
        accepted = 1'b0;
      end
    endcase
  end

  assign finishing = command_valid && (!accepted || !two_slots || second_slot);
  assign issue = command_valid && accepted;
  assign rejected = command_valid && !accepted;

  // SLOT CONTENT
  // A clear carries only the key, which the front hashes to find the bucket
  assign new_copy = {1'b1, payload};
  assign bumped_copy = {1'b1, payload[VERSION_HI:VERSION_LO] + 3'd1, payload[KEY_HI:0]};
  assign key_only = {4'd0, payload[KEY_HI:KEY_LO], {KEY_LO{1'b0}}};

  always_comb begin
    next_op = REQ_IDLE;
    next_loc = location_a;
    next_entry = key_only;
    case (opcode)
      CMD_ADD: begin
        next_op = REQ_TABLE_WRITE;
        next_entry = new_copy;
      end
      CMD_DELETE: begin
        next_op = REQ_TABLE_CLEAR;
      end
      CMD_MOVE: begin
        next_op = second_slot ? REQ_TABLE_CLEAR : REQ_TABLE_WRITE;
        next_loc = second_slot ? location_a : location_b;
        next_entry = second_slot ? key_only : bumped_copy;
      end
      CMD_STASH_ADD: begin
        next_op = REQ_STASH_WRITE;
        next_entry = new_copy;
      end
      CMD_STASH_DELETE: begin
        next_op = REQ_STASH_CLEAR;
      end
      CMD_MOVE_TO_STASH: begin
        next_op = second_slot ? REQ_TABLE_CLEAR : REQ_STASH_WRITE;
        next_loc = second_slot ? location_a : location_b;
        next_entry = second_slot ? key_only : bumped_copy;
      end
      CMD_MOVE_FROM_STASH: begin
        next_op = second_slot ? REQ_STASH_CLEAR : REQ_TABLE_WRITE;
        next_loc = second_slot ? location_a : location_b;
        next_entry = second_slot ? key_only : bumped_copy;
      end
      default: begin
        next_op = REQ_IDLE;
      end
    endcase
  end

  // SLOT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    slot_last <= finishing;
    slot_op <= next_op;
    slot_loc <= next_loc;
    slot_entry <= next_entry;
  end

endmodule
