// Core reset synchronizer and its registered copies for each partition and the top's logic.
module clt_core_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  output logic       front_rst_n,
  output logic [3:0] way_rst_n,
  output logic       logic_rst_n
);

  logic synced_n;

  clt_reset_sync u_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (synced_n),
    .rst_synced_n()
  );

  // One copy per partition, each placed at that partition's reset pin
  always_ff @(posedge clk) begin
    front_rst_n <= synced_n;
    way_rst_n <= {4{synced_n}};
    logic_rst_n <= synced_n;
  end

endmodule
