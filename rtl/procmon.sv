// Process monitor, an analog black box on its own supply: ports only.
module procmon (
  input  logic        clk,
  input  logic        start,
  input  logic [2:0]  sel,
  output logic [11:0] code,
  output logic        done,
  output logic        alarm
);
endmodule
