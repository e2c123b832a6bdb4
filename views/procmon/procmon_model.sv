// Behavioural model of the process monitor, fed by the testbench's stimulus package.
module procmon (
  input  logic        clk,
  input  logic        start,
  input  logic [2:0]  sel,
  output logic [11:0] code,
  output logic        done,
  output logic        alarm
);

  logic       start_before = 1'b1;  // a conversion needs start to be seen low first
  logic       converting = 1'b0;
  int         cycles_left = 0;
  logic [2:0] select = '0;
  logic [11:0] result = '0;
  logic       finished = 1'b0;

  assign code = result;
  assign done = finished;
  assign alarm = procmon_stim_pkg::alarm;

  always_ff @(posedge clk) begin
    start_before <= start;
    if (!start) begin
      converting <= 1'b0;
      finished <= 1'b0;
    end else if (!start_before) begin
      converting <= 1'b1;
      cycles_left <= procmon_stim_pkg::conversion_cycles;
      select <= sel;
      finished <= 1'b0;
    end else if (converting) begin
      cycles_left <= cycles_left - 1;
      if (cycles_left <= 1) begin
        converting <= 1'b0;
        result <= procmon_stim_pkg::code_for_select[select];
        finished <= 1'b1;
      end
    end
  end

endmodule
