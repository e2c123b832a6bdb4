// Reset synchronizer: the port reset through two flops, held released in test mode.
module clt_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  clt_sync u_sync (
    .clk     (clk),
    .async_in(rst_async_n),
    .sync_out(synced_n)
  );

  assign rst_sync_n = synced_n | test_mode;

endmodule
