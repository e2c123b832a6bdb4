// Reset synchronizer: the port reset through two flops, held released in test mode.
module clt_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n,
  output logic rst_synced_n             // ahead of the test-mode bypass
);

  clt_sync u_sync (
    .clk     (clk),
    .async_in(rst_async_n),
    .sync_out(rst_synced_n)
  );

  assign rst_sync_n = rst_synced_n | test_mode;

endmodule
