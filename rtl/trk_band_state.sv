// Frame, rows and row map of one band, and its part of the eligibility test.
// The map holds a bit for each of the band's rows, counted down from the
// newest started row, and marks the rows that can no longer complete: rows
// cut short before the next one began and rows that never got a word. The
// map shifts by one at every row start, and when a word skips rows the band
// steps over them one a cycle while the word is held. A band adopts a new
// frame at its first word after a frame mark. Completions carry the band
// generation, so the last words of an older frame that drain late are
// ignored.
module trk_band_state #(
    parameter int ROWS = 44,
    parameter int P = 2
) (
    input  logic       clk,
    input  logic       rst_n,

    input  logic       frame_mark,
    input  logic       push_request,
    output logic       push_hold,
    input  logic       push,
    input  logic [8:0] push_row,
    input  logic       push_last,
    input  logic [3:0] push_frame,
    output logic       push_gen,

    input  logic       done,
    input  logic [8:0] done_row,
    input  logic       done_gen,

    input  logic       range_take,
    input  logic [8:0] range_lo,
    input  logic [8:0] range_hi,
    input  logic [9:0] range_top,
    input  logic [3:0] query_frame,
    input  logic [8:0] query_lo,
    output logic       late,
    output logic       missing,
    output logic       waiting,
    output logic       settling
);

    logic [3:0]      frame;
    logic            holds_frame;
    logic            fresh;
    logic            gen;
    logic [8:0]      newest_started;
    logic            started_full;
    logic [8:0]      lowest;
    logic [8:0]      newest;
    logic            newest_valid;
    logic [3:0]      pending;
    logic [ROWS-1:0] absent;

    // Row start
    logic            new_frame;
    logic            new_row;
    logic            step;
    logic            gap_open;
    logic            hold_armed;
    logic [8:0]      row_gap;
    logic [8:0]      step_row;
    logic [8:0]      lowest_at_step;
    logic [8:0]      push_lowest;
    logic [ROWS-1:0] shifted;

    assign new_frame      = push & (fresh | ~holds_frame);
    assign new_row        = push & ~new_frame & (push_row != newest_started);
    assign row_gap        = push_row - newest_started;
    assign gap_open       = ~fresh & holds_frame & (row_gap >= 9'd2) & (row_gap < 9'(ROWS));
    assign push_hold      = push_request & hold_armed;
    assign step           = push_hold & gap_open;
    assign step_row       = newest_started + 1'b1;
    assign lowest_at_step = (step_row >= 9'(ROWS - 1)) ? step_row - 9'(ROWS - 1) : 9'd0;
    assign push_lowest    = (push_row >= 9'(ROWS - 1)) ? push_row - 9'(ROWS - 1) : 9'd0;
    assign push_gen       = new_frame ? ~gen : gen;
    assign shifted        = {absent[ROWS-2:0], 1'b0} | {{(ROWS - 2){1'b0}}, ~started_full, 1'b0};

    // The hold is registered to keep the row compare off the ready path. A
    // word's row is set at least four cycles before its first word closes,
    // so the register is current by then, and after the last step it holds
    // the word for one more cycle only.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_armed <= 1'b0;
        end else begin
            hold_armed <= gap_open;
        end
    end

    // Completion
    logic done_live;

    assign done_live = done & (done_gen == gen) & ~new_frame;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame          <= '0;
            holds_frame    <= 1'b0;
            fresh          <= 1'b0;
            gen            <= 1'b0;
            newest_started <= '0;
            started_full   <= 1'b0;
            lowest         <= '0;
            newest         <= '0;
            newest_valid   <= 1'b0;
            pending        <= '0;
            absent         <= '0;
        end else begin
            if (new_frame) begin
                fresh <= 1'b0;
            end else if (frame_mark) begin
                fresh <= 1'b1;
            end

            if (new_frame) begin
                frame          <= push_frame;
                holds_frame    <= 1'b1;
                gen            <= ~gen;
                newest_started <= push_row;
                started_full   <= push_last;
                lowest         <= push_lowest;
                absent         <= ~ROWS'(1);
            end else if (step) begin
                newest_started <= step_row;
                started_full   <= 1'b0;
                lowest         <= lowest_at_step;
                absent         <= shifted;
            end else if (new_row) begin
                newest_started <= push_row;
                started_full   <= push_last;
                lowest         <= push_lowest;
                absent         <= (row_gap >= 9'(ROWS)) ? ~ROWS'(1) : shifted;
            end else if (push) begin
                started_full <= started_full | push_last;
            end

            if (new_frame) begin
                newest_valid <= 1'b0;
                pending      <= 4'(push_last);
            end else begin
                if (done_live) begin
                    newest_valid <= 1'b1;
                    if (!newest_valid || done_row > newest) begin
                        newest <= done_row;
                    end
                end
                pending <= pending + 4'(push & push_last) - 4'(done_live);
            end
        end
    end

    // Eligibility, first cycle: the rows to check for absence run from lo to
    // the newest row or hi, whichever is lower, as distances down from the
    // newest started row. Using the newest row of the cycle before is safe,
    // because it only grows within a generation, and a query that sees the
    // map shift or change generation in between is told to wait. The range
    // top is hi before its clamp at the last row, which the newest row never
    // passes, so the clamp stays off this path.
    logic [9:0] from_hi;
    logic [8:0] from_newest;
    logic [8:0] from_lo;
    logic       hi_below;
    logic [5:0] near;
    logic [5:0] far;
    logic       check_any;
    logic       rows_short;
    logic       moved;
    logic       query_gen;

    assign from_hi     = {1'b0, newest_started} - range_top;
    assign from_newest = newest_started - newest;
    assign from_lo     = newest_started - range_lo;
    assign hi_below    = (range_top < {1'b0, newest});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            near       <= '0;
            far        <= '0;
            check_any  <= 1'b0;
            rows_short <= 1'b1;
            moved      <= 1'b0;
            query_gen  <= 1'b0;
        end else if (range_take) begin
            if (hi_below) begin
                near <= (from_hi >= 10'd63) ? 6'd63 : from_hi[5:0];
            end else begin
                near <= (from_newest >= 9'd63) ? 6'd63 : from_newest[5:0];
            end
            far        <= (from_lo >= 9'd63) ? 6'd63 : from_lo[5:0];
            check_any  <= newest_valid & ({1'b0, range_lo} <= range_top) & (range_lo <= newest);
            rows_short <= ~newest_valid | (newest < range_hi);
            moved      <= new_frame | step | new_row;
            query_gen  <= gen;
        end
    end

    // Second cycle
    logic [3:0]      frame_diff;
    logic            same;
    logic            later;
    logic [ROWS-1:0] check_mask;

    assign frame_diff = frame - query_frame;
    assign same       = holds_frame & (frame_diff == 4'd0) & (query_gen == gen);
    assign later      = holds_frame & (frame_diff != 4'd0) & ~frame_diff[3];

    always_comb begin
        for (int i = 0; i < ROWS; i++) begin
            check_mask[i] = (6'(i) >= near) & (6'(i) <= far);
        end
    end

    assign late    = later | (same & (query_lo < lowest));
    assign missing = same & check_any & ~moved & (|(absent & check_mask));
    assign waiting = ~same | moved | rows_short | (pending != 4'd0);

    // The rows are there and only a row completing or the map moving holds the query
    if (P == 3) begin : g_settling
        assign settling = same & ~rows_short;
    end else begin : g_no_settling
        assign settling = 1'b0;
    end

endmodule
