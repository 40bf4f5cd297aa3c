// Tracking engine: the pass contexts, the bank ports, the fetch-and-update datapath, and the
// template and solve units. Each context runs one pass through levels 2, 1 and 0, and an
// iteration reads its window in ceil(8 / P) read cycles back to back. From a context's last read
// to its next first read is twelve cycles, so contexts are interleaved to keep the fetch busy,
// and the template unit builds a context's next template while the context iterates.
module trk_fetch #(
    parameter int P = 2,
    parameter int CONTEXTS = 6
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_en,

    input  logic [3:0]    cfg_limit,
    input  logic [7:0]    cfg_eps,
    input  logic [23:0]   cfg_texture,

    input  logic          job_valid,
    output logic          job_ready,
    input  logic [2:0]    job_slot,
    input  logic          job_pass,
    input  logic [17:0]   job_t0x,
    input  logic [17:0]   job_t0y,
    input  logic [17:0]   job_s0x,
    input  logic [17:0]   job_s0y,
    input  logic [15:0]   job_c,

    output logic          done_valid,
    input  logic          done_ready,
    output logic [2:0]    done_slot,
    output logic [3:0]    done_status,
    output logic [17:0]   done_x,
    output logic [17:0]   done_y,
    output logic [5:0]    done_iters,

    output logic [7:0]    bank_men,
    output logic [7:0]    bank_wen,
    output logic [7:0]    bank_ren,
    output logic [79:0]   bank_addr,
    output logic [511:0]  bank_din,
    input  logic [511:0]  bank_dout,

    input  logic [3:0]    wr_valid,
    output logic [3:0]    wr_ready,
    input  logic [3:0]    wr_odd,
    input  logic [39:0]   wr_addr,
    input  logic [255:0]  wr_data,
    input  logic [3:0]    wr_urgent
);

    localparam int BEATS = (8 + P - 1) / P;
    // Two spare slots let only one context at a time hold its next level's template. At P = 3
    // levels end often enough that the others then wait for theirs, so a third spare is added.
    localparam int SLOTS = (P == 3) ? CONTEXTS + 3 : CONTEXTS + 2;
    localparam int TROWS = P + 2;

    localparam logic [3:0] IDLE = 4'd0;
    localparam logic [3:0] WAIT = 4'd1;
    localparam logic [3:0] START = 4'd2;
    localparam logic [3:0] CHECK = 4'd3;
    localparam logic [3:0] MAP = 4'd4;
    localparam logic [3:0] READY = 4'd5;
    localparam logic [3:0] FLIGHT = 4'd6;
    localparam logic [3:0] DONE = 4'd7;
    localparam logic [3:0] DRAIN = 4'd8;

    localparam logic [3:0] ST_OK = 4'd0;
    localparam logic [3:0] ST_LOW_TEXTURE = 4'd2;
    localparam logic [3:0] ST_BORDER = 4'd3;
    localparam logic [3:0] ST_OUT_OF_BAND = 4'd4;

    // Range and border check of a window at level-L position (x, y); zero when it passes.
    // The border test compares the position itself, as origin = (p - q) >> 6 lies in
    // [0, size - 1 - reach] exactly when p lies in [q, q + 64 (size - reach)).
    function automatic logic [3:0] window_check(
        input logic signed [17:0] x,
        input logic signed [17:0] y,
        input logic [1:0]         level,
        input logic [15:0]        middle,
        input logic               template
    );
        logic signed [18:0] centre;
        logic signed [18:0] half_range;
        logic signed [18:0] low;
        logic signed [18:0] right;
        logic signed [18:0] bottom;

        centre = 19'(middle >> level);
        half_range = 19'(192 >> level);
        low = template ? 19'sd288 : 19'sd224;
        right = template ? 19'(288 + 64 * ((640 >> level) - 10)) : 19'(224 + 64 * ((640 >> level) - 8));
        bottom = template ? 19'(288 + 64 * ((480 >> level) - 10)) : 19'(224 + 64 * ((480 >> level) - 8));
        if (19'(y) < centre - half_range || 19'(y) > centre + half_range) begin
            return ST_OUT_OF_BAND;
        end
        if (19'(x) < low || 19'(y) < low || 19'(x) >= right || 19'(y) >= bottom) begin
            return ST_BORDER;
        end
        return ST_OK;
    endfunction

    // One-multiply forms of the bilinear steps, 64 a + f (b - a), the same value as
    // (64 - f) a + f b; the vertical one carries the rounding constant.
    function automatic logic [13:0] across_step(input logic [7:0] a, input logic [7:0] b, input logic [5:0] f);
        logic signed [8:0]  difference;
        logic signed [15:0] sum;

        difference = $signed({1'b0, b}) - $signed({1'b0, a});
        sum = $signed({2'b00, a, 6'd0}) + difference * $signed({1'b0, f});
        return sum[13:0];
    endfunction

    function automatic logic signed [21:0] down_step(input logic [13:0] a, input logic [13:0] b, input logic [5:0] f);
        logic signed [14:0] difference;

        difference = $signed({1'b0, b}) - $signed({1'b0, a});
        return $signed({2'b00, a, 6'd0}) + difference * $signed({1'b0, f}) + 22'sd128;
    endfunction

    function automatic logic [3:0] rows_a_bank(input logic prev, input logic [1:0] level);
        case ({prev, level})
            3'b000:  return 4'd11;
            3'b001:  return 4'd7;
            3'b100:  return 4'd6;
            3'b101:  return 4'd5;
            default: return 4'd4;
        endcase
    endfunction

    function automatic logic [2:0] lowest(input logic [CONTEXTS-1:0] mask);
        logic [2:0] pick;

        pick = '0;
        for (int i = CONTEXTS - 1; i >= 0; i--) begin
            if (mask[i]) begin
                pick = 3'(i);
            end
        end
        return pick;
    endfunction

    // First set bit of mask after position last, going round
    function automatic logic [2:0] round_robin(input logic [CONTEXTS-1:0] mask, input logic [2:0] last);
        logic [CONTEXTS-1:0] after;

        for (int i = 0; i < CONTEXTS; i++) begin
            after[i] = mask[i] && (3'(i) > last);
        end
        return (after != '0) ? lowest(after) : lowest(mask);
    endfunction


    // ------------------------------------------------------------------
    // Context registers
    // ------------------------------------------------------------------

    logic [3:0]         state [CONTEXTS];
    logic [1:0]         level [CONTEXTS];
    logic [2:0]         owner [CONTEXTS];
    logic               pass [CONTEXTS];
    logic signed [17:0] t0x [CONTEXTS];
    logic signed [17:0] t0y [CONTEXTS];
    logic signed [17:0] s0x [CONTEXTS];
    logic signed [17:0] s0y [CONTEXTS];
    logic [15:0]        middle [CONTEXTS];
    logic signed [17:0] px [CONTEXTS];
    logic signed [17:0] py [CONTEXTS];
    logic signed [16:0] margin_left [CONTEXTS];
    logic signed [16:0] margin_right [CONTEXTS];
    logic signed [16:0] margin_top [CONTEXTS];
    logic signed [16:0] margin_bottom [CONTEXTS];
    logic signed [10:0] margin_low [CONTEXTS];
    logic signed [10:0] margin_high [CONTEXTS];
    logic [9:0]         origin_x [CONTEXTS];
    logic [8:0]         origin_y [CONTEXTS];
    logic [3:0]         row_slot [CONTEXTS];
    logic [5:0]         frac_x [CONTEXTS];
    logic [5:0]         frac_y [CONTEXTS];
    logic [3:0]         level_iters [CONTEXTS];
    logic [4:0]         total_iters [CONTEXTS];
    logic [3:0]         status [CONTEXTS];

    // template bookkeeping per context and level
    logic [2:0]         tpl_requested [CONTEXTS];
    logic [3:0]         tpl_failed [CONTEXTS][3];
    logic [2:0]         setup_done [CONTEXTS];
    logic [2:0]         low_texture [CONTEXTS];
    logic [2:0]         holds [CONTEXTS];
    logic [3:0]         tpl_slot [CONTEXTS][3];

    logic [CONTEXTS-1:0] idle_mask;
    logic [CONTEXTS-1:0] ready_mask;
    logic [CONTEXTS-1:0] start_mask;
    logic [CONTEXTS-1:0] check_mask;
    logic [CONTEXTS-1:0] done_mask;
    logic [CONTEXTS-1:0] outstanding;

    always_comb begin
        for (int x = 0; x < CONTEXTS; x++) begin
            idle_mask[x] = (state[x] == IDLE);
            ready_mask[x] = (state[x] == READY);
            start_mask[x] = (state[x] == START);
            check_mask[x] = (state[x] == CHECK);
            done_mask[x] = (state[x] == DONE);
            outstanding[x] = 1'b0;
            for (int l = 0; l < 3; l++) begin
                if (tpl_requested[x][l] && tpl_failed[x][l] == ST_OK && !setup_done[x][l]) begin
                    outstanding[x] = 1'b1;
                end
            end
        end
    end

    // The left and top margins are the window origin p - 224 itself.
    always_comb begin
        for (int x = 0; x < CONTEXTS; x++) begin
            origin_x[x] = margin_left[x][15:6];
            origin_y[x] = margin_top[x][14:6];
            frac_x[x] = margin_left[x][5:0];
            frac_y[x] = margin_top[x][5:0];
        end
    end

    assign job_ready = |idle_mask;

    logic [2:0] job_ctx;

    assign job_ctx = lowest(idle_mask);

    // ------------------------------------------------------------------
    // Template jobs
    // ------------------------------------------------------------------

    logic [SLOTS-1:0]    slot_used;
    logic [SLOTS-1:0]    slot_free;
    logic [SLOTS-1:0]    slot_taken;
    logic [3:0]          free_slot;
    logic [3:0]          free_count;
    logic [3:0]          empty_count;
    logic                ahead_allowed;
    logic [CONTEXTS-1:0] current_need;
    logic [CONTEXTS-1:0] next_need;
    logic [2:0]          tpl_last;
    logic                pick_valid;
    logic                pick_next;
    logic [2:0]          pick_ctx;
    logic [1:0]          pick_level;
    logic                pick_live;
    logic signed [17:0]  tpl_x;
    logic signed [17:0]  tpl_y;
    logic signed [17:0]  tpl_qx;
    logic signed [17:0]  tpl_qy;
    logic [3:0]          tpl_check;
    logic [3:0]          tpl_verdict [CONTEXTS][3];
    logic [3:0]          job_verdict [3];

    // Template windows depend on t0 and c alone, so all three levels are checked as the job
    // arrives and the verdicts wait in the context.
    always_comb begin
        for (int l = 0; l < 3; l++) begin
            job_verdict[l] = window_check($signed(job_t0x) >>> l, $signed(job_t0y) >>> l, 2'(l), job_c, 1'b1);
        end
    end
    logic                tpl_dispatch;
    logic                tpl_reject;

    logic                tj_valid;
    logic                tj_ready;
    logic [2:0]          tj_ctx;
    logic [1:0]          tj_level;
    logic [3:0]          tj_slot;
    logic                tj_prev;
    logic [9:0]          tj_bx;
    logic [8:0]          tj_by;
    logic [5:0]          tj_fx;
    logic [5:0]          tj_fy;

    // Slot use is registered, so a slot freed in one cycle can be taken from the next, and the
    // one taken this cycle is marked at once. The look-ahead condition counts a slot as taken
    // in every cycle, which keeps it off the dispatch path.
    always_comb begin
        slot_used = '0;
        empty_count = '0;
        for (int x = 0; x < CONTEXTS; x++) begin
            for (int l = 0; l < 3; l++) begin
                for (int s = 0; s < SLOTS; s++) begin
                    if (holds[x][l] && tpl_slot[x][l] == 4'(s)) begin
                        slot_used[s] = 1'b1;
                    end
                end
            end
            if (holds[x] == 3'b000) begin
                empty_count = empty_count + 4'd1;
            end
        end
        free_slot = '0;
        for (int s = SLOTS - 1; s >= 0; s--) begin
            if (slot_free[s]) begin
                free_slot = 4'(s);
            end
        end
        for (int s = 0; s < SLOTS; s++) begin
            slot_taken[s] = tpl_dispatch && (free_slot == 4'(s));
        end
        free_count = '0;
        for (int s = 0; s < SLOTS; s++) begin
            if (!slot_used[s]) begin
                free_count = free_count + 4'd1;
            end
        end
    end

    // A context may build its next level ahead only while the free slots outnumber the
    // contexts that hold none, so a context waiting for its current level always finds one.
    always_comb begin
        for (int x = 0; x < CONTEXTS; x++) begin
            current_need[x] = (state[x] == WAIT) && !tpl_requested[x][level[x]]
                           && !(pick_valid && pick_ctx == 3'(x));
            next_need[x] = (state[x] == WAIT || state[x] == START || state[x] == CHECK
                            || state[x] == MAP || state[x] == READY || state[x] == FLIGHT)
                        && (level[x] != 2'd0) && tpl_requested[x][level[x]]
                        && !tpl_requested[x][level[x] - 2'd1]
                        && ahead_allowed && !(pick_valid && pick_ctx == 3'(x));
        end
    end

    // Dispatch of the pick made the cycle before, if the context still needs that level
    always_comb begin
        if (pick_next) begin
            pick_live = (state[pick_ctx] == WAIT || state[pick_ctx] == START || state[pick_ctx] == CHECK
                         || state[pick_ctx] == MAP || state[pick_ctx] == READY || state[pick_ctx] == FLIGHT)
                     && (level[pick_ctx] == pick_level + 2'd1) && !tpl_requested[pick_ctx][pick_level]
                     && tpl_requested[pick_ctx][level[pick_ctx]] && ahead_allowed;
        end else begin
            pick_live = (state[pick_ctx] == WAIT) && (level[pick_ctx] == pick_level)
                     && !tpl_requested[pick_ctx][pick_level];
        end
        tpl_x = t0x[pick_ctx] >>> pick_level;
        tpl_y = t0y[pick_ctx] >>> pick_level;
        tpl_qx = tpl_x - 18'sd288;
        tpl_qy = tpl_y - 18'sd288;
        tpl_check = tpl_verdict[pick_ctx][pick_level];
        tpl_reject = pick_valid && pick_live && (tpl_check != ST_OK);
        tpl_dispatch = pick_valid && pick_live && (tpl_check == ST_OK) && (!tj_valid || tj_ready)
                    && (slot_free != '0);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_free <= '1;
            ahead_allowed <= 1'b1;
            tpl_last <= '0;
            pick_valid <= 1'b0;
            pick_next <= 1'b0;
            pick_ctx <= '0;
            pick_level <= '0;
        end else begin
            slot_free <= ~(slot_used | slot_taken);
            ahead_allowed <= (free_count > empty_count + 4'd1);
            if (pick_valid && !(pick_live && !tpl_reject && !tpl_dispatch)) begin
                pick_valid <= 1'b0;
            end
            if (!pick_valid || !pick_live || tpl_reject || tpl_dispatch) begin
                if (|current_need) begin
                    pick_valid <= 1'b1;
                    pick_next <= 1'b0;
                    pick_ctx <= round_robin(current_need, tpl_last);
                    pick_level <= level[round_robin(current_need, tpl_last)];
                    tpl_last <= round_robin(current_need, tpl_last);
                end else if (|next_need) begin
                    pick_valid <= 1'b1;
                    pick_next <= 1'b1;
                    pick_ctx <= round_robin(next_need, tpl_last);
                    pick_level <= level[round_robin(next_need, tpl_last)] - 2'd1;
                    tpl_last <= round_robin(next_need, tpl_last);
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tj_valid <= 1'b0;
            tj_ctx <= '0;
            tj_level <= '0;
            tj_slot <= '0;
            tj_prev <= 1'b0;
            tj_bx <= '0;
            tj_by <= '0;
            tj_fx <= '0;
            tj_fy <= '0;
        end else begin
            if (tpl_dispatch) begin
                tj_valid <= 1'b1;
                tj_ctx <= pick_ctx;
                tj_level <= pick_level;
                tj_slot <= free_slot;
                tj_prev <= !pass[pick_ctx];
                tj_bx <= tpl_qx[15:6];
                tj_by <= tpl_qy[14:6];
                tj_fx <= tpl_qx[5:0];
                tj_fy <= tpl_qy[5:0];
            end else if (tj_ready) begin
                tj_valid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------
    // Level start: the first position of a level, checked the cycle after
    // ------------------------------------------------------------------

    logic [2:0]         begin_ctx;
    logic signed [17:0] begin_x;
    logic signed [17:0] begin_y;

    // t + 2 (p - t_prev) needs no adder: t0 >> L is 2 (t0 >> (L + 1)) plus bit L of t0, so
    // the start is 2 p with that bit in front.
    always_comb begin
        logic [1:0] begin_level;

        begin_ctx = lowest(start_mask);
        begin_level = level[begin_ctx];
        if (begin_level == 2'd2) begin
            begin_x = s0x[begin_ctx] >>> 2;
            begin_y = s0y[begin_ctx] >>> 2;
        end else begin
            begin_x = {px[begin_ctx][16:0], t0x[begin_ctx][5'(begin_level)]};
            begin_y = {py[begin_ctx][16:0], t0y[begin_ctx][5'(begin_level)]};
        end
    end

    // ------------------------------------------------------------------
    // Position unit: iteration updates first, level checks in the free cycles
    // ------------------------------------------------------------------

    // Each context keeps its window's signed distances to the edges of its vertical range
    // and of the image, and an update adds the step to them, so the check after an
    // iteration is a sign test with no compare behind the subtraction.
    logic               dl_valid;
    logic [8:0]         dl_dx;
    logic [8:0]         dl_dy;
    logic [2:0]         dl_ctx;

    logic [1:0]         pos_level;
    logic signed [17:0] pos_x;
    logic signed [17:0] pos_y;
    logic signed [16:0] pos_left;
    logic signed [16:0] pos_right;
    logic signed [16:0] pos_top;
    logic signed [16:0] pos_bottom;
    logic signed [10:0] pos_low;
    logic signed [10:0] pos_high;
    logic [3:0]         pos_check;
    logic               pos_converged;
    logic               pos_level_end;
    logic [3:0]         pos_level_iters;
    logic [4:0]         pos_total_iters;
    logic [3:0]         pos_row_slot;

    always_comb begin
        logic [8:0]         magnitude_x;
        logic [8:0]         magnitude_y;
        logic [1:0]         quotient_step;
        logic [3:0]         last_slot;
        logic signed [16:0] step_x;
        logic signed [16:0] step_y;

        pos_level = level[dl_ctx];
        step_x = 17'($signed(dl_dx));
        step_y = 17'($signed(dl_dy));
        pos_x = px[dl_ctx] - 18'(step_x);
        pos_y = py[dl_ctx] - 18'(step_y);
        pos_left = margin_left[dl_ctx] - step_x;
        pos_right = margin_right[dl_ctx] + step_x;
        pos_top = margin_top[dl_ctx] - step_y;
        pos_bottom = margin_bottom[dl_ctx] + step_y;
        pos_low = margin_low[dl_ctx] - 11'(step_y);
        pos_high = margin_high[dl_ctx] + 11'(step_y);

        if (pos_low < 0 || pos_high < 0) begin
            pos_check = ST_OUT_OF_BAND;
        end else if (pos_left < 0 || pos_right < 0 || pos_top < 0 || pos_bottom < 0) begin
            pos_check = ST_BORDER;
        end else begin
            pos_check = ST_OK;
        end

        magnitude_x = dl_dx[8] ? -dl_dx : dl_dx;
        magnitude_y = dl_dy[8] ? -dl_dy : dl_dy;
        pos_converged = (magnitude_x < {1'b0, cfg_eps}) && (magnitude_y < {1'b0, cfg_eps});
        pos_level_iters = level_iters[dl_ctx] + 4'd1;
        pos_total_iters = total_iters[dl_ctx] + 5'd1;
        pos_level_end = pos_converged || (pos_level_iters == cfg_limit);

        // A step is below four pixels, so the window's first row moves by at most one slot,
        // and the low two bits of the row quotient tell which way.
        quotient_step = pos_top[9:8] - origin_y[dl_ctx][3:2];
        last_slot = rows_a_bank(pass[dl_ctx], pos_level) - 4'd1;
        if (quotient_step == 2'd1) begin
            pos_row_slot = (row_slot[dl_ctx] == last_slot) ? 4'd0 : row_slot[dl_ctx] + 4'd1;
        end else if (quotient_step == 2'd3) begin
            pos_row_slot = (row_slot[dl_ctx] == 4'd0) ? last_slot : row_slot[dl_ctx] - 4'd1;
        end else begin
            pos_row_slot = row_slot[dl_ctx];
        end
    end

    // margins of a level's first window, in the cycles without an update, judged in MAP
    logic               check_valid;
    logic [2:0]         check_ctx;
    logic signed [18:0] start_left;
    logic signed [18:0] start_right;
    logic signed [18:0] start_top;
    logic signed [18:0] start_bottom;
    logic signed [18:0] start_low;
    logic signed [18:0] start_high;
    logic               start_range_fail;
    logic               start_border_fail;

    always_comb begin
        logic [1:0]         check_level;
        logic signed [18:0] centre;
        logic signed [18:0] half_range;

        check_valid = (|check_mask) && !dl_valid;
        check_ctx = lowest(check_mask);
        check_level = level[check_ctx];
        centre = 19'(middle[check_ctx] >> check_level);
        half_range = 19'(192 >> check_level);
        start_left = 19'(px[check_ctx]) - 19'sd224;
        start_right = 19'(224 + 64 * ((640 >> check_level) - 8) - 1) - 19'(px[check_ctx]);
        start_top = 19'(py[check_ctx]) - 19'sd224;
        start_bottom = 19'(224 + 64 * ((480 >> check_level) - 8) - 1) - 19'(py[check_ctx]);
        start_low = 19'(py[check_ctx]) - (centre - half_range);
        start_high = (centre + half_range) - 19'(py[check_ctx]);
        start_range_fail = start_low < 0 || start_high < 0;
        start_border_fail = start_left < 0 || start_right < 0 || start_top < 0 || start_bottom < 0;
    end

    // Slot of a level's first window, once the window has passed its check. Only the
    // position unit moves a context to MAP, one a cycle, so its pick is kept for the next.
    logic [2:0] map_ctx;
    logic [3:0] map_slot;

    logic       map_range_fail;
    logic       map_border_fail;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            map_ctx <= '0;
            map_range_fail <= 1'b0;
            map_border_fail <= 1'b0;
        end else begin
            map_ctx <= check_ctx;
            map_range_fail <= start_range_fail;
            map_border_fail <= start_border_fail;
        end
    end

    trk_fetch_rowslot u_rowslot (
        .prev  (pass[map_ctx]),
        .level (level[map_ctx]),
        .row   (origin_y[map_ctx]),
        .slot  (map_slot)
    );

    // ------------------------------------------------------------------
    // Fetch issue
    // ------------------------------------------------------------------

    logic               issue_active;
    logic [2:0]         issue_ctx;
    logic [1:0]         issue_beat;
    logic [9:0]         issue_bx;
    logic [8:0]         issue_by;
    logic [5:0]         issue_fx;
    logic [5:0]         issue_fy;
    logic [1:0]         issue_level;
    logic [3:0]         issue_tslot;
    logic [29:0]        issue_even;
    logic [29:0]        issue_odd;
    logic [2:0]         ready_last;

    logic [2:0]         fresh_ctx;
    logic [29:0]        fresh_even;
    logic [29:0]        fresh_odd;
    logic               beat_want;
    logic [2:0]         beat_ctx;
    logic [1:0]         beat_index;
    logic [9:0]         beat_bx;
    logic [8:0]         beat_by;
    logic [5:0]         beat_fx;
    logic [5:0]         beat_fy;
    logic [1:0]         beat_level;
    logic [3:0]         beat_tslot;
    logic [29:0]        beat_even;
    logic [29:0]        beat_odd;
    logic [3:0]         beat_first;
    logic [3:0]         beat_count;
    logic [3:0]         pair_want;
    logic [39:0]        pair_addr_even;
    logic [39:0]        pair_addr_odd;
    logic [3:0]         pair_block;
    logic               beat_go;
    logic               beat_last;

    assign fresh_ctx = round_robin(ready_mask, ready_last);

    // Each context maps its own window to the bank addresses of its three row slots, so the
    // issue only selects.
    logic [29:0] context_even [CONTEXTS];
    logic [29:0] context_odd [CONTEXTS];

    for (genvar x = 0; x < CONTEXTS; x++) begin : g_rowbase
        logic [29:0] base;

        trk_fetch_rowbase #(
            .ROWS (3)
        ) u_rowbase (
            .prev  (pass[x]),
            .level (level[x]),
            .first (row_slot[x]),
            .base  (base)
        );

        for (genvar d = 0; d < 3; d++) begin : g_row
            assign context_even[x][10*d +: 10] = base[10*d +: 10] + 10'(origin_x[x][9:4]) + 10'(origin_x[x][3]);
            assign context_odd[x][10*d +: 10] = base[10*d +: 10] + 10'(origin_x[x][9:4]);
        end
    end

    assign fresh_even = context_even[fresh_ctx];
    assign fresh_odd = context_odd[fresh_ctx];

    // At P = 3 rows 0, 4 and 8 of the window lie in one pair, so that pair is read in every
    // cycle of an iteration and template reads there wait for the fetch to idle. Each
    // context keeps its window's last row, and while the window origin and level stay the
    // same the last read cycle takes the row from there and leaves the pair free.
    logic        cache_hit;
    logic        cache_used;
    logic [71:0] cache_data;

    always_comb begin
        beat_want = issue_active || (|ready_mask);
        if (issue_active) begin
            beat_ctx = issue_ctx;
            beat_index = issue_beat;
            beat_bx = issue_bx;
            beat_by = issue_by;
            beat_fx = issue_fx;
            beat_fy = issue_fy;
            beat_level = issue_level;
            beat_tslot = issue_tslot;
            beat_even = issue_even;
            beat_odd = issue_odd;
        end else begin
            beat_ctx = fresh_ctx;
            beat_index = '0;
            beat_bx = origin_x[fresh_ctx];
            beat_by = origin_y[fresh_ctx];
            beat_fx = frac_x[fresh_ctx];
            beat_fy = frac_y[fresh_ctx];
            beat_level = level[fresh_ctx];
            beat_tslot = tpl_slot[fresh_ctx][level[fresh_ctx]];
            beat_even = fresh_even;
            beat_odd = fresh_odd;
        end

        // The first read cycle takes P + 1 source rows, each later one P new rows, as the
        // last row of a cycle is kept for the next.
        if (beat_index == 2'd0) begin
            beat_first = 4'd0;
            beat_count = 4'(P + 1);
        end else begin
            beat_first = 4'(int'(beat_index) * P + 1);
            beat_count = (4'd8 - 4'(int'(beat_index) * P) < 4'(P)) ? 4'd8 - 4'(int'(beat_index) * P) : 4'(P);
        end
        beat_last = (beat_index == 2'(BEATS - 1));

        for (int k = 0; k < 4; k++) begin
            logic [1:0] lead;
            logic [3:0] row;
            logic [3:0] slot_row;
            logic [1:0] quotient;

            lead = 2'(k) - beat_by[1:0] - beat_first[1:0];
            row = beat_first + {2'b00, lead};
            slot_row = {2'b00, beat_by[1:0]} + row;
            quotient = (slot_row[3:2] == 2'd3) ? 2'd2 : slot_row[3:2];
            pair_want[k] = beat_want && ({2'b00, lead} < beat_count) && !(cache_hit && lead == 2'd1);
            pair_addr_even[10*k +: 10] = beat_even[10*quotient +: 10];
            pair_addr_odd[10*k +: 10] = beat_odd[10*quotient +: 10];
        end

        beat_go = beat_want && !(|(pair_want & pair_block));
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active <= 1'b0;
            issue_ctx <= '0;
            issue_beat <= '0;
            issue_bx <= '0;
            issue_by <= '0;
            issue_fx <= '0;
            issue_fy <= '0;
            issue_level <= '0;
            issue_tslot <= '0;
            issue_even <= '0;
            issue_odd <= '0;
            ready_last <= '0;
        end else if (beat_go) begin
            issue_active <= !beat_last;
            issue_beat <= beat_index + 2'd1;
            if (!issue_active) begin
                issue_ctx <= fresh_ctx;
                issue_bx <= beat_bx;
                issue_by <= beat_by;
                issue_fx <= beat_fx;
                issue_fy <= beat_fy;
                issue_level <= beat_level;
                issue_tslot <= beat_tslot;
                issue_even <= beat_even;
                issue_odd <= beat_odd;
                ready_last <= fresh_ctx;
            end
        end
    end

    // ------------------------------------------------------------------
    // Pair channels
    // ------------------------------------------------------------------

    logic [3:0]   tr_valid;
    logic [7:0]   tr_banks;
    logic [39:0]  tr_addr_even;
    logic [39:0]  tr_addr_odd;
    logic [2:0]   tr_offset;
    logic [3:0]   tr_order;
    logic [23:0]  tr_tag;
    logic [3:0]   tr_grant;
    logic [3:0]   al_tpl;
    logic [23:0]  al_tag;
    logic [351:0] al_data;

    for (genvar k = 0; k < 4; k++) begin : g_pair
        trk_fetch_pair u_pair (
            .clk             (clk),
            .rst_n           (rst_n),
            .fetch_use       (beat_go && pair_want[k]),
            .fetch_addr_even (pair_addr_even[10*k +: 10]),
            .fetch_addr_odd  (pair_addr_odd[10*k +: 10]),
            .fetch_offset    (beat_bx[2:0]),
            .fetch_order     (beat_bx[3]),
            .fetch_block     (pair_block[k]),
            .tpl_valid       (tr_valid[k]),
            .tpl_banks       (tr_banks[2*k +: 2]),
            .tpl_addr_even   (tr_addr_even[10*k +: 10]),
            .tpl_addr_odd    (tr_addr_odd[10*k +: 10]),
            .tpl_offset      (tr_offset),
            .tpl_order       (tr_order[k]),
            .tpl_tag         (tr_tag[6*k +: 6]),
            .tpl_grant       (tr_grant[k]),
            .wr_valid        (wr_valid[k]),
            .wr_urgent       (wr_urgent[k]),
            .wr_odd          (wr_odd[k]),
            .wr_addr         (wr_addr[10*k +: 10]),
            .wr_data         (wr_data[64*k +: 64]),
            .wr_ready        (wr_ready[k]),
            .bank_men        (bank_men[2*k +: 2]),
            .bank_wen        (bank_wen[2*k +: 2]),
            .bank_ren        (bank_ren[2*k +: 2]),
            .bank_addr       (bank_addr[20*k +: 20]),
            .bank_din        (bank_din[128*k +: 128]),
            .bank_dout       (bank_dout[128*k +: 128]),
            .al_tpl          (al_tpl[k]),
            .al_tag          (al_tag[6*k +: 6]),
            .al_data         (al_data[88*k +: 88])
        );
    end

    // ------------------------------------------------------------------
    // Beat tags through the pins, the read and the alignment
    // ------------------------------------------------------------------

    typedef struct packed {
        logic       valid;
        logic       first;
        logic       last;
        logic [2:0] ctx;
        logic [1:0] level;
        logic [3:0] tslot;
        logic [1:0] beat;
        logic [1:0] rotate;
        logic [5:0] fx;
        logic [5:0] fy;
    } beat_tag_t;

    beat_tag_t tag_issue;
    beat_tag_t tag_1;
    beat_tag_t tag_2;
    beat_tag_t tag_3;
    beat_tag_t tag_4;
    beat_tag_t tag_5;
    beat_tag_t tag_6;
    beat_tag_t tag_7;
    beat_tag_t tag_8;

    always_comb begin
        tag_issue.valid = beat_go;
        tag_issue.first = (beat_index == 2'd0);
        tag_issue.last = beat_last;
        tag_issue.ctx = beat_ctx;
        tag_issue.level = beat_level;
        tag_issue.tslot = beat_tslot;
        tag_issue.beat = beat_index;
        tag_issue.rotate = beat_by[1:0] + beat_first[1:0];
        tag_issue.fx = beat_fx;
        tag_issue.fy = beat_fy;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_1 <= '0;
            tag_2 <= '0;
            tag_3 <= '0;
            tag_4 <= '0;
        end else begin
            tag_1 <= tag_issue;
            tag_2 <= tag_1;
            tag_3 <= tag_2;
            tag_4 <= tag_3;
        end
    end

    // ------------------------------------------------------------------
    // Transport and row rotation
    // ------------------------------------------------------------------

    logic [71:0] rotated [P+1];
    logic [71:0] rotate_in [P+1];

    always_comb begin
        for (int n = 0; n <= P; n++) begin
            rotate_in[n] = '0;
            for (int k = 0; k < 4; k++) begin
                if (tag_4.rotate + 2'(n) == 2'(k)) begin
                    rotate_in[n] = al_data[88*k +: 72];
                end
            end
        end
        if (cache_used) begin
            rotate_in[1] = cache_data;
        end
    end

    if (P == 3) begin : g_row_cache
        logic [CONTEXTS-1:0] valid;
        logic [71:0]         row [CONTEXTS];
        logic [9:0]          row_x [CONTEXTS];
        logic [8:0]          row_y [CONTEXTS];
        logic [1:0]          row_level [CONTEXTS];
        logic                next_hit;
        logic [3:0]          hit_stage;

        // judged in the cycle before the last one, from the issue registers
        assign cache_hit = issue_active && beat_last && next_hit;
        assign cache_data = row[tag_4.ctx];
        assign cache_used = hit_stage[3];

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid <= '0;
                next_hit <= 1'b0;
                hit_stage <= '0;
                for (int x = 0; x < CONTEXTS; x++) begin
                    row[x] <= '0;
                    row_x[x] <= '0;
                    row_y[x] <= '0;
                    row_level[x] <= '0;
                end
            end else begin
                hit_stage <= {hit_stage[2:0], beat_go && cache_hit};
                if (beat_go && beat_index == 2'(BEATS - 2)) begin
                    next_hit <= valid[beat_ctx] && row_x[beat_ctx] == beat_bx && row_y[beat_ctx] == beat_by
                             && row_level[beat_ctx] == beat_level;
                end
                if (beat_go && beat_last && !cache_hit) begin
                    valid[beat_ctx] <= 1'b0;
                    row_x[beat_ctx] <= beat_bx;
                    row_y[beat_ctx] <= beat_by;
                    row_level[beat_ctx] <= beat_level;
                end
                if (tag_4.valid && tag_4.last && !cache_used) begin
                    valid[tag_4.ctx] <= 1'b1;
                    row[tag_4.ctx] <= rotate_in[1];
                end
                // a new job may search the other frame's bands
                if (job_valid && job_ready) begin
                    valid[job_ctx] <= 1'b0;
                end
            end
        end
    end else begin : g_no_cache
        assign cache_hit = 1'b0;
        assign cache_used = 1'b0;
        assign cache_data = '0;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_5 <= '0;
            for (int n = 0; n <= P; n++) begin
                rotated[n] <= '0;
            end
        end else begin
            tag_5 <= tag_4;
            if (tag_4.valid) begin
                for (int n = 0; n <= P; n++) begin
                    rotated[n] <= rotate_in[n];
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Horizontal interpolation and template rows
    // ------------------------------------------------------------------

    logic [111:0]         across [P+1];
    logic [120*TROWS-1:0] slot_rows;
    logic [120*TROWS-1:0] template_rows;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_6 <= '0;
            template_rows <= '0;
            for (int n = 0; n <= P; n++) begin
                across[n] <= '0;
            end
        end else begin
            tag_6 <= tag_5;
            if (tag_5.valid) begin
                template_rows <= slot_rows;
                for (int n = 0; n <= P; n++) begin
                    for (int i = 0; i < 8; i++) begin
                        across[n][14*i +: 14] <= across_step(rotated[n][8*i +: 8], rotated[n][8*(i+1) +: 8], tag_5.fx);
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Vertical interpolation, error and gradients
    // ------------------------------------------------------------------

    logic [111:0] kept;
    logic [111:0] upper [P];
    logic [111:0] lower [P];
    logic [3:0]   patch_rows;
    logic [103:0] error [P];
    logic [103:0] grad_x [P];
    logic [103:0] grad_y [P];

    always_comb begin
        for (int n = 0; n < P; n++) begin
            if (tag_6.first) begin
                upper[n] = across[n];
                lower[n] = across[n+1];
            end else begin
                upper[n] = (n == 0) ? kept : across[n-1];
                lower[n] = across[n];
            end
        end
        patch_rows = (4'd8 - 4'(int'(tag_6.beat) * P) < 4'(P)) ? 4'd8 - 4'(int'(tag_6.beat) * P) : 4'(P);
    end

    // The template sample is taken off before the rounding shift, (v + 128 - 256 t) >> 8, so
    // the vertical sum and the error share one carry chain.
    logic signed [21:0] vertical [P][8];

    always_comb begin
        for (int n = 0; n < P; n++) begin
            for (int i = 0; i < 8; i++) begin
                vertical[n][i] = down_step(upper[n][14*i +: 14], lower[n][14*i +: 14], tag_6.fy)
                               - $signed({2'b00, template_rows[120*(n+1) + 12*(i+1) +: 12], 8'd0});
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_7 <= '0;
            kept <= '0;
            for (int n = 0; n < P; n++) begin
                error[n] <= '0;
                grad_x[n] <= '0;
                grad_y[n] <= '0;
            end
        end else begin
            tag_7 <= tag_6;
            if (tag_6.valid) begin
                kept <= tag_6.first ? across[P] : across[P-1];
                for (int n = 0; n < P; n++) begin
                    for (int i = 0; i < 8; i++) begin
                        if (4'(n) < patch_rows) begin
                            error[n][13*i +: 13] <= vertical[n][i][20:8];
                            grad_x[n][13*i +: 13] <= 13'(template_rows[120*(n+1) + 12*(i+2) +: 12])
                                                   - 13'(template_rows[120*(n+1) + 12*i +: 12]);
                            grad_y[n][13*i +: 13] <= 13'(template_rows[120*(n+2) + 12*(i+1) +: 12])
                                                   - 13'(template_rows[120*n + 12*(i+1) +: 12]);
                        end else begin
                            error[n][13*i +: 13] <= '0;
                            grad_x[n][13*i +: 13] <= '0;
                            grad_y[n][13*i +: 13] <= '0;
                        end
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Gradient products
    // ------------------------------------------------------------------

    logic [207:0] product_x [P];
    logic [207:0] product_y [P];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_8 <= '0;
            for (int n = 0; n < P; n++) begin
                product_x[n] <= '0;
                product_y[n] <= '0;
            end
        end else begin
            tag_8 <= tag_7;
            if (tag_7.valid) begin
                for (int n = 0; n < P; n++) begin
                    for (int i = 0; i < 8; i++) begin
                        product_x[n][26*i +: 26] <= 26'($signed(error[n][13*i +: 13]) * $signed(grad_x[n][13*i +: 13]));
                        product_y[n][26*i +: 26] <= 26'($signed(error[n][13*i +: 13]) * $signed(grad_y[n][13*i +: 13]));
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------
    // Accumulation of b
    // ------------------------------------------------------------------

    logic               it_valid;
    logic [2:0]         it_ctx;
    logic [1:0]         it_level;
    logic signed [30:0] it_bx;
    logic signed [30:0] it_by;
    logic signed [30:0] sum_x;
    logic signed [30:0] sum_y;

    always_comb begin
        sum_x = tag_8.first ? '0 : it_bx;
        sum_y = tag_8.first ? '0 : it_by;
        for (int n = 0; n < P; n++) begin
            for (int i = 0; i < 8; i++) begin
                sum_x = sum_x + 31'($signed(product_x[n][26*i +: 26]));
                sum_y = sum_y + 31'($signed(product_y[n][26*i +: 26]));
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            it_valid <= 1'b0;
            it_ctx <= '0;
            it_level <= '0;
            it_bx <= '0;
            it_by <= '0;
        end else begin
            it_valid <= tag_8.valid && tag_8.last;
            if (tag_8.valid) begin
                it_ctx <= tag_8.ctx;
                it_level <= tag_8.level;
                it_bx <= sum_x;
                it_by <= sum_y;
            end
        end
    end

    // the solve unit answers exactly two cycles later
    logic [2:0] solve_ctx;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            solve_ctx <= '0;
            dl_ctx <= '0;
        end else begin
            solve_ctx <= it_ctx;
            dl_ctx <= solve_ctx;
        end
    end

    // ------------------------------------------------------------------
    // Template and solve units
    // ------------------------------------------------------------------

    logic        su_valid;
    logic        su_ready;
    logic [2:0]  su_ctx;
    logic [1:0]  su_level;
    logic [29:0] su_gxx;
    logic [29:0] su_gyy;
    logic [30:0] su_gxy;
    logic        sd_valid;
    logic [2:0]  sd_ctx;
    logic [1:0]  sd_level;
    logic        sd_low_texture;

    trk_template #(
        .SLOTS (SLOTS),
        .P     (P)
    ) u_template (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .tj_valid     (tj_valid),
        .tj_ready     (tj_ready),
        .tj_ctx       (tj_ctx),
        .tj_level     (tj_level),
        .tj_slot      (tj_slot),
        .tj_prev      (tj_prev),
        .tj_bx        (tj_bx),
        .tj_by        (tj_by),
        .tj_fx        (tj_fx),
        .tj_fy        (tj_fy),
        .tr_valid     (tr_valid),
        .tr_banks     (tr_banks),
        .tr_addr_even (tr_addr_even),
        .tr_addr_odd  (tr_addr_odd),
        .tr_offset    (tr_offset),
        .tr_order     (tr_order),
        .tr_tag       (tr_tag),
        .tr_grant     (tr_grant),
        .al_tpl       (al_tpl),
        .al_tag       (al_tag),
        .al_data      (al_data),
        .su_valid     (su_valid),
        .su_ready     (su_ready),
        .su_ctx       (su_ctx),
        .su_level     (su_level),
        .su_gxx       (su_gxx),
        .su_gyy       (su_gyy),
        .su_gxy       (su_gxy),
        .rd_slot      (tag_5.tslot),
        .rd_beat      (tag_5.beat),
        .rd_data      (slot_rows)
    );

    trk_solve #(
        .CONTEXTS (CONTEXTS)
    ) u_solve (
        .clk            (clk),
        .rst_n          (rst_n),
        .cfg_texture    (cfg_texture),
        .su_valid       (su_valid),
        .su_ready       (su_ready),
        .su_ctx         (su_ctx),
        .su_level       (su_level),
        .su_gxx         (su_gxx),
        .su_gyy         (su_gyy),
        .su_gxy         (su_gxy),
        .sd_valid       (sd_valid),
        .sd_ctx         (sd_ctx),
        .sd_level       (sd_level),
        .sd_low_texture (sd_low_texture),
        .it_valid       (it_valid),
        .it_ctx         (it_ctx),
        .it_level       (it_level),
        .it_bx          (it_bx),
        .it_by          (it_by),
        .dl_valid       (dl_valid),
        .dl_dx          (dl_dx),
        .dl_dy          (dl_dy)
    );

    // ------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------

    logic       done_load;
    logic [2:0] done_ctx;

    assign done_ctx = lowest(done_mask);
    assign done_load = (|done_mask) && (!done_valid || done_ready);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            done_slot <= '0;
            done_status <= '0;
            done_x <= '0;
            done_y <= '0;
            done_iters <= '0;
        end else if (done_load) begin
            done_valid <= 1'b1;
            done_slot <= owner[done_ctx];
            done_status <= status[done_ctx];
            done_x <= px[done_ctx];
            done_y <= py[done_ctx];
            done_iters <= {1'b0, total_iters[done_ctx]};
        end else if (done_ready) begin
            done_valid <= 1'b0;
        end
    end

    // ------------------------------------------------------------------
    // Context state machines
    // ------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int x = 0; x < CONTEXTS; x++) begin
                state[x] <= IDLE;
                level[x] <= '0;
                owner[x] <= '0;
                pass[x] <= 1'b0;
                t0x[x] <= '0;
                t0y[x] <= '0;
                s0x[x] <= '0;
                s0y[x] <= '0;
                middle[x] <= '0;
                px[x] <= '0;
                py[x] <= '0;
                margin_left[x] <= '0;
                margin_right[x] <= '0;
                margin_top[x] <= '0;
                margin_bottom[x] <= '0;
                margin_low[x] <= '0;
                margin_high[x] <= '0;
                row_slot[x] <= '0;
                level_iters[x] <= '0;
                total_iters[x] <= '0;
                status[x] <= '0;
                tpl_requested[x] <= '0;
                setup_done[x] <= '0;
                low_texture[x] <= '0;
                holds[x] <= '0;
                for (int l = 0; l < 3; l++) begin
                    tpl_failed[x][l] <= '0;
                    tpl_slot[x][l] <= '0;
                    tpl_verdict[x][l] <= '0;
                end
            end
        end else begin
            for (int x = 0; x < CONTEXTS; x++) begin
                case (state[x])
                    IDLE: begin
                        if (job_valid && job_ctx == 3'(x)) begin
                            state[x] <= WAIT;
                            level[x] <= 2'd2;
                            owner[x] <= job_slot;
                            pass[x] <= job_pass;
                            t0x[x] <= job_t0x;
                            t0y[x] <= job_t0y;
                            s0x[x] <= job_s0x;
                            s0y[x] <= job_s0y;
                            middle[x] <= job_c;
                            for (int l = 0; l < 3; l++) begin
                                tpl_verdict[x][l] <= job_verdict[l];
                            end
                            level_iters[x] <= '0;
                            total_iters[x] <= '0;
                            status[x] <= ST_OK;
                            tpl_requested[x] <= '0;
                            setup_done[x] <= '0;
                            low_texture[x] <= '0;
                            for (int l = 0; l < 3; l++) begin
                                tpl_failed[x][l] <= '0;
                            end
                        end
                    end
                    WAIT: begin
                        if (tpl_failed[x][level[x]] != ST_OK || setup_done[x][level[x]]) begin
                            state[x] <= START;
                        end
                    end
                    START: begin
                        if (begin_ctx == 3'(x)) begin
                            state[x] <= CHECK;
                            px[x] <= begin_x;
                            py[x] <= begin_y;
                        end
                    end
                    MAP: begin
                        row_slot[x] <= map_slot;
                        if (tpl_failed[x][level[x]] != ST_OK) begin
                            state[x] <= DONE;
                            status[x] <= tpl_failed[x][level[x]];
                        end else if (low_texture[x][level[x]]) begin
                            state[x] <= DONE;
                            status[x] <= ST_LOW_TEXTURE;
                        end else if (map_range_fail) begin
                            state[x] <= DONE;
                            status[x] <= ST_OUT_OF_BAND;
                        end else if (map_border_fail) begin
                            state[x] <= DONE;
                            status[x] <= ST_BORDER;
                        end else begin
                            state[x] <= READY;
                        end
                    end
                    READY: begin
                        if (beat_go && !issue_active && fresh_ctx == 3'(x)) begin
                            state[x] <= FLIGHT;
                        end
                    end
                    DONE: begin
                        if (done_load && done_ctx == 3'(x)) begin
                            state[x] <= DRAIN;
                        end
                    end
                    DRAIN: begin
                        if (!outstanding[x]) begin
                            state[x] <= IDLE;
                            holds[x] <= '0;
                        end
                    end
                    default: begin
                    end
                endcase

                // level checks and iteration updates
                if (check_valid && check_ctx == 3'(x)) begin
                    state[x] <= MAP;
                    margin_left[x] <= start_left[16:0];
                    margin_right[x] <= start_right[16:0];
                    margin_top[x] <= start_top[16:0];
                    margin_bottom[x] <= start_bottom[16:0];
                    margin_low[x] <= start_low[10:0];
                    margin_high[x] <= start_high[10:0];
                end
                if (dl_valid && dl_ctx == 3'(x)) begin
                    margin_left[x] <= pos_left;
                    margin_right[x] <= pos_right;
                    margin_top[x] <= pos_top;
                    margin_bottom[x] <= pos_bottom;
                    margin_low[x] <= pos_low;
                    margin_high[x] <= pos_high;
                    px[x] <= pos_x;
                    py[x] <= pos_y;
                    level_iters[x] <= pos_level_iters;
                    total_iters[x] <= pos_total_iters;
                    row_slot[x] <= pos_row_slot;
                    if (pos_level_end) begin
                        if (level[x] == 2'd0) begin
                            state[x] <= DONE;
                            status[x] <= ST_OK;
                        end else begin
                            state[x] <= WAIT;
                            level[x] <= level[x] - 2'd1;
                            level_iters[x] <= '0;
                            holds[x][level[x]] <= 1'b0;
                        end
                    end else if (pos_check != ST_OK) begin
                        state[x] <= DONE;
                        status[x] <= pos_check;
                    end else begin
                        state[x] <= READY;
                    end
                end

                // template bookkeeping
                if ((tpl_reject || tpl_dispatch) && pick_ctx == 3'(x)) begin
                    tpl_requested[x][pick_level] <= 1'b1;
                    if (tpl_reject) begin
                        tpl_failed[x][pick_level] <= tpl_check;
                    end else begin
                        holds[x][pick_level] <= 1'b1;
                        tpl_slot[x][pick_level] <= free_slot;
                    end
                end
                if (sd_valid && sd_ctx == 3'(x)) begin
                    setup_done[x][sd_level] <= 1'b1;
                    low_texture[x][sd_level] <= sd_low_texture;
                end
            end
        end
    end

endmodule
