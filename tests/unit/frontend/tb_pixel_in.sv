// Pixel input bench with the top's reset synchronizers: framing after resets, blanking, stray
// line valids, and pix_rst_n alone while words wait in both FIFOs
`timescale 1ns / 1ps
module tb_pixel_in;

    logic        clk = 1'b0;
    logic        pix_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        pix_rst_n = 1'b0;
    logic [7:0]  sen_data = '0;
    logic        sen_fval = 1'b0;
    logic        sen_lval = 1'b0;
    logic [15:0] rpl_data = '0;
    logic        rpl_lval = 1'b0;
    logic [1:0]  rpl_level = '0;
    logic        rpl_fval = 1'b0;
    logic        sv_valid;
    logic        sv_ready = 1'b0;
    logic [9:0]  sv_entry;
    logic        rv_valid;
    logic        rv_ready = 1'b0;
    logic [19:0] rv_entry;

    // Resets as the top builds them. With +old_resets the pixel reset instead reaches both domains
    // through release-only synchronizers and clears both FIFOs, which the bench must reject.
    bit   old_resets;
    logic core_rst_n;
    logic pix_core_rst_n;
    logic pix_input_rst_n;
    logic either_pix_rst_n;
    logic either_core_rst_n;
    logic read_rst_n;
    logic write_rst_n;
    logic input_rst_n;

    trk_reset_sync u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    trk_reset_sync u_reset_pix (
        .clk       (pix_clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (pix_core_rst_n)
    );

    trk_reset_sample u_reset_input (
        .clk       (pix_clk),
        .clear_n   (rst_n),
        .rst_in_n  (pix_rst_n),
        .test_mode (1'b0),
        .rst_out_n (pix_input_rst_n)
    );

    trk_reset_sync u_reset_old_pix (
        .clk       (pix_clk),
        .rst_in_n  (rst_n & pix_rst_n),
        .test_mode (1'b0),
        .rst_out_n (either_pix_rst_n)
    );

    trk_reset_sync u_reset_old_fifo (
        .clk       (clk),
        .rst_in_n  (rst_n & pix_rst_n),
        .test_mode (1'b0),
        .rst_out_n (either_core_rst_n)
    );

    assign read_rst_n  = old_resets ? either_core_rst_n : core_rst_n;
    assign write_rst_n = old_resets ? either_pix_rst_n : pix_core_rst_n;
    assign input_rst_n = old_resets ? either_pix_rst_n : pix_input_rst_n;

    trk_pixel_in dut (
        .clk       (clk),
        .pix_clk   (pix_clk),
        .pix_rst_n (input_rst_n),
        .wr_rst_n  (write_rst_n),
        .rd_rst_n  (read_rst_n),
        .sen_data  (sen_data),
        .sen_fval  (sen_fval),
        .sen_lval  (sen_lval),
        .rpl_data  (rpl_data),
        .rpl_lval  (rpl_lval),
        .rpl_level (rpl_level),
        .rpl_fval  (rpl_fval),
        .sv_valid  (sv_valid),
        .sv_ready  (sv_ready),
        .sv_entry  (sv_entry),
        .rv_valid  (rv_valid),
        .rv_ready  (rv_ready),
        .rv_entry  (rv_entry)
    );

    always #4.63 clk = ~clk;
    always #18.52 pix_clk = ~pix_clk;

    int sensor_expected [$];
    int replay_expected [$];
    int errors;
    int sensor_seen;
    int replay_seen;
    int corrupt;
    bit reset_hit;
    bit hold_ready;
    bit hold_replay;
    int keep_limit = 1 << 30;

    // Core side: random ready, entries compared in order
    always @(posedge clk) begin
        if (read_rst_n && sv_valid && sv_ready) begin
            if (sensor_expected.size() == 0) begin
                $display("ERROR: sensor entry %h not expected", sv_entry);
                errors++;
            end else begin
                int want;
                want = sensor_expected.pop_front();
                if (corrupt == 1 && sensor_seen == 30) begin
                    want = want ^ 1;
                end
                if (int'(sv_entry) != want) begin
                    $display("ERROR: sensor entry %0d is %h, expected %h", sensor_seen, sv_entry, want);
                    errors++;
                end
            end
            sensor_seen++;
        end
        if (read_rst_n && rv_valid && rv_ready) begin
            if (replay_expected.size() == 0) begin
                $display("ERROR: replay entry %h not expected", rv_entry);
                errors++;
            end else begin
                int want;
                want = replay_expected.pop_front();
                if (int'(rv_entry) != want) begin
                    $display("ERROR: replay entry %0d is %h, expected %h", replay_seen, rv_entry, want);
                    errors++;
                end
            end
            replay_seen++;
        end
        sv_ready <= ($urandom_range(0, 3) != 0) && !hold_ready;
        rv_ready <= ($urandom_range(0, 3) != 0) && !hold_replay;
    end

    // Between core resets the core side may change only on a clk edge
    realtime clk_edge_at;
    bit      edge_checks;

    always @(posedge clk) begin
        clk_edge_at = $realtime;
    end

    always @(sv_valid or rv_valid) begin
        if (edge_checks && rst_n && $realtime != clk_edge_at) begin
            $display("ERROR: %0.3f ns: sv_valid %b, rv_valid %b changed between clk edges", $realtime, sv_valid, rv_valid);
            errors++;
        end
    end

    always @(sv_entry) begin
        if (edge_checks && rst_n && sv_valid && $realtime != clk_edge_at) begin
            $display("ERROR: %0.3f ns: sensor entry changed to %h between clk edges", $realtime, sv_entry);
            errors++;
        end
    end

    always @(rv_entry) begin
        if (edge_checks && rst_n && rv_valid && $realtime != clk_edge_at) begin
            $display("ERROR: %0.3f ns: replay entry changed to %h between clk edges", $realtime, rv_entry);
            errors++;
        end
    end

    // Words written into each FIFO
    int sensor_written;
    int replay_written;

    always @(posedge pix_clk) begin
        if (dut.u_sen_fifo.wr_take) begin
            sensor_written++;
        end
        if (dut.u_rpl_fifo.wr_take) begin
            replay_written++;
        end
    end

    // Sensor stimulus, driven after the falling pixel-clock edge
    task automatic sensor_idle(int cycles, bit fval);
        repeat (cycles) begin
            @(negedge pix_clk);
            sen_fval = fval;
            sen_lval = 1'b0;
        end
    endtask

    task automatic sensor_line(int pixels, bit kept, bit frame_start);
        for (int x = 0; x < pixels; x++) begin
            @(negedge pix_clk);
            sen_fval = 1'b1;
            sen_lval = 1'b1;
            sen_data = 8'($urandom);
            if (kept && !reset_hit && x < keep_limit) begin
                sensor_expected.push_back({frame_start && x == 0, x == 0, sen_data});
            end
        end
        sensor_idle(3, 1'b1);
    endtask

    task automatic sensor_frame(int lines, int pixels, bit kept);
        sensor_idle(2, 1'b1);
        for (int line = 0; line < lines; line++) begin
            sensor_line(pixels, kept, line == 0);
        end
        sensor_idle(4, 1'b0);
    endtask

    // Replay stimulus: a header, then two pixels a beat
    task automatic replay_row(int level, int row, int beats, bit kept, bit frame_start);
        @(negedge pix_clk);
        rpl_fval  = 1'b1;
        rpl_lval  = 1'b1;
        rpl_level = 2'(level);
        rpl_data  = 16'(row);
        if (kept && !reset_hit) begin
            replay_expected.push_back({frame_start, 1'b1, 2'(level), 16'(row)});
        end
        for (int beat = 0; beat < beats; beat++) begin
            @(negedge pix_clk);
            rpl_data = 16'($urandom);
            if (kept && !reset_hit) begin
                replay_expected.push_back({1'b0, 1'b0, 2'(level), rpl_data});
            end
        end
        @(negedge pix_clk);
        rpl_lval = 1'b0;
        repeat (2) @(negedge pix_clk);
    endtask

    task automatic replay_frame(bit kept);
        @(negedge pix_clk);
        rpl_fval = 1'b1;
        repeat (2) @(negedge pix_clk);
        for (int row = 0; row < 3; row++) begin
            replay_row(row % 3, row, 5 + row, kept, row == 0);
        end
        @(negedge pix_clk);
        rpl_fval = 1'b0;
        repeat (3) @(negedge pix_clk);
    endtask

    // Core reset: both FIFOs are cleared at once
    task automatic pulse_reset();
        @(negedge pix_clk);
        #3;
        reset_hit = 1'b1;
        rst_n     = 1'b0;
        repeat (4) @(negedge pix_clk);
        sensor_expected.delete();
        replay_expected.delete();
        rst_n = 1'b1;
    endtask

    // Pixel reset alone, low for four pixel clocks. A pixel driven before the fall is sampled on
    // the first rising edge after it and written on the second, so it is still expected.
    task automatic pulse_pixel_reset(real delay);
        @(negedge pix_clk);
        #(delay);
        reset_hit = 1'b1;
        pix_rst_n = 1'b0;
        repeat (4) @(negedge pix_clk);
        #(delay);
        pix_rst_n = 1'b1;
    endtask

    // Pixel reset alone while a sensor line and a replay row wait in the FIFOs with ready held
    // low. Every word written up to the synchronized assertion must reach the core, in order, and
    // nothing may be written from then until a frame starts after the release.
    task automatic pixel_reset_waiting(real delay, int lead);
        int sensor_from;
        int replay_from;
        int sensor_written_from;
        int replay_written_from;
        int sensor_at_reset;
        int replay_at_reset;

        sensor_from         = sensor_seen;
        replay_from         = replay_seen;
        sensor_written_from = sensor_written;
        replay_written_from = replay_written;
        hold_ready  = 1'b1;
        hold_replay = 1'b1;
        rpl_fval    = 1'b0;
        sensor_idle(3, 1'b0);

        fork
            begin
                sensor_idle(2, 1'b1);
                sensor_line(24, 1'b1, 1'b1);
            end
            begin
                @(negedge pix_clk);
                rpl_fval = 1'b1;
                repeat (2) @(negedge pix_clk);
                replay_row(1, 5, 20, 1'b1, 1'b1);
            end
            begin
                repeat (lead) @(negedge pix_clk);
                fork
                    pulse_pixel_reset(delay);
                    begin
                        @(negedge input_rst_n);
                        sensor_at_reset = sensor_written;
                        replay_at_reset = replay_written;
                    end
                join
            end
        join

        if (sensor_written != sensor_at_reset || replay_written != replay_at_reset) begin
            $display("ERROR: %0d sensor and %0d replay words written after the pixel reset",
                     sensor_written - sensor_at_reset, replay_written - replay_at_reset);
            errors++;
        end
        if (sensor_at_reset == sensor_written_from || replay_at_reset == replay_written_from) begin
            $display("ERROR: no word waited in a FIFO across the pixel reset");
            errors++;
        end

        repeat (20) @(posedge clk);
        hold_ready  = 1'b0;
        hold_replay = 1'b0;
        drain();
        $display("pixel reset after %0d clocks at %0.1f ns: %0d sensor and %0d replay words delivered, %0d and %0d written",
                 lead, delay, sensor_seen - sensor_from, replay_seen - replay_from,
                 sensor_at_reset - sensor_written_from, replay_at_reset - replay_written_from);
        if (sensor_seen - sensor_from != sensor_at_reset - sensor_written_from
                || replay_seen - replay_from != replay_at_reset - replay_written_from) begin
            $display("ERROR: delivered and written counts differ");
            errors++;
        end

        // Framing restarts with the next frame of each stream
        reset_hit = 1'b0;
        rpl_fval  = 1'b0;
        sensor_idle(3, 1'b0);
        sensor_frame(2, 12, 1'b1);
        replay_frame(1'b1);
        drain();
    endtask

    // The first sample after a pixel reset is taken on the third rising edge of pix_clk. A frame
    // valid low only on that edge arms the framing, and low only on the second edge does not.
    task automatic release_edge(bit low_on_third);
        sensor_idle(2, 1'b1);
        pulse_pixel_reset(5.0);
        @(negedge pix_clk);
        sen_fval = low_on_third;
        @(negedge pix_clk);
        sen_fval = !low_on_third;
        reset_hit = 1'b0;
        sensor_line(8, low_on_third, 1'b1);
        sensor_line(8, low_on_third, 1'b0);
        sensor_idle(3, 1'b0);
        drain();
    endtask

    task automatic drain();
        repeat (60) @(posedge clk);
        if (sensor_expected.size() != 0 || replay_expected.size() != 0) begin
            $display("ERROR: %0d sensor and %0d replay entries never came", sensor_expected.size(), replay_expected.size());
            errors++;
        end
    endtask

    initial begin
        if (!$value$plusargs("corrupt=%d", corrupt)) begin
            corrupt = 0;
        end
        old_resets = $test$plusargs("old_resets");

        // Released in the middle of a frame: nothing until a whole new frame
        sen_fval = 1'b1;
        rpl_fval = 1'b1;
        repeat (3) @(negedge pix_clk);
        rst_n     = 1'b1;
        pix_rst_n = 1'b1;
        repeat (3) @(posedge clk);
        edge_checks = 1'b1;
        sensor_line(10, 1'b0, 1'b0);
        replay_row(0, 7, 4, 1'b0, 1'b0);
        @(negedge pix_clk);
        rpl_fval = 1'b0;
        sensor_idle(3, 1'b0);
        sensor_frame(3, 20, 1'b1);
        replay_frame(1'b1);
        drain();

        // Line valid outside a frame, and a frame that rises inside a line
        sensor_idle(2, 1'b0);
        for (int x = 0; x < 5; x++) begin
            @(negedge pix_clk);
            sen_lval = 1'b1;
        end
        @(negedge pix_clk);
        sen_fval = 1'b1;
        for (int x = 0; x < 6; x++) begin
            @(negedge pix_clk);
            sen_data = 8'($urandom);
        end
        sensor_idle(2, 1'b1);
        sensor_line(16, 1'b1, 1'b1);
        sensor_line(16, 1'b1, 1'b0);
        sensor_idle(3, 1'b0);
        drain();

        // Reset in the middle of a line, then frames resume at the next rise
        fork
            begin
                sensor_idle(2, 1'b1);
                sensor_line(30, 1'b1, 1'b1);
            end
            begin
                repeat (12) @(negedge pix_clk);
                pulse_reset();
            end
        join
        sensor_line(8, 1'b0, 1'b0);
        reset_hit = 1'b0;
        sensor_idle(3, 1'b0);
        sensor_frame(2, 12, 1'b1);
        replay_frame(1'b1);
        drain();

        // A full FIFO ends the line: only the first 16 pixels arrive
        sensor_idle(2, 1'b1);
        hold_ready = 1'b1;
        keep_limit = 16;
        sensor_line(30, 1'b1, 1'b1);
        keep_limit = 1 << 30;
        hold_ready = 1'b0;
        repeat (30) @(posedge clk);
        sensor_line(10, 1'b1, 1'b0);
        sensor_idle(3, 1'b0);
        drain();

        // Pixel reset alone at several phases of both clocks
        for (int round = 0; round < 8; round++) begin
            pixel_reset_waiting(1.0 + 2.1 * round, 4 + round % 7);
        end
        release_edge(1'b1);
        release_edge(1'b0);
        sensor_idle(3, 1'b0);
        sensor_frame(1, 10, 1'b1);
        drain();

        $display("sensor entries %0d, replay entries %0d", sensor_seen, replay_seen);
        if (errors == 0) begin
            $display("PASS tb_pixel_in");
        end else begin
            $display("FAIL tb_pixel_in: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(5_000_000);
        $display("FAIL tb_pixel_in: watchdog");
        $finish;
    end

endmodule
