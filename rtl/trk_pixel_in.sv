// Pixel-domain input registers, framing and the two pixel FIFOs
module trk_pixel_in (
    input  logic        clk,
    input  logic        pix_clk,
    input  logic        pix_rst_n,
    input  logic        wr_rst_n,
    input  logic        rd_rst_n,

    input  logic [7:0]  sen_data,
    input  logic        sen_fval,
    input  logic        sen_lval,
    input  logic [15:0] rpl_data,
    input  logic        rpl_lval,
    input  logic [1:0]  rpl_level,
    input  logic        rpl_fval,

    output logic        sv_valid,
    input  logic        sv_ready,
    output logic [9:0]  sv_entry,
    output logic        rv_valid,
    input  logic        rv_ready,
    output logic [19:0] rv_entry
);

    // Pin registers
    logic [7:0]  sen_data_q;
    logic        sen_fval_q;
    logic        sen_lval_q;
    logic [15:0] rpl_data_q;
    logic        rpl_lval_q;
    logic [1:0]  rpl_level_q;
    logic        rpl_fval_q;

    // The frame valids reset high, so that only a real low sample after the
    // reset arms the framing.
    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            sen_data_q  <= '0;
            sen_fval_q  <= 1'b1;
            sen_lval_q  <= 1'b0;
            rpl_data_q  <= '0;
            rpl_lval_q  <= 1'b0;
            rpl_level_q <= '0;
            rpl_fval_q  <= 1'b1;
        end else begin
            sen_data_q  <= sen_data;
            sen_fval_q  <= sen_fval;
            sen_lval_q  <= sen_lval;
            rpl_data_q  <= rpl_data;
            rpl_lval_q  <= rpl_lval;
            rpl_level_q <= rpl_level;
            rpl_fval_q  <= rpl_fval;
        end
    end

    // Sensor framing
    logic sen_fval_d;
    logic sen_lval_d;
    logic sen_armed;
    logic sen_in_frame;
    logic sen_in_line;
    logic sen_frame_fresh;
    logic sen_fval_rise;
    logic sen_lval_rise;
    logic sen_frame_live;
    logic sen_take;
    logic sen_full;

    assign sen_fval_rise  = sen_fval_q & ~sen_fval_d;
    assign sen_lval_rise  = sen_lval_q & ~sen_lval_d;
    assign sen_frame_live = sen_fval_q & (sen_in_frame | (sen_fval_rise & sen_armed));
    assign sen_take       = sen_lval_q & sen_frame_live & (sen_in_line | sen_lval_rise);

    // A pixel refused by a full FIFO ends the line, so the row stays short
    // rather than shifting its later pixels, and a refused frame start moves
    // to the next line.

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            sen_fval_d      <= 1'b1;
            sen_lval_d      <= 1'b0;
            sen_armed       <= 1'b0;
            sen_in_frame    <= 1'b0;
            sen_in_line     <= 1'b0;
            sen_frame_fresh <= 1'b0;
        end else begin
            sen_fval_d   <= sen_fval_q;
            sen_lval_d   <= sen_lval_q;
            sen_armed    <= sen_armed | ~sen_fval_q;
            sen_in_frame <= sen_frame_live;
            sen_in_line  <= sen_take & ~sen_full;
            if (sen_fval_rise & sen_armed) begin
                sen_frame_fresh <= ~sen_take | sen_full;
            end else if ((sen_take & ~sen_full) | ~sen_fval_q) begin
                sen_frame_fresh <= 1'b0;
            end
        end
    end

    trk_async_fifo #(.WIDTH(10), .DEPTH_LOG2(4)) u_sen_fifo (
        .wr_clk   (pix_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (sen_take),
        .wr_data  ({sen_frame_fresh | sen_fval_rise, ~sen_in_line, sen_data_q}),
        .wr_full  (sen_full),
        .rd_clk   (clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (sv_valid),
        .rd_ready (sv_ready),
        .rd_data  (sv_entry)
    );

    // Replay framing
    logic rpl_fval_d;
    logic rpl_lval_d;
    logic rpl_armed;
    logic rpl_in_frame;
    logic rpl_in_row;
    logic rpl_frame_fresh;
    logic rpl_fval_rise;
    logic rpl_lval_rise;
    logic rpl_frame_live;
    logic rpl_take;
    logic rpl_full;

    assign rpl_fval_rise  = rpl_fval_q & ~rpl_fval_d;
    assign rpl_lval_rise  = rpl_lval_q & ~rpl_lval_d;
    assign rpl_frame_live = rpl_fval_q & (rpl_in_frame | (rpl_fval_rise & rpl_armed));
    assign rpl_take       = rpl_lval_q & rpl_frame_live & (rpl_in_row | rpl_lval_rise);

    always_ff @(posedge pix_clk or negedge pix_rst_n) begin
        if (!pix_rst_n) begin
            rpl_fval_d      <= 1'b1;
            rpl_lval_d      <= 1'b0;
            rpl_armed       <= 1'b0;
            rpl_in_frame    <= 1'b0;
            rpl_in_row      <= 1'b0;
            rpl_frame_fresh <= 1'b0;
        end else begin
            rpl_fval_d   <= rpl_fval_q;
            rpl_lval_d   <= rpl_lval_q;
            rpl_armed    <= rpl_armed | ~rpl_fval_q;
            rpl_in_frame <= rpl_frame_live;
            rpl_in_row   <= rpl_take & ~rpl_full;
            if (rpl_fval_rise & rpl_armed) begin
                rpl_frame_fresh <= ~rpl_take | rpl_full;
            end else if ((rpl_take & ~rpl_full) | ~rpl_fval_q) begin
                rpl_frame_fresh <= 1'b0;
            end
        end
    end

    trk_async_fifo #(.WIDTH(20), .DEPTH_LOG2(4)) u_rpl_fifo (
        .wr_clk   (pix_clk),
        .wr_rst_n (wr_rst_n),
        .wr_valid (rpl_take),
        .wr_data  ({rpl_frame_fresh | rpl_fval_rise, ~rpl_in_row, rpl_level_q, rpl_data_q}),
        .wr_full  (rpl_full),
        .rd_clk   (clk),
        .rd_rst_n (rd_rst_n),
        .rd_valid (rv_valid),
        .rd_ready (rv_ready),
        .rd_data  (rv_entry)
    );

endmodule
