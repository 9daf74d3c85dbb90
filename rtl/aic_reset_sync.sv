// Reset synchronizer

module aic_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic synced_n;

  // Both edges of the reset pass the synchronizer, because no scan flop of the
  // library has an asynchronous reset. Test mode takes the pin directly.
  aic_sync #(.WIDTH(1)) u_sync (
    .clk(clk),
    .async_in(rst_async_n),
    .sync_out(synced_n)
  );

  assign rst_sync_n = test_mode ? rst_async_n : synced_n;

endmodule
