// Front end from the pins to the banks: one sensor frame and a replay, bank
// contents checked against the model's pyramid
`timescale 1ns / 1ps
module tb_frontend;

    logic         clk = 1'b0;
    logic         pix_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic [7:0]   sen_data = '0;
    logic         sen_fval = 1'b0;
    logic         sen_lval = 1'b0;
    logic [15:0]  rpl_data = '0;
    logic         rpl_lval = 1'b0;
    logic [1:0]   rpl_level = '0;
    logic         rpl_fval = 1'b0;

    logic         sv_valid;
    logic         sv_ready;
    logic [9:0]   sv_entry;
    logic         rv_valid;
    logic         rv_ready;
    logic [19:0]  rv_entry;
    logic         lb0_men;
    logic         lb0_wen;
    logic         lb0_ren;
    logic [8:0]   lb0_addr;
    logic [31:0]  lb0_din;
    logic [31:0]  lb0_dout;
    logic         lb1_men;
    logic         lb1_wen;
    logic         lb1_ren;
    logic [7:0]   lb1_addr;
    logic [31:0]  lb1_din;
    logic [31:0]  lb1_dout;
    logic         pv_valid;
    logic         pv_ready;
    logic [1:0]   pv_level;
    logic [8:0]   pv_row;
    logic [9:0]   pv_x;
    logic [7:0]   pv_data;
    logic         pv_frame_start;
    logic [3:0]   wr_valid;
    logic [3:0]   wr_ready = '0;
    logic [3:0]   wr_odd;
    logic [39:0]  wr_addr;
    logic [255:0] wr_data;
    logic [3:0]   wr_urgent;
    logic [3:0]   frame_count;
    logic         frame_seen;
    logic         r_valid;
    logic [1:0]   r_verdict;
    logic         r_settling;

    trk_pixel_in u_pixel_in (
        .clk        (clk),
        .pix_clk    (pix_clk),
        .pix_rst_n  (rst_n),
        .wr_rst_n   (rst_n),
        .rd_rst_n   (rst_n),
        .sen_data   (sen_data),
        .sen_fval   (sen_fval),
        .sen_lval   (sen_lval),
        .rpl_data   (rpl_data),
        .rpl_lval   (rpl_lval),
        .rpl_level  (rpl_level),
        .rpl_fval   (rpl_fval),
        .sv_valid   (sv_valid),
        .sv_ready   (sv_ready),
        .sv_entry   (sv_entry),
        .rv_valid   (rv_valid),
        .rv_ready   (rv_ready),
        .rv_entry   (rv_entry)
    );

    trk_pyramid u_pyramid (.*);

    trk_sram_512x32 u_line_buf0 (
        .clk  (clk),
        .men  (lb0_men),
        .wen  (lb0_wen),
        .ren  (lb0_ren),
        .addr (lb0_addr),
        .din  (lb0_din),
        .dout (lb0_dout)
    );

    trk_sram_256x32 u_line_buf1 (
        .clk  (clk),
        .men  (lb1_men),
        .wen  (lb1_wen),
        .ren  (lb1_ren),
        .addr (lb1_addr),
        .din  (lb1_din),
        .dout (lb1_dout)
    );

    trk_band_writer u_band_writer (
        .clk            (clk),
        .rst_n          (rst_n),
        .pv_valid       (pv_valid),
        .pv_ready       (pv_ready),
        .pv_level       (pv_level),
        .pv_row         (pv_row),
        .pv_x           (pv_x),
        .pv_data        (pv_data),
        .pv_frame_start (pv_frame_start),
        .rv_valid       (rv_valid),
        .rv_ready       (rv_ready),
        .rv_entry       (rv_entry),
        .wr_valid       (wr_valid),
        .wr_ready       (wr_ready),
        .wr_odd         (wr_odd),
        .wr_addr        (wr_addr),
        .wr_data        (wr_data),
        .wr_urgent      (wr_urgent),
        .frame_count    (frame_count),
        .frame_seen     (frame_seen),
        .q_valid        (1'b0),
        .q_frame        (4'd0),
        .q_c            (16'd0),
        .r_valid        (r_valid),
        .r_verdict      (r_verdict),
        .r_settling     (r_settling)
    );

    always #4.6295 clk = ~clk;
    always #18.5185 pix_clk = ~pix_clk;

    localparam int WIDTH [3]     = '{640, 320, 160};
    localparam int HEIGHT [3]    = '{480, 240, 120};
    localparam int DELAY [3]     = '{20, 15, 4};
    localparam int BASE [6]      = '{0, 440, 580, 620, 860, 960};
    localparam int ROW_WORDS [6] = '{40, 20, 10, 40, 20, 10};
    localparam int ROWS [6]      = '{44, 28, 16, 24, 20, 16};
    localparam int REPLAY_ROWS [3] = '{60, 30, 15};

    logic [7:0]  sensor   [480 * 640];
    logic [7:0]  current0 [480 * 640];
    logic [7:0]  current1 [240 * 320];
    logic [7:0]  current2 [120 * 160];
    logic [7:0]  replay0  [480 * 640];
    logic [7:0]  replay1  [240 * 320];
    logic [7:0]  replay2  [120 * 160];
    logic [63:0] banks    [8][1024];
    int          errors;
    int          line;
    string       data_dir;

    function automatic logic [7:0] expected_pixel(int band, int row, int x);
        int index;
        index = row * WIDTH[band % 3] + x;
        case (band)
            0: return current0[index];
            1: return current1[index];
            2: return current2[index];
            3: return replay0[index];
            4: return replay1[index];
            default: return replay2[index];
        endcase
    endfunction

    initial begin
        if (!$value$plusargs("data=%s", data_dir)) begin
            data_dir = ".";
        end
        $readmemh({data_dir, "/sensor.hex"}, sensor);
        $readmemh({data_dir, "/current0.hex"}, current0);
        $readmemh({data_dir, "/current1.hex"}, current1);
        $readmemh({data_dir, "/current2.hex"}, current2);
        $readmemh({data_dir, "/replay0.hex"}, replay0);
        $readmemh({data_dir, "/replay1.hex"}, replay1);
        $readmemh({data_dir, "/replay2.hex"}, replay2);
    end

    // Banks: free cycles at random, and at once when urgent
    always @(posedge clk) begin
        for (int pair = 0; pair < 4; pair++) begin
            if (rst_n && wr_valid[pair] && wr_ready[pair]) begin
                banks[2 * pair + int'(wr_odd[pair])][wr_addr[10 * pair +: 10]] <= wr_data[64 * pair +: 64];
            end
            wr_ready[pair] <= wr_urgent[pair] || ($urandom_range(0, 9) < 3);
        end
    end

    // Sensor: 480 lines of 640 pixels with short blanking
    initial begin
        repeat (6) @(negedge pix_clk);
        rst_n = 1'b1;
        repeat (6) @(negedge pix_clk);
        sen_fval = 1'b1;
        repeat (4) @(negedge pix_clk);
        for (int row = 0; row < 480; row++) begin
            line = row;
            for (int x = 0; x < 640; x++) begin
                sen_lval = 1'b1;
                sen_data = sensor[row * 640 + x];
                @(negedge pix_clk);
            end
            sen_lval = 1'b0;
            repeat (218) @(negedge pix_clk);
        end
        line = 480;
        sen_fval = 1'b0;
        repeat (40) @(negedge pix_clk);
    end

    // Replay on the schedule, row r of level L during line 2^L r + D_L
    initial begin
        int last_line;
        last_line = -1;
        wait (rst_n);
        repeat (8) @(negedge pix_clk);
        rpl_fval = 1'b1;
        while (line < 480) begin
            if (line != last_line) begin
                last_line = line;
                for (int level = 2; level >= 0; level--) begin
                    int offset;
                    offset = line - DELAY[level];
                    if (offset >= 0 && offset % (1 << level) == 0 && (offset >> level) < REPLAY_ROWS[level]) begin
                        int row;
                        row = offset >> level;
                        rpl_lval  = 1'b1;
                        rpl_level = 2'(level);
                        rpl_data  = 16'(row);
                        @(negedge pix_clk);
                        for (int x = 0; x < WIDTH[level]; x += 2) begin
                            case (level)
                                0: rpl_data = {replay0[row * 640 + x + 1], replay0[row * 640 + x]};
                                1: rpl_data = {replay1[row * 320 + x + 1], replay1[row * 320 + x]};
                                default: rpl_data = {replay2[row * 160 + x + 1], replay2[row * 160 + x]};
                            endcase
                            @(negedge pix_clk);
                        end
                        rpl_lval = 1'b0;
                        @(negedge pix_clk);
                    end
                end
            end
            @(negedge pix_clk);
        end
        rpl_fval = 1'b0;
    end

    // After the frame: the last rows of every band in the banks
    initial begin
        wait (line == 480);
        repeat (4000) @(posedge clk);
        if (frame_count !== 4'd0 || frame_seen !== 1'b1) begin
            $display("ERROR: frame count %0d seen %0d", frame_count, frame_seen);
            errors++;
        end
        for (int band = 0; band < 6; band++) begin
            int level;
            int last_row;
            level    = band % 3;
            last_row = (band < 3) ? HEIGHT[level] - 1 : REPLAY_ROWS[level] - 1;
            for (int row = last_row - ROWS[band] + 1; row <= last_row; row++) begin
                for (int word = 0; word < WIDTH[level] / 8; word++) begin
                    logic [63:0] want;
                    logic [63:0] got;
                    int          address;
                    address = BASE[band] + ((row >> 2) % (ROWS[band] / 4)) * ROW_WORDS[band] + (word >> 1);
                    got     = banks[2 * (row % 4) + (word % 2)][address];
                    for (int byte_index = 0; byte_index < 8; byte_index++) begin
                        want[8 * byte_index +: 8] = expected_pixel(band, row, 8 * word + byte_index);
                    end
                    if (got !== want) begin
                        if (errors < 10) begin
                            $display("ERROR: band %0d row %0d word %0d holds %h, expected %h", band, row, word, got, want);
                        end
                        errors++;
                    end
                end
            end
        end
        if (errors == 0) begin
            $display("PASS tb_frontend");
        end else begin
            $display("FAIL tb_frontend: %0d errors", errors);
        end
        $finish;
    end

    // Watchdog
    initial begin
        #(30_000_000);
        $display("FAIL tb_frontend: watchdog at line %0d", line);
        $finish;
    end

endmodule
