// ------------------------------------------------------------------------------
// tps_slice_core.sv
// Timing wheel, coarse ring and list pipeline of one slice
// ------------------------------------------------------------------------------

module tps_slice_core (
    input  logic        clk,
    input  logic        rst,

    // time base
    input  logic [31:0] now,
    input  logic [31:0] now_next,
    input  logic        now_load,

    // request queues
    input  logic        db_not_empty,
    input  logic [9:0]  db_head,
    output logic        db_pop,
    input  logic        rate_not_empty,
    input  logic [32:0] rate_head,
    output logic        rate_pop,

    // tokens and offers
    input  logic        token_available,
    output logic        token_consume,
    output logic        token_restore,
    output logic        token_give_back,
    output logic        due_work,
    output logic        early_work,
    output logic        pipe_busy,
    output logic        offer_valid,
    output logic [8:0]  offer_flow,

    // registers and events
    input  logic [19:0] scrub_interval,
    output logic        ready,
    output logic        splice_event,
    output logic        spill_late_event,
    output logic        scrub_pass_event,
    output logic        clamp_event,

    // flow state banks
    output logic [3:0]  state_read_enable,
    output logic [6:0]  state_read_address,
    input  logic [63:0] state_read_data [4],
    output logic [3:0]  state_write_enable,
    output logic [6:0]  state_write_address,
    output logic [63:0] state_write_data,
    output logic [63:0] state_write_mask,

    // next pointers
    output logic        next_read_enable,
    output logic [6:0]  next_read_address,
    input  logic [63:0] next_read_data,
    output logic        next_write_enable,
    output logic [6:0]  next_write_address,
    output logic [63:0] next_write_data,
    output logic [63:0] next_write_mask,

    // slot heads
    output logic        head_read_enable,
    output logic [5:0]  head_read_address,
    input  logic [63:0] head_read_data,
    output logic        head_write_enable,
    output logic [5:0]  head_write_address,
    output logic [63:0] head_write_data,
    output logic [63:0] head_write_mask,

    // slot tails
    output logic        tail_read_enable,
    output logic [5:0]  tail_read_address,
    input  logic [63:0] tail_read_data,
    output logic        tail_write_enable,
    output logic [5:0]  tail_write_address,
    output logic [63:0] tail_write_data,
    output logic [63:0] tail_write_mask
);

    // ==========================================================================
    // Sizes
    // ==========================================================================

    localparam int WHEEL      = tps_pkg::WHEEL_SLOTS;
    localparam int WB         = $clog2(WHEEL);
    localparam int COARSE     = 64;
    localparam int HALF_BITS  = 28 - (WB - 1);
    localparam int CLAMP_HALF = COARSE + 1;
    localparam int SCRUB_OVERDUE = 64;

    // flow state word
    localparam int E_LSB      = 0;
    localparam int I_LSB      = 36;
    localparam int WC_BIT     = 59;
    localparam int ARMED_BIT  = 60;
    localparam int QUEUED_BIT = 61;

    localparam logic [63:0] MASK_ELIGIBLE = 64'h0000_000F_FFFF_FFFF;
    localparam logic [63:0] MASK_RATE     = 64'h0FFF_FFF0_0000_0000;
    localparam logic [63:0] MASK_ARM      = 64'h3000_0000_0000_0000;
    localparam logic [63:0] MASK_ARMED    = 64'h1000_0000_0000_0000;
    localparam logic [63:0] MASK_QUEUED   = 64'h2000_0000_0000_0000;

    // M operation kinds
    localparam logic [2:0] M_NONE        = 3'd0;
    localparam logic [2:0] M_PREFETCH    = 3'd1;
    localparam logic [2:0] M_ADVANCE     = 3'd2;
    localparam logic [2:0] M_SPILL_START = 3'd3;
    localparam logic [2:0] M_SPILL_STEP  = 3'd4;
    localparam logic [2:0] M_SCRUB       = 3'd5;
    localparam logic [2:0] M_RATE        = 3'd6;
    localparam logic [2:0] M_DOORBELL    = 3'd7;

    // D outcomes
    localparam logic [1:0] D_DEPART   = 2'd0;
    localparam logic [1:0] D_DROP     = 2'd1;
    localparam logic [1:0] D_REINSERT = 2'd2;

    typedef struct packed {
        logic          valid;
        logic [WB-1:0] slot;
        logic [8:0]    head;
        logic          head_wc;
        logic [8:0]    tail;
    } list_t;

    typedef struct packed {
        logic        valid;
        logic [8:0]  flow;
        logic [WB-1:0] slot;
        logic        early;
        logic        last;
        logic        write_back;
        logic [8:0]  next_flow;
        logic        next_wc;
        logic [63:0] state;
        logic [1:0]  outcome;
        logic [35:0] eligible;
        logic        wc;
        logic        at_pointer;
        logic [8:0]  target;
        logic        clamp;
        logic        append;
        logic        state_write;
        logic [63:0] state_data;
        logic [63:0] state_mask;
    } d_stage_t;

    typedef struct packed {
        logic        valid;
        logic [2:0]  kind;
        logic        uses_flow;
        logic [8:0]  flow;
        logic        arm;
        logic        rate_wc;
        logic [22:0] rate_interval;
        logic [8:0]  slot;
        logic [63:0] state;
        logic [35:0] eligible;
        logic        wc;
        logic        at_pointer;
        logic [8:0]  target;
        logic        clamp;
        logic        append;
        logic        state_write;
        logic [63:0] state_data;
        logic [63:0] state_mask;
        logic        scrub_last;
    } m_stage_t;

    typedef struct packed {
        logic       valid;
        logic [8:0] slot;
        logic [8:0] flow;
        logic       wc;
        logic       linked;
        logic [8:0] link_tail;
    } commit_t;

    typedef struct packed {
        logic        m_valid;
        logic        append;
        logic [8:0]  flow;
        logic        wc;
        logic        clamp;
        logic [8:0]  slot;
        logic        wheel;
        logic        occupied;
        logic        state_write;
        logic [63:0] state_data;
        logic [63:0] state_mask;
        logic [2:0]  m_kind;
        logic [8:0]  m_slot;
        logic        m_slot_occupied;
        logic        scrub_last;
    } commit_stage_t;

    // ==========================================================================
    // State
    // ==========================================================================

    logic             phase_odd;
    logic             init_active;
    logic             init_realign;
    logic [6:0]       init_address;

    logic [27:0]      pointer;
    logic             pointer_occupied;
    logic             after_occupied;
    logic             pointer_lags;
    logic [WHEEL-1:0] occupied_wheel;
    logic [COARSE-1:0] occupied_coarse;
    list_t            front;
    list_t            second;

    logic             prefetch_active;
    logic             prefetch_killed;
    logic [WB-1:0]    prefetch_slot;

    logic             spill_pending;
    logic [5:0]       spill_slot;
    logic             walker_active;
    logic             walker_wait;
    logic [8:0]       walker_flow;
    logic [8:0]       walker_tail;

    logic [19:0]      scrub_count;
    logic             scrub_pending;
    logic [8:0]       scrub_flow;
    logic             scrub_overdue;
    logic             scrub_ready;
    logic             scrub_first;

    logic             early_blocked_last;
    logic             rate_turn;

    d_stage_t [7:1]   d_stage;
    m_stage_t [6:1]   m_stage;
    commit_t          last_commit;

    wire [WB-1:0]     pointer_slot = pointer[WB-1:0];
    wire [WB-1:0]     pointer_slot_after = pointer[WB-1:0] + 1'b1;
    wire [HALF_BITS-1:0] pointer_half = pointer[27:WB-1];

    // ==========================================================================
    // Slot arithmetic
    // ==========================================================================

    function automatic logic [WB-1:0] offset(input logic [WB-1:0] slot, input logic [WB-1:0] base);
        offset = slot - base;
    endfunction

    // offset(slot, base) <= offset(limit, base), from three compares that run
    // in parallel instead of two subtractions and a compare
    function automatic logic not_after(input logic [WB-1:0] slot, input logic [WB-1:0] limit, input logic [WB-1:0] base);
        logic slot_wrapped;
        logic limit_wrapped;

        slot_wrapped  = slot < base;
        limit_wrapped = limit < base;
        if (slot_wrapped == limit_wrapped) begin
            not_after = slot <= limit;
        end else begin
            not_after = limit_wrapped;
        end
    endfunction

    // wheel or coarse slot of an eligible time, seen from the pointer
    function automatic logic [10:0] place(input logic [35:0] eligible, input logic [27:0] base);
        logic [27:0]          eligible_slot;
        logic [27:0]          distance;
        logic [HALF_BITS-1:0] eligible_half;
        logic [HALF_BITS-1:0] base_half;
        logic [HALF_BITS-1:0] half_distance;
        logic [HALF_BITS-1:0] coarse_half;
        logic                 behind;
        logic                 in_wheel;
        logic                 clamped;
        logic [8:0]           slot;

        // the wheel tests are equalities, which settle before the subtractions
        eligible_slot = eligible[35:8];
        distance      = eligible_slot - base;
        behind        = distance[27] || (eligible_slot == base);
        eligible_half = eligible_slot[27:WB-1];
        base_half     = base[27:WB-1];
        half_distance = eligible_half - base_half;
        in_wheel      = behind || (eligible_half == base_half) || (eligible_half == base_half + 1'b1);
        clamped       = !in_wheel && (half_distance > HALF_BITS'(CLAMP_HALF));
        coarse_half   = clamped ? (base_half + HALF_BITS'(CLAMP_HALF)) : eligible_half;

        if (in_wheel) begin
            slot = 9'(eligible_slot[WB-1:0]);
        end else begin
            slot = 9'(WHEEL) + 9'(coarse_half[5:0]);
        end

        place = {behind, clamped, slot};
    endfunction

    // eligible time not earlier than now
    function automatic logic [35:0] later_of_now(input logic [35:0] eligible, input logic [31:0] time_now);
        logic [31:0] difference;

        difference = eligible[35:4] - time_now;
        if (difference[31]) begin
            later_of_now = {time_now, 4'd0};
        end else begin
            later_of_now = eligible;
        end
    endfunction

    function automatic logic [11:0] field12(input logic [63:0] word, input logic [2:0] index);
        field12 = word[index*12 +: 12];
    endfunction

    function automatic logic [15:0] field16(input logic [63:0] word, input logic [1:0] index);
        field16 = word[index*16 +: 16];
    endfunction

    // ==========================================================================
    // Frame phase and initialisation
    // ==========================================================================

    // A loaded time base makes every eligible time meaningless, so a load
    // sweeps all flows again and sets their eligible times to the new time.
    always_ff @(posedge clk) begin
        if (rst) begin
            phase_odd    <= 1'b0;
            init_active  <= 1'b1;
            init_realign <= 1'b0;
            init_address <= '0;
        end else begin
            phase_odd <= !phase_odd;
            if (now_load) begin
                init_active  <= 1'b1;
                init_realign <= 1'b1;
                init_address <= '0;
            end else if (init_active) begin
                init_address <= init_address + 1'b1;
                if (init_address == 7'd127) begin
                    init_active <= 1'b0;
                end
            end
        end
    end

    assign ready = !init_active;

    // ==========================================================================
    // Hazard test: a flow with a state read or write in flight
    // ==========================================================================

    logic [10:0]      busy_valid;
    logic [10:0][8:0] busy_flow;

    // Flows between their state read and state write: D stages 1 to 5, M
    // stages 1 to 6. A flow in the D pipeline is in no list, so a departure
    // checks only the M stages.
    always_comb begin
        for (int index = 1; index <= 5; index++) begin
            busy_valid[index-1] = d_stage[index].valid;
            busy_flow[index-1]  = d_stage[index].flow;
        end
        for (int index = 1; index <= 6; index++) begin
            busy_valid[index+4] = m_stage[index].valid && m_stage[index].uses_flow;
            busy_flow[index+4]  = m_stage[index].flow;
        end
    end

    // A scrub in flight writes only the eligible time, and before any departure
    // issued after it writes its own, so a departure may follow it on its flow.
    logic [5:0] d_blocked_by;

    always_comb begin
        for (int index = 1; index <= 6; index++) begin
            d_blocked_by[index-1] = busy_valid[index+4] && m_stage[index].kind != M_SCRUB;
        end
    end

    function automatic logic flow_in_flight(input logic [8:0] flow, input logic [10:0] valid, input logic [10:0][8:0] flows);
        logic [10:0] match;

        for (int index = 0; index < 11; index++) begin
            match[index] = valid[index] && (flows[index] == flow);
        end
        flow_in_flight = |match;
    endfunction

    // ==========================================================================
    // D issue (even cycles)
    // ==========================================================================

    logic        pointer_loaded;
    logic        front_due;
    logic        d_issue;
    logic        d_issue_early;
    logic        d_last;
    logic        pop_last;
    logic        commit_to_front;
    logic        m_work_pending;
    logic        m_work_other;
    logic        m_waits_for_head;
    logic        head_turn;

    // A request for the flow at the head would otherwise wait while that flow
    // cycles through the D pipeline, blocking its queue, so D holds that flow.
    // Requests for one flow can follow each other without a gap and would hold
    // its slot for good, so the head is not held in the cycle after an M
    // operation on it has written its state. A scrub step is not held for: it
    // waits only while the flow is in the D pipeline.
    assign m_waits_for_head = ((db_not_empty && db_head[9:1] == front.head)
                               || (rate_not_empty && rate_head[32:24] == front.head))
                              && !head_turn;

    // registered, so that the D issue waits for no compare of its own
    always_ff @(posedge clk) begin
        head_turn <= m_stage[6].uses_flow && m_stage[6].flow == front.head;
    end

    // the pointer may trail now by a slot until its advance commits
    assign pointer_loaded = front.valid && (front.slot == pointer_slot);
    assign front_due      = front.valid && not_after(front.slot, now[WB+3:4], pointer_slot);
    assign due_work       = ready && front_due;
    assign early_work     = ready && front.valid && !front_due && front.head_wc;

    // A scrub step whose count reaches SCRUB_OVERDUE, 63 cycles after its
    // request, goes ahead of all other M work. Its flow stays free into the next M cycle, so the D issue
    // holds back a departure that would empty that cycle with a head write.
    assign scrub_overdue = scrub_pending && (scrub_count >= 20'(SCRUB_OVERDUE));
    assign scrub_ready   = scrub_pending && !flow_in_flight(scrub_flow, busy_valid, busy_flow);
    assign scrub_first   = scrub_overdue && scrub_ready;

    always_comb begin
        d_issue       = 1'b0;
        d_issue_early = 1'b0;
        if (ready && !phase_odd && front.valid && token_available && !m_waits_for_head
                && !flow_in_flight(front.head, {d_blocked_by, 5'd0}, busy_flow)
                && !(scrub_first && !pointer_loaded)) begin
            if (front_due && !(early_blocked_last && m_work_other && !pointer_loaded)) begin
                d_issue = 1'b1;
            end else if (!front_due && front.head_wc && !(early_blocked_last && m_work_pending)) begin
                d_issue       = 1'b1;
                d_issue_early = 1'b1;
            end
        end
    end

    assign d_last        = (front.head == front.tail) && !commit_to_front;
    assign token_consume = d_issue;

    // ==========================================================================
    // Commit (one a cycle: D on even cycles, M on odd cycles)
    // ==========================================================================

    // The commit stage is one register for both pipelines, loaded from D stage
    // 5 in odd cycles and M stage 5 in even ones. Its slot is resolved against
    // the pointer of the commit cycle and its occupancy bit is taken a cycle
    // early, so the commit cycle starts from registers.
    commit_stage_t commit;
    commit_stage_t commit_load;

    logic        commit_append;
    logic [8:0]  commit_flow;
    logic        commit_wc;
    logic        commit_clamp;
    logic        commit_state_write;
    logic [63:0] commit_state_data;
    logic [63:0] commit_state_mask;
    logic [2:0]  commit_m_kind;
    logic [8:0]  commit_m_slot;
    logic        commit_scrub_last;
    logic        commit_m_valid;

    assign commit_append      = commit.append;
    assign commit_flow        = commit.flow;
    assign commit_wc          = commit.wc;
    assign commit_clamp       = commit.clamp;
    assign commit_state_write = commit.state_write;
    assign commit_state_data  = commit.state_data;
    assign commit_state_mask  = commit.state_mask;
    assign commit_m_kind      = commit.m_kind;
    assign commit_m_slot      = commit.m_slot;
    assign commit_scrub_last  = commit.scrub_last;
    assign commit_m_valid     = commit.m_valid;

    // slot of the append, occupancy and tail
    logic [8:0]  append_slot;
    logic        append_wheel;
    logic        append_occupied;
    logic [8:0]  append_tail;
    logic [11:0] tail_field;
    logic [11:0] head_field;

    assign append_slot     = commit.slot;
    assign append_wheel    = commit.wheel;
    assign append_occupied = commit.occupied;
    assign tail_field      = field12(tail_read_data, append_slot[8:6]);
    assign head_field      = field12(head_read_data, commit_m_slot[8:6]);

    always_comb begin
        if (append_wheel && front.valid && front.slot == append_slot[WB-1:0]) begin
            append_tail = front.tail;
        end else if (append_wheel && second.valid && second.slot == append_slot[WB-1:0]) begin
            append_tail = second.tail;
        end else if (last_commit.valid && last_commit.slot == append_slot) begin
            append_tail = last_commit.flow;
        end else begin
            append_tail = tail_field[8:0];
        end
    end

    assign commit_to_front = commit_append && append_occupied && append_wheel
                             && front.valid && front.slot == append_slot[WB-1:0];
    assign clamp_event     = commit_append && commit_clamp;

    // tail and head read for a prefetch or a spill start, with forwarding
    logic [8:0] read_tail_flow;
    logic [8:0] read_head_flow;
    logic       read_head_wc;

    always_comb begin
        logic [11:0] tail_word;

        tail_word      = field12(tail_read_data, commit_m_slot[8:6]);
        read_tail_flow = tail_word[8:0];
        read_head_flow = head_field[8:0];
        read_head_wc   = head_field[9];
        if (last_commit.valid && last_commit.slot == commit_m_slot) begin
            read_tail_flow = last_commit.flow;
            if (!last_commit.linked) begin
                read_head_flow = last_commit.flow;
                read_head_wc   = last_commit.wc;
            end
        end
        for (int index = 7; index >= 2; index--) begin
            if (d_stage[index].valid && d_stage[index].write_back
                    && 9'(d_stage[index].slot) == commit_m_slot) begin
                read_head_flow = d_stage[index].next_flow;
                read_head_wc   = d_stage[index].next_wc;
            end
        end
    end

    // ==========================================================================
    // M issue (odd cycles)
    // ==========================================================================

    logic          find_found;
    logic [WB-1:0] find_slot;
    logic [WHEEL-1:0] find_bits;
    logic [WB-1:0] find_start;

    // search after the front, or from the pointer
    always_comb begin
        find_bits  = occupied_wheel;
        find_start = pointer_slot;
        if (front.valid) begin
            find_bits[front.slot] = 1'b0;
            find_start            = front.slot;
        end
    end

    tps_find_first #(.WIDTH(WHEEL)) u_find (
        .bits        (find_bits),
        .start       (find_start),
        .after_start (front.valid),
        .found       (find_found),
        .position    (find_slot)
    );

    logic       forced_bubble;
    logic       prefetch_wanted;
    logic       advance_wanted;
    logic       advance_in_flight;
    logic       spill_start_in_flight;
    logic       commit_changes_lists;
    m_stage_t   m_issue;

    assign forced_bubble = d_stage[1].valid && d_stage[1].write_back;

    always_comb begin
        advance_in_flight     = 1'b0;
        spill_start_in_flight = 1'b0;
        for (int index = 1; index <= 6; index++) begin
            if (m_stage[index].valid && m_stage[index].kind == M_ADVANCE) begin
                advance_in_flight = 1'b1;
            end
            if (m_stage[index].valid && m_stage[index].kind == M_SPILL_START) begin
                spill_start_in_flight = 1'b1;
            end
        end
    end

    assign commit_changes_lists = commit_m_valid
                                  && (commit_m_kind == M_ADVANCE || commit_m_kind == M_PREFETCH
                                      || (commit_append && !append_occupied));
    // The search result is registered, so a prefetch issues only when no list
    // changed in the cycle the search ran or in this one.
    logic          found_q;
    logic [WB-1:0] found_slot_q;
    logic          lists_changed_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            found_q         <= 1'b0;
            found_slot_q    <= '0;
            lists_changed_q <= 1'b1;
        end else begin
            found_q         <= find_found;
            found_slot_q    <= find_slot;
            lists_changed_q <= pop_last || commit_changes_lists || (commit_append && !append_occupied)
                               || (commit_m_valid && commit_m_kind == M_SPILL_START);
        end
    end

    assign prefetch_wanted = !prefetch_active && !second.valid && found_q && !lists_changed_q && !commit_changes_lists;
    assign advance_wanted  = pointer_lags && !advance_in_flight;
    logic rate_ready;
    logic db_ready;
    logic request_ready;
    logic upkeep_ready;
    logic request_turn;

    // requests and upkeep (spill, scrub) take turns when both wait
    assign rate_ready    = rate_not_empty && (rate_turn || !db_not_empty || flow_in_flight(db_head[9:1], busy_valid, busy_flow))
                           && !flow_in_flight(rate_head[32:24], busy_valid, busy_flow);
    assign db_ready      = db_not_empty && !flow_in_flight(db_head[9:1], busy_valid, busy_flow);
    assign request_ready = rate_ready || db_ready;
    assign upkeep_ready  = (spill_pending && !walker_active && !spill_start_in_flight)
                           || (walker_active && !walker_wait && !flow_in_flight(walker_flow, busy_valid, busy_flow))
                           || scrub_ready;

    // A due departure is not held for a scrub step, which makes its own room
    // once overdue. Held for it, a due departure after every head write was
    // lost at an INTERVAL of 0 or 1.
    assign m_work_other    = prefetch_wanted || advance_wanted || spill_pending || walker_active
                             || db_not_empty || rate_not_empty;
    assign m_work_pending  = m_work_other || scrub_pending;

    always_comb begin
        m_issue  = '0;
        db_pop   = 1'b0;
        rate_pop = 1'b0;
        if (ready && phase_odd && !forced_bubble) begin
            if (prefetch_wanted && !scrub_first) begin
                m_issue.valid = 1'b1;
                m_issue.kind  = M_PREFETCH;
                m_issue.slot  = 9'(found_slot_q);
            end else if (advance_wanted && !scrub_first) begin
                m_issue.valid = 1'b1;
                m_issue.kind  = M_ADVANCE;
                m_issue.slot  = 9'(pointer_slot_after);
            end else if (request_ready && (request_turn || !upkeep_ready) && !scrub_first) begin
                if (rate_ready) begin
                    m_issue.valid         = 1'b1;
                    m_issue.kind          = M_RATE;
                    m_issue.uses_flow     = 1'b1;
                    m_issue.flow          = rate_head[32:24];
                    m_issue.rate_wc       = rate_head[23];
                    m_issue.rate_interval = rate_head[22:0];
                    rate_pop              = 1'b1;
                end else begin
                    m_issue.valid     = 1'b1;
                    m_issue.kind      = M_DOORBELL;
                    m_issue.uses_flow = 1'b1;
                    m_issue.flow      = db_head[9:1];
                    m_issue.arm       = db_head[0];
                    db_pop            = 1'b1;
                end
            end else if (spill_pending && !walker_active && !spill_start_in_flight && !scrub_first) begin
                m_issue.valid = 1'b1;
                m_issue.kind  = M_SPILL_START;
                m_issue.slot  = 9'(WHEEL) + 9'(spill_slot);
            end else if (walker_active && !walker_wait && !scrub_first
                         && !flow_in_flight(walker_flow, busy_valid, busy_flow)) begin
                m_issue.valid     = 1'b1;
                m_issue.kind      = M_SPILL_STEP;
                m_issue.uses_flow = 1'b1;
                m_issue.flow      = walker_flow;
            end else if (scrub_ready) begin
                m_issue.valid      = 1'b1;
                m_issue.kind       = M_SCRUB;
                m_issue.uses_flow  = 1'b1;
                m_issue.flow       = scrub_flow;
                m_issue.scrub_last = (scrub_flow == 9'd511);
            end
        end
    end

    // ==========================================================================
    // Memory read ports
    // ==========================================================================

    logic m_reads_state;

    assign m_reads_state = m_issue.valid
                           && (m_issue.kind == M_DOORBELL || m_issue.kind == M_SCRUB
                               || m_issue.kind == M_SPILL_STEP);

    always_comb begin
        state_read_enable  = '0;
        state_read_address = '0;
        next_read_enable   = 1'b0;
        next_read_address  = '0;
        if (d_issue) begin
            state_read_enable[front.head[8:7]] = 1'b1;
            state_read_address                 = front.head[6:0];
            next_read_enable                   = 1'b1;
            next_read_address                  = front.head[8:2];
        end else if (m_reads_state) begin
            state_read_enable[m_issue.flow[8:7]] = 1'b1;
            state_read_address                   = m_issue.flow[6:0];
            if (m_issue.kind == M_SPILL_STEP) begin
                next_read_enable  = 1'b1;
                next_read_address = m_issue.flow[8:2];
            end
        end
    end

    // tail reads: D at t5 (odd), M at m5 (even); head reads: M at m5
    always_comb begin
        tail_read_enable  = 1'b0;
        tail_read_address = '0;
        head_read_enable  = 1'b0;
        head_read_address = '0;
        if (phase_odd) begin
            if (d_stage[5].valid && d_stage[5].append && !d_stage[5].at_pointer) begin
                tail_read_enable  = 1'b1;
                tail_read_address = d_stage[5].target[5:0];
            end
        end else if (m_stage[5].valid) begin
            if (m_stage[5].append && !m_stage[5].at_pointer) begin
                tail_read_enable  = 1'b1;
                tail_read_address = m_stage[5].target[5:0];
            end
            if (m_stage[5].kind == M_PREFETCH || m_stage[5].kind == M_SPILL_START
                    || m_stage[5].kind == M_ADVANCE) begin
                tail_read_enable  = 1'b1;
                tail_read_address = m_stage[5].slot[5:0];
                head_read_enable  = 1'b1;
                head_read_address = m_stage[5].slot[5:0];
            end
        end
    end

    // ==========================================================================
    // D pipeline
    // ==========================================================================

    logic [15:0] next_field;
    logic [8:0]  next_resolved;
    logic        next_resolved_wc;
    logic [63:0] d_state;

    assign next_field = field16(next_read_data, d_stage[1].flow[1:0]);
    assign d_state    = state_read_data[d_stage[1].flow[8:7]];

    always_comb begin
        next_resolved    = next_field[8:0];
        next_resolved_wc = next_field[9];
        if (last_commit.valid && last_commit.linked && last_commit.link_tail == d_stage[1].flow) begin
            next_resolved    = last_commit.flow;
            next_resolved_wc = last_commit.wc;
        end
    end

    // t2: outcome and new eligible time
    logic [1:0]  d_outcome;
    logic [35:0] d_eligible;
    logic [35:0] d_from_eligible;
    logic [35:0] d_from_now;

    always_comb begin
        logic [35:0]          eligible;
        logic [35:0]          interval;
        logic [31:0]          difference;
        logic [27:0]          slot_gap;
        logic [HALF_BITS-1:0] half_gap;

        eligible        = d_stage[2].state[35:0];
        interval        = 36'(d_stage[2].state[58:36]);
        // now is taken at the granularity of the wheel, the start of its slot
        d_from_eligible = eligible + interval;
        d_from_now      = {now[31:4], 8'd0} + interval;
        difference      = eligible[35:4] - {now[31:4], 4'd0};

        slot_gap = eligible[35:8] - now[31:4];
        half_gap = eligible[35:WB+7] - pointer_half;

        // A flow parked ahead by early departures is not yet due when its
        // slot comes round, and an early departure may not run it past the
        // coarse horizon.
        if (!d_stage[2].state[ARMED_BIT]) begin
            d_outcome  = D_DROP;
            d_eligible = eligible;
        end else if (d_stage[2].early && (!d_stage[2].state[WC_BIT] || half_gap > HALF_BITS'(COARSE))) begin
            d_outcome  = D_REINSERT;
            d_eligible = eligible;
        end else if (!d_stage[2].early && !slot_gap[27] && slot_gap != '0) begin
            d_outcome  = D_REINSERT;
            d_eligible = eligible;
        end else begin
            d_outcome = D_DEPART;
            if (d_stage[2].early || !difference[31]) begin
                d_eligible = d_from_eligible;
            end else begin
                d_eligible = d_from_now;
            end
        end
    end

    assign token_restore   = d_stage[2].valid && !d_stage[2].early && d_outcome != D_DEPART;
    assign token_give_back = d_stage[2].valid && d_stage[2].early && d_outcome != D_DEPART;
    // tokens are kept while a departure is in flight or the front slot is due within a slot
    assign pipe_busy       = d_stage[1].valid || d_stage[2].valid || d_stage[3].valid || d_stage[4].valid
                             || d_stage[5].valid || d_stage[6].valid
                             || (front.valid && offset(front.slot, pointer_slot) <= offset(now[WB+3:4], pointer_slot) + 1'b1);

    always_ff @(posedge clk) begin
        if (rst) begin
            offer_valid <= 1'b0;
            offer_flow  <= '0;
        end else begin
            offer_valid <= d_stage[2].valid && d_outcome == D_DEPART;
            offer_flow  <= d_stage[2].flow;
        end
    end

    // A head write still in flight is dropped once its slot empties or starts a
    // new list, or it would overwrite the head of the new list.
    function automatic logic cancel_write_back(input logic [WB-1:0] slot);
        cancel_write_back = (d_issue && d_last && front.slot == slot)
                            || (commit_append && !append_occupied && append_wheel && append_slot[WB-1:0] == slot);
    endfunction

    // t3: target slot
    logic [10:0] d_place;

    assign d_place = place(d_stage[3].eligible, pointer);

    always_ff @(posedge clk) begin
        if (rst) begin
            d_stage[1].valid <= 1'b0;
            d_stage[2].valid <= 1'b0;
            d_stage[3].valid <= 1'b0;
            d_stage[4].valid <= 1'b0;
            d_stage[5].valid <= 1'b0;
            d_stage[6].valid <= 1'b0;
            d_stage[7].valid <= 1'b0;
        end else begin
            // t0 -> t1
            d_stage[1]            <= '0;
            d_stage[1].valid      <= d_issue;
            d_stage[1].flow       <= front.head;
            d_stage[1].slot       <= front.slot;
            d_stage[1].early      <= d_issue_early;
            d_stage[1].last       <= d_last;
            d_stage[1].write_back <= !pointer_loaded && !d_last;

            // t1 -> t2
            d_stage[2]           <= d_stage[1];
            d_stage[2].write_back <= d_stage[1].write_back && !cancel_write_back(d_stage[1].slot);
            d_stage[2].next_flow <= next_resolved;
            d_stage[2].next_wc   <= next_resolved_wc;
            d_stage[2].state     <= d_state;

            // t2 -> t3
            d_stage[3]             <= d_stage[2];
            d_stage[3].write_back <= d_stage[2].write_back && !cancel_write_back(d_stage[2].slot);
            d_stage[3].outcome     <= d_outcome;
            d_stage[3].eligible    <= d_eligible;
            d_stage[3].wc          <= d_stage[2].state[WC_BIT];
            d_stage[3].append      <= (d_outcome != D_DROP);
            d_stage[3].state_write <= (d_outcome != D_REINSERT);
            d_stage[3].state_data  <= (d_outcome == D_DROP) ? 64'd0 : {28'd0, d_eligible};
            d_stage[3].state_mask  <= (d_outcome == D_DROP) ? MASK_QUEUED : MASK_ELIGIBLE;

            // t3 -> t4
            d_stage[4]            <= d_stage[3];
            d_stage[4].write_back <= d_stage[3].write_back && !cancel_write_back(d_stage[3].slot);
            d_stage[4].at_pointer <= d_place[10];
            d_stage[4].clamp      <= d_place[9];
            d_stage[4].target     <= d_place[8:0];
            // an early departure past the wheel waits in the wheel's last slot, so it can leave early again
            if (d_stage[3].early && d_stage[3].outcome == D_DEPART && d_place[8:0] >= 9'(WHEEL)) begin
                d_stage[4].clamp  <= 1'b0;
                d_stage[4].target <= 9'({!pointer_half[0], {(WB-1){1'b1}}});
            end

            // t4 -> t7
            d_stage[5]            <= d_stage[4];
            d_stage[5].write_back <= d_stage[4].write_back && !cancel_write_back(d_stage[4].slot);
            d_stage[6]            <= d_stage[5];
            d_stage[6].write_back <= d_stage[5].write_back && !cancel_write_back(d_stage[5].slot);
            d_stage[7]            <= d_stage[6];
            d_stage[7].write_back <= d_stage[6].write_back && !cancel_write_back(d_stage[6].slot);
        end
    end

    // ==========================================================================
    // M pipeline
    // ==========================================================================

    logic [63:0] m_state;
    logic [15:0] walk_next_field;
    logic [35:0] m_start;
    logic        m_behind;
    logic [10:0] m_place;

    assign m_state         = state_read_data[m_stage[1].flow[8:7]];
    assign walk_next_field = field16(next_read_data, m_stage[1].flow[1:0]);
    assign m_start         = later_of_now(m_stage[2].state[35:0], now);
    assign m_place         = place(m_stage[3].eligible, pointer);

    always_comb begin
        logic [31:0] difference;

        difference = m_stage[2].state[35:4] - now;
        m_behind   = difference[31];
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            m_stage[1].valid <= 1'b0;
            m_stage[2].valid <= 1'b0;
            m_stage[3].valid <= 1'b0;
            m_stage[4].valid <= 1'b0;
            m_stage[5].valid <= 1'b0;
            m_stage[6].valid <= 1'b0;
        end else begin
            // m0 -> m1
            m_stage[1] <= m_issue;

            // m1 -> m2
            m_stage[2]       <= m_stage[1];
            m_stage[2].state <= m_state;

            // m2 -> m3: decide what to write and whether to append
            m_stage[3] <= m_stage[2];
            m_stage[3].wc <= m_stage[2].state[WC_BIT];
            case (m_stage[2].kind)
                M_DOORBELL: begin
                    m_stage[3].eligible    <= m_start;
                    m_stage[3].append      <= m_stage[2].arm && !m_stage[2].state[QUEUED_BIT];
                    m_stage[3].state_write <= 1'b1;
                    m_stage[3].state_data  <= m_stage[2].arm ? MASK_ARM : 64'd0;
                    m_stage[3].state_mask  <= m_stage[2].arm ? MASK_ARM : MASK_ARMED;
                end
                M_RATE: begin
                    m_stage[3].append      <= 1'b0;
                    m_stage[3].state_write <= 1'b1;
                    m_stage[3].state_data  <= {4'd0, m_stage[2].rate_wc, m_stage[2].rate_interval, 36'd0};
                    m_stage[3].state_mask  <= MASK_RATE;
                end
                M_SCRUB: begin
                    m_stage[3].append      <= 1'b0;
                    m_stage[3].state_write <= m_behind;
                    m_stage[3].state_data  <= {28'd0, now, 4'd0};
                    m_stage[3].state_mask  <= MASK_ELIGIBLE;
                end
                M_SPILL_STEP: begin
                    m_stage[3].eligible    <= m_stage[2].state[35:0];
                    m_stage[3].append      <= 1'b1;
                    m_stage[3].state_write <= 1'b0;
                end
                default: begin
                    m_stage[3].append      <= 1'b0;
                    m_stage[3].state_write <= 1'b0;
                end
            endcase

            // m3 -> m4
            m_stage[4]            <= m_stage[3];
            m_stage[4].at_pointer <= m_place[10];
            m_stage[4].clamp      <= m_place[9];
            m_stage[4].target     <= m_place[8:0];

            // m4 -> m6
            m_stage[5] <= m_stage[4];
            m_stage[6] <= m_stage[5];
        end
    end

    // ==========================================================================
    // Lists: occupancy, front and second slot, pointer, prefetch, spill
    // ==========================================================================

    logic             any_wheel_occupied;
    logic             only_front_occupied;
    logic             append_at_pointer;
    logic             append_before_front;
    logic             append_before_second;
    logic             append_before_prefetch;
    logic             first_before_prefetch;

    // Where a new list falls against the front, second and prefetch slots.
    // The compares use the registers.
    assign pop_last               = d_issue && d_last;
    assign append_at_pointer      = append_slot[WB-1:0] == pointer_slot;
    assign append_before_front    = !not_after(front.slot, append_slot[WB-1:0], pointer_slot);
    assign append_before_second   = !not_after(second.slot, append_slot[WB-1:0], pointer_slot);
    assign append_before_prefetch = prefetch_active && !not_after(prefetch_slot, append_slot[WB-1:0], pointer_slot);

    // The slots between the front and a prefetch that no append has discarded
    // are empty, so an append before it is the front's successor.
    assign first_before_prefetch  = append_before_prefetch && !prefetch_killed;

    assign any_wheel_occupied  = |occupied_wheel;
    assign only_front_occupied = front.valid && ((occupied_wheel & ~(WHEEL'(1) << front.slot)) == '0);

    list_t            front_next;
    list_t            second_next;
    list_t            front_kept;
    list_t            second_kept;
    logic [WHEEL-1:0] occupied_wheel_kept;
    logic [WHEEL-1:0] occupied_wheel_next;
    logic [COARSE-1:0] occupied_coarse_next;
    logic [27:0]      pointer_next;
    logic             prefetch_active_next;
    logic             prefetch_killed_next;
    logic             prefetch_killed_kept;
    logic             spill_pending_next;
    logic [5:0]       spill_slot_next;
    logic             walker_active_next;
    logic [8:0]       walker_flow_next;
    logic [8:0]       walker_tail_next;
    logic             splice_now;
    logic             pointer_moved;
    logic             spill_late_now;
    commit_t          commit_record;

    // link write of the append or the splice
    logic             link_write;
    logic [8:0]       link_tail;
    logic [8:0]       link_flow;
    logic             link_wc;

    typedef struct packed {
        list_t front;
        list_t second;
        logic  prefetch_killed;
    } lists_t;

    // front, second and prefetch kill after an append, with or without a last pop
    function automatic lists_t append_lists(input lists_t lists, input logic pop);
        lists_t result;
        list_t  placed;
        logic   front_valid;
        logic   second_valid;
        logic   before_front;

        result       = lists;
        front_valid  = pop ? second.valid : front.valid;
        second_valid = pop ? 1'b0 : second.valid;
        before_front = pop ? append_before_second : append_before_front;

        placed.valid   = 1'b1;
        placed.slot    = append_slot[WB-1:0];
        placed.head    = commit_flow;
        placed.head_wc = commit_wc;
        placed.tail    = commit_flow;

        if (commit_append && append_occupied) begin
            if (append_wheel && front.valid && front.slot == append_slot[WB-1:0]) begin
                result.front.tail = commit_flow;
            end else if (append_wheel && second.valid && second.slot == append_slot[WB-1:0]) begin
                if (pop) begin
                    result.front.tail = commit_flow;
                end else begin
                    result.second.tail = commit_flow;
                end
            end
        end else if (commit_append && append_wheel) begin
            if (append_at_pointer || (front_valid && before_front)) begin
                result.second          = result.front;
                result.front           = placed;
                result.prefetch_killed = prefetch_active;
            end else if (front_valid && second_valid && append_before_second) begin
                result.second = placed;
            end else if (!second.valid && (only_front_occupied || first_before_prefetch)) begin
                // no slot between the front and the new one holds flows
                if (front_valid) begin
                    result.second = placed;
                end else begin
                    result.front  = placed;
                end
                result.prefetch_killed = prefetch_active;
            end else if (!front_valid && !front.valid && !any_wheel_occupied) begin
                result.front           = placed;
                result.prefetch_killed = prefetch_active;
            end else if (append_before_prefetch) begin
                result.prefetch_killed = 1'b1;
            end
        end
        append_lists = result;
    endfunction

    // The lists are updated twice, without and with a last pop, and the pop,
    // which settles late, selects. A pop comes in an even cycle, when no M
    // operation commits or issues, so only the append follows it.
    lists_t popped_lists;

    always_comb begin
        popped_lists.front           = front;
        popped_lists.front.valid     = 1'b0;
        popped_lists.second          = second;
        popped_lists.prefetch_killed = prefetch_killed;
        if (second.valid) begin
            popped_lists.front        = second;
            popped_lists.second.valid = 1'b0;
        end

        popped_lists = append_lists(popped_lists, 1'b1);

        if (!popped_lists.front.valid && popped_lists.second.valid) begin
            popped_lists.front        = popped_lists.second;
            popped_lists.second.valid = 1'b0;
        end
    end

    assign front_next           = pop_last ? popped_lists.front : front_kept;
    assign second_next          = pop_last ? popped_lists.second : second_kept;
    assign prefetch_killed_next = pop_last ? popped_lists.prefetch_killed : prefetch_killed_kept;

    always_comb begin
        list_t         moved;
        logic [WB-1:0] slot_after;
        logic          crossing;
        logic          cross_blocked;

        moved                = '0;
        slot_after           = pointer_slot_after;
        crossing             = (slot_after[WB-2:0] == '0);
        cross_blocked        = 1'b0;
        front_kept           = front;
        second_kept          = second;
        pointer_next         = pointer;
        prefetch_active_next = prefetch_active;
        prefetch_killed_kept = prefetch_killed;
        spill_pending_next   = spill_pending;
        spill_slot_next      = spill_slot;
        walker_active_next   = walker_active;
        walker_flow_next     = walker_flow;
        walker_tail_next     = walker_tail;
        splice_now           = 1'b0;
        pointer_moved        = 1'b0;
        spill_late_now       = 1'b0;
        link_write           = 1'b0;
        link_tail            = '0;
        link_flow            = '0;
        link_wc              = 1'b0;
        commit_record        = '0;

        // new head after a pop (odd cycle)
        if (phase_odd && d_stage[1].valid && !d_stage[1].last) begin
            if (front_kept.valid && front_kept.slot == d_stage[1].slot) begin
                front_kept.head    = next_resolved;
                front_kept.head_wc = next_resolved_wc;
            end else if (second_kept.valid && second_kept.slot == d_stage[1].slot) begin
                second_kept.head    = next_resolved;
                second_kept.head_wc = next_resolved_wc;
            end
        end

        if (!front_kept.valid && second_kept.valid) begin
            front_kept        = second_kept;
            second_kept.valid = 1'b0;
        end

        // append
        if (commit_append) begin
            commit_record.valid = 1'b1;
            commit_record.slot  = append_slot;
            commit_record.flow  = commit_flow;
            commit_record.wc    = commit_wc;
            if (append_occupied) begin
                link_write              = 1'b1;
                link_tail               = append_tail;
                link_flow               = commit_flow;
                link_wc                 = commit_wc;
                commit_record.linked    = 1'b1;
                commit_record.link_tail = append_tail;
            end
        end
        {front_kept, second_kept, prefetch_killed_kept} = append_lists({front_kept, second_kept, prefetch_killed_kept}, 1'b0);

        // prefetch return
        if (commit_m_valid && commit_m_kind == M_PREFETCH) begin
            prefetch_active_next = 1'b0;
            prefetch_killed_kept = 1'b0;
            if (!prefetch_killed && !second_kept.valid
                    && !(front_kept.valid && front_kept.slot == commit_m_slot[WB-1:0])
                    && commit.m_slot_occupied) begin
                second_kept.valid   = 1'b1;
                second_kept.slot    = commit_m_slot[WB-1:0];
                second_kept.head    = read_head_flow;
                second_kept.head_wc = read_head_wc;
                second_kept.tail    = read_tail_flow;
            end
        end

        // spill start: detach the coarse list and walk it
        if (commit_m_valid && commit_m_kind == M_SPILL_START) begin
            spill_pending_next = 1'b0;
            if (occupied_coarse[spill_slot]) begin
                walker_active_next = 1'b1;
                walker_flow_next   = read_head_flow;
                walker_tail_next   = read_tail_flow;
            end
        end

        // Pointer advance, with a splice when its slot still holds flows. No
        // append or pop happens in an odd cycle, so the registered lists and
        // occupancy decide; only the heads may have moved this cycle.
        if (commit_m_valid && commit_m_kind == M_ADVANCE) begin
            cross_blocked = crossing && (spill_pending || walker_active);
            spill_late_now = cross_blocked;
            if (!cross_blocked) begin
                // the next slot comes from the second register or, read at m5, from the memories
                moved.valid   = 1'b1;
                moved.slot    = slot_after;
                moved.head    = read_head_flow;
                moved.head_wc = read_head_wc;
                moved.tail    = read_tail_flow;
                if (second.valid && second.slot == slot_after) begin
                    moved             = second;
                    second_kept.valid = 1'b0;
                    if (phase_odd && d_stage[1].valid && !d_stage[1].last && d_stage[1].slot == slot_after) begin
                        moved.head    = next_resolved;
                        moved.head_wc = next_resolved_wc;
                    end
                end
                if (front.valid && front.slot == pointer_slot) begin
                    if (after_occupied) begin
                        link_write              = 1'b1;
                        link_tail               = front.tail;
                        link_flow               = moved.head;
                        link_wc                 = moved.head_wc;
                        commit_record.valid     = 1'b1;
                        commit_record.slot      = 9'(slot_after);
                        commit_record.flow      = moved.tail;
                        commit_record.linked    = 1'b1;
                        commit_record.link_tail = front.tail;
                        front_kept.slot         = slot_after;
                        front_kept.tail         = moved.tail;
                        pointer_next            = pointer + 1'b1;
                        pointer_moved           = 1'b1;
                        splice_now              = 1'b1;
                    end else begin
                        front_kept.slot = slot_after;
                        pointer_next    = pointer + 1'b1;
                        pointer_moved   = 1'b1;
                        splice_now      = 1'b1;
                    end
                end else if (!pointer_occupied) begin
                    if (after_occupied && !(front.valid && front.slot == slot_after)) begin
                        if (front_kept.valid) begin
                            second_kept = front_kept;
                        end
                        front_kept = moved;
                    end
                    pointer_next  = pointer + 1'b1;
                    pointer_moved = 1'b1;
                end
                if (pointer_moved && crossing) begin
                    spill_pending_next = 1'b1;
                    spill_slot_next    = 6'(pointer_next[27:WB-1] + 1'b1);
                end
            end
        end

        // spill walk
        if (!phase_odd && m_stage[1].valid && m_stage[1].kind == M_SPILL_STEP) begin
            if (m_stage[1].flow == walker_tail) begin
                walker_active_next = 1'b0;
            end else begin
                walker_flow_next = walk_next_field[8:0];
            end
        end

        if (m_issue.valid && m_issue.kind == M_PREFETCH) begin
            prefetch_active_next = 1'b1;
            prefetch_killed_kept = 1'b0;
        end

        if (!front_kept.valid && second_kept.valid) begin
            front_kept        = second_kept;
            second_kept.valid = 1'b0;
        end

        // a loaded time restarts the pointer
        if (init_active || now_load) begin
            pointer_next = now[31:4];
        end
    end

    // ==========================================================================
    // Occupancy
    // ==========================================================================

    // An append to an empty slot sets its bit, a splice moves the pointer's
    // bit to the next slot, a spill start clears its coarse slot and a last
    // pop clears the front's bit. An append and a splice or spill start never
    // commit together.
    logic wheel_set;
    logic coarse_set;
    logic spill_clear;

    assign wheel_set   = commit_append && !append_occupied && append_wheel;
    assign coarse_set  = commit_append && !append_occupied && !append_wheel;
    assign spill_clear = commit_m_valid && commit_m_kind == M_SPILL_START;

    // The pop is applied after every other update, so it can come last. No
    // update sets the front's bit in the cycle of its last pop: an append
    // there links after the tail.
    always_comb begin
        occupied_wheel_kept  = occupied_wheel;
        occupied_coarse_next = occupied_coarse;
        if (splice_now) begin
            occupied_wheel_kept[pointer_slot]       = 1'b0;
            occupied_wheel_kept[pointer_slot_after] = 1'b1;
        end
        if (wheel_set) begin
            occupied_wheel_kept[append_slot[WB-1:0]] = 1'b1;
        end
        if (coarse_set) begin
            occupied_coarse_next[6'(append_slot - 9'(WHEEL))] = 1'b1;
        end
        if (spill_clear) begin
            occupied_coarse_next[spill_slot] = 1'b0;
        end
    end

    logic [WHEEL-1:0] popped_wheel;

    assign popped_wheel        = pop_last ? (WHEEL'(1) << front.slot) : '0;
    assign occupied_wheel_next = occupied_wheel_kept & ~popped_wheel;

    // Occupancy of one slot in the next cycle, read from the registers and
    // corrected by the updates above, so the read does not wait for them
    function automatic logic wheel_occupied_after(input logic [WB-1:0] slot);
        logic kept;

        kept = (occupied_wheel[slot] && !(splice_now && slot == pointer_slot))
               || (splice_now && slot == pointer_slot_after)
               || (wheel_set && slot == append_slot[WB-1:0]);
        wheel_occupied_after = kept && !(pop_last && front.slot == slot);
    endfunction

    function automatic logic occupied_after(input logic [8:0] slot);
        logic [5:0] coarse;

        coarse = 6'(slot - 9'(WHEEL));
        if (slot < 9'(WHEEL)) begin
            occupied_after = wheel_occupied_after(slot[WB-1:0]);
        end else begin
            occupied_after = (occupied_coarse[coarse] && !(spill_clear && coarse == spill_slot))
                             || (coarse_set && coarse == 6'(append_slot - 9'(WHEEL)));
        end
    endfunction

    // Occupancy of the pointer's slot and the one after it, registered for
    // the advance and the commit. Each is picked from candidates so that the
    // advance decides last.
    logic [WB-1:0] load_slot;
    logic [WB-1:0] load_slot_after;
    logic [WB-1:0] pointer_slot_second;
    logic          pointer_next_occupied;
    logic          after_next_occupied;

    assign load_slot           = now[WB+3:4];
    assign load_slot_after     = now[WB+3:4] + 1'b1;
    assign pointer_slot_second = pointer_slot + 2'd2;

    always_comb begin
        if (init_active || now_load) begin
            pointer_next_occupied = wheel_occupied_after(load_slot);
            after_next_occupied   = wheel_occupied_after(load_slot_after);
        end else if (pointer_moved) begin
            pointer_next_occupied = wheel_occupied_after(pointer_slot_after);
            after_next_occupied   = wheel_occupied_after(pointer_slot_second);
        end else begin
            pointer_next_occupied = wheel_occupied_after(pointer_slot);
            after_next_occupied   = wheel_occupied_after(pointer_slot_after);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pointer_occupied <= 1'b0;
            after_occupied   <= 1'b0;
        end else begin
            pointer_occupied <= pointer_next_occupied;
            after_occupied   <= after_next_occupied;
        end
    end

    // The advance test compares the time of the next cycle, taken at the
    // slice's pin, with the next pointer, so the D and M issue see a register.
    always_ff @(posedge clk) begin
        if (rst) begin
            pointer_lags <= (now_next[31:4] != '0);
        end else begin
            pointer_lags <= (now_next[31:4] != pointer_next);
        end
    end

    // commit stage load
    always_comb begin
        logic          at_pointer;
        logic [8:0]    target;

        commit_load = '0;
        at_pointer  = 1'b0;
        target      = '0;
        if (phase_odd) begin
            if (d_stage[5].valid) begin
                commit_load.append          = d_stage[5].append;
                commit_load.flow            = d_stage[5].flow;
                commit_load.wc              = d_stage[5].wc;
                commit_load.clamp           = d_stage[5].clamp;
                commit_load.state_write     = d_stage[5].state_write;
                commit_load.state_data      = d_stage[5].state_data;
                commit_load.state_mask      = d_stage[5].state_mask;
                at_pointer                  = d_stage[5].at_pointer;
                target                      = d_stage[5].target;
            end
        end else begin
            if (m_stage[5].valid) begin
                commit_load.m_valid         = 1'b1;
                commit_load.append          = m_stage[5].append;
                commit_load.flow            = m_stage[5].flow;
                commit_load.wc              = m_stage[5].wc;
                commit_load.clamp           = m_stage[5].clamp;
                commit_load.state_write     = m_stage[5].state_write;
                commit_load.state_data      = m_stage[5].state_data;
                commit_load.state_mask      = m_stage[5].state_mask;
                commit_load.m_kind          = m_stage[5].kind;
                commit_load.m_slot          = m_stage[5].slot;
                commit_load.m_slot_occupied = wheel_occupied_after(m_stage[5].slot[WB-1:0]);
                commit_load.scrub_last      = m_stage[5].scrub_last;
                at_pointer                  = m_stage[5].at_pointer;
                target                      = m_stage[5].target;
            end
        end

        if (at_pointer) begin
            commit_load.slot     = 9'(pointer_next[WB-1:0]);
            commit_load.wheel    = 1'b1;
            commit_load.occupied = pointer_next_occupied;
        end else begin
            commit_load.slot     = target;
            commit_load.wheel    = (target < 9'(WHEEL));
            commit_load.occupied = occupied_after(target);
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            commit <= '0;
        end else begin
            commit <= commit_load;
        end
    end

    // A flow that joined the pointer's slot late and waits for its first token
    // is spliced routinely, so the status counts only slots that already held
    // flows when the pointer reached them.
    logic pointer_slot_held;

    always_ff @(posedge clk) begin
        if (rst || init_active) begin
            pointer_slot_held <= 1'b0;
        end else if (pointer_moved) begin
            pointer_slot_held <= after_occupied || splice_now;
        end
    end

    assign splice_event     = splice_now && pointer_slot_held;
    assign spill_late_event = spill_late_now;

    always_ff @(posedge clk) begin
        if (rst) begin
            occupied_wheel  <= '0;
            occupied_coarse <= '0;
            front           <= '0;
            second          <= '0;
            pointer         <= '0;
            prefetch_active <= 1'b0;
            prefetch_killed <= 1'b0;
            prefetch_slot   <= '0;
            spill_pending   <= 1'b0;
            spill_slot      <= '0;
            walker_active   <= 1'b0;
            walker_wait     <= 1'b0;
            walker_flow     <= '0;
            walker_tail     <= '0;
            last_commit     <= '0;
        end else begin
            occupied_wheel  <= occupied_wheel_next;
            occupied_coarse <= occupied_coarse_next;
            front           <= front_next;
            second          <= second_next;
            pointer         <= pointer_next;
            prefetch_active <= prefetch_active_next;
            prefetch_killed <= prefetch_killed_next;
            if (m_issue.valid && m_issue.kind == M_PREFETCH) begin
                prefetch_slot <= m_issue.slot[WB-1:0];
            end
            spill_pending   <= spill_pending_next;
            spill_slot      <= spill_slot_next;
            walker_active   <= walker_active_next;
            walker_flow     <= walker_flow_next;
            walker_tail     <= walker_tail_next;
            walker_wait     <= m_issue.valid && m_issue.kind == M_SPILL_STEP;
            last_commit     <= commit_record;
        end
    end

    // ==========================================================================
    // Memory write ports
    // ==========================================================================

    logic       write_back_now;
    logic       empty_append;

    assign write_back_now = phase_odd && d_stage[7].valid && d_stage[7].write_back;
    assign empty_append   = commit_append && !append_occupied;

    // next pointer link
    always_comb begin
        next_write_enable  = link_write;
        next_write_address = link_tail[8:2];
        next_write_data    = {4{6'd0, link_wc, link_flow}};
        next_write_mask    = 64'hFFFF << (16 * link_tail[1:0]);
    end

    // slot head: a new list, or the new head after an early pop
    always_comb begin
        head_write_enable  = 1'b0;
        head_write_address = '0;
        head_write_data    = '0;
        head_write_mask    = '0;
        if (write_back_now) begin
            head_write_enable  = 1'b1;
            head_write_address = 6'(d_stage[7].slot);
            head_write_data    = {4'd0, {5{2'd0, d_stage[7].next_wc, d_stage[7].next_flow}}};
            head_write_mask    = 64'hFFF << (12 * (9'(d_stage[7].slot) >> 6));
        end else if (empty_append) begin
            head_write_enable  = 1'b1;
            head_write_address = append_slot[5:0];
            head_write_data    = {4'd0, {5{2'd0, commit_wc, commit_flow}}};
            head_write_mask    = 64'hFFF << (12 * append_slot[8:6]);
        end
    end

    // slot tail
    always_comb begin
        tail_write_enable  = commit_append;
        tail_write_address = append_slot[5:0];
        tail_write_data    = {4'd0, {5{3'd0, commit_flow}}};
        tail_write_mask    = 64'hFFF << (12 * append_slot[8:6]);
    end

    // flow state: the commit, or the initialisation sweep
    always_comb begin
        state_write_enable  = '0;
        state_write_address = '0;
        state_write_data    = '0;
        state_write_mask    = '0;
        if (init_active) begin
            state_write_enable  = 4'hF;
            state_write_address = init_address;
            state_write_data    = init_realign ? {28'd0, now, 4'd0} : 64'd0;
            state_write_mask    = init_realign ? MASK_ELIGIBLE : '1;
        end else if (commit_state_write) begin
            state_write_enable[commit_flow[8:7]] = 1'b1;
            state_write_address                  = commit_flow[6:0];
            state_write_data                     = commit_state_data;
            state_write_mask                     = commit_state_mask;
        end
    end

    // ==========================================================================
    // Scrub timer and other M state
    // ==========================================================================

    // The count runs one ahead of the cycles waited, so its compare needs no
    // adder. While a step waits, it counts on to SCRUB_OVERDUE.
    always_ff @(posedge clk) begin
        if (rst) begin
            scrub_count        <= 20'd1;
            scrub_pending      <= 1'b0;
            scrub_flow         <= '0;
            early_blocked_last <= 1'b0;
            rate_turn          <= 1'b0;
            request_turn       <= 1'b0;
        end else begin
            if (!scrub_pending) begin
                if (scrub_count >= scrub_interval) begin
                    scrub_count   <= 20'd1;
                    scrub_pending <= 1'b1;
                end else begin
                    scrub_count <= scrub_count + 1'b1;
                end
            end else if (m_issue.valid && m_issue.kind == M_SCRUB) begin
                scrub_count   <= 20'd1;
                scrub_pending <= 1'b0;
                scrub_flow    <= scrub_flow + 1'b1;
            end else if (!scrub_overdue) begin
                scrub_count <= scrub_count + 1'b1;
            end
            if (!phase_odd) begin
                early_blocked_last <= d_issue && !pointer_loaded && !d_last;
            end
            if (rate_pop) begin
                rate_turn <= 1'b0;
            end else if (db_pop) begin
                rate_turn <= 1'b1;
            end
            if (rate_pop || db_pop) begin
                request_turn <= 1'b0;
            end else if (m_issue.valid && (m_issue.kind == M_SPILL_START || m_issue.kind == M_SPILL_STEP
                                           || m_issue.kind == M_SCRUB)) begin
                request_turn <= 1'b1;
            end
        end
    end

    assign scrub_pass_event = commit_m_valid && commit_m_kind == M_SCRUB && commit_scrub_last;

endmodule
