// ------------------------------------------------------------------------------
// tps_dispatch.sv
// Doorbell and rate update dispatch to the slices
// ------------------------------------------------------------------------------

module tps_dispatch
  import tps_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        db_valid,
  output logic                        db_ready,
  input  logic [DB_WIDTH-1:0]         db_data,
  input  logic                        rate_valid,
  output logic                        rate_ready,
  input  logic [RATE_WIDTH-1:0]       rate_data,

  input  logic [SLICES-1:0]           db_almost_full,
  input  logic [SLICES-1:0]           rate_almost_full,

  output logic [SLICES-1:0]           route_db_valid,
  output logic [DB_SLICE_WIDTH-1:0]   route_db_data,
  output logic [SLICES-1:0]           route_rate_valid,
  output logic [RATE_SLICE_WIDTH-1:0] route_rate_data
);

  logic                         db_taken;
  logic [DB_WIDTH-1:0]          db_word;
  logic                         rate_taken;
  logic [RATE_WIDTH-1:0]        rate_word;
  logic [SLICE_INDEX_WIDTH-1:0] db_slice;
  logic [SLICE_INDEX_WIDTH-1:0] rate_slice;

  // ----------------------------------------------------------------------------
  // Input registers at the north edge
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_taken   <= 1'b0;
      rate_taken <= 1'b0;
    end else begin
      db_taken   <= db_valid & db_ready;
      rate_taken <= rate_valid & rate_ready;
    end
  end

  always_ff @(posedge clk) begin
    db_word   <= db_data;
    rate_word <= rate_data;
  end

  // ----------------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------------

  // The almost_full inputs come from the registers beside the slices, so ready
  // falls at the top pin two cycles after almost_full rises at a slice pin. Up
  // to that point the top still accepts a transfer in each cycle, and each
  // transfer reaches the slice pin two cycles after its pin cycle. A slice
  // therefore receives at most four more transfers from the cycle in which its
  // almost_full is first high at its pin, in that cycle and the three after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      db_ready   <= 1'b0;
      rate_ready <= 1'b0;
    end else begin
      db_ready   <= ~|db_almost_full;
      rate_ready <= ~|rate_almost_full;
    end
  end

  // ----------------------------------------------------------------------------
  // Routing by flow bits 11 to 9
  // ----------------------------------------------------------------------------

  assign db_slice         = db_word[DB_WIDTH-1 -: SLICE_INDEX_WIDTH];
  assign rate_slice       = rate_word[RATE_WIDTH-1 -: SLICE_INDEX_WIDTH];

  assign route_db_valid   = SLICES'(db_taken) << db_slice;
  assign route_rate_valid = SLICES'(rate_taken) << rate_slice;

  assign route_db_data    = db_word[DB_SLICE_WIDTH-1:0];
  assign route_rate_data  = rate_word[RATE_SLICE_WIDTH-1:0];

endmodule
