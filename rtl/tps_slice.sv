// ------------------------------------------------------------------------------
// tps_slice.sv
// Slice partition: 512 flows on a timing wheel
// ------------------------------------------------------------------------------

module tps_slice (
    input  logic        clk_core,
    input  logic        rst_core_n,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,

    input  logic [31:0] now,
    input  logic        now_load,

    input  logic        db_valid,
    input  logic [9:0]  db_data,
    output logic        db_almost_full,

    input  logic        rate_valid,
    input  logic [32:0] rate_data,
    output logic        rate_almost_full,

    input  logic        dep_token,
    output logic        dep_req_due,
    output logic        dep_req_early,
    output logic        dep_token_return,
    output logic        dep_offer_valid,
    output logic [8:0]  dep_offer_flow,

    input  logic        cfg_valid,
    input  logic        cfg_write,
    input  logic [3:0]  cfg_addr,
    input  logic [31:0] cfg_wdata,
    output logic [31:0] cfg_rdata,
    output logic        cfg_status_rsvd
);

    // Up to six more requests can reach the queue once its count reaches the
    // threshold: one in the input register, one at the pin in that cycle and
    // four more before the top's ready falls, so the threshold leaves six free.
    localparam int QUEUE_DEPTH     = 8;
    localparam int QUEUE_THRESHOLD = 2;

    // ==========================================================================
    // Input registers
    // ==========================================================================

    logic        rst;
    logic [31:0] now_q;
    logic        now_load_q;
    logic        db_valid_q;
    logic [9:0]  db_data_q;
    logic        rate_valid_q;
    logic [32:0] rate_data_q;
    logic        dep_token_q;
    logic        cfg_valid_q;
    logic        cfg_write_q;
    logic [3:0]  cfg_addr_q;
    logic [31:0] cfg_wdata_q;

    always_ff @(posedge clk_core) begin
        rst <= !rst_core_n;
    end

    always_ff @(posedge clk_core) begin
        if (rst) begin
            now_load_q   <= 1'b0;
            db_valid_q   <= 1'b0;
            rate_valid_q <= 1'b0;
            dep_token_q  <= 1'b0;
            cfg_valid_q  <= 1'b0;
        end else begin
            now_load_q   <= now_load;
            db_valid_q   <= db_valid;
            rate_valid_q <= rate_valid;
            dep_token_q  <= dep_token;
            cfg_valid_q  <= cfg_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        now_q       <= now;
        db_data_q   <= db_data;
        rate_data_q <= rate_data;
        cfg_write_q <= cfg_write;
        cfg_addr_q  <= cfg_addr;
        cfg_wdata_q <= cfg_wdata;
    end

    // ==========================================================================
    // Request queues
    // ==========================================================================

    logic        db_not_empty;
    logic [9:0]  db_head;
    logic        db_pop;
    logic        db_nearly_full;
    logic        rate_not_empty;
    logic [32:0] rate_head;
    logic        rate_pop;
    logic        rate_nearly_full;

    tps_fifo #(.WIDTH(10), .DEPTH(QUEUE_DEPTH), .THRESHOLD(QUEUE_THRESHOLD)) u_db_queue (
        .clk         (clk_core),
        .rst         (rst),
        .scan_mode   (scan_mode),
        .push        (db_valid_q),
        .push_data   (db_data_q),
        .pop         (db_pop),
        .not_empty   (db_not_empty),
        .head_data   (db_head),
        .almost_full (db_nearly_full)
    );

    tps_fifo #(.WIDTH(33), .DEPTH(QUEUE_DEPTH), .THRESHOLD(QUEUE_THRESHOLD)) u_rate_queue (
        .clk         (clk_core),
        .rst         (rst),
        .scan_mode   (scan_mode),
        .push        (rate_valid_q),
        .push_data   (rate_data_q),
        .pop         (rate_pop),
        .not_empty   (rate_not_empty),
        .head_data   (rate_head),
        .almost_full (rate_nearly_full)
    );

    // ==========================================================================
    // Tokens
    // ==========================================================================

    logic token_available;
    logic token_consume;
    logic token_restore;
    logic token_give_back;
    logic due_work;
    logic early_work;
    logic pipe_busy;
    logic request_due;
    logic request_early;
    logic token_return;

    tps_slice_tokens u_tokens (
        .clk             (clk_core),
        .rst             (rst),
        .token_grant     (dep_token_q),
        .token_consume   (token_consume),
        .token_restore   (token_restore),
        .token_give_back (token_give_back),
        .due_work        (due_work),
        .early_work      (early_work),
        .pipe_busy       (pipe_busy),
        .token_available (token_available),
        .request_due     (request_due),
        .request_early   (request_early),
        .token_return    (token_return)
    );

    // ==========================================================================
    // Memories
    // ==========================================================================

    logic [3:0]  state_read_enable;
    logic [6:0]  state_read_address;
    logic [63:0] state_read_data [4];
    logic [3:0]  state_write_enable;
    logic [6:0]  state_write_address;
    logic [63:0] state_write_data;
    logic [63:0] state_write_mask;
    logic        next_read_enable;
    logic [6:0]  next_read_address;
    logic [63:0] next_read_data;
    logic        next_write_enable;
    logic [6:0]  next_write_address;
    logic [63:0] next_write_data;
    logic [63:0] next_write_mask;
    logic        head_read_enable;
    logic [5:0]  head_read_address;
    logic [63:0] head_read_data;
    logic        head_write_enable;
    logic [5:0]  head_write_address;
    logic [63:0] head_write_data;
    logic [63:0] head_write_mask;
    logic        tail_read_enable;
    logic [5:0]  tail_read_address;
    logic [63:0] tail_read_data;
    logic        tail_write_enable;
    logic [5:0]  tail_write_address;
    logic [63:0] tail_write_data;
    logic [63:0] tail_write_mask;

    tps_rf_128x64 u_state0 (
        .clk           (clk_core),
        .read_enable   (state_read_enable[0]),
        .read_address  (state_read_address),
        .read_data     (state_read_data[0]),
        .write_enable  (state_write_enable[0]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    (state_write_mask)
    );

    tps_rf_128x64 u_state1 (
        .clk           (clk_core),
        .read_enable   (state_read_enable[1]),
        .read_address  (state_read_address),
        .read_data     (state_read_data[1]),
        .write_enable  (state_write_enable[1]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    (state_write_mask)
    );

    tps_rf_128x64 u_state2 (
        .clk           (clk_core),
        .read_enable   (state_read_enable[2]),
        .read_address  (state_read_address),
        .read_data     (state_read_data[2]),
        .write_enable  (state_write_enable[2]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    (state_write_mask)
    );

    tps_rf_128x64 u_state3 (
        .clk           (clk_core),
        .read_enable   (state_read_enable[3]),
        .read_address  (state_read_address),
        .read_data     (state_read_data[3]),
        .write_enable  (state_write_enable[3]),
        .write_address (state_write_address),
        .write_data    (state_write_data),
        .write_mask    (state_write_mask)
    );

    tps_rf_128x64 u_next (
        .clk           (clk_core),
        .read_enable   (next_read_enable),
        .read_address  (next_read_address),
        .read_data     (next_read_data),
        .write_enable  (next_write_enable),
        .write_address (next_write_address),
        .write_data    (next_write_data),
        .write_mask    (next_write_mask)
    );

    tps_rf_64x64 u_head (
        .clk           (clk_core),
        .read_enable   (head_read_enable),
        .read_address  (head_read_address),
        .read_data     (head_read_data),
        .write_enable  (head_write_enable),
        .write_address (head_write_address),
        .write_data    (head_write_data),
        .write_mask    (head_write_mask)
    );

    tps_rf_64x64 u_tail (
        .clk           (clk_core),
        .read_enable   (tail_read_enable),
        .read_address  (tail_read_address),
        .read_data     (tail_read_data),
        .write_enable  (tail_write_enable),
        .write_address (tail_write_address),
        .write_data    (tail_write_data),
        .write_mask    (tail_write_mask)
    );

    // ==========================================================================
    // Scheduler core
    // ==========================================================================

    logic [19:0] scrub_interval;
    logic        ready;
    logic        splice_event;
    logic        spill_late_event;
    logic        scrub_pass_event;
    // The clamp event has no load in this revision. It is kept so that the
    // sticky clamp status bit of the next revision can tap it in metal.
    (* keep *)
    logic        clamp_event;
    logic        offer_valid;
    logic [8:0]  offer_flow;

    tps_slice_core u_core (
        .clk                 (clk_core),
        .rst                 (rst),
        .now                 (now_q),
        .now_next            (now),
        .now_load            (now_load_q),
        .db_not_empty        (db_not_empty),
        .db_head             (db_head),
        .db_pop              (db_pop),
        .rate_not_empty      (rate_not_empty),
        .rate_head           (rate_head),
        .rate_pop            (rate_pop),
        .token_available     (token_available),
        .token_consume       (token_consume),
        .token_restore       (token_restore),
        .token_give_back     (token_give_back),
        .due_work            (due_work),
        .early_work          (early_work),
        .pipe_busy           (pipe_busy),
        .offer_valid         (offer_valid),
        .offer_flow          (offer_flow),
        .scrub_interval      (scrub_interval),
        .ready               (ready),
        .splice_event        (splice_event),
        .spill_late_event    (spill_late_event),
        .scrub_pass_event    (scrub_pass_event),
        .clamp_event         (clamp_event),
        .state_read_enable   (state_read_enable),
        .state_read_address  (state_read_address),
        .state_read_data     (state_read_data),
        .state_write_enable  (state_write_enable),
        .state_write_address (state_write_address),
        .state_write_data    (state_write_data),
        .state_write_mask    (state_write_mask),
        .next_read_enable    (next_read_enable),
        .next_read_address   (next_read_address),
        .next_read_data      (next_read_data),
        .next_write_enable   (next_write_enable),
        .next_write_address  (next_write_address),
        .next_write_data     (next_write_data),
        .next_write_mask     (next_write_mask),
        .head_read_enable    (head_read_enable),
        .head_read_address   (head_read_address),
        .head_read_data      (head_read_data),
        .head_write_enable   (head_write_enable),
        .head_write_address  (head_write_address),
        .head_write_data     (head_write_data),
        .head_write_mask     (head_write_mask),
        .tail_read_enable    (tail_read_enable),
        .tail_read_address   (tail_read_address),
        .tail_read_data      (tail_read_data),
        .tail_write_enable   (tail_write_enable),
        .tail_write_address  (tail_write_address),
        .tail_write_data     (tail_write_data),
        .tail_write_mask     (tail_write_mask)
    );

    // ==========================================================================
    // Registers
    // ==========================================================================

    logic [31:0] cfg_read_value;

    tps_slice_regs u_regs (
        .clk              (clk_core),
        .rst              (rst),
        .cfg_valid        (cfg_valid_q),
        .cfg_write        (cfg_write_q),
        .cfg_addr         (cfg_addr_q),
        .cfg_wdata        (cfg_wdata_q),
        .splice_event     (splice_event),
        .spill_late_event (spill_late_event),
        .scrub_pass_event (scrub_pass_event),
        .ready            (ready),
        .scrub_interval   (scrub_interval),
        .cfg_rdata        (cfg_read_value)
    );

    // ==========================================================================
    // Output registers
    // ==========================================================================

    always_ff @(posedge clk_core) begin
        if (rst) begin
            db_almost_full   <= 1'b1;
            rate_almost_full <= 1'b1;
            dep_req_due      <= 1'b0;
            dep_req_early    <= 1'b0;
            dep_token_return <= 1'b0;
            dep_offer_valid  <= 1'b0;
        end else begin
            db_almost_full   <= db_nearly_full || !ready;
            rate_almost_full <= rate_nearly_full || !ready;
            dep_req_due      <= request_due;
            dep_req_early    <= request_early;
            dep_token_return <= token_return;
            dep_offer_valid  <= offer_valid;
        end
    end

    always_ff @(posedge clk_core) begin
        dep_offer_flow <= offer_flow;
    end

    assign cfg_rdata = cfg_read_value;

    // reserved status bit and scan outputs until scan insertion
    assign cfg_status_rsvd = 1'b0;
    assign scan_out        = 4'd0;

`ifndef SYNTHESIS
    // ==========================================================================
    // Pacing assertions
    // ==========================================================================

    // Simulation only: synthesis defines SYNTHESIS and never sees this block.
    // Each selection is followed by counting cycles from its issue, because
    // the ports resolve a re-insertion only to a frame.
    localparam int OFFER_CYCLES  = 4;
    localparam int COMMIT_CYCLES = 6;

    logic                        reset_seen = 1'b0;
    logic                        checking;
    logic [COMMIT_CYCLES:1]      selected;
    logic [COMMIT_CYCLES:1][8:0] selected_flow;
    logic [COMMIT_CYCLES:3]      selected_departs;
    logic [COMMIT_CYCLES:3]      selected_relinks;
    logic                        relink_commit;

    assign checking      = reset_seen && !rst;
    assign relink_commit = u_core.commit.append && !u_core.commit.m_valid;

    // selections by age in cycles
    always @(posedge clk_core) begin
        reset_seen       <= reset_seen || rst;
        selected         <= {selected[COMMIT_CYCLES-1:1], u_core.d_issue} & {COMMIT_CYCLES{!rst}};
        selected_flow    <= {selected_flow[COMMIT_CYCLES-1:1], u_core.front.head};
        selected_departs <= {selected_departs[COMMIT_CYCLES-1:3],
                             selected[2] && u_core.d_outcome == u_core.D_DEPART} & {(COMMIT_CYCLES-2){!rst}};
        selected_relinks <= {selected_relinks[COMMIT_CYCLES-1:3],
                             selected[2] && u_core.d_outcome != u_core.D_DROP} & {(COMMIT_CYCLES-2){!rst}};
    end

    // Selection to departure: the offer reaches the pin in the fourth cycle
    // after the selection, the slice's share of the 38-cycle bound.
    always @(posedge clk_core) begin
        offer_cycle: assert (!checking
                             || (dep_offer_valid == selected_departs[OFFER_CYCLES]
                                 && (!dep_offer_valid || dep_offer_flow == selected_flow[OFFER_CYCLES])))
            else $error("pacing: offer %b of flow %03h at the pin does not match the selection %0d cycles earlier (departure %b, flow %03h)",
                        dep_offer_valid, dep_offer_flow, OFFER_CYCLES,
                        selected_departs[OFFER_CYCLES], selected_flow[OFFER_CYCLES]);
    end

    // Re-insertion: the commit in the sixth cycle after the selection links the
    // flow, so it is back in the wheel 7 cycles after its selection (9 allowed).
    always @(posedge clk_core) begin
        relink_cycle: assert (!checking
                              || (relink_commit == selected_relinks[COMMIT_CYCLES]
                                  && (!relink_commit || u_core.commit.flow == selected_flow[COMMIT_CYCLES])))
            else $error("pacing: commit %b of flow %03h does not match the selection %0d cycles earlier (re-insertion %b, flow %03h)",
                        relink_commit, u_core.commit.flow, COMMIT_CYCLES,
                        selected_relinks[COMMIT_CYCLES], selected_flow[COMMIT_CYCLES]);
    end
`endif

endmodule
