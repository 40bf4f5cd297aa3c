// Writes the current pyramid and the replayed previous pyramid into the six
// bands of the banks. Pixels are packed eight a word per band, and each
// finished word is queued for its bank pair (row mod 4) at the address of the
// band table. Every band keeps its frame, newest complete row, lowest intact
// row and a map of the rows that can no longer complete, from which the
// eligibility queries are answered two cycles later.
module trk_band_writer #(
    parameter int P = 2
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         pv_valid,
    output logic         pv_ready,
    input  logic [1:0]   pv_level,
    input  logic [8:0]   pv_row,
    input  logic [9:0]   pv_x,
    input  logic [7:0]   pv_data,
    input  logic         pv_frame_start,

    input  logic         rv_valid,
    output logic         rv_ready,
    input  logic [19:0]  rv_entry,

    output logic [3:0]   wr_valid,
    input  logic [3:0]   wr_ready,
    output logic [3:0]   wr_odd,
    output logic [39:0]  wr_addr,
    output logic [255:0] wr_data,
    output logic [3:0]   wr_urgent,

    output logic [3:0]   frame_count,
    output logic         frame_seen,

    input  logic         q_valid,
    input  logic [3:0]   q_frame,
    input  logic [15:0]  q_c,
    output logic         r_valid,
    output logic [1:0]   r_verdict,
    output logic         r_settling
);

    // Band table, current levels 0 to 2 then previous levels 0 to 2. Level 2
    // needs 10 words a row a bank (160 pixels), so its bands take 40 words and
    // the bases after them move up.
    function automatic logic [9:0] row_address(input logic [2:0] band, input logic [8:0] row);
        logic [6:0] group;
        group = row[8:2];
        case (band)
            3'd0:    row_address = 10'd0   + 10'(group % 7'd11) * 10'd40;
            3'd1:    row_address = 10'd440 + 10'(group % 7'd7)  * 10'd20;
            3'd2:    row_address = 10'd580 + 10'(group[1:0])    * 10'd10;
            3'd3:    row_address = 10'd620 + 10'(group % 7'd6)  * 10'd40;
            3'd4:    row_address = 10'd860 + 10'(group % 7'd5)  * 10'd20;
            default: row_address = 10'd960 + 10'(group[1:0])    * 10'd10;
        endcase
    endfunction

    function automatic logic [9:0] level_width(input logic [1:0] level);
        case (level)
            2'd0:    level_width = 10'd640;
            2'd1:    level_width = 10'd320;
            default: level_width = 10'd160;
        endcase
    endfunction

    function automatic logic [8:0] level_height(input logic [1:0] level);
        case (level)
            2'd0:    level_height = 9'd480;
            2'd1:    level_height = 9'd240;
            default: level_height = 9'd120;
        endcase
    endfunction

    typedef struct packed {
        logic [2:0]  band;
        logic [8:0]  row;
        logic        gen;
        logic        last;
        logic        odd;
        logic [9:0]  addr;
        logic [63:0] data;
    } entry_t;

    // Frame count
    logic pv_take;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_count <= 4'hf;
            frame_seen  <= 1'b0;
        end else if (pv_take && pv_frame_start) begin
            frame_count <= frame_count + 1'b1;
            frame_seen  <= 1'b1;
        end
    end

    // Current-frame packing. A finished word goes straight into its pair
    // queue, and the pixel waits while that queue is full. The row of each
    // level is taken at its first pixel, so that the queue and band paths of
    // a closing pixel start from registers.
    logic [55:0] pv_pack [3];
    logic [9:0]  pv_row_addr [3];
    logic [8:0]  pv_level_row [3];
    logic [8:0]  pv_word_row;
    logic        pv_closes;
    logic        pv_push;
    logic        pv_last;
    logic [3:0]  queue_full;
    logic [5:0]  band_hold;

    assign pv_closes   = (pv_x[2:0] == 3'd7) & (pv_level != 2'd3);
    assign pv_word_row = pv_level_row[pv_level];
    assign pv_ready    = ~(pv_closes & (queue_full[pv_word_row[1:0]] | band_hold[3'(pv_level)]));
    assign pv_take     = pv_valid & pv_ready;
    assign pv_push     = pv_take & pv_closes;
    assign pv_last     = (pv_x == level_width(pv_level) - 10'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int level = 0; level < 3; level++) begin
                pv_pack[level]      <= '0;
                pv_row_addr[level]  <= '0;
                pv_level_row[level] <= '0;
            end
        end else if (pv_take && pv_level != 2'd3) begin
            if (pv_x == 10'd0) begin
                pv_row_addr[pv_level]  <= row_address({1'b0, pv_level}, pv_row);
                pv_level_row[pv_level] <= pv_row;
            end
            // Byte lanes are written at constant offsets. A write at a
            // variable offset comes back from Yosys as a part-select with a
            // negative base, which Verilator reads as if the base were 0.
            for (int lane = 0; lane < 7; lane++) begin
                if (!pv_closes && pv_x[2:0] == 3'(lane)) begin
                    pv_pack[pv_level][8 * lane +: 8] <= pv_data;
                end
            end
        end
    end

    // Replay unpacking. One replay row arrives at a time, so one packing
    // register serves the three previous bands.
    logic        rv_take;
    logic        rv_frame;
    logic        rv_header;
    logic [1:0]  rv_level;
    logic [8:0]  rv_header_row;
    logic        rv_row_ok;
    logic        rv_active;
    logic [1:0]  rv_row_level;
    logic [8:0]  rv_row;
    logic [9:0]  rv_x;
    logic [9:0]  rv_row_addr;
    logic [47:0] rv_pack;
    logic [3:0]  rv_frame_tag;
    logic [2:0]  rv_seen;
    logic [8:0]  rv_last_row [3];
    logic        rv_in_row;
    logic        rv_closes;
    logic        rv_blocked;
    logic        rv_push;
    logic        rv_last;

    assign rv_frame      = rv_entry[19];
    assign rv_header     = rv_entry[18];
    assign rv_level      = rv_entry[17:16];
    assign rv_header_row = rv_entry[8:0];
    assign rv_row_ok     = (rv_level != 2'd3)
                         & (rv_header_row < level_height(rv_level))
                         & (rv_frame | ~rv_seen[rv_level] | (rv_header_row > rv_last_row[rv_level]));
    assign rv_in_row     = rv_active & (rv_x < level_width(rv_row_level));
    assign rv_closes     = ~rv_header & rv_in_row & (rv_x[2:1] == 2'd3);
    assign rv_blocked    = queue_full[rv_row[1:0]] | (pv_valid & pv_closes & (pv_word_row[1:0] == rv_row[1:0]));
    assign rv_ready      = ~(rv_closes & (rv_blocked | band_hold[3'(rv_row_level) + 3'd3]));
    assign rv_take       = rv_valid & rv_ready;
    assign rv_push       = rv_take & rv_closes;
    assign rv_last       = (rv_x == level_width(rv_row_level) - 10'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rv_active     <= 1'b0;
            rv_row_level  <= '0;
            rv_row        <= '0;
            rv_x          <= '0;
            rv_row_addr   <= '0;
            rv_pack       <= '0;
            rv_frame_tag  <= '0;
            rv_seen       <= '0;
            for (int level = 0; level < 3; level++) begin
                rv_last_row[level] <= '0;
            end
        end else begin
            if (rv_take && rv_header) begin
                if (rv_frame) begin
                    rv_frame_tag <= frame_count;
                    rv_seen      <= '0;
                end
                rv_active <= rv_row_ok;
                if (rv_row_ok) begin
                    rv_row_level           <= rv_level;
                    rv_row                 <= rv_header_row;
                    rv_x                   <= '0;
                    rv_row_addr            <= row_address({1'b0, rv_level} + 3'd3, rv_header_row);
                    rv_seen[rv_level]      <= 1'b1;
                    rv_last_row[rv_level]  <= rv_header_row;
                end
            end else if (rv_take && rv_in_row) begin
                rv_x <= rv_x + 10'd2;
                for (int lane = 0; lane < 3; lane++) begin
                    if (!rv_closes && rv_x[2:1] == 2'(lane)) begin
                        rv_pack[16 * lane +: 16] <= rv_entry[15:0];
                    end
                end
            end
        end
    end

    // Pair queues
    logic [3:0]  queue_valid;
    entry_t      queue_head [4];
    logic [3:0]  queue_pop;
    logic [5:0]  push_gen;
    entry_t      pv_entry;
    entry_t      rv_entry_word;

    assign pv_entry      = '{band: {1'b0, pv_level}, row: pv_word_row, gen: push_gen[3'(pv_level)],
                             last: pv_last, odd: pv_x[3], addr: pv_row_addr[pv_level] + 10'(pv_x[9:4]),
                             data: {pv_data, pv_pack[pv_level]}};
    assign rv_entry_word = '{band: {1'b0, rv_row_level} + 3'd3, row: rv_row, gen: push_gen[3'(rv_row_level) + 3'd3],
                             last: rv_last, odd: rv_x[3], addr: rv_row_addr + 10'(rv_x[9:4]),
                             data: {rv_entry[15:0], rv_pack}};

    // A pair whose last word of a row was just written holds its next write
    // until that completion has reached its band.
    logic [3:0]  done_valid;
    logic [2:0]  done_band [4];
    logic [8:0]  done_row [4];
    logic        done_gen [4];

    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
        logic pv_here;
        logic rv_here;

        assign pv_here = pv_push & (pv_word_row[1:0] == 2'(pair));
        assign rv_here = rv_push & (rv_row[1:0] == 2'(pair));

        trk_band_queue #(.WIDTH($bits(entry_t)), .DEPTH(2)) u_queue (
            .clk        (clk),
            .rst_n      (rst_n),
            .push       (pv_here | rv_here),
            .push_data  (pv_here ? pv_entry : rv_entry_word),
            .pop        (queue_pop[pair]),
            .head_valid (queue_valid[pair]),
            .head_data  (queue_head[pair]),
            .full       (queue_full[pair])
        );

        assign wr_valid[pair]             = queue_valid[pair] & ~done_valid[pair];
        assign queue_pop[pair]            = wr_valid[pair] & wr_ready[pair];
        assign wr_odd[pair]               = queue_head[pair].odd;
        assign wr_addr[10 * pair +: 10]   = queue_head[pair].addr;
        assign wr_data[64 * pair +: 64]   = queue_head[pair].data;
        // A full queue is urgent. A pixel that closes a word waits while its
        // queue is full, so the streams are held for a cycle or two and no
        // word is lost.
        assign wr_urgent[pair]            = queue_full[pair];
    end

    // Completions, one a cycle
    logic [3:0] done_take;

    always_comb begin
        done_take = '0;
        for (int pair = 3; pair >= 0; pair--) begin
            if (done_valid[pair]) begin
                done_take = 4'(1 << pair);
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= '0;
            for (int pair = 0; pair < 4; pair++) begin
                done_band[pair] <= '0;
                done_row[pair]  <= '0;
                done_gen[pair]  <= 1'b0;
            end
        end else begin
            for (int pair = 0; pair < 4; pair++) begin
                if (queue_pop[pair] && queue_head[pair].last) begin
                    done_valid[pair] <= 1'b1;
                    done_band[pair]  <= queue_head[pair].band;
                    done_row[pair]   <= queue_head[pair].row;
                    done_gen[pair]   <= queue_head[pair].gen;
                end else if (done_take[pair]) begin
                    done_valid[pair] <= 1'b0;
                end
            end
        end
    end

    logic [2:0] done_sel_band;
    logic [8:0] done_sel_row;
    logic       done_sel_gen;

    always_comb begin
        done_sel_band = '0;
        done_sel_row  = '0;
        done_sel_gen  = 1'b0;
        for (int pair = 0; pair < 4; pair++) begin
            if (done_take[pair]) begin
                done_sel_band = done_band[pair];
                done_sel_row  = done_row[pair];
                done_sel_gen  = done_gen[pair];
            end
        end
    end

    // Query stage 1: row ranges of the three levels, compared with each
    // band's newest row before the register
    logic       query_valid;
    logic [3:0] query_frame;
    logic [8:0] range_lo [3];
    logic [8:0] range_hi [3];
    logic [9:0] range_top [3];
    logic [8:0] query_lo [3];

    localparam int HALF_RANGE [3] = '{192, 96, 48};

    always_comb begin
        for (int level = 0; level < 3; level++) begin
            logic signed [16:0] middle;
            logic signed [16:0] low_edge;
            logic signed [16:0] high_edge;
            middle    = 17'($signed(q_c)) >>> level;
            low_edge  = middle - 17'(HALF_RANGE[level] + 288);
            // The ten rows below the window are added before the shift
            high_edge = middle + 17'(HALF_RANGE[level] + 352);
            range_lo[level]  = low_edge[16] ? 9'd0 : low_edge[14:6];
            range_top[level] = high_edge[16] ? 10'd0 : high_edge[15:6];
            if (high_edge[16]) begin
                range_hi[level] = 9'd0;
            end else if (high_edge[16:6] >= 11'(level_height(2'(level)))) begin
                range_hi[level] = level_height(2'(level)) - 9'd1;
            end else begin
                range_hi[level] = high_edge[14:6];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            query_valid <= 1'b0;
            query_frame <= '0;
            for (int level = 0; level < 3; level++) begin
                query_lo[level] <= '0;
            end
        end else begin
            query_valid <= q_valid;
            if (q_valid) begin
                query_frame <= q_frame;
                for (int level = 0; level < 3; level++) begin
                    query_lo[level] <= range_lo[level];
                end
            end
        end
    end

    // Band state
    localparam int BAND_ROWS [6] = '{44, 28, 16, 24, 20, 16};

    logic [5:0] band_late;
    logic [5:0] band_missing;
    logic [5:0] band_waiting;
    logic [5:0] band_settling;

    for (genvar band = 0; band < 6; band++) begin : g_band
        localparam int LEVEL = band % 3;
        logic push_request;
        logic push;

        if (band < 3) begin : g_current
            assign push_request = pv_valid & pv_closes & (pv_level == 2'(LEVEL));
            assign push         = push_request & pv_ready;
        end else begin : g_previous
            assign push_request = rv_valid & rv_closes & (rv_row_level == 2'(LEVEL));
            assign push         = push_request & rv_ready;
        end

        trk_band_state #(.ROWS(BAND_ROWS[band]), .P(P)) u_state (
            .clk          (clk),
            .rst_n        (rst_n),
            .frame_mark   ((band < 3) ? (pv_take & pv_frame_start) : (rv_take & rv_header & rv_frame)),
            .push_request (push_request),
            .push_hold    (band_hold[band]),
            .push         (push),
            .push_row     ((band < 3) ? pv_level_row[LEVEL] : rv_row),
            .push_last    ((band < 3) ? pv_last : rv_last),
            .push_frame   ((band < 3) ? frame_count : rv_frame_tag),
            .push_gen     (push_gen[band]),
            .done         (|done_take & (done_sel_band == 3'(band))),
            .done_row     (done_sel_row),
            .done_gen     (done_sel_gen),
            .range_take   (q_valid),
            .range_lo     (range_lo[LEVEL]),
            .range_hi     (range_hi[LEVEL]),
            .range_top    (range_top[LEVEL]),
            .query_frame  (query_frame),
            .query_lo     (query_lo[LEVEL]),
            .late         (band_late[band]),
            .missing      (band_missing[band]),
            .waiting      (band_waiting[band]),
            .settling     (band_settling[band])
        );
    end

    // Query stage 2: verdict, late over missing over wait
    localparam logic [1:0] VERDICT_ELIGIBLE = 2'd0;
    localparam logic [1:0] VERDICT_WAIT     = 2'd1;
    localparam logic [1:0] VERDICT_LATE     = 2'd2;
    localparam logic [1:0] VERDICT_MISSING  = 2'd3;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid   <= 1'b0;
            r_verdict <= '0;
        end else begin
            r_valid <= query_valid;
            if (query_valid) begin
                if (|band_late) begin
                    r_verdict <= VERDICT_LATE;
                end else if (|band_missing) begin
                    r_verdict <= VERDICT_MISSING;
                end else if (|band_waiting) begin
                    r_verdict <= VERDICT_WAIT;
                end else begin
                    r_verdict <= VERDICT_ELIGIBLE;
                end
            end
        end
    end

    // A wait in which every waiting band is only settling will clear within a few cycles
    if (P == 3) begin : g_settling
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                r_settling <= 1'b0;
            end else begin
                r_settling <= query_valid && ((band_waiting & ~band_settling) == '0);
            end
        end
    end else begin : g_no_settling
        assign r_settling = 1'b0;
    end

endmodule
