// ------------------------------------------------------------------------------
// tps_pkg.sv
// Shared sizes and register addresses of Ringsted-TPS
// ------------------------------------------------------------------------------

package tps_pkg;

  // ----------------------------------------------------------------------------
  // Slices and flows
  // ----------------------------------------------------------------------------

  localparam int SLICES             = 8;
  localparam int PORTS              = 2;
  localparam int SLICES_PER_PORT    = 4;
  localparam int SLICE_INDEX_WIDTH  = 3;
  localparam int FLOWS_PER_SLICE    = 512;
  localparam int FLOW_WIDTH         = 12;
  localparam int SLICE_FLOW_WIDTH   = 9;

  // ----------------------------------------------------------------------------
  // Time and wheel
  // ----------------------------------------------------------------------------

  localparam int TIME_WIDTH         = 32;
  localparam int FRACTION_WIDTH     = 4;
  localparam int INTERVAL_WIDTH     = 23;
  localparam int WHEEL_SLOTS        = 256;
  localparam int COARSE_SLOTS       = 64;
  localparam int SLOT_CYCLES        = 16;

  // ----------------------------------------------------------------------------
  // Doorbell and rate update words
  // ----------------------------------------------------------------------------

  localparam int DB_WIDTH           = 13;
  localparam int DB_SLICE_WIDTH     = 10;
  localparam int RATE_WIDTH         = 36;
  localparam int RATE_SLICE_WIDTH   = 33;

  // ----------------------------------------------------------------------------
  // Departures and credits
  // ----------------------------------------------------------------------------

  localparam int OFFER_DEPTH        = 8;
  localparam int OFFER_INDEX_WIDTH  = 3;
  localparam int CREDIT_WIDTH       = 8;

  // ----------------------------------------------------------------------------
  // Pass-through and scan
  // ----------------------------------------------------------------------------

  localparam int PT_WIDTH           = 576;
  localparam int SCAN_CHAINS        = 4;

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  localparam int CSR_ADDR_WIDTH     = 10;
  localparam int CSR_DATA_WIDTH     = 32;
  localparam int CFG_ADDR_WIDTH     = 4;

  // Cycles from cfg_valid at a slice pin to cfg_rdata at that pin
  localparam int CFG_READ_LATENCY   = 2;

  localparam logic [CSR_ADDR_WIDTH-1:0] ADDR_TIME    = 10'h000;
  localparam logic [CSR_ADDR_WIDTH-1:0] ADDR_CREDIT0 = 10'h001;
  localparam logic [CSR_ADDR_WIDTH-1:0] ADDR_CREDIT1 = 10'h002;
  localparam logic [CSR_ADDR_WIDTH-1:0] ADDR_STATUS  = 10'h003;

  // Slice windows at 0x100 + 16 k, selected by address bits 9 to 7
  localparam logic [2:0]                ADDR_SLICE_WINDOW = 3'b010;

  localparam logic [CFG_ADDR_WIDTH-1:0] CFG_STATUS   = 4'h0;
  localparam logic [CFG_ADDR_WIDTH-1:0] CFG_SCRUB    = 4'h1;

  // ----------------------------------------------------------------------------
  // Status bits
  // ----------------------------------------------------------------------------

  localparam int STATUS_CREDIT_IGNORED0  = 0;
  localparam int STATUS_CREDIT_IGNORED1  = 1;
  localparam int STATUS_CREDIT_OVERFLOW0 = 2;
  localparam int STATUS_CREDIT_OVERFLOW1 = 3;

  localparam int SLICE_STATUS_SPLICE     = 0;
  localparam int SLICE_STATUS_SPILL_LATE = 1;
  localparam int SLICE_STATUS_RESERVED   = 2;
  localparam int SLICE_STATUS_SCRUB_PASS = 3;
  localparam int SLICE_STATUS_READY      = 8;

  localparam int          SCRUB_WIDTH = 20;
  localparam logic [19:0] SCRUB_RESET = 20'h10000;

endpackage
