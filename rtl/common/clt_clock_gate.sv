// Clock gate around the library's integrated clock-gating cell.
module clt_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_open,   // the domain's reset, active high; tie low for held crossing data
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | reset_open),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
