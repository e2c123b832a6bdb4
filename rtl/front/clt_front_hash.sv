// CRC-16 of a 64-bit key, giving one way's 9-bit bucket.
module clt_front_hash #(
  parameter logic [15:0] POLY = 16'h1021
) (
  input  logic [63:0] key,
  output logic [8:0]  bucket
);

  // CRC STEPS
  // Key from bit 63 down, no reflection and no final XOR
  function automatic logic [15:0] crc_of(logic [63:0] data, logic [15:0] init);
    logic [15:0] crc;
    crc = init;
    for (int i = 63; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ (POLY & {16{crc[15] ^ data[i]}});
    end
    return crc;
  endfunction

  // PARITY TAPS
  // The CRC is linear in the key, so each bucket bit is built as one flat
  // parity of the key bits that reach it. The bit-serial loop maps to a chain
  // of some 25 XOR gates, too slow for one cycle.
  function automatic logic [9*64-1:0] tap_table();
    logic [9*64-1:0] taps;
    logic [15:0]     column;
    for (int i = 0; i < 64; i++) begin
      column = crc_of(64'd1 << i, 16'h0000);
      for (int j = 0; j < 9; j++) begin
        taps[64*j + i] = column[j];
      end
    end
    return taps;
  endfunction

  localparam logic [15:0]     INIT_TERM = crc_of(64'd0, 16'hFFFF);
  localparam logic [9*64-1:0] TAPS = tap_table();

  for (genvar j = 0; j < 9; j++) begin : g_bucket
    assign bucket[j] = INIT_TERM[j] ^ (^(key & TAPS[64*j +: 64]));
  end

endmodule
