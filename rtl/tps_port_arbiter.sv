// ------------------------------------------------------------------------------
// tps_port_arbiter.sv
// Credit counter, token grants and departures of one port
// ------------------------------------------------------------------------------

module tps_port_arbiter
  import tps_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                              clk,
  input  logic                                              rst_n,
  input  logic                                              scan_mode,

  input  logic                                              credit,
  input  logic                                              credit_load,
  input  logic [CREDIT_WIDTH-1:0]                           credit_load_value,
  output logic [CREDIT_WIDTH-1:0]                           credit_count,
  output logic                                              credit_enabled,
  output logic                                              credit_ignored,
  output logic                                              credit_overflow,

  input  logic [SLICES_PER_PORT-1:0]                        request_due,
  input  logic [SLICES_PER_PORT-1:0]                        request_early,
  input  logic [SLICES_PER_PORT-1:0]                        token_return,
  input  logic [SLICES_PER_PORT-1:0]                        offer_valid,
  input  logic [SLICES_PER_PORT-1:0][SLICE_FLOW_WIDTH-1:0]  offer_flow,
  output logic [SLICES_PER_PORT-1:0]                        token,

  output logic                                              dep_valid,
  output logic [FLOW_WIDTH-1:0]                             dep_flow
);

  localparam int LOCAL_WIDTH = 2;
  localparam int COUNT_WIDTH = OFFER_INDEX_WIDTH + 1;
  localparam int SUM_WIDTH   = CREDIT_WIDTH + 2;

  logic                                             credit_pulse;
  logic                                             credit_ok;
  logic [2:0]                                       returned;
  logic [SUM_WIDTH-1:0]                             credit_gain;
  logic [SUM_WIDTH-1:0]                             credit_spent;
  logic [SUM_WIDTH-1:0]                             credit_sum;
  logic                                             credit_saturated;
  logic                                             reloading;
  logic                                             reserved_any;
  logic                                             credit_taken;

  logic [SLICES_PER_PORT-1:0][COUNT_WIDTH-1:0]      outstanding;
  logic [SLICES_PER_PORT-1:0]                       room;
  logic [SLICES_PER_PORT-1:0]                       token_candidates;
  logic [SLICES_PER_PORT-1:0][COUNT_WIDTH-1:0]      queued;
  logic [SLICES_PER_PORT-1:0][COUNT_WIDTH-1:0]      unoffered;
  logic [SLICES_PER_PORT-1:0]                       due_waiting;
  logic [COUNT_WIDTH+1:0]                           queued_total;
  logic                                             port_quiet;
  logic [LOCAL_WIDTH-1:0]                           token_last;
  logic [LOCAL_WIDTH-1:0]                           token_slice;
  logic                                             token_found;
  logic                                             granted;

  logic [SLICES_PER_PORT-1:0][COUNT_WIDTH-1:0]      write_pointer;
  logic [SLICES_PER_PORT-1:0][COUNT_WIDTH-1:0]      read_pointer;
  logic [SLICES_PER_PORT-1:0][SLICE_FLOW_WIDTH-1:0] head;
  logic [SLICES_PER_PORT-1:0]                       waiting;
  logic [LOCAL_WIDTH-1:0]                           depart_last;
  logic [LOCAL_WIDTH-1:0]                           depart_slice;
  logic                                             depart_found;
  logic                                             depart_allowed;
  logic                                             depart_go;
  logic [SLICES_PER_PORT-1:0]                       departed;

  // ----------------------------------------------------------------------------
  // Credit pulse register at the pin
  // ----------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= credit;
    end
  end

  // ----------------------------------------------------------------------------
  // Token grant
  // ----------------------------------------------------------------------------

  // Stall compare
  // Kept as a small gate on the counter bits because the respin moves the stall
  // to two remaining credits with a metal-only change.
  assign credit_ok = |credit_count[CREDIT_WIDTH-1:2] | credit_count[1] | credit_count[0];

  always_comb begin
    for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
      room[slice] = outstanding[slice] < COUNT_WIDTH'(OFFER_DEPTH);
    end
  end

  // Due requests first. A due request counts as waiting only while its slice
  // has fewer than two tokens that have not come back as offers; once every
  // due request is covered and the offer queues are nearly empty, the port has
  // spare capacity and early requests are served before the covered ones.
  always_comb begin
    queued_total = '0;
    for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
      queued[slice]      = write_pointer[slice] - read_pointer[slice];
      unoffered[slice]   = outstanding[slice] - queued[slice];
      due_waiting[slice] = request_due[slice] && room[slice] && (unoffered[slice] < COUNT_WIDTH'(2));
      queued_total       = queued_total + (COUNT_WIDTH+2)'(queued[slice]);
    end
  end

  assign port_quiet = (queued_total < (COUNT_WIDTH+2)'(2));

  always_comb begin
    if (|due_waiting) begin
      token_candidates = due_waiting;
    end else if (port_quiet && |(request_early & room)) begin
      token_candidates = request_early & room;
    end else begin
      token_candidates = request_due & room;
    end
  end

  // Round robin after the last slice granted
  always_comb begin
    token_found = 1'b0;
    token_slice = token_last;
    for (int step = 1; step <= SLICES_PER_PORT; step++) begin
      if (!token_found && token_candidates[LOCAL_WIDTH'(token_last + step)]) begin
        token_found = 1'b1;
        token_slice = LOCAL_WIDTH'(token_last + step);
      end
    end
  end

  // No token is granted in the cycle of a load or while tokens of an
  // earlier load are still out
  assign granted = token_found & credit_ok & ~credit_load & ~reloading;
  assign token   = SLICES_PER_PORT'(granted) << token_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_last <= '0;
    end else if (granted) begin
      token_last <= token_slice;
    end
  end

  // ----------------------------------------------------------------------------
  // Credit counter
  // ----------------------------------------------------------------------------

  always_comb begin
    returned = '0;
    for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
      returned = returned + 3'(token_return[slice]);
    end
  end

  // The grant only selects between two sums formed in parallel, to keep it off
  // the adder. A departure of a token granted before the last load takes its
  // credit from the loaded count, and a token of that load given back adds
  // nothing.
  assign credit_taken     = granted | (reloading & depart_go);
  assign credit_gain      = SUM_WIDTH'(credit_count) + SUM_WIDTH'(reloading ? 3'd0 : returned) + SUM_WIDTH'(credit_pulse);
  assign credit_spent     = credit_gain - 1'b1;
  assign credit_sum       = credit_taken ? credit_spent : credit_gain;
  assign credit_saturated = |credit_sum[SUM_WIDTH-1:CREDIT_WIDTH];

  // A register write wins over a pulse, a grant and returns in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count   <= '0;
      credit_enabled <= 1'b0;
    end else if (credit_load) begin
      credit_count   <= credit_load_value;
      credit_enabled <= 1'b1;
    end else if (credit_enabled) begin
      credit_count   <= credit_saturated ? {CREDIT_WIDTH{1'b1}} : credit_sum[CREDIT_WIDTH-1:0];
    end
  end

  // Tokens reserved before a load
  always_comb begin
    reserved_any = 1'b0;
    for (int slice = 0; slice < SLICES_PER_PORT; slice++) begin
      reserved_any = reserved_any | (outstanding[slice] != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reloading <= 1'b0;
    end else if (credit_load) begin
      reloading <= 1'b1;
    end else if (!reserved_any) begin
      reloading <= 1'b0;
    end
  end

  // Status events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ignored  <= 1'b0;
      credit_overflow <= 1'b0;
    end else begin
      credit_ignored  <= credit_pulse & ~credit_enabled;
      credit_overflow <= credit_pulse & credit_enabled & ~credit_load & credit_saturated;
    end
  end

  // ----------------------------------------------------------------------------
  // Offer queues
  // ----------------------------------------------------------------------------

  for (genvar slice = 0; slice < SLICES_PER_PORT; slice++) begin : offer_queue

    logic [OFFER_DEPTH-1:0][SLICE_FLOW_WIDTH-1:0] entry;

    for (genvar index = 0; index < OFFER_DEPTH; index++) begin : queue_entry

      logic                        write_entry;
      logic                        entry_clock;
      logic [SLICE_FLOW_WIDTH-1:0] flow;

      assign write_entry = offer_valid[slice] && (write_pointer[slice][OFFER_INDEX_WIDTH-1:0] == OFFER_INDEX_WIDTH'(index));

      tps_clock_gate u_gate (
        .clk          (clk),
        .enable       (write_entry),
        .reset_active (~rst_n),
        .test_enable  (scan_mode),
        .gated_clk    (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        flow <= offer_flow[slice];
      end

      assign entry[index] = flow;

    end

    assign head[slice]    = entry[read_pointer[slice][OFFER_INDEX_WIDTH-1:0]];
    assign waiting[slice] = write_pointer[slice] != read_pointer[slice];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[slice] <= '0;
        read_pointer[slice]  <= '0;
      end else begin
        write_pointer[slice] <= write_pointer[slice] + COUNT_WIDTH'(offer_valid[slice]);
        read_pointer[slice]  <= read_pointer[slice] + COUNT_WIDTH'(departed[slice]);
      end
    end

    // Reserved entries: granted tokens not yet departed or returned
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[slice] <= '0;
      end else begin
        outstanding[slice] <= outstanding[slice] + COUNT_WIDTH'(token[slice]) - COUNT_WIDTH'(departed[slice]) - COUNT_WIDTH'(token_return[slice]);
      end
    end

  end

  // ----------------------------------------------------------------------------
  // Departure
  // ----------------------------------------------------------------------------

  // Round robin among waiting offers
  always_comb begin
    depart_found = 1'b0;
    depart_slice = depart_last;
    for (int step = 1; step <= SLICES_PER_PORT; step++) begin
      if (!depart_found && waiting[LOCAL_WIDTH'(depart_last + step)]) begin
        depart_found = 1'b1;
        depart_slice = LOCAL_WIDTH'(depart_last + step);
      end
    end
  end

  // Until the tokens of an earlier load are settled, each departure needs a
  // credit of the counter
  assign depart_allowed = ~credit_load & (~reloading | credit_ok);
  assign depart_go      = depart_found & depart_allowed;
  assign departed       = SLICES_PER_PORT'(depart_go) << depart_slice;

  // Departure register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      depart_last <= '0;
      dep_valid   <= 1'b0;
      dep_flow    <= '0;
    end else begin
      dep_valid <= depart_go;
      if (depart_go) begin
        depart_last <= depart_slice;
        dep_flow    <= {1'(PORT), depart_slice, head[depart_slice]};
      end
    end
  end

endmodule
