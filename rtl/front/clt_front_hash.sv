// CRC-16 of a 64-bit key, giving one way's 9-bit bucket.
module clt_front_hash #(
  parameter logic [15:0] POLY = 16'h1021
) (
  input  logic [63:0] key,
  output logic [8:0]  bucket
);

  logic [15:0] crc;

  // Key from bit 63 down, init 0xFFFF, no reflection and no final XOR
  always_comb begin
    crc = 16'hFFFF;
    for (int i = 63; i >= 0; i--) begin
      crc = {crc[14:0], 1'b0} ^ (POLY & {16{crc[15] ^ key[i]}});
    end
  end

  assign bucket = crc[8:0];

endmodule
