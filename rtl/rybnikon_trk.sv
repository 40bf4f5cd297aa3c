// Rybnikon-TRK pyramidal feature tracker, one flat level
module rybnikon_trk #(
    parameter int P = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        pix_clk,
    input  logic        pix_rst_n,

    input  logic        req_valid,
    output logic        req_ready,
    input  logic [63:0] req_data,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,

    input  logic [7:0]  sen_data,
    input  logic        sen_fval,
    input  logic        sen_lval,
    input  logic [15:0] rpl_data,
    input  logic        rpl_lval,
    input  logic [1:0]  rpl_level,
    input  logic        rpl_fval,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [15:0] scan_in,
    output logic [15:0] scan_out
);

    localparam int CONTEXTS = (P == 2) ? 6 : 7;

    // Scan chains are stitched after placement
    assign scan_out = '0;

    // Resets
    logic core_rst_n;
    logic pix_core_rst_n;
    logic pix_input_rst_n;

    trk_reset_sync u_reset_core (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    trk_reset_sync u_reset_pix (
        .clk       (pix_clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (pix_core_rst_n)
    );

    // pix_rst_n is sampled on assertion as well as release, so that the input registers it
    // clears change only on a pix_clk edge. The FIFO write sides, which it leaves alone, sample
    // those registers and would otherwise take a clear that lands just before their edge.
    trk_reset_sample u_reset_input (
        .clk       (pix_clk),
        .clear_n   (rst_n),
        .rst_in_n  (pix_rst_n),
        .test_mode (test_mode),
        .rst_out_n (pix_input_rst_n)
    );

    // Pixel input and FIFOs
    logic        sv_valid;
    logic        sv_ready;
    logic [9:0]  sv_entry;
    logic        rv_valid;
    logic        rv_ready;
    logic [19:0] rv_entry;

    trk_pixel_in u_pixel_in (
        .clk        (clk),
        .pix_clk    (pix_clk),
        .pix_rst_n  (pix_input_rst_n),
        .wr_rst_n   (pix_core_rst_n),
        .rd_rst_n   (core_rst_n),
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

    // Pyramid and line buffers
    logic        lb0_men;
    logic        lb0_wen;
    logic        lb0_ren;
    logic [8:0]  lb0_addr;
    logic [31:0] lb0_din;
    logic [31:0] lb0_dout;
    logic        lb1_men;
    logic        lb1_wen;
    logic        lb1_ren;
    logic [7:0]  lb1_addr;
    logic [31:0] lb1_din;
    logic [31:0] lb1_dout;

    logic        pv_valid;
    logic        pv_ready;
    logic [1:0]  pv_level;
    logic [8:0]  pv_row;
    logic [9:0]  pv_x;
    logic [7:0]  pv_data;
    logic        pv_frame_start;

    trk_pyramid u_pyramid (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .sv_valid       (sv_valid),
        .sv_ready       (sv_ready),
        .sv_entry       (sv_entry),
        .lb0_men        (lb0_men),
        .lb0_wen        (lb0_wen),
        .lb0_ren        (lb0_ren),
        .lb0_addr       (lb0_addr),
        .lb0_din        (lb0_din),
        .lb0_dout       (lb0_dout),
        .lb1_men        (lb1_men),
        .lb1_wen        (lb1_wen),
        .lb1_ren        (lb1_ren),
        .lb1_addr       (lb1_addr),
        .lb1_din        (lb1_din),
        .lb1_dout       (lb1_dout),
        .pv_valid       (pv_valid),
        .pv_ready       (pv_ready),
        .pv_level       (pv_level),
        .pv_row         (pv_row),
        .pv_x           (pv_x),
        .pv_data        (pv_data),
        .pv_frame_start (pv_frame_start)
    );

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

    // Band writer
    logic [3:0]   wr_valid;
    logic [3:0]   wr_ready;
    logic [3:0]   wr_odd;
    logic [39:0]  wr_addr;
    logic [255:0] wr_data;
    logic [3:0]   wr_urgent;
    logic [3:0]   frame_count;
    logic         frame_seen;
    logic         q_valid;
    logic [3:0]   q_frame;
    logic [15:0]  q_c;
    logic         r_valid;
    logic [1:0]   r_verdict;
    logic         r_settling;

    trk_band_writer #(
        .P (P)
    ) u_band_writer (
        .clk            (clk),
        .rst_n          (core_rst_n),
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
        .q_valid        (q_valid),
        .q_frame        (q_frame),
        .q_c            (q_c),
        .r_valid        (r_valid),
        .r_verdict      (r_verdict),
        .r_settling     (r_settling)
    );

    // Fetch, template and solve, with the eight banks
    logic [3:0]         cfg_limit;
    logic [7:0]         cfg_eps;
    logic [23:0]        cfg_texture;
    logic               job_valid;
    logic               job_ready;
    logic [2:0]         job_slot;
    logic               job_pass;
    logic signed [17:0] job_t0x;
    logic signed [17:0] job_t0y;
    logic signed [17:0] job_s0x;
    logic signed [17:0] job_s0y;
    logic [15:0]        job_c;
    logic               done_valid;
    logic               done_ready;
    logic [2:0]         done_slot;
    logic [3:0]         done_status;
    logic signed [17:0] done_x;
    logic signed [17:0] done_y;
    logic [5:0]         done_iters;

    logic [7:0]   bank_men;
    logic [7:0]   bank_wen;
    logic [7:0]   bank_ren;
    logic [79:0]  bank_addr;
    logic [511:0] bank_din;
    logic [511:0] bank_dout;

    trk_fetch #(
        .P        (P),
        .CONTEXTS (CONTEXTS)
    ) u_fetch (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .cfg_limit   (cfg_limit),
        .cfg_eps     (cfg_eps),
        .cfg_texture (cfg_texture),
        .job_valid   (job_valid),
        .job_ready   (job_ready),
        .job_slot    (job_slot),
        .job_pass    (job_pass),
        .job_t0x     (job_t0x),
        .job_t0y     (job_t0y),
        .job_s0x     (job_s0x),
        .job_s0y     (job_s0y),
        .job_c       (job_c),
        .done_valid  (done_valid),
        .done_ready  (done_ready),
        .done_slot   (done_slot),
        .done_status (done_status),
        .done_x      (done_x),
        .done_y      (done_y),
        .done_iters  (done_iters),
        .bank_men    (bank_men),
        .bank_wen    (bank_wen),
        .bank_ren    (bank_ren),
        .bank_addr   (bank_addr),
        .bank_din    (bank_din),
        .bank_dout   (bank_dout),
        .wr_valid    (wr_valid),
        .wr_ready    (wr_ready),
        .wr_odd      (wr_odd),
        .wr_addr     (wr_addr),
        .wr_data     (wr_data),
        .wr_urgent   (wr_urgent)
    );

    // Bank 2k + e holds the rows with r mod 4 = k and the words of parity e
    trk_sram_1024x64 u_bank_0 (
        .clk  (clk),
        .men  (bank_men[0]),
        .wen  (bank_wen[0]),
        .ren  (bank_ren[0]),
        .addr (bank_addr[0 +: 10]),
        .din  (bank_din[0 +: 64]),
        .dout (bank_dout[0 +: 64])
    );

    trk_sram_1024x64 u_bank_1 (
        .clk  (clk),
        .men  (bank_men[1]),
        .wen  (bank_wen[1]),
        .ren  (bank_ren[1]),
        .addr (bank_addr[10 +: 10]),
        .din  (bank_din[64 +: 64]),
        .dout (bank_dout[64 +: 64])
    );

    trk_sram_1024x64 u_bank_2 (
        .clk  (clk),
        .men  (bank_men[2]),
        .wen  (bank_wen[2]),
        .ren  (bank_ren[2]),
        .addr (bank_addr[20 +: 10]),
        .din  (bank_din[128 +: 64]),
        .dout (bank_dout[128 +: 64])
    );

    trk_sram_1024x64 u_bank_3 (
        .clk  (clk),
        .men  (bank_men[3]),
        .wen  (bank_wen[3]),
        .ren  (bank_ren[3]),
        .addr (bank_addr[30 +: 10]),
        .din  (bank_din[192 +: 64]),
        .dout (bank_dout[192 +: 64])
    );

    trk_sram_1024x64 u_bank_4 (
        .clk  (clk),
        .men  (bank_men[4]),
        .wen  (bank_wen[4]),
        .ren  (bank_ren[4]),
        .addr (bank_addr[40 +: 10]),
        .din  (bank_din[256 +: 64]),
        .dout (bank_dout[256 +: 64])
    );

    trk_sram_1024x64 u_bank_5 (
        .clk  (clk),
        .men  (bank_men[5]),
        .wen  (bank_wen[5]),
        .ren  (bank_ren[5]),
        .addr (bank_addr[50 +: 10]),
        .din  (bank_din[320 +: 64]),
        .dout (bank_dout[320 +: 64])
    );

    trk_sram_1024x64 u_bank_6 (
        .clk  (clk),
        .men  (bank_men[6]),
        .wen  (bank_wen[6]),
        .ren  (bank_ren[6]),
        .addr (bank_addr[60 +: 10]),
        .din  (bank_din[384 +: 64]),
        .dout (bank_dout[384 +: 64])
    );

    trk_sram_1024x64 u_bank_7 (
        .clk  (clk),
        .men  (bank_men[7]),
        .wen  (bank_wen[7]),
        .ren  (bank_ren[7]),
        .addr (bank_addr[70 +: 10]),
        .din  (bank_din[448 +: 64]),
        .dout (bank_dout[448 +: 64])
    );

    // Sequencer and track table
    logic        tt_men;
    logic        tt_wen;
    logic        tt_ren;
    logic [9:0]  tt_addr;
    logic [63:0] tt_din;
    logic [63:0] tt_dout;

    trk_sequencer #(
        .P        (P),
        .CONTEXTS (CONTEXTS)
    ) u_sequencer (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .req_valid   (req_valid),
        .req_ready   (req_ready),
        .req_data    (req_data),
        .res_valid   (res_valid),
        .res_ready   (res_ready),
        .res_data    (res_data),
        .tt_men      (tt_men),
        .tt_wen      (tt_wen),
        .tt_ren      (tt_ren),
        .tt_addr     (tt_addr),
        .tt_din      (tt_din),
        .tt_dout     (tt_dout),
        .frame_count (frame_count),
        .frame_seen  (frame_seen),
        .q_valid     (q_valid),
        .q_frame     (q_frame),
        .q_c         (q_c),
        .r_valid     (r_valid),
        .r_verdict   (r_verdict),
        .r_settling  (r_settling),
        .cfg_limit   (cfg_limit),
        .cfg_eps     (cfg_eps),
        .cfg_texture (cfg_texture),
        .job_valid   (job_valid),
        .job_ready   (job_ready),
        .job_slot    (job_slot),
        .job_pass    (job_pass),
        .job_t0x     (job_t0x),
        .job_t0y     (job_t0y),
        .job_s0x     (job_s0x),
        .job_s0y     (job_s0y),
        .job_c       (job_c),
        .done_valid  (done_valid),
        .done_ready  (done_ready),
        .done_slot   (done_slot),
        .done_status (done_status),
        .done_x      (done_x),
        .done_y      (done_y),
        .done_iters  (done_iters)
    );

    trk_sram_1024x64 u_track_table (
        .clk  (clk),
        .men  (tt_men),
        .wen  (tt_wen),
        .ren  (tt_ren),
        .addr (tt_addr),
        .din  (tt_din),
        .dout (tt_dout)
    );

endmodule
