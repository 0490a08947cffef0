// ------------------------------------------------------------------------------
// xcheck_reset_sync_stuck.sv
// Reset synchroniser that never asserts its reset
// ------------------------------------------------------------------------------

module tps_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  assign rst_sync_n = 1'b1;

endmodule
