// Track sequencer. We run one operation at a time on the track table port and the
// result queue: the sweep after reset, a request, a scan step on the next waiting
// track (both table words of its ID, then the band writer's verdict), or the end of
// a track. After every frame start a scrub pass empties the tracked entries whose
// frame number has died and answers LATE the waiting tracks whose frame has passed,
// using the port's idle cycles. Slots pass their jobs to the
// engine on their own, and the engine's answers go through a short pipeline with the
// rejection test.
module trk_sequencer #(
    parameter int P = 2,
    parameter int CONTEXTS = 6
) (
    input  logic               clk,
    input  logic               rst_n,

    input  logic               req_valid,
    output logic               req_ready,
    input  logic [63:0]        req_data,
    output logic               res_valid,
    input  logic               res_ready,
    output logic [63:0]        res_data,

    output logic               tt_men,
    output logic               tt_wen,
    output logic               tt_ren,
    output logic [9:0]         tt_addr,
    output logic [63:0]        tt_din,
    input  logic [63:0]        tt_dout,

    input  logic [3:0]         frame_count,
    input  logic               frame_seen,
    output logic               q_valid,
    output logic [3:0]         q_frame,
    output logic [15:0]        q_c,
    input  logic               r_valid,
    input  logic [1:0]         r_verdict,
    input  logic               r_settling,

    output logic [3:0]         cfg_limit,
    output logic [7:0]         cfg_eps,
    output logic [23:0]        cfg_texture,

    output logic               job_valid,
    input  logic               job_ready,
    output logic [2:0]         job_slot,
    output logic               job_pass,
    output logic signed [17:0] job_t0x,
    output logic signed [17:0] job_t0y,
    output logic signed [17:0] job_s0x,
    output logic signed [17:0] job_s0y,
    output logic [15:0]        job_c,

    input  logic               done_valid,
    output logic               done_ready,
    input  logic [2:0]         done_slot,
    input  logic [3:0]         done_status,
    input  logic signed [17:0] done_x,
    input  logic signed [17:0] done_y,
    input  logic [5:0]         done_iters
);

    // Statuses
    localparam logic [3:0] ST_OK          = 4'd0;
    localparam logic [3:0] ST_FB_REJECT   = 4'd1;
    localparam logic [3:0] ST_OUT_OF_BAND = 4'd4;
    localparam logic [3:0] ST_LATE        = 4'd5;
    localparam logic [3:0] ST_MISSING_ROW = 4'd6;
    localparam logic [3:0] ST_DUPLICATE   = 4'd7;
    localparam logic [3:0] ST_NEW_TRACK   = 4'd8;
    localparam logic [3:0] ST_NO_HISTORY  = 4'd9;
    localparam logic [3:0] ST_INVALID     = 4'd10;

    // Table entry states, 0 is empty
    localparam logic [1:0] TT_WAITING = 2'd1;
    localparam logic [1:0] TT_TRACKED = 2'd2;
    localparam logic [1:0] TT_LOST    = 2'd3;

    // Band writer verdicts
    localparam logic [1:0] VD_ELIGIBLE = 2'd0;
    localparam logic [1:0] VD_LATE     = 2'd2;
    localparam logic [1:0] VD_MISSING  = 2'd3;

    // Slot states
    localparam logic [1:0] SL_FREE = 2'd0;
    localparam logic [1:0] SL_JOB  = 2'd1;
    localparam logic [1:0] SL_RUN  = 2'd2;
    localparam logic [1:0] SL_END  = 2'd3;

    // The sweep writes 1,024 words and then lets the table port settle. With the
    // reset synchronizer and the first idle cycle, req_ready rises 1,040 cycles
    // after the pin reset is released.
    localparam int SWEEP_WORDS  = 1024;
    localparam int SWEEP_CYCLES = 1037;

    typedef struct packed {
        logic [8:0]  zero;
        logic        late;
        logic [15:0] c;
        logic [1:0]  state;
        logic [3:0]  frame;
        logic [15:0] y;
        logic [15:0] x;
    } entry_t;

    typedef struct packed {
        logic [5:0]  iters;
        logic [3:0]  status;
        logic [3:0]  frame;
        logic [8:0]  id;
        logic [15:0] y;
        logic [15:0] x;
    } result_t;

    typedef enum logic [3:0] {
        S_SWEEP,
        S_IDLE,
        S_PARSE_A,
        S_PARSE_B,
        S_PARSE_C,
        S_PARSE_D,
        S_PARSE_E,
        S_SCAN_A,
        S_SCAN_B,
        S_SCAN_C,
        S_SCAN_D,
        S_SCAN_VERDICT,
        S_FINISH_A,
        S_FINISH_VERDICT
    } exec_state_t;

    exec_state_t state;

    // Newest started frame, 15 before the first one
    logic [3:0] newest_frame;
    assign newest_frame = frame_seen ? frame_count : 4'd15;

    // Slots
    logic [1:0]         slot_state  [CONTEXTS];
    logic               slot_pass   [CONTEXTS];
    logic [8:0]         slot_id     [CONTEXTS];
    logic [3:0]         slot_frame  [CONTEXTS];
    logic [15:0]        slot_ux     [CONTEXTS];
    logic [15:0]        slot_uy     [CONTEXTS];
    logic [15:0]        slot_vx     [CONTEXTS];
    logic [15:0]        slot_vy     [CONTEXTS];
    logic [15:0]        slot_c      [CONTEXTS];
    logic signed [17:0] slot_wx     [CONTEXTS];
    logic signed [17:0] slot_wy     [CONTEXTS];
    logic [5:0]         slot_iters  [CONTEXTS];
    logic [3:0]         slot_status [CONTEXTS];

    logic       any_free;
    logic [2:0] free_pick;
    logic       any_end;
    logic [2:0] end_pick;
    logic       any_job;
    logic [2:0] job_pick;
    logic       all_free;

    always_comb begin
        any_free  = 1'b0;
        free_pick = '0;
        any_end   = 1'b0;
        end_pick  = '0;
        any_job   = 1'b0;
        job_pick  = '0;
        for (int k = CONTEXTS - 1; k >= 0; k--) begin
            if (slot_state[k] == SL_FREE) begin
                any_free  = 1'b1;
                free_pick = 3'(k);
            end
            if (slot_state[k] == SL_END) begin
                any_end  = 1'b1;
                end_pick = 3'(k);
            end
            if (slot_state[k] == SL_JOB) begin
                any_job  = 1'b1;
                job_pick = 3'(k);
            end
        end
        all_free = 1'b1;
        for (int k = 0; k < CONTEXTS; k++) begin
            if (slot_state[k] != SL_FREE) begin
                all_free = 1'b0;
            end
        end
    end

    // Request word
    logic [57:0] req_word;
    logic [1:0]  req_kind;
    logic [15:0] req_x;
    logic [15:0] req_y;
    logic [8:0]  req_id;
    logic [3:0]  req_frame;

    assign req_kind  = req_word[57:56];
    assign req_x     = req_word[15:0];
    assign req_y     = req_word[31:16];
    assign req_id    = req_word[40:32];
    assign req_frame = req_word[47:44];

    // Waiting bits and the search
    logic       wait_set;
    logic       wait_clear;
    logic [8:0] wait_clear_id;
    logic       pointer_load;
    logic [8:0] pointer_value;
    logic       req_waiting;
    logic       any_waiting;
    logic       candidate_valid;
    logic [8:0] candidate_id;

    trk_sequencer_search u_search (
        .clk             (clk),
        .rst_n           (rst_n),
        .set_valid       (wait_set),
        .set_id          (req_id),
        .clear_valid     (wait_clear),
        .clear_id        (wait_clear_id),
        .pointer_load    (pointer_load),
        .pointer_value   (pointer_value),
        .lookup_id       (req_id),
        .lookup_waiting  (req_waiting),
        .any_waiting     (any_waiting),
        .candidate_valid (candidate_valid),
        .candidate_id    (candidate_id)
    );

    // Result queue
    logic    push;
    result_t push_entry;
    logic    queue_full;

    trk_sequencer_results u_results (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (push),
        .push_entry (push_entry),
        .full       (queue_full),
        .res_valid  (res_valid),
        .res_ready  (res_ready),
        .res_data   (res_data)
    );

    // Executor registers
    logic [10:0] sweep_count;
    logic        prefer_scan;
    logic        scan_blocked;
    logic        parse_invalid;
    logic        parse_duplicate;
    logic        parse_late;
    logic        parse_dead;
    logic        parse_holds_frame;
    logic [63:0] table_word;
    entry_t      scan_first;
    logic [8:0]  scan_id;
    logic [3:0]  scan_frame;
    logic [15:0] scan_vx;
    logic [15:0] scan_vy;
    logic [15:0] scan_ux;
    logic [15:0] scan_uy;
    logic [15:0] scan_c;
    logic [2:0]  finish_slot;
    logic [3:0]  finish_status_q;
    logic [8:0]  finish_id;
    logic [3:0]  finish_frame;
    logic [5:0]  finish_iters;
    logic [15:0] finish_wx;
    logic [15:0] finish_wy;
    logic [15:0] finish_vx;
    logic [15:0] finish_vy;

    // A configuration waits in the request register, which no other request
    // can overwrite while it is pending
    logic        cfg_pending;
    logic [3:0]  pending_limit;
    logic [15:0] cfg_reject;

    assign pending_limit = req_word[3:0];

    // Table read data goes straight into a register
    entry_t table_entry;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_word <= '0;
        end else begin
            table_word <= tt_dout;
        end
    end

    assign table_entry = entry_t'(table_word);

    // Duplicate check against the running slots
    logic req_running;

    always_comb begin
        req_running = 1'b0;
        for (int k = 0; k < CONTEXTS; k++) begin
            if (slot_state[k] != SL_FREE && slot_id[k] == req_id) begin
                req_running = 1'b1;
            end
        end
    end

    // Frame distances, past when 8 to 15. A frame number is dead when its
    // distance is 8 to 14, since the previous frame's entry is still history.
    logic [3:0] req_distance;
    assign req_distance = req_frame - newest_frame;

    function automatic logic frame_dead(input logic [3:0] frame, input logic [3:0] newest);
        logic [3:0] distance;
        distance = frame - newest;
        return distance[3] && (distance != 4'd15);
    endfunction

    // Request decision on the frame f-1 entry
    entry_t       history;
    logic         history_ok;
    logic signed [16:0] row_step;
    logic         row_far;
    logic [16:0]  row_sum;
    logic [15:0]  req_c;
    logic [3:0]   parse_status;
    logic         parse_waits;

    always_comb begin
        history    = entry_t'(table_word);
        history_ok = (history.state == TT_TRACKED) && (history.frame == req_frame - 4'd1);
        row_step   = $signed({1'b0, req_y}) - $signed({1'b0, history.y});
        row_far    = (row_step > 17'sd384) || (row_step < -17'sd384);
        row_sum    = {1'b0, req_y} + {1'b0, history.y};
        req_c      = row_sum[16:1];
        parse_waits  = 1'b0;
        parse_status = ST_OK;
        if (parse_invalid) begin
            parse_status = ST_INVALID;
        end else if (parse_duplicate) begin
            parse_status = ST_DUPLICATE;
        end else if (req_kind == 2'd1) begin
            parse_status = ST_NEW_TRACK;
        end else if (parse_late) begin
            parse_status = ST_LATE;
        end else if (!history_ok) begin
            parse_status = ST_NO_HISTORY;
        end else if (row_far) begin
            parse_status = ST_OUT_OF_BAND;
        end else begin
            parse_waits = 1'b1;
        end
    end

    // Scan decision on both words of the ID
    entry_t     scan_second;
    entry_t     scan_waiting_entry;
    entry_t     scan_history;
    logic       scan_entry_ok;
    logic [3:0] scan_distance;
    logic       scan_passed;
    logic       scan_current;

    always_comb begin
        scan_second = entry_t'(table_word);
        if (scan_second.state == TT_WAITING) begin
            scan_waiting_entry = scan_second;
            scan_history       = scan_first;
        end else begin
            scan_waiting_entry = scan_first;
            scan_history       = scan_second;
        end
        scan_entry_ok = (scan_waiting_entry.state == TT_WAITING);
        scan_distance = scan_waiting_entry.frame - newest_frame;
        scan_passed   = scan_distance[3] || scan_waiting_entry.late;
        scan_current  = (scan_distance == 4'd0) && !scan_waiting_entry.late;
    end

    // Finishing slot. Its fields are registered while the re-check is out, so
    // that the verdict only chooses between the tracked and the request position.
    logic [3:0]  finish_status;
    logic        finish_late;
    logic        finish_tracked;
    logic        finish_keep;
    logic [15:0] finish_clip_x;
    logic [15:0] finish_clip_y;

    function automatic logic [15:0] clip16(input logic signed [17:0] value);
        if (value < 0) begin
            return 16'd0;
        end else if (value[16]) begin
            return 16'hffff;
        end else begin
            return value[15:0];
        end
    endfunction

    always_comb begin
        finish_clip_x  = clip16(slot_wx[finish_slot]);
        finish_clip_y  = clip16(slot_wy[finish_slot]);
        finish_late    = (r_verdict == VD_LATE);
        finish_status  = finish_late ? ST_LATE : finish_status_q;
        finish_tracked = !finish_late && (finish_status_q == ST_OK || finish_status_q == ST_FB_REJECT);
        finish_keep    = !finish_late && (finish_status_q == ST_OK) && !frame_dead(finish_frame, newest_frame);
    end

    // Executor decisions
    logic    queue_space;
    logic    take_request;
    logic    can_finish;
    logic    can_apply;
    logic    can_scan;
    logic    take_scan;
    logic    start_valid;
    logic    finish_free;
    logic    parse_write;
    logic    scrub_urgent;
    entry_t  write_entry;

    // In idle a request is taken when req_ready is high, which it is from the
    // second idle cycle on. Scan steps and requests take turns, but a request
    // held back by a pending configuration must not hold back the scan, because
    // the configuration waits for the tracks that the scan starts.
    logic can_request;

    assign queue_space  = !queue_full;
    assign take_request = req_ready && req_valid;
    assign can_request  = req_valid && !cfg_pending && queue_space;
    assign can_finish   = any_end && queue_space;
    assign can_apply    = cfg_pending && !any_waiting && all_free;
    assign can_scan     = candidate_valid && queue_space && (any_free || !scan_blocked) &&
                          !scrub_urgent && !(scrub_wants && !req_ready && !prefer_scan);
    assign take_scan    = can_scan && (prefer_scan || !can_request);

    // Table scrub. Every frame start begins a pass over the 1,024 words, or, while a
    // pass runs, queues one more and makes the running one urgent, which holds new
    // requests and scans until it ends. One word is in flight at a time: its read
    // goes out in a free idle cycle, the word is judged three cycles later from
    // table_word, and in a later free cycle a dead tracked entry is written empty.
    // A track still waiting for a passed frame is answered LATE there as the scan
    // would, since urgent passes hold the scan and its 4-bit frame number would
    // otherwise come round to read as a frame to come. With the result queue full
    // the entry is only marked late, for the scan or a later pass to answer.
    // The scrub only starts a read in idle, where no parse or scan still waits for
    // table_word, and its word is judged before any later read can land there.
    //
    // The scrub takes only idle cycles with req_ready low, so that its decision
    // stays clear of req_valid, and holds req_ready low in the cycles that it will
    // want next. There it also goes ahead of a scan that is not owed a turn after a
    // request, since the scan of tracks waiting for a later frame would otherwise
    // take every idle cycle.
    localparam logic [2:0] SC_READ   = 3'd0;
    localparam logic [2:0] SC_FLIGHT = 3'd1;
    localparam logic [2:0] SC_LAND   = 3'd2;
    localparam logic [2:0] SC_CHECK  = 3'd3;
    localparam logic [2:0] SC_WRITE  = 3'd4;

    logic [3:0] scrub_newest;
    logic       scrub_active;
    logic       scrub_queued;
    logic [9:0] scrub_address;
    logic [2:0] scrub_step;
    logic       scrub_hazard;
    logic       scrub_wants;
    logic       scrub_claim;
    logic       frame_start;
    logic       scrub_free;
    logic       scrub_read;
    logic       scrub_write;
    logic       scrub_word_done;
    logic       scrub_dead;
    logic [3:0] scrub_distance;
    logic       scrub_passed;
    logic       scrub_running;
    logic       scrub_change;
    logic       scrub_waiting;
    entry_t     scrub_entry;

    assign frame_start = (newest_frame != scrub_newest);

    // Idle cycles with nothing else to do. A scrub write also waits for a cycle
    // without another write at the port, so that the hazard flag has seen them all.
    assign scrub_free  = (state == S_IDLE) && !req_ready && !can_finish && !can_apply && !can_scan;
    assign scrub_wants = (scrub_active && (scrub_step == SC_READ)) ||
                         ((scrub_step == SC_WRITE) && !scrub_hazard && !tt_wen);
    assign scrub_read  = scrub_free && scrub_active && (scrub_step == SC_READ);
    assign scrub_write = scrub_free && !tt_wen && !scrub_hazard && (scrub_step == SC_WRITE);
    assign scrub_claim = scrub_active && (scrub_step != SC_FLIGHT) && (scrub_step != SC_LAND) && !scrub_read;

    always_comb begin
        scrub_running = 1'b0;
        for (int k = 0; k < CONTEXTS; k++) begin
            if (slot_state[k] != SL_FREE && slot_id[k] == scrub_address[9:1]) begin
                scrub_running = 1'b1;
            end
        end
    end

    assign scrub_distance  = table_entry.frame - newest_frame;
    assign scrub_dead      = (table_entry.state == TT_TRACKED) && frame_dead(table_entry.frame, newest_frame);
    assign scrub_passed    = (table_entry.state == TT_WAITING) && (scrub_distance[3] || table_entry.late) && !scrub_running;
    assign scrub_change    = scrub_dead || scrub_passed;
    assign scrub_word_done = ((scrub_step == SC_CHECK) && !scrub_change) ||
                             ((scrub_step == SC_WRITE) && (scrub_hazard || scrub_write));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scrub_newest  <= 4'd15;
            scrub_active  <= 1'b0;
            scrub_queued  <= 1'b0;
            scrub_urgent  <= 1'b0;
            scrub_address <= '0;
            scrub_step    <= SC_READ;
            scrub_hazard  <= 1'b0;
            scrub_entry   <= '0;
            scrub_waiting <= 1'b0;
        end else begin
            scrub_newest <= newest_frame;

            // Word steps
            case (scrub_step)
                SC_READ:   if (scrub_read) scrub_step <= SC_FLIGHT;
                SC_FLIGHT: scrub_step <= SC_LAND;
                SC_LAND:   scrub_step <= SC_CHECK;
                SC_CHECK:  scrub_step <= scrub_change ? SC_WRITE : SC_READ;
                SC_WRITE:  if (scrub_word_done) scrub_step <= SC_READ;
                default:   scrub_step <= SC_READ;
            endcase

            // Word to write back
            if (scrub_step == SC_CHECK) begin
                scrub_entry      <= table_entry;
                scrub_entry.late <= 1'b1;
                scrub_waiting    <= scrub_passed;
            end

            // Any other write to the word between its read and the scrub's write
            // holds a fresh entry, so the scrub's write is dropped
            if (scrub_read) begin
                scrub_hazard <= 1'b0;
            end else if (scrub_step != SC_READ && tt_men && tt_wen && tt_addr == scrub_address) begin
                scrub_hazard <= 1'b1;
            end

            // Passes
            if (scrub_word_done) begin
                scrub_address <= scrub_address + 10'd1;
            end
            if (scrub_word_done && scrub_address == 10'd1023) begin
                scrub_urgent <= 1'b0;
                scrub_queued <= 1'b0;
                scrub_active <= scrub_queued || frame_start;
            end else if (frame_start) begin
                if (scrub_active) begin
                    scrub_queued <= 1'b1;
                    scrub_urgent <= 1'b1;
                end else begin
                    scrub_active  <= 1'b1;
                    scrub_address <= '0;
                    scrub_step    <= SC_READ;
                end
            end
        end
    end

    // A query can meet a row that is still completing, and its wait then sends the scan
    // through every other waiting ID before it comes back, hundreds of cycles when the next
    // burst waits. At P = 3 such a wait keeps the scan on its ID.
    logic look_again;

    if (P == 3) begin : g_look_again
        assign look_again = r_settling;
    end else begin : g_no_look_again
        assign look_again = 1'b0;
    end

    always_comb begin
        wait_set      = 1'b0;
        wait_clear    = 1'b0;
        wait_clear_id = scan_id;
        pointer_load  = 1'b0;
        pointer_value = scan_id;
        push          = 1'b0;
        push_entry    = '0;
        start_valid   = 1'b0;
        finish_free   = 1'b0;
        parse_write   = 1'b0;
        write_entry   = '0;
        case (state)
            S_IDLE: begin
                if (scrub_waiting && queue_space) begin
                    write_entry.x     = scrub_entry.x;
                    write_entry.y     = scrub_entry.y;
                    write_entry.frame = scrub_entry.frame;
                    write_entry.state = TT_LOST;
                    push_entry.x      = scrub_entry.x;
                    push_entry.y      = scrub_entry.y;
                    push_entry.id     = scrub_address[9:1];
                    push_entry.frame  = scrub_entry.frame;
                    push_entry.status = ST_LATE;
                    push              = scrub_write;
                    wait_clear        = scrub_write;
                    wait_clear_id     = scrub_address[9:1];
                end else if (scrub_waiting) begin
                    write_entry = scrub_entry;
                end
                if (!take_request && !can_finish && !can_apply && take_scan) begin
                    pointer_load  = 1'b1;
                    pointer_value = candidate_id + 9'd1;
                end
            end
            S_PARSE_E: begin
                push              = !parse_waits;
                push_entry.x      = req_x;
                push_entry.y      = req_y;
                push_entry.id     = req_id;
                push_entry.frame  = req_frame;
                push_entry.status = parse_status;
                wait_set          = parse_waits;
                parse_write       = !parse_invalid && !parse_duplicate &&
                                    (req_kind == 2'd1 || parse_waits || parse_holds_frame);
                write_entry.x     = req_x;
                write_entry.y     = req_y;
                write_entry.frame = req_frame;
                if (parse_waits) begin
                    write_entry.state = TT_WAITING;
                    write_entry.c     = req_c;
                end else if (parse_status == ST_NEW_TRACK && !parse_dead) begin
                    write_entry.state = TT_TRACKED;
                end else begin
                    write_entry.state = TT_LOST;
                end
            end
            S_SCAN_D: begin
                write_entry.x     = scan_waiting_entry.x;
                write_entry.y     = scan_waiting_entry.y;
                write_entry.frame = scan_waiting_entry.frame;
                write_entry.state = TT_LOST;
                push_entry.x      = scan_waiting_entry.x;
                push_entry.y      = scan_waiting_entry.y;
                push_entry.id     = scan_id;
                push_entry.frame  = scan_waiting_entry.frame;
                push_entry.status = ST_LATE;
                if (scan_entry_ok && scan_passed) begin
                    push       = 1'b1;
                    wait_clear = 1'b1;
                end
            end
            S_SCAN_VERDICT: begin
                write_entry.x     = scan_vx;
                write_entry.y     = scan_vy;
                write_entry.frame = scan_frame;
                write_entry.state = TT_LOST;
                push_entry.x      = scan_vx;
                push_entry.y      = scan_vy;
                push_entry.id     = scan_id;
                push_entry.frame  = scan_frame;
                push_entry.status = (r_verdict == VD_MISSING) ? ST_MISSING_ROW : ST_LATE;
                if (r_valid) begin
                    if (r_verdict == VD_ELIGIBLE) begin
                        if (any_free) begin
                            start_valid = 1'b1;
                            wait_clear  = 1'b1;
                        end else begin
                            pointer_load = 1'b1;
                        end
                    end else if (r_verdict == VD_LATE || r_verdict == VD_MISSING) begin
                        push       = 1'b1;
                        wait_clear = 1'b1;
                    end else if (look_again) begin
                        pointer_load = 1'b1;
                    end
                end
            end
            S_FINISH_VERDICT: begin
                push_entry.id     = finish_id;
                push_entry.frame  = finish_frame;
                push_entry.status = finish_status;
                write_entry.frame = finish_frame;
                if (finish_tracked) begin
                    push_entry.x = finish_wx;
                    push_entry.y = finish_wy;
                end else begin
                    push_entry.x = finish_vx;
                    push_entry.y = finish_vy;
                end
                if (!finish_late) begin
                    push_entry.iters = finish_iters;
                end
                if (finish_keep) begin
                    write_entry.x     = finish_wx;
                    write_entry.y     = finish_wy;
                    write_entry.state = TT_TRACKED;
                end else begin
                    write_entry.x     = finish_vx;
                    write_entry.y     = finish_vy;
                    write_entry.state = TT_LOST;
                end
                if (r_valid) begin
                    push        = 1'b1;
                    finish_free = 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    // Executor
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state           <= S_SWEEP;
            sweep_count     <= '0;
            req_ready       <= 1'b0;
            req_word        <= '0;
            prefer_scan     <= 1'b0;
            scan_blocked    <= 1'b0;
            parse_invalid   <= 1'b0;
            parse_duplicate <= 1'b0;
            parse_late      <= 1'b0;
            parse_dead      <= 1'b0;
            parse_holds_frame <= 1'b0;
            scan_first      <= '0;
            scan_id         <= '0;
            scan_frame      <= '0;
            scan_vx         <= '0;
            scan_vy         <= '0;
            scan_ux         <= '0;
            scan_uy         <= '0;
            scan_c          <= '0;
            finish_slot     <= '0;
            finish_status_q <= '0;
            finish_id       <= '0;
            finish_frame    <= '0;
            finish_iters    <= '0;
            finish_wx       <= '0;
            finish_wy       <= '0;
            finish_vx       <= '0;
            finish_vy       <= '0;
            tt_men          <= 1'b0;
            tt_wen          <= 1'b0;
            tt_ren          <= 1'b0;
            tt_addr         <= '0;
            tt_din          <= '0;
            q_valid         <= 1'b0;
            q_frame         <= '0;
            q_c             <= '0;
            cfg_pending     <= 1'b0;
            cfg_limit       <= 4'd10;
            cfg_eps         <= 8'd2;
            cfg_reject      <= 16'd64;
            cfg_texture     <= 24'd65536;
        end else begin
            tt_men    <= 1'b0;
            tt_wen    <= 1'b0;
            tt_ren    <= 1'b0;
            q_valid   <= 1'b0;
            req_ready <= 1'b0;

            // The write word is loaded in every cycle, because it only counts with
            // tt_wen, and this keeps the late decisions off its 64 enables
            tt_din <= write_entry;

            case (state)
                S_SWEEP: begin
                    if (sweep_count < 11'(SWEEP_WORDS)) begin
                        tt_men  <= 1'b1;
                        tt_wen  <= 1'b1;
                        tt_addr <= sweep_count[9:0];
                    end
                    sweep_count <= sweep_count + 11'd1;
                    if (sweep_count == 11'(SWEEP_CYCLES - 1)) begin
                        state <= S_IDLE;
                    end
                end

                S_IDLE: begin
                    if (take_request) begin
                        req_word    <= {req_data[63:62], req_data[55:0]};
                        prefer_scan <= 1'b1;
                        state       <= S_PARSE_A;
                    end else if (can_finish) begin
                        finish_slot <= end_pick;
                        q_valid     <= 1'b1;
                        q_frame     <= slot_frame[end_pick];
                        q_c         <= slot_c[end_pick];
                        state       <= S_FINISH_A;
                    end else if (can_apply) begin
                        cfg_pending <= 1'b0;
                        if (pending_limit == 4'd0) begin
                            cfg_limit <= 4'd1;
                        end else if (pending_limit > 4'd10) begin
                            cfg_limit <= 4'd10;
                        end else begin
                            cfg_limit <= pending_limit;
                        end
                        cfg_eps     <= req_word[15:8];
                        cfg_reject  <= req_word[31:16];
                        cfg_texture <= req_word[55:32];
                    end else if (take_scan) begin
                        scan_id      <= candidate_id;
                        scan_blocked <= 1'b0;
                        prefer_scan  <= 1'b0;
                        tt_men       <= 1'b1;
                        tt_ren       <= 1'b1;
                        tt_addr      <= {candidate_id, 1'b0};
                        state        <= S_SCAN_A;
                    end else begin
                        req_ready <= !cfg_pending && queue_space && !scrub_urgent && !scrub_claim;
                    end
                    if (scrub_read || scrub_write) begin
                        tt_men  <= 1'b1;
                        tt_ren  <= scrub_read;
                        tt_wen  <= scrub_write;
                        tt_addr <= scrub_address;
                    end
                end

                // A track request reads the word of frame f first and then the
                // word of frame f - 1, which decides the answer in S_PARSE_E
                S_PARSE_A: begin
                    parse_invalid   <= (req_kind == 2'd3);
                    parse_duplicate <= req_waiting || req_running;
                    parse_late      <= req_distance[3];
                    parse_dead      <= frame_dead(req_frame, newest_frame);
                    if (req_kind == 2'd2) begin
                        cfg_pending <= 1'b1;
                        state       <= S_IDLE;
                    end else begin
                        if (req_kind == 2'd0) begin
                            tt_men  <= 1'b1;
                            tt_ren  <= 1'b1;
                            tt_addr <= {req_id, req_frame[0]};
                        end
                        state <= S_PARSE_B;
                    end
                end

                S_PARSE_B: begin
                    if (req_kind == 2'd0) begin
                        tt_men  <= 1'b1;
                        tt_ren  <= 1'b1;
                        tt_addr <= {req_id, ~req_frame[0]};
                    end
                    state <= S_PARSE_C;
                end

                S_PARSE_C: begin
                    state <= S_PARSE_D;
                end

                S_PARSE_D: begin
                    parse_holds_frame <= (table_entry.state != 2'd0) && (table_entry.frame == req_frame);
                    state             <= S_PARSE_E;
                end

                S_PARSE_E: begin
                    if (parse_write) begin
                        tt_men  <= 1'b1;
                        tt_wen  <= 1'b1;
                        tt_addr <= {req_id, req_frame[0]};
                    end
                    state <= S_IDLE;
                end

                S_SCAN_A: begin
                    tt_men  <= 1'b1;
                    tt_ren  <= 1'b1;
                    tt_addr <= {scan_id, 1'b1};
                    state   <= S_SCAN_B;
                end

                S_SCAN_B: begin
                    state <= S_SCAN_C;
                end

                S_SCAN_C: begin
                    scan_first <= entry_t'(table_word);
                    state      <= S_SCAN_D;
                end

                S_SCAN_D: begin
                    scan_frame <= scan_waiting_entry.frame;
                    scan_vx    <= scan_waiting_entry.x;
                    scan_vy    <= scan_waiting_entry.y;
                    scan_c     <= scan_waiting_entry.c;
                    scan_ux    <= scan_history.x;
                    scan_uy    <= scan_history.y;
                    if (scan_entry_ok && scan_passed) begin
                        tt_men  <= 1'b1;
                        tt_wen  <= 1'b1;
                        tt_addr <= {scan_id, scan_waiting_entry.frame[0]};
                        state   <= S_IDLE;
                    end else if (scan_entry_ok && scan_current) begin
                        q_valid <= 1'b1;
                        q_frame <= scan_waiting_entry.frame;
                        q_c     <= scan_waiting_entry.c;
                        state   <= S_SCAN_VERDICT;
                    end else begin
                        state <= S_IDLE;
                    end
                end

                S_SCAN_VERDICT: begin
                    if (r_valid) begin
                        if (r_verdict == VD_ELIGIBLE && !any_free) begin
                            scan_blocked <= 1'b1;
                        end
                        if (r_verdict == VD_LATE || r_verdict == VD_MISSING) begin
                            tt_men  <= 1'b1;
                            tt_wen  <= 1'b1;
                            tt_addr <= {scan_id, scan_frame[0]};
                            end
                        state <= S_IDLE;
                    end
                end

                S_FINISH_A: begin
                    finish_status_q <= slot_status[finish_slot];
                    finish_id       <= slot_id[finish_slot];
                    finish_frame    <= slot_frame[finish_slot];
                    finish_iters    <= slot_iters[finish_slot];
                    finish_wx       <= finish_clip_x;
                    finish_wy       <= finish_clip_y;
                    finish_vx       <= slot_vx[finish_slot];
                    finish_vy       <= slot_vy[finish_slot];
                    state           <= S_FINISH_VERDICT;
                end

                S_FINISH_VERDICT: begin
                    if (r_valid) begin
                        tt_men  <= 1'b1;
                        tt_wen  <= 1'b1;
                        tt_addr <= {finish_id, finish_frame[0]};
                        state   <= S_IDLE;
                    end
                end

                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Engine answers: capture with the slot's u, differences, then the slot
    // update. The forward position is stored at the capture stage, since nothing
    // reads it before the backward job.
    logic               done_hold_valid;
    logic [2:0]         done_hold_slot;
    logic [3:0]         done_hold_status;
    logic signed [17:0] done_hold_x;
    logic signed [17:0] done_hold_y;
    logic [5:0]         done_hold_iters;
    logic [15:0]        done_hold_ux;
    logic [15:0]        done_hold_uy;

    assign done_ready = 1'b1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_hold_valid  <= 1'b0;
            done_hold_slot   <= '0;
            done_hold_status <= '0;
            done_hold_x      <= '0;
            done_hold_y      <= '0;
            done_hold_iters  <= '0;
            done_hold_ux     <= '0;
            done_hold_uy     <= '0;
        end else begin
            done_hold_valid <= done_valid;
            if (done_valid) begin
                done_hold_slot   <= done_slot;
                done_hold_status <= done_status;
                done_hold_x      <= done_x;
                done_hold_y      <= done_y;
                done_hold_iters  <= done_iters;
                done_hold_ux     <= slot_ux[done_slot];
                done_hold_uy     <= slot_uy[done_slot];
            end
        end
    end

    logic               check_valid;
    logic [2:0]         check_slot;
    logic [3:0]         check_status;
    logic               check_backward;
    logic signed [18:0] check_dx;
    logic signed [18:0] check_dy;
    logic [5:0]         check_iters;
    logic [6:0]         iteration_sum;

    assign iteration_sum = {1'b0, slot_iters[done_hold_slot]} + {1'b0, done_hold_iters};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            check_valid    <= 1'b0;
            check_slot     <= '0;
            check_status   <= '0;
            check_backward <= 1'b0;
            check_dx       <= '0;
            check_dy       <= '0;
            check_iters    <= '0;
        end else begin
            check_valid <= done_hold_valid;
            if (done_hold_valid) begin
                check_slot     <= done_hold_slot;
                check_status   <= done_hold_status;
                check_backward <= slot_pass[done_hold_slot];
                check_dx       <= 19'(done_hold_x) - $signed({3'b000, done_hold_ux});
                check_dy       <= 19'(done_hold_y) - $signed({3'b000, done_hold_uy});
                check_iters    <= iteration_sum[6] ? 6'd63 : iteration_sum[5:0];
            end
        end
    end

    logic [18:0] reject_mag_x;
    logic [18:0] reject_mag_y;
    logic        rejected;

    always_comb begin
        reject_mag_x = check_dx[18] ? 19'(-check_dx) : 19'(check_dx);
        reject_mag_y = check_dy[18] ? 19'(-check_dy) : 19'(check_dy);
        rejected     = (reject_mag_x > {3'b000, cfg_reject}) || (reject_mag_y > {3'b000, cfg_reject});
    end

    // Job issue. The picked slot's fields are registered first, and the
    // backward start w - v + u is added from those registers in the next cycle,
    // to keep the slot multiplexers apart from the adders.
    logic               job_forming;
    logic               job_load;
    logic signed [17:0] issue_ux;
    logic signed [17:0] issue_uy;
    logic signed [17:0] issue_vx;
    logic signed [17:0] issue_vy;

    assign job_load = any_job && !job_valid && !job_forming;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_valid   <= 1'b0;
            job_forming <= 1'b0;
            job_slot    <= '0;
            job_pass    <= 1'b0;
            job_t0x     <= '0;
            job_t0y     <= '0;
            job_s0x     <= '0;
            job_s0y     <= '0;
            job_c       <= '0;
            issue_ux    <= '0;
            issue_uy    <= '0;
            issue_vx    <= '0;
            issue_vy    <= '0;
        end else begin
            if (job_load) begin
                job_forming <= 1'b1;
                job_slot    <= job_pick;
                job_pass    <= slot_pass[job_pick];
                job_c       <= slot_c[job_pick];
                issue_ux    <= $signed({2'b00, slot_ux[job_pick]});
                issue_uy    <= $signed({2'b00, slot_uy[job_pick]});
                issue_vx    <= $signed({2'b00, slot_vx[job_pick]});
                issue_vy    <= $signed({2'b00, slot_vy[job_pick]});
                if (slot_pass[job_pick]) begin
                    job_t0x <= slot_wx[job_pick];
                    job_t0y <= slot_wy[job_pick];
                end else begin
                    job_t0x <= $signed({2'b00, slot_ux[job_pick]});
                    job_t0y <= $signed({2'b00, slot_uy[job_pick]});
                end
            end

            if (job_forming) begin
                job_forming <= 1'b0;
                job_valid   <= 1'b1;
                if (job_pass) begin
                    job_s0x <= job_t0x - issue_vx + issue_ux;
                    job_s0y <= job_t0y - issue_vy + issue_uy;
                end else begin
                    job_s0x <= issue_vx;
                    job_s0y <= issue_vy;
                end
            end else if (job_ready) begin
                job_valid <= 1'b0;
            end
        end
    end

    // Slot updates
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int k = 0; k < CONTEXTS; k++) begin
                slot_state[k]  <= SL_FREE;
                slot_pass[k]   <= 1'b0;
                slot_id[k]     <= '0;
                slot_frame[k]  <= '0;
                slot_ux[k]     <= '0;
                slot_uy[k]     <= '0;
                slot_vx[k]     <= '0;
                slot_vy[k]     <= '0;
                slot_c[k]      <= '0;
                slot_wx[k]     <= '0;
                slot_wy[k]     <= '0;
                slot_iters[k]  <= '0;
                slot_status[k] <= '0;
            end
        end else begin
            for (int k = 0; k < CONTEXTS; k++) begin
                if (start_valid && free_pick == 3'(k)) begin
                    slot_state[k] <= SL_JOB;
                    slot_pass[k]  <= 1'b0;
                    slot_id[k]    <= scan_id;
                    slot_frame[k] <= scan_frame;
                    slot_ux[k]    <= scan_ux;
                    slot_uy[k]    <= scan_uy;
                    slot_vx[k]    <= scan_vx;
                    slot_vy[k]    <= scan_vy;
                    slot_c[k]     <= scan_c;
                    slot_iters[k] <= '0;
                end
                if (job_load && job_pick == 3'(k)) begin
                    slot_state[k] <= SL_RUN;
                end
                if (done_hold_valid && done_hold_slot == 3'(k) && !slot_pass[k]) begin
                    slot_wx[k] <= done_hold_x;
                    slot_wy[k] <= done_hold_y;
                end
                if (check_valid && check_slot == 3'(k)) begin
                    slot_iters[k] <= check_iters;
                    if (check_status != ST_OK) begin
                        slot_status[k] <= check_status;
                        slot_state[k]  <= SL_END;
                    end else if (!check_backward) begin
                        slot_pass[k]  <= 1'b1;
                        slot_state[k] <= SL_JOB;
                    end else begin
                        slot_status[k] <= rejected ? ST_FB_REJECT : ST_OK;
                        slot_state[k]  <= SL_END;
                    end
                end
                if (finish_free && finish_slot == 3'(k)) begin
                    slot_state[k] <= SL_FREE;
                end
            end
        end
    end

endmodule
