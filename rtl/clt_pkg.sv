// Widths, field positions and opcodes shared by every level of the block.
package clt_pkg;

  // TABLE GEOMETRY
  localparam int WAYS = 4;
  localparam int BUCKET_BITS = 9;
  localparam int ROW_BITS = 8;
  localparam int STASH_DEPTH = 32;
  localparam int LOC_BITS = 5;

  // ENTRY FIELDS
  localparam int ENTRY_BITS = 116;
  localparam int WORD_BITS = 124;
  localparam int SRAM_BITS = 128;
  localparam int KEY_BITS = 64;
  localparam int VALID_BIT = 115;
  localparam int VERSION_HI = 114;
  localparam int VERSION_LO = 112;
  localparam int KEY_HI = 111;
  localparam int KEY_LO = 48;
  localparam int ROLE_HI = 47;
  localparam int ROLE_LO = 44;
  localparam int VLAN_HI = 43;
  localparam int VLAN_LO = 32;
  localparam int POLICY_HI = 31;
  localparam int POLICY_LO = 12;
  localparam int KCI_HI = 11;
  localparam int KCI_LO = 0;

  // REQUEST OPCODES
  localparam logic [2:0] REQ_IDLE = 3'd0;
  localparam logic [2:0] REQ_LOOKUP = 3'd1;
  localparam logic [2:0] REQ_TABLE_WRITE = 3'd2;
  localparam logic [2:0] REQ_TABLE_CLEAR = 3'd3;
  localparam logic [2:0] REQ_STASH_WRITE = 3'd4;
  localparam logic [2:0] REQ_STASH_CLEAR = 3'd5;

  // COMMAND OPCODES
  localparam logic [2:0] CMD_ADD = 3'd1;
  localparam logic [2:0] CMD_DELETE = 3'd2;
  localparam logic [2:0] CMD_MOVE = 3'd3;
  localparam logic [2:0] CMD_STASH_ADD = 3'd4;
  localparam logic [2:0] CMD_STASH_DELETE = 3'd5;
  localparam logic [2:0] CMD_MOVE_TO_STASH = 3'd6;
  localparam logic [2:0] CMD_MOVE_FROM_STASH = 3'd7;

  // CRC POLYNOMIALS OF THE FOUR HASHES
  localparam logic [15:0] HASH_POLY0 = 16'h1021;
  localparam logic [15:0] HASH_POLY1 = 16'h8005;
  localparam logic [15:0] HASH_POLY2 = 16'h3D65;
  localparam logic [15:0] HASH_POLY3 = 16'h8BB7;

endpackage
