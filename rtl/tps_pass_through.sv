// ------------------------------------------------------------------------------
// tps_pass_through.sv
// Two-cycle pass-through of the DMA payload bus
// ------------------------------------------------------------------------------

module tps_pass_through
  import tps_pkg::*;
(
  input  logic                clk,
  input  logic [PT_WIDTH-1:0] pt_in,
  output logic [PT_WIDTH-1:0] pt_out
);

  // West and east stages
  // The bus has no valid bit, so neither stage is reset or gated.
  logic [PT_WIDTH-1:0] west_stage;
  logic [PT_WIDTH-1:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= pt_in;
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule
