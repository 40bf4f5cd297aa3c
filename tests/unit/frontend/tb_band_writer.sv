// Band writer bench: directed rows, replay faults and eligibility queries
`timescale 1ns / 1ps
module tb_band_writer;

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         pv_valid = 1'b0;
    logic         pv_ready;
    logic [1:0]   pv_level = '0;
    logic [8:0]   pv_row = '0;
    logic [9:0]   pv_x = '0;
    logic [7:0]   pv_data = '0;
    logic         pv_frame_start = 1'b0;
    logic         rv_valid = 1'b0;
    logic         rv_ready;
    logic [19:0]  rv_entry = '0;
    logic [3:0]   wr_valid;
    logic [3:0]   wr_ready = '0;
    logic [3:0]   wr_odd;
    logic [39:0]  wr_addr;
    logic [255:0] wr_data;
    logic [3:0]   wr_urgent;
    logic [3:0]   frame_count;
    logic         frame_seen;
    logic         q_valid = 1'b0;
    logic [3:0]   q_frame = '0;
    logic [15:0]  q_c = '0;
    logic         r_valid;
    logic [1:0]   r_verdict;
    logic         r_settling;

    trk_band_writer dut (.*);

    always #4.63 clk = ~clk;

    localparam int WIDTH [3]     = '{640, 320, 160};
    localparam int BASE [6]      = '{0, 440, 580, 620, 860, 960};
    localparam int ROW_WORDS [6] = '{40, 20, 10, 40, 20, 10};
    localparam int GROUPS [6]    = '{11, 7, 4, 6, 5, 4};

    localparam logic [1:0] ELIGIBLE = 2'd0;
    localparam logic [1:0] WAIT     = 2'd1;
    localparam logic [1:0] LATE     = 2'd2;
    localparam logic [1:0] MISSING  = 2'd3;

    int errors;
    int corrupt;
    int writes;
    int queries;

    function automatic logic [7:0] pixel_value(int frame, int band, int row, int x);
        return 8'((frame * 37 + band * 101 + row * 13 + x * 7 + (x >> 3) * 5) ^ (row >> 2));
    endfunction

    function automatic int band_of_address(int address);
        for (int band = 5; band >= 0; band--) begin
            if (address >= BASE[band]) begin
                return band;
            end
        end
        return 0;
    endfunction

    // Expected writes, one list for each pair and band
    typedef struct packed {
        logic        odd;
        logic [9:0]  addr;
        logic [63:0] data;
    } write_t;

    // Fixed rings rather than queues: arrays of wide queues are not simulated
    // correctly by the Verilator release in use.
    localparam int RING = 4096;

    write_t expected [24][RING];
    int     ring_head [24];
    int     ring_tail [24];

    task automatic expect_word(int frame, int band, int row, int word);
        write_t item;
        int     level;
        level     = band % 3;
        item.odd  = word[0];
        item.addr = 10'(BASE[band] + ((row >> 2) % GROUPS[band]) * ROW_WORDS[band] + (word >> 1));
        for (int byte_index = 0; byte_index < 8; byte_index++) begin
            item.data[8 * byte_index +: 8] = pixel_value(frame, band, row, 8 * word + byte_index);
        end
        if (corrupt == 1 && band == 4 && row == 7 && word == 3) begin
            item.data[0] = ~item.data[0];
        end
        expected[(row % 4) * 6 + band][ring_tail[(row % 4) * 6 + band] % RING] = item;
        ring_tail[(row % 4) * 6 + band]++;
    endtask

    function automatic int pending_writes();
        int total;
        total = 0;
        for (int pair = 0; pair < 4; pair++) begin
            for (int band = 0; band < 6; band++) begin
                total += ring_tail[pair * 6 + band] - ring_head[pair * 6 + band];
            end
        end
        return total;
    endfunction

    // Fetch side: random free cycles, and the bank at once when urgent
    task automatic check_write(int pair, write_t got);
        write_t want;
        int     band;
        band = band_of_address(int'(got.addr));
        writes++;
        if (ring_tail[pair * 6 + band] == ring_head[pair * 6 + band]) begin
            $display("ERROR: unexpected write pair %0d band %0d addr %0d", pair, band, got.addr);
            errors++;
        end else begin
            want = expected[pair * 6 + band][ring_head[pair * 6 + band] % RING];
            ring_head[pair * 6 + band]++;
            if (got !== want) begin
                $display("ERROR: pair %0d band %0d wrote odd %0d addr %0d data %h, expected odd %0d addr %0d data %h",
                         pair, band, got.odd, got.addr, got.data, want.odd, want.addr, want.data);
                errors++;
            end
        end
    endtask

    int stall_cycle;
    int full_cycles;
    int step_cycles;

    always @(posedge clk) begin
        if (rst_n) begin
            for (int pair = 0; pair < 4; pair++) begin
                if (wr_valid[pair] && wr_ready[pair]) begin
                    check_write(pair, '{odd: wr_odd[pair], addr: wr_addr[10 * pair +: 10], data: wr_data[64 * pair +: 64]});
                end
            end
        end
        // Every few thousand cycles the banks stay busy for a while, so the
        // queues fill and both streams are held back
        stall_cycle <= (stall_cycle + 1) % 3000;
        if (|dut.queue_full) begin
            full_cycles++;
        end
        if (|dut.band_hold) begin
            step_cycles++;
        end
        for (int pair = 0; pair < 4; pair++) begin
            wr_ready[pair] <= (stall_cycle >= 200) && (wr_urgent[pair] || ($urandom_range(0, 9) < 2));
        end
    end

    bit frame_start_next;

    // Current-frame rows. Rows of two levels can be interleaved pixel by pixel.
    task automatic pv_send(int frame, int level, int row, int x, bit frame_start);
        bit taken;
        taken = 1'b0;
        while (!taken) begin
            @(negedge clk);
            pv_valid       = 1'b1;
            pv_level       = 2'(level);
            pv_row         = 9'(row);
            pv_x           = 10'(x);
            pv_data        = pixel_value(frame, level, row, x);
            pv_frame_start = frame_start;
            #1;
            taken = pv_ready;
            @(posedge clk);
        end
        if ((x % 8) == 7) begin
            expect_word(frame, level, row, x / 8);
        end
        if ($urandom_range(0, 3) == 0) begin
            pv_stop();
        end
    endtask

    // Inputs stay valid from one send to the next, so a stream ends here
    task automatic pv_stop();
        @(negedge clk);
        pv_valid = 1'b0;
        @(posedge clk);
    endtask

    task automatic pv_row_pair(int frame, int row0, int row1, int length0, int length1);
        int x1;
        x1 = 0;
        for (int x0 = 0; x0 < length0; x0++) begin
            pv_send(frame, 0, row0, x0, frame_start_next && row0 == 0 && x0 == 0);
            if (row1 >= 0 && x0[0] && x1 < length1) begin
                pv_send(frame, 1, row1, x1, 1'b0);
                x1++;
            end
        end
    endtask

    task automatic pv_level_row(int frame, int level, int row, int length);
        for (int x = 0; x < length; x++) begin
            pv_send(frame, level, row, x, 1'b0);
        end
    endtask

    task automatic pv_frame(int frame, int first_row, int rows0, int rows1, int rows2, int short_row0, int short_length0,
                            int short_row1, int short_length1);
        frame_start_next = (first_row == 0);
        for (int row = first_row; row < rows0; row++) begin
            int length0;
            int length1;
            length0 = (row == short_row0) ? short_length0 : WIDTH[0];
            length1 = (row / 2 == short_row1) ? short_length1 : WIDTH[1];
            pv_row_pair(frame, row, (row[0] && row / 2 < rows1) ? row / 2 : -1, length0, length1);
            frame_start_next = 1'b0;
            if (row % 4 == 3 && row / 4 < rows2) begin
                pv_level_row(frame, 2, row / 4, WIDTH[2]);
            end
        end
    endtask

    // Replay rows: header, then two pixels a beat
    task automatic rv_beat(logic [19:0] entry);
        bit taken;
        taken = 1'b0;
        while (!taken) begin
            @(negedge clk);
            rv_valid = 1'b1;
            rv_entry = entry;
            #1;
            taken = rv_ready;
            @(posedge clk);
        end
        if ($urandom_range(0, 2) == 0) begin
            rv_stop();
        end
    endtask

    task automatic rv_stop();
        @(negedge clk);
        rv_valid = 1'b0;
        @(posedge clk);
    endtask

    task automatic rv_row(int frame, int level, int row, int pixels, bit frame_start, bit kept);
        rv_beat({frame_start, 1'b1, 2'(level), 7'd0, 9'(row)});
        for (int x = 0; x < pixels; x += 2) begin
            rv_beat({1'b0, 1'b0, 2'(level), pixel_value(frame, level + 3, row, x + 1), pixel_value(frame, level + 3, row, x)});
            if (kept && (x % 8) == 6) begin
                expect_word(frame, level + 3, row, x / 8);
            end
        end
    endtask

    task automatic drain();
        int cycles;
        pv_stop();
        cycles = 0;
        while (pending_writes() != 0 && cycles < 20000) begin
            @(posedge clk);
            cycles++;
        end
        repeat (20) @(posedge clk);
        if (pending_writes() != 0) begin
            $display("ERROR: %0d expected writes never came", pending_writes());
            errors++;
        end
    endtask

    // Queries: the verdict must come exactly two cycles later
    task automatic check_query(string name, int c, int frame, logic [1:0] want);
        logic [1:0] wanted;
        wanted = want;
        if (corrupt == 2 && queries == 0) begin
            wanted = ~want;
        end
        queries++;
        @(negedge clk);
        q_valid = 1'b1;
        q_frame = 4'(frame);
        q_c     = 16'(c);
        @(negedge clk);
        q_valid = 1'b0;
        if (r_valid) begin
            $display("ERROR: %s answered after one cycle", name);
            errors++;
        end
        @(negedge clk);
        if (!r_valid) begin
            $display("ERROR: %s not answered after two cycles", name);
            errors++;
        end else if (r_verdict !== wanted) begin
            $display("ERROR: %s (c %0d frame %0d) gave %0d, expected %0d", name, c, frame, r_verdict, wanted);
            errors++;
        end
    endtask

    // Back-to-back queries, checked in order
    task automatic query_burst(int c_first, int c_second, int frame, logic [1:0] first_want, logic [1:0] second_want);
        @(negedge clk);
        q_valid = 1'b1;
        q_frame = 4'(frame);
        q_c     = 16'(c_first);
        @(negedge clk);
        q_c     = 16'(c_second);
        @(negedge clk);
        q_valid = 1'b0;
        if (!r_valid || r_verdict !== first_want) begin
            $display("ERROR: burst first gave %0d valid %0d, expected %0d", r_verdict, r_valid, first_want);
            errors++;
        end
        @(negedge clk);
        if (!r_valid || r_verdict !== second_want) begin
            $display("ERROR: burst second gave %0d valid %0d, expected %0d", r_verdict, r_valid, second_want);
            errors++;
        end
    endtask

    // Reference for the random frames: what the bench sent to each band in the
    // frame that the band holds. Row states: 0 no word, 1 cut short, 2 complete.
    localparam int HALF [3]   = '{192, 96, 48};
    localparam int HEIGHT [3] = '{480, 240, 120};

    bit  band_has_frame [6];
    int  band_frame [6];
    byte row_state [6][480];

    task automatic note_row(int frame, int band, int row, int words);
        if (words == 0) begin
            return;
        end
        if (!band_has_frame[band] || band_frame[band] != frame) begin
            band_has_frame[band] = 1'b1;
            band_frame[band]     = frame;
            for (int r = 0; r < 480; r++) begin
                row_state[band][r] = 0;
            end
        end
        row_state[band][row] = (words == WIDTH[band % 3] / 8) ? 2 : 1;
    endtask

    function automatic logic [1:0] reference_verdict(int c, int frame);
        bit late;
        bit missing;
        bit waiting;
        late    = 1'b0;
        missing = 1'b0;
        waiting = 1'b0;
        for (int band = 0; band < 6; band++) begin
            int level;
            int middle;
            int lo;
            int hi;
            int started;
            int newest;
            int diff;
            level  = band % 3;
            middle = c >>> level;
            lo     = (middle - HALF[level] - 288) >>> 6;
            lo     = (lo < 0) ? 0 : lo;
            hi     = ((middle + HALF[level] - 288) >>> 6) + 10;
            hi     = (hi > HEIGHT[level] - 1) ? HEIGHT[level] - 1 : hi;
            diff   = (band_frame[band] - frame) & 15;
            if (!band_has_frame[band] || diff >= 8) begin
                waiting = 1'b1;
                continue;
            end
            if (diff != 0) begin
                late = 1'b1;
                continue;
            end
            started = -1;
            newest  = -1;
            for (int r = 0; r < HEIGHT[level]; r++) begin
                if (row_state[band][r] != 0) begin
                    started = r;
                end
                if (row_state[band][r] == 2) begin
                    newest = r;
                end
            end
            if (lo < started - ROWS_OF[band] + 1) begin
                late = 1'b1;
                continue;
            end
            if (newest < 0) begin
                waiting = 1'b1;
                continue;
            end
            for (int r = lo; r <= ((hi < newest) ? hi : newest); r++) begin
                if (row_state[band][r] != 2) begin
                    missing = 1'b1;
                end
            end
            if (newest < hi) begin
                waiting = 1'b1;
            end
        end
        return late ? LATE : missing ? MISSING : waiting ? WAIT : ELIGIBLE;
    endfunction

    localparam int ROWS_OF [6] = '{44, 28, 16, 24, 20, 16};

    // Length of a random row: mostly whole, sometimes cut, sometimes no word
    int fault_percent;

    function automatic int random_length(int level);
        int pick;
        pick = $urandom_range(0, 99);
        if (pick >= fault_percent) begin
            return WIDTH[level];
        end else if (pick < fault_percent / 2) begin
            return 2 * $urandom_range(4, WIDTH[level] / 2 - 1);
        end
        return 2 * $urandom_range(0, 3);
    endfunction

    int verdict_count [4];

    // Row counts near those of the directed frames, so that the windows of
    // midpoints around row 30 hold every verdict
    localparam int RANDOM_ROWS [6] = '{60, 30, 15, 46, 28, 15};

    task automatic random_current(int frame);
        for (int level = 0; level < 3; level++) begin
            for (int row = 0; row < RANDOM_ROWS[level] + $urandom_range(0, 2); row++) begin
                int length;
                length = random_length(level);
                if (level == 0 && row == 0 && length == 0) begin
                    length = 2;
                end
                for (int x = 0; x < length; x++) begin
                    pv_send(frame, level, row, x, level == 0 && row == 0 && x == 0);
                end
                note_row(frame, level, row, length / 8);
            end
        end
        pv_stop();
    endtask

    task automatic random_replay(int frame);
        for (int level = 2; level >= 0; level--) begin
            for (int row = 0; row < RANDOM_ROWS[level + 3] + $urandom_range(0, 2); row++) begin
                int length;
                length = random_length(level);
                rv_row(frame, level, row, length, level == 2 && row == 0, 1'b1);
                note_row(frame, level + 3, row, length / 8);
                if ($urandom_range(0, 19) == 0) begin
                    rv_row(frame, level, row - $urandom_range(0, 3), WIDTH[level], 1'b0, 1'b0);
                end
            end
        end
        rv_stop();
    endtask

    // Replay driver, one phase for each stimulus step of the main sequence
    int replay_phase;
    int replay_finished;

    initial begin
        wait (replay_phase == 1);
        repeat (10) @(posedge clk);
        for (int row = 0; row < 15; row++) begin
            rv_row(0, 2, row, WIDTH[2], row == 0, 1'b1);
        end
        for (int row = 0; row < 28; row++) begin
            rv_row(0, 1, row, WIDTH[1], 1'b0, 1'b1);
        end
        for (int row = 0; row < 46; row++) begin
            if (row != 44) begin
                rv_row(0, 0, row, WIDTH[0], 1'b0, 1'b1);
            end
        end
        rv_stop();
        replay_finished = 1;
        wait (replay_phase == 2);
        rv_row(0, 2, 15, WIDTH[2], 1'b0, 1'b1);
        rv_stop();
        replay_finished = 2;
        wait (replay_phase == 3);
        repeat (10) @(posedge clk);
        for (int row = 0; row < 16; row++) begin
            rv_row(1, 2, row, WIDTH[2], row == 0, 1'b1);
        end
        for (int row = 0; row < 28; row++) begin
            rv_row(1, 1, row, WIDTH[1], 1'b0, 1'b1);
        end
        for (int row = 0; row < 46; row++) begin
            rv_row(1, 0, row, WIDTH[0], 1'b0, 1'b1);
        end
        rv_stop();
        replay_finished = 3;
        wait (replay_phase == 4);
        repeat (10) @(posedge clk);
        for (int row = 0; row < 18; row++) begin
            rv_row(2, 2, row, WIDTH[2], row == 0, 1'b1);
        end
        for (int row = 0; row < 30; row++) begin
            rv_row(2, 1, row, (row == 15) ? 100 : WIDTH[1], 1'b0, 1'b1);
        end
        for (int row = 0; row < 56; row++) begin
            rv_row(2, 0, row, WIDTH[0], 1'b0, 1'b1);
        end
        rv_stop();
        replay_finished = 4;
        wait (replay_phase == 5);
        repeat (10) @(posedge clk);
        for (int row = 0; row < 18; row++) begin
            if (row < 14 || row > 16) begin
                rv_row(3, 2, row, WIDTH[2], row == 0, 1'b1);
            end
        end
        for (int row = 0; row < 28; row++) begin
            rv_row(3, 1, row, WIDTH[1], 1'b0, 1'b1);
        end
        for (int row = 0; row < 46; row++) begin
            rv_row(3, 0, row, WIDTH[0], 1'b0, 1'b1);
        end
        rv_stop();
        replay_finished = 5;
    end

    initial begin
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = 0;
        end
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        // After reset
        if (frame_count !== 4'hf || frame_seen !== 1'b0) begin
            $display("ERROR: frame count %0d seen %0d after reset", frame_count, frame_seen);
            errors++;
        end
        check_query("empty bands", 1920, 0, WAIT);

        // Frame 0: current rows, and a replay with previous level-0 row 44 withheld
        replay_phase = 1;
            pv_frame(0, 0, 60, 30, 15, -1, 0, -1, 0);
        wait (replay_finished == 1);
        drain();
        if (frame_count !== 4'd0 || frame_seen !== 1'b1) begin
            $display("ERROR: frame count %0d seen %0d in frame 0", frame_count, frame_seen);
            errors++;
        end
        check_query("all rows present", 1920, 0, ELIGIBLE);
        check_query("withheld row", 2560, 0, MISSING);
        check_query("overwritten row", 1280, 0, LATE);
        check_query("frame still to come", 1920, 1, WAIT);
        check_query("frame passed", 1920, 15, LATE);
        check_query("rows not yet written", 2240, 0, WAIT);
        query_burst(1920, 2560, 0, ELIGIBLE, MISSING);

        // The level-2 rows that were waited for
        replay_phase = 2;
            pv_level_row(0, 2, 15, WIDTH[2]);
        wait (replay_finished == 2);
        drain();
        check_query("waited rows written", 2240, 0, ELIGIBLE);

        // Replay faults: repeated, out-of-range and invalid-level rows are dropped
        rv_row(0, 1, 10, WIDTH[1], 1'b0, 1'b0);
        rv_row(0, 1, 300, WIDTH[1], 1'b0, 1'b0);
        rv_row(0, 3, 50, 64, 1'b0, 1'b0);
        drain();
        check_query("dropped rows change nothing", 1920, 0, ELIGIBLE);

        // Frame 1 starts: the bands keep frame 0 until their first word
        frame_start_next = 1'b1;
        pv_send(1, 0, 0, 0, 1'b1);
        pv_stop();
        frame_start_next = 1'b0;
        repeat (4) @(posedge clk);
        if (frame_count !== 4'd1) begin
            $display("ERROR: frame count %0d after the second frame start", frame_count);
            errors++;
        end
        check_query("old frame before its first word", 1920, 0, ELIGIBLE);
        for (int x = 1; x < 8; x++) begin
            pv_send(1, 0, 0, x, 1'b0);
        end
        drain();
        check_query("old frame after a new word", 1920, 0, LATE);
        check_query("new frame still filling", 1920, 1, WAIT);

        // Frame 1: current level-0 row 30 cut short
        replay_phase = 3;
            for (int x = 8; x < WIDTH[0]; x++) begin
                pv_send(1, 0, 0, x, 1'b0);
            end
            pv_frame(1, 1, 60, 30, 15, 30, 100, -1, 0);
        wait (replay_finished == 3);
        drain();
        check_query("current row cut short", 1920, 1, MISSING);
        check_query("rows past the cut", 3456, 1, WAIT);
        check_query("frame 0 after frame 1", 1920, 0, LATE);

        // Frame 2: previous level-1 row 15 cut short
        replay_phase = 4;
            pv_frame(2, 0, 72, 30, 18, -1, 0, -1, 0);
        wait (replay_finished == 4);
        drain();
        if (frame_count !== 4'd2) begin
            $display("ERROR: frame count %0d in frame 2", frame_count);
            errors++;
        end
        check_query("previous row cut short", 2700, 2, MISSING);
        check_query("frame 2 eligible", 2816, 2, ELIGIBLE);

        // Frame 3: current level-1 row 12 gets no word at all, so the band
        // steps over it, and replay rows 14 to 16 of level 2 are skipped
        replay_phase = 5;
        pv_frame(3, 0, 60, 30, 15, -1, 0, 12, 5);
        wait (replay_finished == 5);
        drain();
        check_query("current row without a word", 1920, 3, MISSING);
        check_query("skipped replay rows", 2500, 3, MISSING);
        check_query("frame 2 after frame 3", 2816, 2, LATE);

        // Random frames against the reference, queried once the writes drain.
        // Every verdict must come up at least once.
        for (int frame = 4; frame < 10; frame++) begin
            fault_percent = (frame < 6) ? 0 : 2 * (frame - 5);
            random_current(frame);
            random_replay(frame);
            drain();
            for (int query = 0; query < 60; query++) begin
                int c;
                int asked;
                c     = ($urandom_range(0, 3) == 0) ? $urandom_range(0, 24000) : $urandom_range(1700, 2700);
                asked = ($urandom_range(0, 3) == 0) ? (frame + $urandom_range(0, 2) + 15) % 16 : frame;
                verdict_count[reference_verdict(c, asked)]++;
                check_query($sformatf("random frame %0d", frame), c, asked, reference_verdict(c, asked));
            end
        end

        if (full_cycles == 0) begin
            $display("ERROR: no pair queue was ever full");
            errors++;
        end
        for (int verdict = 0; verdict < 4; verdict++) begin
            if (verdict_count[verdict] == 0) begin
                $display("ERROR: the random frames never expected verdict %0d", verdict);
                errors++;
            end
        end
        $display("random verdicts: eligible %0d, wait %0d, late %0d, missing %0d",
                 verdict_count[0], verdict_count[1], verdict_count[2], verdict_count[3]);
        if (step_cycles == 0) begin
            $display("ERROR: no band ever stepped over a skipped row");
            errors++;
        end
        $display("writes %0d, queries %0d, cycles with a full queue %0d, band steps %0d",
                 writes, queries, full_cycles, step_cycles);
        if (errors == 0) begin
            $display("PASS tb_band_writer");
        end else begin
            $display("FAIL tb_band_writer: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(40_000_000);
        $display("FAIL tb_band_writer: watchdog");
        $finish;
    end

endmodule
