// ------------------------------------------------------------------------------
// tps_csr.sv
// Register port, clock crossing and top registers
// ------------------------------------------------------------------------------

module tps_csr
  import tps_pkg::*;
(
  input  logic                                    clk_csr,
  input  logic                                    csr_rst_n,
  input  logic                                    csr_req,
  input  logic                                    csr_write,
  input  logic [CSR_ADDR_WIDTH-1:0]               csr_addr,
  input  logic [CSR_DATA_WIDTH-1:0]               csr_wdata,
  output logic                                    csr_ack,
  output logic [CSR_DATA_WIDTH-1:0]               csr_rdata,

  input  logic                                    clk_core,
  input  logic                                    core_rst_n,
  input  logic                                    scan_mode,

  input  logic [TIME_WIDTH-1:0]                   time_value,
  output logic                                    time_load,
  output logic [CSR_DATA_WIDTH-1:0]               write_data,

  input  logic [PORTS-1:0][CREDIT_WIDTH-1:0]      credit_count,
  input  logic [PORTS-1:0]                        credit_enabled,
  input  logic [PORTS-1:0]                        credit_ignored,
  input  logic [PORTS-1:0]                        credit_overflow,
  output logic [PORTS-1:0]                        credit_load,

  output logic [SLICES-1:0]                       cfg_issue,
  output logic [SLICES-1:0]                       cfg_capture,
  output logic                                    cfg_write,
  output logic [CFG_ADDR_WIDTH-1:0]               cfg_addr,
  input  logic [SLICES-1:0][CSR_DATA_WIDTH-1:0]   cfg_rdata,
  input  logic [SLICES-1:0]                       cfg_status_rsvd
);

  // Steps of a slice access, counted from the cycle that issues cfg_valid: one
  // to the slice pin through the register beside the slice, the slice's read
  // latency, and one back into that register.
  localparam int STEP_WIDTH      = 3;
  localparam int CAPTURE_STEP    = 1 + CFG_READ_LATENCY;
  localparam int SLICE_LAST_STEP = 2 + CFG_READ_LATENCY;
  localparam int SETTLE_WIDTH    = 4;

  logic                             request;
  logic                             settling;
  logic                             accept;
  logic                             complete;
  logic                             release_port;
  logic                             acknowledge_sync;
  logic                             request_clock;
  logic                             response_clock;
  logic                             request_write;
  logic [CSR_ADDR_WIDTH-1:0]        request_address;
  logic [CSR_DATA_WIDTH-1:0]        request_data;

  logic                             request_sync;
  logic [SETTLE_WIDTH-1:0]          settle_count;
  logic                             settled;
  logic                             busy;
  logic [STEP_WIDTH-1:0]            step;
  logic                             request_dropped;
  logic                             acknowledge;
  logic                             start;
  logic                             finish;
  logic                             access_clock;
  logic                             access_write;
  logic [CSR_ADDR_WIDTH-1:0]        access_address;
  logic [CSR_DATA_WIDTH-1:0]        access_data;
  logic [SLICE_INDEX_WIDTH-1:0]     access_slice;
  logic                             read_clock;
  logic [CSR_DATA_WIDTH-1:0]        read_value;
  logic [CSR_DATA_WIDTH-1:0]        read_data;

  logic                             is_time;
  logic                             is_credit0;
  logic                             is_credit1;
  logic                             is_status;
  logic                             is_slice;
  logic                             issue_step;
  logic                             capture_step;

  logic [3:0]                       status;
  logic [3:0]                       status_events;
  logic [3:0]                       status_clear;

  // ----------------------------------------------------------------------------
  // Register port side, clk_csr
  // ----------------------------------------------------------------------------

  // After a reset of this side the port waits for the core's acknowledge to be
  // low, so that an access of the core still in flight cannot answer a new one.
  // The request falls when its acknowledge is taken, so that a core reset
  // cannot start the same access again while the master still holds csr_req.
  assign accept       = csr_req & ~request & ~settling & ~csr_ack;
  assign complete     = request & ~csr_ack & acknowledge_sync;
  assign release_port = csr_ack & ~csr_req;

  always_ff @(posedge clk_csr) begin
    if (!csr_rst_n) begin
      request  <= 1'b0;
      csr_ack  <= 1'b0;
      settling <= 1'b1;
    end else begin
      if (accept) begin
        request <= 1'b1;
      end else if (complete) begin
        request <= 1'b0;
      end

      if (complete) begin
        csr_ack <= 1'b1;
      end else if (release_port) begin
        csr_ack <= 1'b0;
      end

      if (release_port) begin
        settling <= 1'b1;
      end else if (!acknowledge_sync) begin
        settling <= 1'b0;
      end
    end
  end

  // Request word, captured with the rise of the request. This gate, the read
  // data gate here and the access gate of the core side stay closed during a
  // reset, because their registers have no reset and sample the other clock
  // domain.
  tps_clock_gate u_request_gate (
    .clk          (clk_csr),
    .enable       (accept),
    .reset_active (1'b0),
    .test_enable  (scan_mode),
    .gated_clk    (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_write   <= csr_write;
    request_address <= csr_addr;
    request_data    <= csr_wdata;
  end

  // Read data, taken from the core while its acknowledge holds it steady
  tps_clock_gate u_response_gate (
    .clk          (clk_csr),
    .enable       (complete),
    .reset_active (1'b0),
    .test_enable  (scan_mode),
    .gated_clk    (response_clock)
  );

  always_ff @(posedge response_clock) begin
    csr_rdata <= read_data;
  end

  // ----------------------------------------------------------------------------
  // Synchronisers
  // ----------------------------------------------------------------------------

  tps_sync u_request_sync (
    .clk (clk_core),
    .d   (request),
    .q   (request_sync)
  );

  tps_sync u_acknowledge_sync (
    .clk (clk_csr),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // ----------------------------------------------------------------------------
  // Core side, clk_core
  // ----------------------------------------------------------------------------

  // An acknowledge cut short by a core reset can stay in the clk_csr
  // synchroniser for three clk_csr edges, and read_data must hold until the
  // port has taken it. The core side therefore waits 15 cycles after a core
  // reset before it starts an access.
  assign settled = &settle_count;
  assign start   = request_sync & settled & ~busy & ~acknowledge;
  assign finish  = busy & (step == (is_slice ? STEP_WIDTH'(SLICE_LAST_STEP) : '0));

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      settle_count    <= '0;
      busy            <= 1'b0;
      step            <= '0;
      request_dropped <= 1'b0;
      acknowledge     <= 1'b0;
    end else begin
      if (!settled) begin
        settle_count <= settle_count + 1'b1;
      end

      if (start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end

      if (start) begin
        step <= '0;
      end else if (busy) begin
        step <= step + 1'b1;
      end

      if (start) begin
        request_dropped <= 1'b0;
      end else if (!request_sync) begin
        request_dropped <= 1'b1;
      end

      // No acknowledge for a request that fell during the access
      if (finish) begin
        acknowledge <= request_sync & ~request_dropped;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Access word, qualified by the synchronised request
  tps_clock_gate u_access_gate (
    .clk          (clk_core),
    .enable       (start),
    .reset_active (1'b0),
    .test_enable  (scan_mode),
    .gated_clk    (access_clock)
  );

  always_ff @(posedge access_clock) begin
    access_write   <= request_write;
    access_address <= request_address;
    access_data    <= request_data;
  end

  // Address decode
  assign is_time      = access_address == ADDR_TIME;
  assign is_credit0   = access_address == ADDR_CREDIT0;
  assign is_credit1   = access_address == ADDR_CREDIT1;
  assign is_status    = access_address == ADDR_STATUS;
  assign is_slice     = access_address[CSR_ADDR_WIDTH-1 -: 3] == ADDR_SLICE_WINDOW;
  assign access_slice = access_address[CFG_ADDR_WIDTH +: SLICE_INDEX_WIDTH];

  // Slice configuration bus
  assign issue_step   = busy & is_slice & (step == '0);
  assign capture_step = busy & is_slice & (step == STEP_WIDTH'(CAPTURE_STEP));
  assign cfg_issue    = SLICES'(issue_step) << access_slice;
  assign cfg_capture  = SLICES'(capture_step) << access_slice;
  assign cfg_write    = access_write;
  assign cfg_addr     = access_address[CFG_ADDR_WIDTH-1:0];
  assign write_data   = access_data;

  // Read multiplexer
  // Bit 2 of a slice status word comes from the slice's reserved status port.
  always_comb begin
    read_value = '0;
    if (is_time) begin
      read_value = time_value;
    end else if (is_credit0) begin
      read_value = CSR_DATA_WIDTH'({credit_enabled[0], credit_count[0]});
    end else if (is_credit1) begin
      read_value = CSR_DATA_WIDTH'({credit_enabled[1], credit_count[1]});
    end else if (is_status) begin
      read_value = CSR_DATA_WIDTH'(status);
    end else if (is_slice) begin
      read_value = cfg_rdata[access_slice];
      if (cfg_addr == CFG_STATUS) begin
        read_value[SLICE_STATUS_RESERVED] = cfg_status_rsvd[access_slice];
      end
    end
  end

  // The read data gate stays closed during a core reset, because an
  // acknowledge cut short by the reset can still take this word.
  tps_clock_gate u_read_gate (
    .clk          (clk_core),
    .enable       (finish),
    .reset_active (1'b0),
    .test_enable  (scan_mode),
    .gated_clk    (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_value;
  end

  // Load strobes to the time base and the credit counters
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      time_load   <= 1'b0;
      credit_load <= '0;
    end else begin
      time_load   <= finish & access_write & is_time;
      credit_load <= {PORTS{finish & access_write}} & {is_credit1, is_credit0};
    end
  end

  // ----------------------------------------------------------------------------
  // STATUS
  // ----------------------------------------------------------------------------

  // An event in the cycle of a clearing write leaves its bit set
  assign status_events = {credit_overflow[1], credit_overflow[0], credit_ignored[1], credit_ignored[0]};
  assign status_clear  = (finish & access_write & is_status) ? access_data[3:0] : '0;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | status_events;
    end
  end

endmodule
