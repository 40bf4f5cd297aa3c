// Unit testbench of trk_sequencer with scripted engine and band writer stand-ins
`timescale 1ns / 1ps

module tb_sequencer;

    parameter int CONTEXTS = 6;

    // Statuses
    localparam int OK          = 0;
    localparam int FB_REJECT   = 1;
    localparam int LOW_TEXTURE = 2;
    localparam int BORDER      = 3;
    localparam int OUT_OF_BAND = 4;
    localparam int LATE        = 5;
    localparam int MISSING_ROW = 6;
    localparam int DUPLICATE   = 7;
    localparam int NEW_TRACK   = 8;
    localparam int NO_HISTORY  = 9;
    localparam int INVALID     = 10;

    // Verdicts
    localparam int ELIGIBLE = 0;
    localparam int WAIT     = 1;
    localparam int VLATE    = 2;
    localparam int MISSING  = 3;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    logic        req_valid = 1'b0;
    logic        req_ready;
    logic [63:0] req_data = '0;
    logic        res_valid;
    logic        res_ready = 1'b1;
    logic [63:0] res_data;

    logic        tt_men;
    logic        tt_wen;
    logic        tt_ren;
    logic [9:0]  tt_addr;
    logic [63:0] tt_din;
    logic [63:0] tt_dout;

    logic [3:0]  frame_count = 4'd0;
    logic        frame_seen = 1'b0;
    logic        q_valid;
    logic [3:0]  q_frame;
    logic [15:0] q_c;
    logic        r_valid = 1'b0;
    logic [1:0]  r_verdict = 2'd0;
    logic        r_settling = 1'b0;

    logic [3:0]  cfg_limit;
    logic [7:0]  cfg_eps;
    logic [23:0] cfg_texture;

    logic               job_valid;
    logic               job_ready = 1'b0;
    logic [2:0]         job_slot;
    logic               job_pass;
    logic signed [17:0] job_t0x;
    logic signed [17:0] job_t0y;
    logic signed [17:0] job_s0x;
    logic signed [17:0] job_s0y;
    logic [15:0]        job_c;

    logic               done_valid = 1'b0;
    logic               done_ready;
    logic [2:0]         done_slot = '0;
    logic [3:0]         done_status = '0;
    logic signed [17:0] done_x = '0;
    logic signed [17:0] done_y = '0;
    logic [5:0]         done_iters = '0;

    trk_sequencer #(.CONTEXTS(CONTEXTS)) dut (.*);

    trk_sram_1024x64 u_table (
        .clk  (clk),
        .men  (tt_men),
        .wen  (tt_wen),
        .ren  (tt_ren),
        .addr (tt_addr),
        .din  (tt_din),
        .dout (tt_dout)
    );

    // Checking

    string test_name;
    int    errors = 0;
    int    cycle = 0;
    bit    break_mode = 1'b0;
    bit    break_armed = 1'b0;
    bit    verbose = 1'b0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(input string message);
        errors++;
        $display("ERROR %0d: %s", cycle, message);
    endtask

    // With +break the next key comparison expects a wrong value, to show that it can fail
    task automatic arm_break();
        if (break_mode) begin
            break_armed = 1'b1;
        end
    endtask

    task automatic check_int(input string what, input longint got, input longint expected);
        if (break_armed) begin
            expected = expected + 1;
            break_armed = 1'b0;
        end
        if (got != expected) begin
            fail($sformatf("%s: got %0d, expected %0d", what, got, expected));
        end
    endtask

    task automatic finish_test();
        if (errors == 0) begin
            $display("PASS %s", test_name);
        end else begin
            $display("FAIL %s (%0d errors)", test_name, errors);
        end
        $finish;
    endtask

    // Track table access from the side
    function automatic logic [63:0] table_peek(input int address);
        return u_table.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address];
    endfunction

    task automatic table_poke(input int address, input logic [63:0] value);
        u_table.u_mem.i_SRAM_1P_behavioral_bm_bist.memory[address] = value;
    endtask

    task automatic check_empty(input int id, input int parity);
        check_int($sformatf("table %0d parity %0d empty", id, parity), table_peek(2 * id + parity), 0);
    endtask

    task automatic check_entry(input int id, input int frame, input int state, input int x, input int y);
        logic [63:0] word;
        word = table_peek(2 * id + (frame % 2));
        check_int($sformatf("table %0d/%0d state", id, frame), word[37:36], state);
        check_int($sformatf("table %0d/%0d frame", id, frame), word[35:32], frame);
        if (state == 2) begin
            check_int($sformatf("table %0d/%0d x", id, frame), word[15:0], x);
            check_int($sformatf("table %0d/%0d y", id, frame), word[31:16], y);
        end
    endtask

    // Request driver

    int accepted = 0;
    int accepted_at = 0;

    function automatic logic [63:0] track_word(input int kind, input int id, input int frame, input int x, input int y);
        logic [63:0] word;
        word = '0;
        word[63:62] = 2'(kind);
        word[47:44] = 4'(frame);
        word[40:32] = 9'(id);
        word[31:16] = 16'(y);
        word[15:0]  = 16'(x);
        return word;
    endfunction

    function automatic logic [63:0] config_word(input int limit, input int eps, input int reject, input int texture);
        logic [63:0] word;
        word = '0;
        word[63:62] = 2'd2;
        word[55:32] = 24'(texture);
        word[31:16] = 16'(reject);
        word[15:8]  = 8'(eps);
        word[3:0]   = 4'(limit);
        return word;
    endfunction

    // The word moves at the rising edge after a falling edge that sees ready high
    task automatic send(input logic [63:0] word);
        @(negedge clk);
        req_valid = 1'b1;
        req_data  = word;
        while (!req_ready) begin
            @(negedge clk);
        end
        @(posedge clk);
        #1;
        accepted++;
        accepted_at = cycle;
        if (verbose) begin
            $display("%0d: request %h taken", cycle, word);
        end
        req_valid = 1'b0;
        req_data  = '0;
    endtask

    task automatic send_track(input int id, input int frame, input int x, input int y);
        send(track_word(0, id, frame, x, y));
    endtask

    task automatic send_new(input int id, input int frame, input int x, input int y);
        send(track_word(1, id, frame, x, y));
    endtask

    // The transfer happens at the edge after the negedge where both are seen high
    always @(negedge clk) begin
        if (req_valid && req_ready && rst_n && dut.u_results.full) begin
            fail("req_ready high with the result queue full");
        end
    end

    // Result monitor

    typedef struct {
        int          at;
        logic [63:0] data;
    } result_t;

    result_t     results [$];
    int          res_ready_mode = 0;
    logic        held_valid = 1'b0;
    logic [63:0] held_data;

    // Ready is set first, since the edge after this falling edge uses the new value
    always @(negedge clk) begin
        if (rst_n) begin
            case (res_ready_mode)
                0: res_ready = 1'b1;
                1: res_ready = 1'b0;
                default: res_ready = ($urandom_range(1, 0) == 1);
            endcase
            if (held_valid && !(res_valid && res_data == held_data)) begin
                fail("result word changed or dropped before it was taken");
            end
            held_valid = 1'b0;
            if (res_valid && res_ready) begin
                result_t entry;
                entry.at   = cycle;
                entry.data = res_data;
                results.push_back(entry);
                if (verbose) begin
                    $display("%0d: result id %0d frame %0d status %0d x %0d y %0d iterations %0d", cycle, res_data[40:32], res_data[47:44], res_data[51:48], res_data[15:0], res_data[31:16], res_data[57:52]);
                end
                if (res_data[63:58] != 0 || res_data[43:41] != 0) begin
                    fail($sformatf("reserved result bits set: %h", res_data));
                end
            end else if (res_valid) begin
                held_valid = 1'b1;
                held_data  = res_data;
            end
        end
    end

    int last_result_at = 0;

    task automatic expect_result(input int id, input int frame, input int status, input int x, input int y, input int iters);
        int waited = 0;
        int found = -1;
        while (found < 0) begin
            foreach (results[k]) begin
                if (found < 0 && results[k].data[40:32] == 9'(id)) begin
                    found = k;
                end
            end
            if (found < 0) begin
                @(negedge clk);
                waited++;
                if (waited > 20000) begin
                    fail($sformatf("no result for track %0d", id));
                    return;
                end
            end
        end
        begin
            logic [63:0] data;
            data = results[found].data;
            last_result_at = results[found].at;
            results.delete(found);
            check_int($sformatf("track %0d status", id), data[51:48], status);
            check_int($sformatf("track %0d frame", id), data[47:44], frame);
            check_int($sformatf("track %0d x", id), data[15:0], x);
            check_int($sformatf("track %0d y", id), data[31:16], y);
            check_int($sformatf("track %0d iterations", id), data[57:52], iters);
        end
    endtask

    task automatic expect_no_more_results(input int settle);
        repeat (settle) @(negedge clk);
        foreach (results[k]) begin
            fail($sformatf("unexpected result %h", results[k].data));
        end
        results.delete();
    endtask

    // Band writer stand-in: verdicts two cycles after the query, from a scripted
    // list keyed by midpoint, else eligible once the midpoint is at or below row_limit

    typedef struct {
        int c;
        int verdict;
        int uses;
    } verdict_script_t;

    verdict_script_t verdict_script [$];
    int              row_limit = 65535;
    int              query_count = 0;
    int              verdict_pipe [3] = '{-1, -1, -1};
    bit              old_queries = 1'b0;

    function automatic int pick_verdict(input int c);
        foreach (verdict_script[k]) begin
            if (verdict_script[k].c == c && verdict_script[k].uses != 0) begin
                if (verdict_script[k].uses > 0) begin
                    verdict_script[k].uses--;
                end
                return verdict_script[k].verdict;
            end
        end
        return (c <= row_limit) ? ELIGIBLE : WAIT;
    endfunction

    task automatic script_verdict(input int c, input int verdict, input int uses);
        verdict_script_t entry;
        entry.c       = c;
        entry.verdict = verdict;
        entry.uses    = uses;
        verdict_script.push_back(entry);
    endtask

    always @(negedge clk) begin
        if (!rst_n) begin
            verdict_pipe = '{-1, -1, -1};
            r_valid = 1'b0;
        end else begin
            verdict_pipe[2] = verdict_pipe[1];
            verdict_pipe[1] = verdict_pipe[0];
            verdict_pipe[0] = -1;
            if (q_valid) begin
                query_count++;
                if (q_frame != frame_count && !old_queries) begin
                    fail($sformatf("query for frame %0d while frame %0d is newest", q_frame, frame_count));
                end
                verdict_pipe[0] = pick_verdict(q_c);
            end
            r_valid   = (verdict_pipe[2] >= 0);
            r_verdict = (verdict_pipe[2] >= 0) ? 2'(verdict_pipe[2]) : 2'd0;
        end
    end

    // Engine stand-in: answers each pass after its latency from a scripted list,
    // matched once by pass and template position, else OK at the start position

    typedef struct {
        int pass;
        int t0x;
        int t0y;
        int status;
        int x;
        int y;
        int iters;
        int latency;
    } engine_script_t;

    typedef struct {
        int at;
        int slot;
        int pass;
        int t0x;
        int t0y;
        int s0x;
        int s0y;
        int c;
        int limit;
        int eps;
        int texture;
    } job_record_t;

    typedef struct {
        int due;
        int slot;
        int status;
        int x;
        int y;
        int iters;
    } done_record_t;

    engine_script_t engine_script [$];
    job_record_t    jobs [$];
    done_record_t   pending [$];
    int             default_latency = 30;
    bit             slot_busy [8];
    int             busy_count = 0;
    bit             engine_hold = 1'b0;

    task automatic script_pass(input int pass, input int t0x, input int t0y, input int status, input int x, input int y, input int iters, input int latency);
        engine_script_t entry;
        entry.pass    = pass;
        entry.t0x     = t0x;
        entry.t0y     = t0y;
        entry.status  = status;
        entry.x       = x;
        entry.y       = y;
        entry.iters   = iters;
        entry.latency = latency;
        engine_script.push_back(entry);
    endtask

    logic [3:0]  last_limit;
    logic [7:0]  last_eps;
    logic [23:0] last_texture;
    logic        done_ready_seen = 1'b0;

    always @(negedge clk) begin
        if (!rst_n) begin
            pending.delete();
            foreach (slot_busy[k]) slot_busy[k] = 1'b0;
            busy_count = 0;
            done_valid = 1'b0;
            done_ready_seen = 1'b0;
            job_ready  = 1'b0;
        end else begin
            if (busy_count > 0 && (cfg_limit != last_limit || cfg_eps != last_eps || cfg_texture != last_texture)) begin
                fail("configuration changed while passes run");
            end
            last_limit   = cfg_limit;
            last_eps     = cfg_eps;
            last_texture = cfg_texture;

            // A pass answer moved at the last edge if ready was high before it
            if (done_valid && done_ready_seen) begin
                slot_busy[done_slot] = 1'b0;
                busy_count--;
                done_valid = 1'b0;
            end
            done_ready_seen = done_ready;

            job_ready = (busy_count < CONTEXTS) && !engine_hold;
            if (job_valid && job_ready) begin
                job_record_t  job;
                done_record_t answer;
                int           matched;
                matched     = -1;
                job.at      = cycle;
                job.slot    = job_slot;
                job.pass    = job_pass;
                job.t0x     = job_t0x;
                job.t0y     = job_t0y;
                job.s0x     = job_s0x;
                job.s0y     = job_s0y;
                job.c       = job_c;
                job.limit   = cfg_limit;
                job.eps     = cfg_eps;
                job.texture = cfg_texture;
                jobs.push_back(job);
                if (verbose) begin
                    $display("%0d: job slot %0d pass %0d t0 (%0d, %0d) s0 (%0d, %0d) c %0d", cycle, job.slot, job.pass, job.t0x, job.t0y, job.s0x, job.s0y, job.c);
                end
                if (job_slot >= CONTEXTS) begin
                    fail($sformatf("job for slot %0d", job_slot));
                end
                if (slot_busy[job_slot]) begin
                    fail($sformatf("second job for busy slot %0d", job_slot));
                end
                slot_busy[job_slot] = 1'b1;
                busy_count++;
                foreach (engine_script[k]) begin
                    if (matched < 0 && engine_script[k].pass == job.pass && engine_script[k].t0x == job.t0x && engine_script[k].t0y == job.t0y) begin
                        matched = k;
                    end
                end
                answer.slot = job.slot;
                if (matched >= 0) begin
                    answer.due    = cycle + engine_script[matched].latency;
                    answer.status = engine_script[matched].status;
                    answer.x      = engine_script[matched].x;
                    answer.y      = engine_script[matched].y;
                    answer.iters  = engine_script[matched].iters;
                    engine_script.delete(matched);
                end else begin
                    answer.due    = cycle + default_latency;
                    answer.status = OK;
                    answer.x      = job.s0x;
                    answer.y      = job.s0y;
                    answer.iters  = 1;
                end
                pending.push_back(answer);
            end

            if (!done_valid) begin
                int pick;
                pick = -1;
                foreach (pending[k]) begin
                    if (pick < 0 && pending[k].due <= cycle) begin
                        pick = k;
                    end
                end
                if (pick >= 0) begin
                    done_valid  = 1'b1;
                    done_slot   = 3'(pending[pick].slot);
                    done_status = 4'(pending[pick].status);
                    done_x      = 18'(pending[pick].x);
                    done_y      = 18'(pending[pick].y);
                    done_iters  = 6'(pending[pick].iters);
                    pending.delete(pick);
                end
            end
        end
    end

    function automatic int jobs_with_template(input int pass, input int t0x, input int t0y);
        int count = 0;
        foreach (jobs[k]) begin
            if (jobs[k].pass == pass && jobs[k].t0x == t0x && jobs[k].t0y == t0y) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic int find_job(input int pass, input int t0x, input int t0y);
        foreach (jobs[k]) begin
            if (jobs[k].pass == pass && jobs[k].t0x == t0x && jobs[k].t0y == t0y) begin
                return k;
            end
        end
        return -1;
    endfunction

    task automatic wait_for_job(input int pass, input int t0x, input int t0y);
        int waited = 0;
        while (find_job(pass, t0x, t0y) < 0) begin
            @(negedge clk);
            waited++;
            if (waited > 20000) begin
                fail($sformatf("no job for pass %0d at (%0d, %0d)", pass, t0x, t0y));
                return;
            end
        end
    endtask

    // Frame starts keep frame_gap cycles apart, more than a scrub pass beside the
    // scan of a few waiting tracks, unless a test sets a shorter gap
    int frame_gap = 10000;
    int frame_changed_at = -1000000;

    task automatic set_frame(input int frame);
        @(negedge clk);
        while (cycle - frame_changed_at < frame_gap) begin
            @(negedge clk);
        end
        frame_seen       = 1'b1;
        frame_count      = 4'(frame);
        frame_changed_at = cycle;
    endtask

    task automatic start_block();
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!req_ready) @(negedge clk);
    endtask

    // Tests

    task automatic test_sweep();
        int low_cycles = 0;
        logic [63:0] garbage;
        garbage = '1;
        garbage[37:36] = 2'd2;
        garbage[35:32] = 4'd4;
        for (int k = 0; k < 1024; k++) begin
            table_poke(k, garbage);
        end
        rst_n = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        while (!req_ready && low_cycles < 5000) begin
            @(negedge clk);
            low_cycles++;
            if (res_valid || q_valid || job_valid) begin
                fail("activity during the table sweep");
            end
        end
        $display("req_ready after %0d cycles", low_cycles);
        arm_break();
        check_int("sweep at least 1,024 cycles", low_cycles >= 1024, 1);
        check_int("sweep at most 1,100 cycles", low_cycles <= 1100, 1);
        for (int k = 0; k < 1024; k++) begin
            if (table_peek(k) != 0) begin
                fail($sformatf("table word %0d not empty after the sweep", k));
                break;
            end
        end
        set_frame(5);
        send_track(2, 5, 100, 100);
        expect_result(2, 5, NO_HISTORY, 100, 100, 0);
        expect_no_more_results(200);
    endtask

    task automatic test_immediate();
        start_block();

        // Before any frame the newest frame is 15
        send_track(40, 14, 10, 20);
        arm_break();
        expect_result(40, 14, LATE, 10, 20, 0);
        send_new(41, 15, 3000, 4000);
        expect_result(41, 15, NEW_TRACK, 3000, 4000, 0);
        send_track(41, 0, 3010, 4010);
        repeat (300) @(negedge clk);
        check_int("track for frame 0 waits before any frame", results.size(), 0);
        check_int("no job before frame 0", jobs.size(), 0);
        set_frame(0);
        expect_result(41, 0, OK, 3010, 4010, 2);
        check_entry(41, 0, 2, 3010, 4010);

        set_frame(5);
        send(track_word(3, 7, 5, 100, 200));
        expect_result(7, 5, INVALID, 100, 200, 0);
        check_int("INVALID leaves the table", table_peek(2 * 7 + 1), 0);

        send_new(10, 4, 1000, 2000);
        expect_result(10, 4, NEW_TRACK, 1000, 2000, 0);
        check_entry(10, 4, 2, 1000, 2000);

        send_track(11, 5, 500, 600);
        expect_result(11, 5, NO_HISTORY, 500, 600, 0);
        check_empty(11, 1);
        send_track(11, 6, 500, 600);
        expect_result(11, 6, NO_HISTORY, 500, 600, 0);

        send_track(12, 3, 700, 800);
        expect_result(12, 3, LATE, 700, 800, 0);
        check_empty(12, 1);

        send_new(30, 2, 900, 900);
        expect_result(30, 2, NEW_TRACK, 900, 900, 0);
        send_track(30, 5, 900, 900);
        expect_result(30, 5, NO_HISTORY, 900, 900, 0);

        send_new(20, 4, 5000, 10000);
        expect_result(20, 4, NEW_TRACK, 5000, 10000, 0);
        send_track(20, 5, 5000, 10385);
        expect_result(20, 5, OUT_OF_BAND, 5000, 10385, 0);
        check_empty(20, 1);
        check_entry(20, 4, 2, 5000, 10000);

        send_new(21, 4, 5000, 10000);
        expect_result(21, 4, NEW_TRACK, 5000, 10000, 0);
        send_track(21, 5, 5000, 9616);
        expect_result(21, 5, OK, 5000, 9616, 2);
        check_entry(21, 5, 2, 5000, 9616);
        check_int("midpoint of 10000 and 9616", jobs[jobs.size() - 1].c, 9808);

        send_new(22, 4, 5000, 10000);
        expect_result(22, 4, NEW_TRACK, 5000, 10000, 0);
        send_track(22, 5, 5000, 9615);
        expect_result(22, 5, OUT_OF_BAND, 5000, 9615, 0);
        expect_no_more_results(200);
    endtask

    task automatic test_duplicate();
        start_block();
        set_frame(5);
        send_new(50, 5, 2000, 3000);
        expect_result(50, 5, NEW_TRACK, 2000, 3000, 0);

        // While waiting for frame 6
        send_track(50, 6, 2100, 3100);
        repeat (100) @(negedge clk);
        send_track(50, 6, 2200, 3200);
        arm_break();
        expect_result(50, 6, DUPLICATE, 2200, 3200, 0);
        send_new(50, 6, 2300, 3300);
        expect_result(50, 6, DUPLICATE, 2300, 3300, 0);
        send_new(50, 7, 2400, 3400);
        expect_result(50, 7, DUPLICATE, 2400, 3400, 0);
        check_int("waiting track not started", jobs.size(), 0);

        // While running
        script_pass(0, 2000, 3000, OK, 2150, 3150, 4, 400);
        set_frame(6);
        wait_for_job(0, 2000, 3000);
        send_track(50, 6, 2500, 3500);
        expect_result(50, 6, DUPLICATE, 2500, 3500, 0);
        send_new(50, 6, 2600, 3600);
        expect_result(50, 6, DUPLICATE, 2600, 3600, 0);
        check_int("no result while running", results.size(), 0);
        expect_result(50, 6, OK, 2150, 3150, 5);
        check_entry(50, 6, 2, 2150, 3150);
        check_int("forward passes", jobs_with_template(0, 2000, 3000), 1);

        // Once answered the ID is free again
        send_track(50, 7, 2150, 3150);
        repeat (100) @(negedge clk);
        check_int("frame 7 track waits", results.size(), 0);
        set_frame(7);
        expect_result(50, 7, OK, 2150, 3150, 2);
        expect_no_more_results(200);
    endtask

    task automatic test_config();
        int config_at;
        int last_end;
        int ready_at;
        start_block();
        set_frame(5);
        for (int k = 0; k < 3; k++) begin
            send_new(80 + k, 4, 1000 + 100 * k, 1000 + 100 * k);
            expect_result(80 + k, 4, NEW_TRACK, 1000 + 100 * k, 1000 + 100 * k, 0);
            script_pass(0, 1000 + 100 * k, 1000 + 100 * k, OK, 1000 + 100 * k, 1000 + 100 * k, 3, 300 + 50 * k);
        end
        for (int k = 0; k < 3; k++) begin
            send_track(80 + k, 5, 1000 + 100 * k, 1000 + 100 * k);
        end
        send(config_word(0, 7, 100, 12345));
        config_at = cycle;

        // The next request is held until the three tracks are answered
        fork
            send_new(90, 5, 4000, 4000);
        join_none
        for (int k = 0; k < 3; k++) begin
            expect_result(80 + k, 5, OK, 1000 + 100 * k, 1000 + 100 * k, 4);
        end
        last_end = last_result_at;
        wait (accepted == 8);
        ready_at = accepted_at;
        $display("configuration taken at %0d, last track answered at %0d, next request at %0d", config_at, last_end, ready_at);
        arm_break();
        check_int("request after configuration waits for the tracks", ready_at >= last_end, 1);
        check_int("held for the tracks", ready_at - config_at > 250, 1);
        check_int("limit 0 taken as 1", cfg_limit, 1);
        check_int("convergence threshold", cfg_eps, 7);
        check_int("texture threshold", cfg_texture, 12345);
        expect_result(90, 5, NEW_TRACK, 4000, 4000, 0);

        // The rejection distance is now 100
        send_new(91, 5, 6000, 6000);
        expect_result(91, 5, NEW_TRACK, 6000, 6000, 0);
        send_new(92, 5, 7000, 7000);
        expect_result(92, 5, NEW_TRACK, 7000, 7000, 0);
        set_frame(6);
        script_pass(0, 6000, 6000, OK, 6010, 6010, 2, 20);
        script_pass(1, 6010, 6010, OK, 6100, 5900, 2, 20);
        script_pass(0, 7000, 7000, OK, 7010, 7010, 2, 20);
        script_pass(1, 7010, 7010, OK, 7101, 7000, 2, 20);
        send_track(91, 6, 6000, 6000);
        send_track(92, 6, 7000, 7000);
        expect_result(91, 6, OK, 6010, 6010, 4);
        expect_result(92, 6, FB_REJECT, 7010, 7010, 4);
        check_int("job limit after configuration", jobs[jobs.size() - 1].limit, 1);

        // A track still waiting for its frame holds the configuration, and the
        // request held behind it must not stop the scan
        send_new(93, 6, 8000, 8000);
        expect_result(93, 6, NEW_TRACK, 8000, 8000, 0);
        send_track(93, 7, 8000, 8000);
        send(config_word(15, 2, 64, 65536));
        fork
            send_new(94, 6, 9000, 9000);
        join_none
        repeat (300) @(negedge clk);
        check_int("configuration waits for the waiting track", cfg_limit, 1);
        check_int("request held behind the configuration", accepted, 15);
        set_frame(7);
        expect_result(93, 7, OK, 8000, 8000, 2);
        expect_result(94, 6, NEW_TRACK, 9000, 9000, 0);
        check_int("limit 15 taken as 10", cfg_limit, 10);
        send(config_word(6, 2, 64, 65536));
        repeat (20) @(negedge clk);
        check_int("limit 6", cfg_limit, 6);
        expect_no_more_results(200);
    endtask

    task automatic test_backpressure();
        int held_cycles;
        start_block();
        set_frame(5);
        for (int k = 0; k < 3; k++) begin
            send_new(100 + k, 4, 3000 + 10 * k, 3000);
            expect_result(100 + k, 4, NEW_TRACK, 3000 + 10 * k, 3000, 0);
        end

        res_ready_mode = 1;
        @(negedge clk);
        for (int k = 0; k < 3; k++) begin
            send_track(100 + k, 5, 3000 + 10 * k, 3000);
        end
        fork
            begin
                for (int k = 0; k < 6; k++) begin
                    send_new(110 + k, 5, 100 * k, 100 * k);
                end
            end
        join_none
        repeat (2000) @(negedge clk);
        $display("accepted %0d requests with the result port stalled", accepted - 3);
        arm_break();
        check_int("requests taken until the queue is full", accepted - 3, 3 + 4);
        check_int("nothing delivered while stalled", results.size(), 0);
        check_int("tracks ran to the end", jobs.size(), 6);

        res_ready_mode = 2;
        for (int k = 0; k < 3; k++) begin
            expect_result(100 + k, 5, OK, 3000 + 10 * k, 3000, 2);
        end
        for (int k = 0; k < 6; k++) begin
            expect_result(110 + k, 5, NEW_TRACK, 100 * k, 100 * k, 0);
        end
        res_ready_mode = 0;
        expect_no_more_results(300);
    endtask

    task automatic test_backward();
        int job_index;
        start_block();
        set_frame(5);
        send_new(60, 4, 5000, 6000);
        send_new(61, 4, 7000, 8000);
        send_new(62, 4, 9000, 8000);
        send_new(63, 4, 11000, 8000);
        send_new(64, 4, 13000, 8000);
        send_new(65, 4, 15000, 8000);
        send_new(66, 4, 17000, 8000);
        repeat (100) @(negedge clk);
        check_int("new tracks answered", results.size(), 7);
        results.delete();

        script_pass(0, 5000, 6000, OK, 5150, 6120, 7, 30);
        script_pass(1, 5150, 6120, OK, 5064, 5936, 5, 30);
        script_pass(0, 7000, 8000, OK, 7010, 8010, 3, 30);
        script_pass(1, 7010, 8010, OK, 7000, 8065, 3, 30);
        script_pass(0, 9000, 8000, OK, 9010, 8010, 3, 30);
        script_pass(1, 9010, 8010, OK, 8935, 8000, 3, 30);
        script_pass(0, 11000, 8000, BORDER, 11300, 8000, 3, 30);
        script_pass(0, 13000, 8000, OK, 13000, 8000, 10, 30);
        script_pass(1, 13000, 8000, LOW_TEXTURE, 13000, 8000, 4, 30);
        script_pass(0, 15000, 8000, OK, -20, 70000, 40, 30);
        script_pass(1, -20, 70000, OK, 15000, 8000, 30, 30);
        script_pass(0, 17000, 8000, OUT_OF_BAND, 17000, 8300, 6, 30);

        send_track(60, 5, 5100, 6100);
        send_track(61, 5, 7000, 8000);
        send_track(62, 5, 9000, 8000);
        send_track(63, 5, 11100, 8000);
        send_track(64, 5, 13000, 8000);
        send_track(65, 5, 15000, 8000);
        send_track(66, 5, 17000, 8010);

        expect_result(60, 5, OK, 5150, 6120, 12);
        job_index = find_job(1, 5150, 6120);
        check_int("backward job found", job_index >= 0, 1);
        if (job_index >= 0) begin
            arm_break();
            check_int("backward start x", jobs[job_index].s0x, 5150 - 5100 + 5000);
            check_int("backward start y", jobs[job_index].s0y, 6120 - 6100 + 6000);
            check_int("backward midpoint", jobs[job_index].c, (6000 + 6100) / 2);
            check_int("backward slot", jobs[job_index].slot, jobs[find_job(0, 5000, 6000)].slot);
        end
        check_entry(60, 5, 2, 5150, 6120);

        expect_result(61, 5, FB_REJECT, 7010, 8010, 6);
        check_entry(61, 5, 3, 0, 0);
        expect_result(62, 5, FB_REJECT, 9010, 8010, 6);
        expect_result(63, 5, BORDER, 11100, 8000, 3);
        check_int("no backward pass after a failed forward pass", jobs_with_template(1, 11300, 8000), 0);
        expect_result(64, 5, LOW_TEXTURE, 13000, 8000, 14);
        expect_result(65, 5, OK, 0, 65535, 63);
        check_entry(65, 5, 2, 0, 65535);
        job_index = find_job(1, -20, 70000);
        if (job_index >= 0) begin
            check_int("backward start x from a negative position", jobs[job_index].s0x, -20 - 15000 + 15000);
        end
        expect_result(66, 5, OUT_OF_BAND, 17000, 8010, 6);
        check_entry(66, 5, 3, 0, 0);

        // The next frame starts from the tracked position
        set_frame(6);
        send_track(60, 6, 5150, 6120);
        send_track(61, 6, 7000, 8000);
        expect_result(61, 6, NO_HISTORY, 7000, 8000, 0);
        expect_result(60, 6, OK, 5150, 6120, 2);
        check_int("template from the tracked position", jobs_with_template(0, 5150, 6120), 1);
        expect_no_more_results(200);
    endtask

    task automatic test_late();
        start_block();
        set_frame(5);
        for (int k = 0; k < 5; k++) begin
            send_new(70 + k, 4, 1000 * k, 2000 + 256 * k);
        end
        send_new(75, 6, 500, 500);
        repeat (50) @(negedge clk);
        results.delete();

        // Late at the re-check after both passes ran
        script_verdict(2000, ELIGIBLE, 1);
        script_verdict(2000, VLATE, -1);
        send_track(70, 5, 0, 2000);
        arm_break();
        expect_result(70, 5, LATE, 0, 2000, 0);
        check_int("both passes ran", jobs_with_template(0, 0, 2000) + jobs_with_template(1, 0, 2000), 2);
        check_entry(70, 5, 3, 0, 0);

        // Late and missing at the start
        script_verdict(2256, VLATE, -1);
        send_track(71, 5, 1000, 2256);
        expect_result(71, 5, LATE, 1000, 2256, 0);
        script_verdict(2512, MISSING, -1);
        send_track(72, 5, 2000, 2512);
        expect_result(72, 5, MISSING_ROW, 2000, 2512, 0);
        check_entry(72, 5, 3, 0, 0);
        check_int("no pass for tracks answered at the start", jobs_with_template(0, 1000, 2256) + jobs_with_template(0, 2000, 2512), 0);

        // Waiting when the frame passes
        script_verdict(2768, WAIT, -1);
        send_track(73, 5, 3000, 2768);
        repeat (300) @(negedge clk);
        check_int("waiting track has no result", results.size(), 0);
        send_track(75, 7, 510, 510);
        set_frame(6);
        expect_result(73, 5, LATE, 3000, 2768, 0);
        check_entry(73, 5, 3, 0, 0);
        set_frame(8);
        expect_result(75, 7, LATE, 510, 510, 0);
        check_int("late tracks never ran", jobs.size(), 2);
        expect_no_more_results(300);
    endtask

    task automatic test_fairness();
        int eligible_at [64];
        int start_at [64];
        int worst = 0;
        start_block();
        set_frame(5);
        for (int k = 0; k < 64; k++) begin
            send_new(k, 4, 1000 + 64 * k, (440 - 6 * k) * 64);
        end
        repeat (20) @(negedge clk);
        results.delete();
        row_limit = 0;
        for (int k = 0; k < 64; k++) begin
            send_track(k, 5, 1000 + 64 * k, (440 - 6 * k) * 64);
            eligible_at[k] = -1;
            start_at[k] = -1;
        end
        repeat (200) @(negedge clk);
        check_int("no track runs before its rows", jobs.size(), 0);

        // Rows arrive one every 12 cycles, so the lowest track (ID 63) is eligible first
        while (row_limit < 450 * 64) begin
            @(negedge clk);
            if (cycle % 12 == 0) begin
                row_limit = row_limit + 64;
            end
            for (int k = 0; k < 64; k++) begin
                if (eligible_at[k] < 0 && (440 - 6 * k) * 64 <= row_limit) begin
                    eligible_at[k] = cycle;
                end
            end
        end
        for (int k = 0; k < 64; k++) begin
            expect_result(k, 5, OK, 1000 + 64 * k, (440 - 6 * k) * 64, 2);
        end
        for (int k = 0; k < 64; k++) begin
            int job_index;
            job_index = find_job(0, 1000 + 64 * k, (440 - 6 * k) * 64);
            if (job_index >= 0) begin
                start_at[k] = jobs[job_index].at;
            end
            if (start_at[k] < eligible_at[k]) begin
                fail($sformatf("track %0d started before its rows", k));
            end
            if (start_at[k] - eligible_at[k] > worst) begin
                worst = start_at[k] - eligible_at[k];
            end
        end
        $display("longest wait from eligible to start: %0d cycles", worst);
        arm_break();
        check_int("every track starts within 900 cycles of its rows", worst <= 900, 1);
        check_int("forward passes", jobs.size(), 128);
        expect_no_more_results(300);
    endtask

    // Answers decided at acceptance keep the entries of other frames
    task automatic test_acceptance();
        start_block();

        // Before any frame, for frame 15
        send_new(178, 15, 3000, 4000);
        expect_result(178, 15, NEW_TRACK, 3000, 4000, 0);
        send_new(179, 15, 5000, 4000);
        expect_result(179, 15, NEW_TRACK, 5000, 4000, 0);
        set_frame(0);
        send_track(178, 0, 3040, 4040);
        send_track(179, 0, 5040, 4040);
        expect_result(178, 0, OK, 3040, 4040, 2);
        expect_result(179, 0, OK, 5040, 4040, 2);

        // LATE for frame 14 and NO_HISTORY for frame 2 while frame 0 is newest
        send_track(178, 14, 3100, 4100);
        expect_result(178, 14, LATE, 3100, 4100, 0);
        send_track(179, 2, 5100, 4100);
        expect_result(179, 2, NO_HISTORY, 5100, 4100, 0);
        check_entry(178, 0, 2, 3040, 4040);
        check_entry(179, 0, 2, 5040, 4040);

        // Both are still tracked into frame 1 from their frame 0 positions
        send_track(178, 1, 3080, 4080);
        send_track(179, 1, 5080, 4080);
        repeat (200) @(negedge clk);
        arm_break();
        check_int("frame 1 tracks wait for their frame", results.size(), 0);
        set_frame(1);
        expect_result(178, 1, OK, 3080, 4080, 2);
        expect_result(179, 1, OK, 5080, 4080, 2);
        check_int("178 tracked from frame 0", jobs_with_template(0, 3040, 4040), 1);
        check_int("179 tracked from frame 0", jobs_with_template(0, 5040, 4040), 1);

        // OUT_OF_BAND for frame 2 leaves the frame 0 and frame 1 entries
        send_track(179, 2, 5080, 4500);
        expect_result(179, 2, OUT_OF_BAND, 5080, 4500, 0);
        check_entry(179, 0, 2, 5040, 4040);
        check_entry(179, 1, 2, 5080, 4080);

        // OK in frame 1, a stray request for frame 3, then frame 2
        send_new(180, 0, 7000, 4000);
        expect_result(180, 0, NEW_TRACK, 7000, 4000, 0);
        send_track(180, 1, 7040, 4040);
        expect_result(180, 1, OK, 7040, 4040, 2);
        send_track(180, 3, 7200, 4200);
        expect_result(180, 3, NO_HISTORY, 7200, 4200, 0);
        check_entry(180, 1, 2, 7040, 4040);
        send_track(180, 2, 7080, 4080);
        repeat (200) @(negedge clk);
        check_int("frame 2 track waits for its frame", results.size(), 0);
        set_frame(2);
        expect_result(180, 2, OK, 7080, 4080, 2);
        check_int("180 tracked from frame 1", jobs_with_template(0, 7040, 4040), 1);

        // LATE for frame 1, which the table holds, loses that entry
        send_track(178, 1, 3090, 4090);
        expect_result(178, 1, LATE, 3090, 4090, 0);
        check_entry(178, 1, 3, 0, 0);
        send_track(178, 2, 3100, 4100);
        expect_result(178, 2, NO_HISTORY, 3100, 4100, 0);

        // A new track for frame 1 is kept, one for the dead frame 0 is lost
        send_new(181, 1, 9000, 4000);
        expect_result(181, 1, NEW_TRACK, 9000, 4000, 0);
        check_entry(181, 1, 2, 9000, 4000);
        send_new(182, 0, 9500, 4000);
        expect_result(182, 0, NEW_TRACK, 9500, 4000, 0);
        check_entry(182, 0, 3, 0, 0);
        expect_no_more_results(200);
    endtask

    // Entries many frames old are no history
    task automatic test_absence();
        start_block();
        frame_gap = 4500;
        for (int k = 0; k < 8; k++) begin
            send_new(200 + k, 0, 1000 + 100 * k, 2000);
            expect_result(200 + k, 0, NEW_TRACK, 1000 + 100 * k, 2000, 0);
            send_new(210 + k, 0, 1000 + 100 * k, 3000);
            expect_result(210 + k, 0, NEW_TRACK, 1000 + 100 * k, 3000, 0);
        end
        for (int frame = 0; frame <= 16; frame++) begin
            set_frame(frame % 16);
        end

        // Frame 17, numbered 1
        set_frame(1);
        for (int k = 0; k < 8; k++) begin
            send_track(200 + k, 1, 1000 + 100 * k, 2000);
        end
        arm_break();
        for (int k = 0; k < 8; k++) begin
            expect_result(200 + k, 1, NO_HISTORY, 1000 + 100 * k, 2000, 0);
        end
        for (int frame = 18; frame <= 32; frame++) begin
            set_frame(frame % 16);
        end

        // Frame 33, numbered 1
        set_frame(1);
        for (int k = 0; k < 8; k++) begin
            send_track(210 + k, 1, 1000 + 100 * k, 3000);
        end
        for (int k = 0; k < 8; k++) begin
            expect_result(210 + k, 1, NO_HISTORY, 1000 + 100 * k, 3000, 0);
        end
        check_int("no track ran", jobs.size(), 0);
        expect_no_more_results(200);
    endtask

    // Every track waits for one frame while frames start at the closest spacing
    task automatic test_close_frames();
        int frame5_at;
        int frame20_at = 0;
        int in_time = 0;
        int after = 0;
        int other = 0;
        int last_at = 0;
        start_block();
        set_frame(3);
        for (int k = 0; k < 512; k++) begin
            send_new(k, 3, 1000 + 64 * (k % 32), 2000 + 64 * (k / 32));
        end
        repeat (50) @(negedge clk);
        check_int("new tracks answered", results.size(), 512);
        results.delete();
        row_limit = 0;
        for (int k = 0; k < 512; k++) begin
            send_track(k, 4, 1010 + 64 * (k % 32), 2010 + 64 * (k / 32));
        end
        repeat (200) @(negedge clk);
        check_int("tracks for frame 4 wait", results.size(), 0);

        // 2,000 cycles are 500 pixel clocks at the fastest pixel clock. The rows of frame 4
        // never complete, but every query from frame 5 on finds its rows, so a track still
        // waiting when frame 20 carries the number 4 again would run.
        frame_gap = 2000;
        set_frame(4);
        set_frame(5);
        frame5_at = frame_changed_at;
        row_limit = 65535;
        for (int frame = 6; frame <= 24; frame++) begin
            set_frame(frame % 16);
            if (frame == 20) begin
                frame20_at = frame_changed_at;
            end
        end
        repeat (2000) @(negedge clk);

        foreach (results[k]) begin
            if (results[k].data[51:48] == 4'(LATE) && results[k].data[47:44] == 4'd4 && results[k].data[57:52] == 0) begin
                if (results[k].at < frame20_at) begin
                    in_time++;
                    last_at = (results[k].at > last_at) ? results[k].at : last_at;
                end else begin
                    after++;
                end
            end else begin
                other++;
                if (other <= 10) begin
                    fail($sformatf("track %0d: status %0d frame %0d iterations %0d", results[k].data[40:32], results[k].data[51:48], results[k].data[47:44], results[k].data[57:52]));
                end
            end
        end
        results.delete();
        $display("LATE before frame 20: %0d, the last %0d cycles after frame 5 started; LATE later: %0d; other results: %0d; jobs: %0d",
                 in_time, last_at - frame5_at, after, other, jobs.size());
        arm_break();
        check_int("tracks answered LATE before frame 20", in_time, 512);
        check_int("tracks answered LATE from frame 20 on", after, 0);
        check_int("other results", other, 0);
        check_int("tracks issued as jobs", jobs.size(), 0);
        expect_no_more_results(200);
    endtask

    // The scrub meets the tracks of a passed frame while the result queue is full
    task automatic test_close_frames_full();
        int          answers [512];
        int          marked = 0;
        int          unmarked = 0;
        int          left = 0;
        int          other = 0;
        int          twice = 0;
        int          missing = 0;
        int          released_at;
        int          last_at = 0;
        logic [63:0] word;
        start_block();
        set_frame(3);
        for (int k = 0; k < 512; k++) begin
            send_new(k, 3, 1000 + 64 * (k % 32), 2000 + 64 * (k / 32));
        end
        repeat (50) @(negedge clk);
        check_int("new tracks answered", results.size(), 512);
        results.delete();
        row_limit = 0;
        for (int k = 0; k < 512; k++) begin
            send_track(k, 4, 1010 + 64 * (k % 32), 2010 + 64 * (k / 32));
        end
        repeat (200) @(negedge clk);
        check_int("tracks for frame 4 wait", results.size(), 0);

        // res_ready is held low from frame 4 until 1,000 cycles into frame 20. The first four
        // LATE answers after frame 5 fill the result queue, so the scrub can only mark the
        // other entries. Frame 20 carries the number 4 again and every query finds its rows,
        // so an entry left unmarked would run there.
        frame_gap = 2000;
        set_frame(4);
        res_ready_mode = 1;
        set_frame(5);
        row_limit = 65535;
        for (int frame = 6; frame <= 20; frame++) begin
            set_frame(frame % 16);
        end
        repeat (1000) @(negedge clk);

        for (int k = 0; k < 1024; k++) begin
            word = table_peek(k);
            if (word[37:36] == 2'd1 && word[54]) begin
                marked++;
            end else if (word[37:36] == 2'd1) begin
                unmarked++;
            end
        end
        $display("before the release: %0d waiting entries with the late bit, %0d without", marked, unmarked);
        check_int("result queue full before the release", dut.u_results.full, 1);
        check_int("results taken before the release", results.size(), 0);
        check_int("waiting entries without the late bit", unmarked, 0);
        res_ready_mode = 0;
        released_at = cycle;
        repeat (8000) @(negedge clk);

        foreach (answers[k]) begin
            answers[k] = 0;
        end
        foreach (results[k]) begin
            int id;
            id = results[k].data[40:32];
            if (results[k].data[51:48] == 4'(LATE) && results[k].data[47:44] == 4'd4 && results[k].data[57:52] == 0 &&
                results[k].data[15:0] == 16'(1010 + 64 * (id % 32)) && results[k].data[31:16] == 16'(2010 + 64 * (id / 32))) begin
                answers[id]++;
                last_at = (results[k].at > last_at) ? results[k].at : last_at;
            end else begin
                other++;
                if (other <= 10) begin
                    fail($sformatf("track %0d: status %0d frame %0d iterations %0d", id, results[k].data[51:48], results[k].data[47:44], results[k].data[57:52]));
                end
            end
        end
        results.delete();
        foreach (answers[k]) begin
            if (answers[k] == 0) begin
                missing++;
            end else if (answers[k] > 1) begin
                twice++;
            end
        end
        for (int k = 0; k < 1024; k++) begin
            word = table_peek(k);
            if (word[37:36] == 2'd1) begin
                left++;
            end
        end
        $display("after the release: %0d tracks without LATE, %0d LATE more than once, the last LATE %0d cycles after the release; other results: %0d, jobs: %0d, entries still waiting: %0d",
                 missing, twice, last_at - released_at, other, jobs.size(), left);
        arm_break();
        check_int("tracks without a LATE answer", missing, 0);
        check_int("tracks answered LATE more than once", twice, 0);
        check_int("other results", other, 0);
        check_int("tracks issued as jobs", jobs.size(), 0);
        check_int("entries still waiting", left, 0);
        expect_no_more_results(200);
    endtask

    // Scrub reads seen at the table port while the executor is idle
    int scrub_seen_at = -1;

    task automatic wait_for_read(input int address);
        int waited = 0;
        while (!(tt_men && tt_ren && !tt_wen && tt_addr == 10'(address))) begin
            @(negedge clk);
            waited++;
            if (waited > 20000) begin
                fail($sformatf("no read of table word %0d while the block is idle", address));
                return;
            end
        end
        scrub_seen_at = cycle;
    endtask

    // Drives the request from this falling edge on
    task automatic send_here(input logic [63:0] word);
        req_valid = 1'b1;
        req_data  = word;
        while (!req_ready) begin
            @(negedge clk);
        end
        @(posedge clk);
        #1;
        accepted++;
        accepted_at = cycle;
        req_valid = 1'b0;
        req_data  = '0;
    endtask

    // Writes that land between a scrub read and its write win
    task automatic test_scrub_race();
        start_block();
        send_new(300, 0, 3000, 3000);
        send_new(301, 0, 3010, 3010);
        send_new(400, 0, 4000, 4000);
        send_new(400, 3, 4100, 4100);
        send_new(401, 2, 4200, 4200);
        repeat (50) @(negedge clk);
        check_int("new tracks answered", results.size(), 5);
        results.delete();
        set_frame(0);
        set_frame(1);

        // Frame 0 is dead from frame 2 on. A new track for ID 300 and a waiting
        // track for ID 400 replace their dead words right after the scrub read them.
        set_frame(2);
        wait_for_read(600);
        send_here(track_word(1, 300, 2, 3500, 3500));
        check_int("new track taken right after the scrub read", accepted_at - scrub_seen_at <= 2, 1);
        wait_for_read(800);
        send_here(track_word(0, 400, 4, 4150, 4150));
        check_int("track taken right after the scrub read", accepted_at - scrub_seen_at <= 2, 1);
        expect_result(300, 2, NEW_TRACK, 3500, 3500, 0);
        repeat (4500) @(negedge clk);
        arm_break();
        check_entry(300, 2, 2, 3500, 3500);
        check_entry(400, 4, 1, 0, 0);
        check_empty(301, 0);
        check_entry(400, 3, 2, 4100, 4100);
        check_entry(401, 2, 2, 4200, 4200);

        // Both go on from the entries written in the race
        set_frame(3);
        send_track(300, 3, 3520, 3520);
        expect_result(300, 3, OK, 3520, 3520, 2);
        check_int("300 tracked from its new track", jobs_with_template(0, 3500, 3500), 1);
        set_frame(4);
        expect_result(400, 4, OK, 4150, 4150, 2);
        check_int("400 tracked from frame 3", jobs_with_template(0, 4100, 4100), 1);
        expect_no_more_results(200);
    endtask

    // Frame starts closer than a pass make it urgent
    task automatic test_urgency();
        logic [63:0] dead;
        int          frame6_at;
        int          frame9_at;
        int          held;
        int          left;
        start_block();
        dead = '0;
        dead[37:36] = 2'd2;
        dead[35:32] = 4'd4;
        dead[31:0]  = 32'h1234_5678;
        for (int k = 0; k < 1024; k++) begin
            table_poke(k, dead);
        end

        // The pass of frame 5 finds nothing dead, frame 6 kills the frame 4 entries
        set_frame(5);
        send_new(502, 4, 6000, 6000);
        expect_result(502, 4, NEW_TRACK, 6000, 6000, 0);
        script_pass(0, 6000, 6000, OK, 6010, 6010, 3, 1500);
        script_verdict(6005, ELIGIBLE, 1);
        script_verdict(6005, VLATE, 1);
        old_queries = 1'b1;
        send_track(502, 5, 6010, 6010);
        send_new(501, 5, 7000, 7000);
        expect_result(501, 5, NEW_TRACK, 7000, 7000, 0);
        row_limit = 0;
        send_track(501, 6, 7010, 7010);
        frame_gap = 1000;
        set_frame(6);
        frame6_at = cycle;

        // Requests and scans are held until the running pass ends, and the
        // running track ends meanwhile. The band writer's re-check of that track
        // is for frame 5 and answers LATE. The waiting track becomes eligible
        // during the pass.
        repeat (4) @(negedge clk);
        fork
            begin
                repeat (100) @(negedge clk);
                row_limit = 65535;
            end
        join_none
        send_new(500, 6, 8000, 8000);
        held = accepted_at - frame6_at;
        $display("request held for %0d cycles after the second frame start", held);
        arm_break();
        check_int("request held until the urgent pass ends", held > 2500, 1);
        expect_result(502, 5, LATE, 6010, 6010, 0);
        check_int("track ended during the urgent pass", last_result_at < accepted_at, 1);
        wait_for_job(0, 7000, 7000);
        check_int("waiting track held during the urgent pass", jobs[find_job(0, 7000, 7000)].at - frame6_at > 2500, 1);
        old_queries = 1'b0;
        expect_result(500, 6, NEW_TRACK, 8000, 8000, 0);
        expect_result(501, 6, OK, 7010, 7010, 2);

        // The queued pass clears the words that the first one passed before frame 6
        repeat (6000) @(negedge clk);
        left = 0;
        for (int k = 0; k < 1024; k++) begin
            if (table_peek(k) == dead) begin
                left++;
            end
        end
        check_int("dead entries left after the queued pass", left, 0);
        check_entry(502, 5, 3, 0, 0);
        check_entry(500, 6, 2, 8000, 8000);

        // Every word dead and the pass urgent from its start: a request held on
        // the port measures the pass
        dead[35:32] = 4'd7;
        for (int k = 0; k < 1024; k++) begin
            table_poke(k, dead);
        end
        frame_gap = 10000;
        set_frame(8);
        frame_gap = 1;
        set_frame(9);
        frame9_at = cycle;
        repeat (4) @(negedge clk);
        send_new(503, 9, 9000, 9000);
        $display("urgent pass over 1,024 dead words: %0d cycles", accepted_at - frame9_at);
        check_int("urgent pass within 5,200 cycles", accepted_at - frame9_at <= 5200, 1);
        expect_result(503, 9, NEW_TRACK, 9000, 9000, 0);
        repeat (6000) @(negedge clk);
        left = 0;
        for (int k = 0; k < 1024; k++) begin
            if (table_peek(k) == dead) begin
                left++;
            end
        end
        check_int("dead entries left after the urgent pass", left, 0);
        expect_no_more_results(200);
    endtask

    // Watchdog
    initial begin
        int limit;
        if (!$value$plusargs("watchdog=%d", limit)) begin
            limit = 200000;
        end
        repeat (limit) @(posedge clk);
        $display("FAIL %s (watchdog after %0d cycles)", test_name, limit);
        $finish;
    end

    initial begin
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "sweep";
        end
        break_mode = $test$plusargs("break");
        verbose = $test$plusargs("verbose");
        repeat (2) @(negedge clk);
        case (test_name)
            "sweep":             test_sweep();
            "immediate":         test_immediate();
            "duplicate":         test_duplicate();
            "config":            test_config();
            "backpressure":      test_backpressure();
            "backward":          test_backward();
            "late":              test_late();
            "fairness":          test_fairness();
            "acceptance":        test_acceptance();
            "absence":           test_absence();
            "scrub_race":        test_scrub_race();
            "urgency":           test_urgency();
            "close_frames":      test_close_frames();
            "close_frames_full": test_close_frames_full();
            default:             fail($sformatf("unknown test %s", test_name));
        endcase
        if (break_armed) begin
            fail("broken check never ran");
        end
        finish_test();
    end

endmodule
