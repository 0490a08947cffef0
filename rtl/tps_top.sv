// ------------------------------------------------------------------------------
// tps_top.sv
// Ringsted-TPS top level
// ------------------------------------------------------------------------------

module tps_top
  import tps_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        clk_csr,
  input  logic                        rst_core_n,
  input  logic                        rst_csr_n,

  input  logic                        db_valid,
  output logic                        db_ready,
  input  logic [DB_WIDTH-1:0]         db_data,

  input  logic                        rate_valid,
  output logic                        rate_ready,
  input  logic [RATE_WIDTH-1:0]       rate_data,

  input  logic                        csr_req,
  output logic                        csr_ack,
  input  logic                        csr_write,
  input  logic [CSR_ADDR_WIDTH-1:0]   csr_addr,
  input  logic [CSR_DATA_WIDTH-1:0]   csr_wdata,
  output logic [CSR_DATA_WIDTH-1:0]   csr_rdata,

  input  logic                        scan_mode,
  input  logic                        scan_en,
  input  logic [SLICES-1:0]           scan_in,
  output logic [SLICES-1:0]           scan_out,

  output logic                        dep0_valid,
  output logic [FLOW_WIDTH-1:0]       dep0_flow,
  input  logic                        dep0_credit,
  output logic                        dep1_valid,
  output logic [FLOW_WIDTH-1:0]       dep1_flow,
  input  logic                        dep1_credit,

  input  logic [PT_WIDTH-1:0]         pt_in,
  output logic [PT_WIDTH-1:0]         pt_out
);

  // Resets
  logic                                         core_sync_reset_n;
  logic                                         core_reset_n;
  logic                                         csr_reset_n;

  // Credit counters
  logic [CREDIT_WIDTH-1:0]                      credit_count0;
  logic [CREDIT_WIDTH-1:0]                      credit_count1;
  logic                                         credit_enabled0;
  logic                                         credit_enabled1;
  logic                                         credit_ignored0;
  logic                                         credit_ignored1;
  logic                                         credit_overflow0;
  logic                                         credit_overflow1;
  logic                                         credit_load0;
  logic                                         credit_load1;

  // Unit side of the slice boundary
  logic [TIME_WIDTH-1:0]                        time_value;
  logic [TIME_WIDTH-1:0]                        time_next;
  logic                                         time_load;
  logic [CSR_DATA_WIDTH-1:0]                    write_data;
  logic [SLICES-1:0]                            route_db_valid;
  logic [DB_SLICE_WIDTH-1:0]                    route_db_data;
  logic [SLICES-1:0]                            route_rate_valid;
  logic [RATE_SLICE_WIDTH-1:0]                  route_rate_data;
  logic [SLICES-1:0]                            token;
  logic [SLICES-1:0]                            cfg_issue;
  logic [SLICES-1:0]                            cfg_capture;
  logic                                         cfg_write;
  logic [CFG_ADDR_WIDTH-1:0]                    cfg_addr;

  logic [SLICES-1:0]                            held_db_almost_full;
  logic [SLICES-1:0]                            held_rate_almost_full;
  logic [SLICES-1:0]                            held_request_due;
  logic [SLICES-1:0]                            held_request_early;
  logic [SLICES-1:0]                            held_token_return;
  logic [SLICES-1:0]                            held_offer_valid;
  logic [SLICES-1:0][SLICE_FLOW_WIDTH-1:0]      held_offer_flow;
  logic [SLICES-1:0][CSR_DATA_WIDTH-1:0]        held_cfg_rdata;
  logic [SLICES-1:0]                            held_cfg_status_rsvd;

  // Slice pins
  logic [SLICES-1:0]                            slice_reset_n;
  logic [SLICES-1:0][TIME_WIDTH-1:0]            slice_now;
  logic [SLICES-1:0]                            slice_now_load;
  logic [SLICES-1:0]                            slice_db_valid;
  logic [SLICES-1:0][DB_SLICE_WIDTH-1:0]        slice_db_data;
  logic [SLICES-1:0]                            slice_db_almost_full;
  logic [SLICES-1:0]                            slice_rate_valid;
  logic [SLICES-1:0][RATE_SLICE_WIDTH-1:0]      slice_rate_data;
  logic [SLICES-1:0]                            slice_rate_almost_full;
  logic [SLICES-1:0]                            slice_token;
  logic [SLICES-1:0]                            slice_request_due;
  logic [SLICES-1:0]                            slice_request_early;
  logic [SLICES-1:0]                            slice_token_return;
  logic [SLICES-1:0]                            slice_offer_valid;
  logic [SLICES-1:0][SLICE_FLOW_WIDTH-1:0]      slice_offer_flow;
  logic [SLICES-1:0]                            slice_cfg_valid;
  logic [SLICES-1:0]                            slice_cfg_write;
  logic [SLICES-1:0][CFG_ADDR_WIDTH-1:0]        slice_cfg_addr;
  logic [SLICES-1:0][CSR_DATA_WIDTH-1:0]        slice_cfg_wdata;
  logic [SLICES-1:0][CSR_DATA_WIDTH-1:0]        slice_cfg_rdata;
  logic [SLICES-1:0]                            slice_cfg_status_rsvd;
  logic [SLICES-1:0][SCAN_CHAINS-1:0]           slice_scan_in;
  logic [SLICES-1:0][SCAN_CHAINS-1:0]           slice_scan_out;

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  tps_reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_async_n (rst_core_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (core_sync_reset_n)
  );

  tps_reset_sync u_csr_reset_sync (
    .clk         (clk_csr),
    .rst_async_n (rst_csr_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (csr_reset_n)
  );

  // Core reset register, fanned out to the units and the slice boundary
  always_ff @(posedge clk_core) begin
    core_reset_n <= core_sync_reset_n;
  end

  // ----------------------------------------------------------------------------
  // Units
  // ----------------------------------------------------------------------------

  tps_time_base u_time_base (
    .clk        (clk_core),
    .rst_n      (core_reset_n),
    .load       (time_load),
    .load_value (write_data),
    .time_value (time_value),
    .time_next  (time_next)
  );

  tps_dispatch u_dispatch (
    .clk              (clk_core),
    .rst_n            (core_reset_n),
    .db_valid         (db_valid),
    .db_ready         (db_ready),
    .db_data          (db_data),
    .rate_valid       (rate_valid),
    .rate_ready       (rate_ready),
    .rate_data        (rate_data),
    .db_almost_full   (held_db_almost_full),
    .rate_almost_full (held_rate_almost_full),
    .route_db_valid   (route_db_valid),
    .route_db_data    (route_db_data),
    .route_rate_valid (route_rate_valid),
    .route_rate_data  (route_rate_data)
  );

  tps_csr u_csr (
    .clk_csr         (clk_csr),
    .csr_rst_n       (csr_reset_n),
    .csr_req         (csr_req),
    .csr_write       (csr_write),
    .csr_addr        (csr_addr),
    .csr_wdata       (csr_wdata),
    .csr_ack         (csr_ack),
    .csr_rdata       (csr_rdata),
    .clk_core        (clk_core),
    .core_rst_n      (core_reset_n),
    .scan_mode       (scan_mode),
    .time_value      (time_value),
    .time_load       (time_load),
    .write_data      (write_data),
    .credit_count    ({credit_count1, credit_count0}),
    .credit_enabled  ({credit_enabled1, credit_enabled0}),
    .credit_ignored  ({credit_ignored1, credit_ignored0}),
    .credit_overflow ({credit_overflow1, credit_overflow0}),
    .credit_load     ({credit_load1, credit_load0}),
    .cfg_issue       (cfg_issue),
    .cfg_capture     (cfg_capture),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_rdata       (held_cfg_rdata),
    .cfg_status_rsvd (held_cfg_status_rsvd)
  );

  tps_port_arbiter #(
    .PORT (0)
  ) u_arbiter0 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .credit            (dep0_credit),
    .credit_load       (credit_load0),
    .credit_load_value (write_data[CREDIT_WIDTH-1:0]),
    .credit_count      (credit_count0),
    .credit_enabled    (credit_enabled0),
    .credit_ignored    (credit_ignored0),
    .credit_overflow   (credit_overflow0),
    .request_due       (held_request_due[3:0]),
    .request_early     (held_request_early[3:0]),
    .token_return      (held_token_return[3:0]),
    .offer_valid       (held_offer_valid[3:0]),
    .offer_flow        (held_offer_flow[3:0]),
    .token             (token[3:0]),
    .dep_valid         (dep0_valid),
    .dep_flow          (dep0_flow)
  );

  tps_port_arbiter #(
    .PORT (1)
  ) u_arbiter1 (
    .clk               (clk_core),
    .rst_n             (core_reset_n),
    .scan_mode         (scan_mode),
    .credit            (dep1_credit),
    .credit_load       (credit_load1),
    .credit_load_value (write_data[CREDIT_WIDTH-1:0]),
    .credit_count      (credit_count1),
    .credit_enabled    (credit_enabled1),
    .credit_ignored    (credit_ignored1),
    .credit_overflow   (credit_overflow1),
    .request_due       (held_request_due[7:4]),
    .request_early     (held_request_early[7:4]),
    .token_return      (held_token_return[7:4]),
    .offer_valid       (held_offer_valid[7:4]),
    .offer_flow        (held_offer_flow[7:4]),
    .token             (token[7:4]),
    .dep_valid         (dep1_valid),
    .dep_flow          (dep1_flow)
  );

  tps_pass_through u_pass_through (
    .clk    (clk_core),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // ----------------------------------------------------------------------------
  // Slice boundary
  // ----------------------------------------------------------------------------

  // Every signal to and from slice k passes one register placed beside it.
  for (genvar k = 0; k < SLICES; k++) begin : boundary

    // The eight copies of the reset and the time base hold equal values;
    // keep stops synthesis from merging them into one register that would
    // drive every partition across the die
    (* keep *) logic              reset_n_out;
    (* keep *) logic [TIME_WIDTH-1:0] now_out;
    (* keep *) logic              now_load_out;
    logic                        db_valid_out;
    logic [DB_SLICE_WIDTH-1:0]   db_data_out;
    logic                        rate_valid_out;
    logic [RATE_SLICE_WIDTH-1:0] rate_data_out;
    logic                        token_out;
    logic                        cfg_valid_out;
    logic                        cfg_write_out;
    logic [CFG_ADDR_WIDTH-1:0]   cfg_addr_out;
    logic [CSR_DATA_WIDTH-1:0]   cfg_wdata_out;

    logic                        db_almost_full_in;
    logic                        rate_almost_full_in;
    logic                        request_due_in;
    logic                        request_early_in;
    logic                        token_return_in;
    logic                        offer_valid_in;
    logic [SLICE_FLOW_WIDTH-1:0] offer_flow_in;
    logic [CSR_DATA_WIDTH-1:0]   cfg_rdata_in;
    logic                        cfg_status_rsvd_in;

    logic                        update_clock;
    logic                        cfg_clock;
    logic                        rdata_clock;

    // Control and time
    always_ff @(posedge clk_core) begin
      reset_n_out         <= core_reset_n;
      now_out             <= time_next;
      now_load_out        <= time_load;
      db_valid_out        <= route_db_valid[k];
      rate_valid_out      <= route_rate_valid[k];
      token_out           <= token[k];
      cfg_valid_out       <= cfg_issue[k];

      db_almost_full_in   <= slice_db_almost_full[k];
      rate_almost_full_in <= slice_rate_almost_full[k];
      request_due_in      <= slice_request_due[k];
      request_early_in    <= slice_request_early[k];
      token_return_in     <= slice_token_return[k];
      offer_valid_in      <= slice_offer_valid[k];
      offer_flow_in       <= slice_offer_flow[k];
      cfg_status_rsvd_in  <= slice_cfg_status_rsvd[k];
    end

    // Doorbell and rate update words
    tps_clock_gate u_update_gate (
      .clk          (clk_core),
      .enable       (route_db_valid[k] | route_rate_valid[k]),
      .reset_active (~core_reset_n),
      .test_enable  (scan_mode),
      .gated_clk    (update_clock)
    );

    always_ff @(posedge update_clock) begin
      db_data_out   <= route_db_data;
      rate_data_out <= route_rate_data;
    end

    // Configuration access
    tps_clock_gate u_cfg_gate (
      .clk          (clk_core),
      .enable       (cfg_issue[k]),
      .reset_active (~core_reset_n),
      .test_enable  (scan_mode),
      .gated_clk    (cfg_clock)
    );

    always_ff @(posedge cfg_clock) begin
      cfg_write_out <= cfg_write;
      cfg_addr_out  <= cfg_addr;
      cfg_wdata_out <= write_data;
    end

    // Configuration read data
    tps_clock_gate u_rdata_gate (
      .clk          (clk_core),
      .enable       (cfg_capture[k]),
      .reset_active (~core_reset_n),
      .test_enable  (scan_mode),
      .gated_clk    (rdata_clock)
    );

    always_ff @(posedge rdata_clock) begin
      cfg_rdata_in <= slice_cfg_rdata[k];
    end

    // Slice pins
    assign slice_reset_n[k]         = reset_n_out;
    assign slice_now[k]             = now_out;
    assign slice_now_load[k]        = now_load_out;
    assign slice_db_valid[k]        = db_valid_out;
    assign slice_db_data[k]         = db_data_out;
    assign slice_rate_valid[k]      = rate_valid_out;
    assign slice_rate_data[k]       = rate_data_out;
    assign slice_token[k]           = token_out;
    assign slice_cfg_valid[k]       = cfg_valid_out;
    assign slice_cfg_write[k]       = cfg_write_out;
    assign slice_cfg_addr[k]        = cfg_addr_out;
    assign slice_cfg_wdata[k]       = cfg_wdata_out;

    // Unit side
    assign held_db_almost_full[k]   = db_almost_full_in;
    assign held_rate_almost_full[k] = rate_almost_full_in;
    assign held_request_due[k]      = request_due_in;
    assign held_request_early[k]    = request_early_in;
    assign held_token_return[k]     = token_return_in;
    assign held_offer_valid[k]      = offer_valid_in;
    assign held_offer_flow[k]       = offer_flow_in;
    assign held_cfg_rdata[k]        = cfg_rdata_in;
    assign held_cfg_status_rsvd[k]  = cfg_status_rsvd_in;

  end

  // ----------------------------------------------------------------------------
  // Scan chains
  // ----------------------------------------------------------------------------

  // Top chain k enters slice k's first chain and leaves from its last one.
  for (genvar k = 0; k < SLICES; k++) begin : g_scan
    assign slice_scan_in[k] = {slice_scan_out[k][SCAN_CHAINS-2:0], scan_in[k]};
    assign scan_out[k]      = slice_scan_out[k][SCAN_CHAINS-1];
  end

  // ----------------------------------------------------------------------------
  // Slices
  // ----------------------------------------------------------------------------

  tps_slice u_slice0 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[0]),
    .scan_out         (slice_scan_out[0]),
    .now              (slice_now[0]),
    .now_load         (slice_now_load[0]),
    .db_valid         (slice_db_valid[0]),
    .db_data          (slice_db_data[0]),
    .db_almost_full   (slice_db_almost_full[0]),
    .rate_valid       (slice_rate_valid[0]),
    .rate_data        (slice_rate_data[0]),
    .rate_almost_full (slice_rate_almost_full[0]),
    .dep_token        (slice_token[0]),
    .dep_req_due      (slice_request_due[0]),
    .dep_req_early    (slice_request_early[0]),
    .dep_token_return (slice_token_return[0]),
    .dep_offer_valid  (slice_offer_valid[0]),
    .dep_offer_flow   (slice_offer_flow[0]),
    .cfg_valid        (slice_cfg_valid[0]),
    .cfg_write        (slice_cfg_write[0]),
    .cfg_addr         (slice_cfg_addr[0]),
    .cfg_wdata        (slice_cfg_wdata[0]),
    .cfg_rdata        (slice_cfg_rdata[0]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[0])
  );

  tps_slice u_slice1 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[1]),
    .scan_out         (slice_scan_out[1]),
    .now              (slice_now[1]),
    .now_load         (slice_now_load[1]),
    .db_valid         (slice_db_valid[1]),
    .db_data          (slice_db_data[1]),
    .db_almost_full   (slice_db_almost_full[1]),
    .rate_valid       (slice_rate_valid[1]),
    .rate_data        (slice_rate_data[1]),
    .rate_almost_full (slice_rate_almost_full[1]),
    .dep_token        (slice_token[1]),
    .dep_req_due      (slice_request_due[1]),
    .dep_req_early    (slice_request_early[1]),
    .dep_token_return (slice_token_return[1]),
    .dep_offer_valid  (slice_offer_valid[1]),
    .dep_offer_flow   (slice_offer_flow[1]),
    .cfg_valid        (slice_cfg_valid[1]),
    .cfg_write        (slice_cfg_write[1]),
    .cfg_addr         (slice_cfg_addr[1]),
    .cfg_wdata        (slice_cfg_wdata[1]),
    .cfg_rdata        (slice_cfg_rdata[1]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[1])
  );

  tps_slice u_slice2 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[2]),
    .scan_out         (slice_scan_out[2]),
    .now              (slice_now[2]),
    .now_load         (slice_now_load[2]),
    .db_valid         (slice_db_valid[2]),
    .db_data          (slice_db_data[2]),
    .db_almost_full   (slice_db_almost_full[2]),
    .rate_valid       (slice_rate_valid[2]),
    .rate_data        (slice_rate_data[2]),
    .rate_almost_full (slice_rate_almost_full[2]),
    .dep_token        (slice_token[2]),
    .dep_req_due      (slice_request_due[2]),
    .dep_req_early    (slice_request_early[2]),
    .dep_token_return (slice_token_return[2]),
    .dep_offer_valid  (slice_offer_valid[2]),
    .dep_offer_flow   (slice_offer_flow[2]),
    .cfg_valid        (slice_cfg_valid[2]),
    .cfg_write        (slice_cfg_write[2]),
    .cfg_addr         (slice_cfg_addr[2]),
    .cfg_wdata        (slice_cfg_wdata[2]),
    .cfg_rdata        (slice_cfg_rdata[2]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[2])
  );

  tps_slice u_slice3 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[3]),
    .scan_out         (slice_scan_out[3]),
    .now              (slice_now[3]),
    .now_load         (slice_now_load[3]),
    .db_valid         (slice_db_valid[3]),
    .db_data          (slice_db_data[3]),
    .db_almost_full   (slice_db_almost_full[3]),
    .rate_valid       (slice_rate_valid[3]),
    .rate_data        (slice_rate_data[3]),
    .rate_almost_full (slice_rate_almost_full[3]),
    .dep_token        (slice_token[3]),
    .dep_req_due      (slice_request_due[3]),
    .dep_req_early    (slice_request_early[3]),
    .dep_token_return (slice_token_return[3]),
    .dep_offer_valid  (slice_offer_valid[3]),
    .dep_offer_flow   (slice_offer_flow[3]),
    .cfg_valid        (slice_cfg_valid[3]),
    .cfg_write        (slice_cfg_write[3]),
    .cfg_addr         (slice_cfg_addr[3]),
    .cfg_wdata        (slice_cfg_wdata[3]),
    .cfg_rdata        (slice_cfg_rdata[3]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[3])
  );

  tps_slice u_slice4 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[4]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[4]),
    .scan_out         (slice_scan_out[4]),
    .now              (slice_now[4]),
    .now_load         (slice_now_load[4]),
    .db_valid         (slice_db_valid[4]),
    .db_data          (slice_db_data[4]),
    .db_almost_full   (slice_db_almost_full[4]),
    .rate_valid       (slice_rate_valid[4]),
    .rate_data        (slice_rate_data[4]),
    .rate_almost_full (slice_rate_almost_full[4]),
    .dep_token        (slice_token[4]),
    .dep_req_due      (slice_request_due[4]),
    .dep_req_early    (slice_request_early[4]),
    .dep_token_return (slice_token_return[4]),
    .dep_offer_valid  (slice_offer_valid[4]),
    .dep_offer_flow   (slice_offer_flow[4]),
    .cfg_valid        (slice_cfg_valid[4]),
    .cfg_write        (slice_cfg_write[4]),
    .cfg_addr         (slice_cfg_addr[4]),
    .cfg_wdata        (slice_cfg_wdata[4]),
    .cfg_rdata        (slice_cfg_rdata[4]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[4])
  );

  tps_slice u_slice5 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[5]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[5]),
    .scan_out         (slice_scan_out[5]),
    .now              (slice_now[5]),
    .now_load         (slice_now_load[5]),
    .db_valid         (slice_db_valid[5]),
    .db_data          (slice_db_data[5]),
    .db_almost_full   (slice_db_almost_full[5]),
    .rate_valid       (slice_rate_valid[5]),
    .rate_data        (slice_rate_data[5]),
    .rate_almost_full (slice_rate_almost_full[5]),
    .dep_token        (slice_token[5]),
    .dep_req_due      (slice_request_due[5]),
    .dep_req_early    (slice_request_early[5]),
    .dep_token_return (slice_token_return[5]),
    .dep_offer_valid  (slice_offer_valid[5]),
    .dep_offer_flow   (slice_offer_flow[5]),
    .cfg_valid        (slice_cfg_valid[5]),
    .cfg_write        (slice_cfg_write[5]),
    .cfg_addr         (slice_cfg_addr[5]),
    .cfg_wdata        (slice_cfg_wdata[5]),
    .cfg_rdata        (slice_cfg_rdata[5]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[5])
  );

  tps_slice u_slice6 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[6]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[6]),
    .scan_out         (slice_scan_out[6]),
    .now              (slice_now[6]),
    .now_load         (slice_now_load[6]),
    .db_valid         (slice_db_valid[6]),
    .db_data          (slice_db_data[6]),
    .db_almost_full   (slice_db_almost_full[6]),
    .rate_valid       (slice_rate_valid[6]),
    .rate_data        (slice_rate_data[6]),
    .rate_almost_full (slice_rate_almost_full[6]),
    .dep_token        (slice_token[6]),
    .dep_req_due      (slice_request_due[6]),
    .dep_req_early    (slice_request_early[6]),
    .dep_token_return (slice_token_return[6]),
    .dep_offer_valid  (slice_offer_valid[6]),
    .dep_offer_flow   (slice_offer_flow[6]),
    .cfg_valid        (slice_cfg_valid[6]),
    .cfg_write        (slice_cfg_write[6]),
    .cfg_addr         (slice_cfg_addr[6]),
    .cfg_wdata        (slice_cfg_wdata[6]),
    .cfg_rdata        (slice_cfg_rdata[6]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[6])
  );

  tps_slice u_slice7 (
    .clk_core         (clk_core),
    .rst_core_n       (slice_reset_n[7]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (slice_scan_in[7]),
    .scan_out         (slice_scan_out[7]),
    .now              (slice_now[7]),
    .now_load         (slice_now_load[7]),
    .db_valid         (slice_db_valid[7]),
    .db_data          (slice_db_data[7]),
    .db_almost_full   (slice_db_almost_full[7]),
    .rate_valid       (slice_rate_valid[7]),
    .rate_data        (slice_rate_data[7]),
    .rate_almost_full (slice_rate_almost_full[7]),
    .dep_token        (slice_token[7]),
    .dep_req_due      (slice_request_due[7]),
    .dep_req_early    (slice_request_early[7]),
    .dep_token_return (slice_token_return[7]),
    .dep_offer_valid  (slice_offer_valid[7]),
    .dep_offer_flow   (slice_offer_flow[7]),
    .cfg_valid        (slice_cfg_valid[7]),
    .cfg_write        (slice_cfg_write[7]),
    .cfg_addr         (slice_cfg_addr[7]),
    .cfg_wdata        (slice_cfg_wdata[7]),
    .cfg_rdata        (slice_cfg_rdata[7]),
    .cfg_status_rsvd  (slice_cfg_status_rsvd[7])
  );

`ifndef SYNTHESIS
  // ----------------------------------------------------------------------------
  // Selection to departure
  // ----------------------------------------------------------------------------

  // Simulation only: synthesis defines SYNTHESIS and never sees this block.
  // A selection is dated from its offer at the slice pin, which the slice's
  // own assertion holds at exactly 4 cycles after the selection. The slices
  // are flat netlists in the slice's gate-level bench, so their cores cannot
  // be read from here. Cycles in which an arbiter holds its port's
  // departures back for a credit load do not count towards the bound.
  localparam int OFFER_CYCLES  = 4;
  localparam int DEPART_CYCLES = 38;
  localparam int PENDING_DEPTH = 32;
  localparam int PENDING_WIDTH = 5;
  localparam int HISTORY_DEPTH = 8;

  logic                                    reset_seen = 1'b0;
  logic                                    checking;
  int                                      cycle = 0;
  logic [SLICES-1:0]                       pin_offer;
  logic [SLICES-1:0][SLICE_FLOW_WIDTH-1:0] pin_flow;
  logic [PORTS-1:0]                        port_valid;
  logic [FLOW_WIDTH-1:0]                   port_flow [PORTS];
  logic [PORTS-1:0]                        port_held;
  int                                      held_count     [PORTS];
  int                                      held_history   [PORTS][HISTORY_DEPTH];
  int                                      pending_count  [SLICES];
  logic [PENDING_WIDTH-1:0]                pending_first  [SLICES];
  int                                      pending_select [SLICES][PENDING_DEPTH];
  int                                      pending_held   [SLICES][PENDING_DEPTH];
  logic [SLICE_FLOW_WIDTH-1:0]             pending_flow   [SLICES][PENDING_DEPTH];
  int                                      waited;
  int                                      depart_slice;
  logic [PENDING_WIDTH-1:0]                depart_slot;
  logic [PENDING_WIDTH-1:0]                offer_slot;

  assign checking     = reset_seen && (core_reset_n === 1'b1);
  assign port_valid   = {dep1_valid, dep0_valid};
  assign port_flow[0] = dep0_flow;
  assign port_flow[1] = dep1_flow;
  assign port_held    = {!u_arbiter1.depart_allowed, !u_arbiter0.depart_allowed};

  // Offers as the boundary registers pass them to the arbiters
  always @(posedge clk_core) begin
    reset_seen <= reset_seen || (core_reset_n === 1'b0);
    cycle      <= cycle + 1;
    pin_offer  <= slice_offer_valid;
    pin_flow   <= slice_offer_flow;
  end

  // A slice's offers leave its port in the order in which they were made, so
  // each departure belongs to the oldest waiting offer of the slice that its
  // flow names. An offer that still waits can leave in the next cycle at the
  // earliest.
  always @(posedge clk_core) begin
    for (int port = 0; port < PORTS; port++) begin
      if (port_valid[port]) begin
        depart_slice = int'(port_flow[port][FLOW_WIDTH-1 -: SLICE_INDEX_WIDTH]);
        depart_slot  = pending_first[depart_slice];
        waited       = cycle - pending_select[depart_slice][depart_slot]
                       - (held_count[port] - pending_held[depart_slice][depart_slot]);
        depart_bound: assert (!checking
                              || (pending_count[depart_slice] > 0
                                  && depart_slice / SLICES_PER_PORT == port
                                  && port_flow[port][SLICE_FLOW_WIDTH-1:0] == pending_flow[depart_slice][depart_slot]
                                  && waited <= DEPART_CYCLES))
          else $error("pacing: departure of flow %03h at port %0d comes %0d cycles after the selection of flow %03h, not counting held cycles, %0d allowed (%0d offers of the slice waiting)",
                      port_flow[port], port, waited,
                      {depart_slice[SLICE_INDEX_WIDTH-1:0], pending_flow[depart_slice][depart_slot]}, DEPART_CYCLES,
                      pending_count[depart_slice]);
        pending_first[depart_slice] = depart_slot + 1'b1;
        pending_count[depart_slice] = pending_count[depart_slice] - 1;
      end
    end

    // held cycles of each port up to this one
    for (int port = 0; port < PORTS; port++) begin
      held_count[port]                          = held_count[port] + int'(port_held[port] === 1'b1);
      held_history[port][cycle & (HISTORY_DEPTH - 1)] = held_count[port];
    end

    for (int slice = 0; slice < SLICES; slice++) begin
      waited = cycle + 1 - pending_select[slice][pending_first[slice]]
               - (held_count[slice / SLICES_PER_PORT] - pending_held[slice][pending_first[slice]]);
      depart_waiting: assert (!checking
                              || pending_count[slice] == 0
                              || (pending_count[slice] > 0
                                  && pending_count[slice] < PENDING_DEPTH
                                  && waited <= DEPART_CYCLES))
        else $error("pacing: offer of flow %03h still waits %0d cycles after its selection, not counting held cycles, %0d allowed (%0d offers of the slice waiting)",
                    {slice[SLICE_INDEX_WIDTH-1:0], pending_flow[slice][pending_first[slice]]},
                    waited, DEPART_CYCLES, pending_count[slice]);
      if (pin_offer[slice]) begin
        offer_slot = pending_first[slice] + PENDING_WIDTH'(pending_count[slice]);
        pending_select[slice][offer_slot] = cycle - 1 - OFFER_CYCLES;
        pending_held[slice][offer_slot]   = held_history[slice / SLICES_PER_PORT][(cycle - 1 - OFFER_CYCLES) & (HISTORY_DEPTH - 1)];
        pending_flow[slice][offer_slot]   = pin_flow[slice];
        pending_count[slice]              = pending_count[slice] + 1;
      end
      if (core_reset_n !== 1'b1) begin
        pending_count[slice] = 0;
        pending_first[slice] = '0;
      end
    end
  end
`endif

endmodule
