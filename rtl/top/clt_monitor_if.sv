// Process monitor interface on pclk.
module clt_monitor_if (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [2:0]  sel,
  output logic        procmon_start,
  output logic [2:0]  procmon_sel,
  input  logic [11:0] procmon_code,
  input  logic        procmon_done,
  input  logic        procmon_alarm,
  output logic [11:0] code,
  output logic        done,
  output logic        alarm_level
);

  // Launched on the falling edge to give the monitor half a period of hold margin
  always_ff @(negedge pclk) begin
    if (!rst_n) begin
      procmon_start <= 1'b0;
      procmon_sel <= 3'd0;
    end else begin
      procmon_start <= start;
      procmon_sel <= sel;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      code <= 12'd0;
      done <= 1'b0;
    end else begin
      code <= procmon_code;
      done <= procmon_done;
    end
  end

  // No reset here, so an alarm reaches the port during an APB reset too
  clt_sync u_alarm_sync (
    .clk     (pclk),
    .async_in(procmon_alarm),
    .sync_out(alarm_level)
  );

endmodule
