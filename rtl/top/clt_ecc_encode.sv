// Extended Hamming encoder of a 116-bit entry into its 124-bit codeword.
module clt_ecc_encode
  import clt_pkg::*;
(
  input  logic [ENTRY_BITS-1:0] entry,
  output logic [WORD_BITS-1:0]  codeword
);

  localparam int CHECK_BITS = WORD_BITS - ENTRY_BITS - 1;

  logic [CHECK_BITS-1:0] check;
  logic parity;

  // Data bit k sits at the (k + 1)-th position from 3 upward that is not a power of two
  always_comb begin
    int position;
    check = '0;
    position = 2;
    for (int k = 0; k < ENTRY_BITS; k++) begin
      position = position + 1;
      if ((position & (position - 1)) == 0) begin
        position = position + 1;
      end
      for (int j = 0; j < CHECK_BITS; j++) begin
        if (position[j]) begin
          check[j] = check[j] ^ entry[k];
        end
      end
    end
  end

  assign parity = ^{check, entry};
  assign codeword = {parity, check, entry};

endmodule
