// Extended Hamming check and single-error correction of one table codeword.
module clt_secded_decode
  import clt_pkg::*;
(
  input  logic [WORD_BITS-1:0]  word,
  output logic [ENTRY_BITS-1:0] entry,
  output logic                  corrected,
  output logic                  uncorrectable
);

  localparam int CHECK_BITS = WORD_BITS - ENTRY_BITS - 1;

  // CODE POSITIONS
  // Data bit k sits at the (k + 1)-th integer from 3 upward that is not a power of two.
  function automatic logic [CHECK_BITS-1:0] data_position(int index);
    int count;
    data_position = '0;
    count = 0;
    for (int candidate = 3; candidate < 2 ** CHECK_BITS; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          data_position = CHECK_BITS'(candidate);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [ENTRY_BITS-1:0] check_mask(int check_index);
    logic [CHECK_BITS-1:0] position;
    for (int k = 0; k < ENTRY_BITS; k++) begin
      position = data_position(k);
      check_mask[k] = |(position & (CHECK_BITS'(1) << check_index));
    end
  endfunction

  // SYNDROME AND OVERALL PARITY
  logic [CHECK_BITS-1:0] syndrome;
  logic                  parity_error;

  for (genvar j = 0; j < CHECK_BITS; j++) begin : g_syndrome
    localparam logic [ENTRY_BITS-1:0] MASK = check_mask(j);
    assign syndrome[j] = ^(word[ENTRY_BITS-1:0] & MASK) ^ word[ENTRY_BITS+j];
  end

  assign parity_error = ^word;

  // CORRECTION
  // The flip is not gated by the parity error, which keeps the parity tree out of this
  // path. It changes only the entry of an uncorrectable word, which never hits. A flip
  // of a check bit or of the parity bit leaves the entry as read.
  for (genvar k = 0; k < ENTRY_BITS; k++) begin : g_correct
    localparam logic [CHECK_BITS-1:0] POSITION = data_position(k);
    assign entry[k] = word[k] ^ (syndrome == POSITION);
  end

  assign corrected = parity_error;
  assign uncorrectable = ~parity_error & (|syndrome);

endmodule
