// ------------------------------------------------------------------------------
// tps_reset_sync.sv
// Reset synchroniser with scan bypass
// ------------------------------------------------------------------------------

module tps_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1;
  logic stage2;

  // Both stages sample the raw reset with no asynchronous clear, because scan
  // flip-flops have none. Assertion therefore also takes two edges.
  always_ff @(posedge clk) begin
    stage1 <= rst_async_n;
    stage2 <= stage1;
  end

  assign rst_sync_n = scan_mode ? rst_async_n : stage2;

endmodule
