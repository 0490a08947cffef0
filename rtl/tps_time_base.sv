// ------------------------------------------------------------------------------
// tps_time_base.sv
// Core cycle counter with register load
// ------------------------------------------------------------------------------

module tps_time_base
  import tps_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  load,
  input  logic [TIME_WIDTH-1:0] load_value,
  output logic [TIME_WIDTH-1:0] time_value,
  output logic [TIME_WIDTH-1:0] time_next
);

  // Next count
  // The fan-out registers beside the slices take time_next, so that the now
  // seen at every slice pin equals time_value in the same cycle.
  always_comb begin
    if (!rst_n) begin
      time_next = '0;
    end else if (load) begin
      time_next = load_value;
    end else begin
      time_next = time_value + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    time_value <= time_next;
  end

endmodule
