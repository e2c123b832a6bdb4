// One revision bit, taken from a tie pair so that a metal fix can change it.
module clt_revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  logic tied_high;
  logic tied_low;

  // Both cells are placed whatever the value, and synthesis keeps them. The
  // unused one waits for a metal-only fix that moves the output onto it.
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(tied_high)
  );

  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(tied_low)
  );

  assign value = VALUE ? tied_high : tied_low;

endmodule
