// ------------------------------------------------------------------
// mcs_reset_sync.sv
// Reset synchronizer giving a synchronous active-low reset
// ------------------------------------------------------------------

module mcs_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n
);

  mcs_sync #(
    .WIDTH(1)
  ) u_sync (
    .clk      (clk),
    .async_in (rst_n_async),
    .sync_out (rst_n)
  );

endmodule
