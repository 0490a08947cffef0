// ------------------------------------------------------------------------------
// tps_clock_gate.sv
// Latch-based clock gate, open during reset and scan
// ------------------------------------------------------------------------------

module tps_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset_active,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Enable latch, transparent while the clock is low
  always_latch begin
    if (!clk) begin
      enable_latched = enable | reset_active | test_enable;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
