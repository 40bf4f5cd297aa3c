// Small clocked block for testing the layout checks
module mini_trk (
    input  clk,
    input  pix_clk,
    input  rst_n,
    input  scan_en,
    input  enable,
    input  data_in,
    input  pixel_in,
    output data_out,
    output pixel_out
);
    wire clk_root, clk_west, clk_east, clk_gated, pix_leaf;
    wire q0, q1, q2, q3, p0;

    // Core clock tree
    sg13g2_buf_8 u_clk_root (.A(clk), .X(clk_root));
    sg13g2_buf_4 u_clk_west (.A(clk_root), .X(clk_west));
    sg13g2_buf_4 u_clk_east (.A(clk_root), .X(clk_east));
    sg13g2_slgcp_1 u_clk_gate (.GATE(enable), .SCE(scan_en), .CLK(clk_root), .GCLK(clk_gated));

    // Core registers and the memory
    sg13g2_dfrbpq_1 u_reg0 (.D(data_in), .RESET_B(rst_n), .CLK(clk_west), .Q(q0));
    sg13g2_dfrbpq_1 u_reg1 (.D(q0), .RESET_B(rst_n), .CLK(clk_west), .Q(q1));
    sg13g2_dfrbpq_1 u_reg2 (.D(q1), .RESET_B(rst_n), .CLK(clk_east), .Q(q2));
    sg13g2_dfrbpq_1 u_reg3 (.D(q2), .RESET_B(rst_n), .CLK(clk_gated), .Q(q3));
    sg13g2_a22oi_1 u_mix (.A1(q0), .A2(q1), .B1(q2), .B2(q3), .Y(data_out));
    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (.A_CLK(clk_east));

    // Pixel clock
    sg13g2_buf_2 u_pix_root (.A(pix_clk), .X(pix_leaf));
    sg13g2_dfrbpq_1 u_pix0 (.D(pixel_in), .RESET_B(rst_n), .CLK(pix_leaf), .Q(p0));
    sg13g2_dfrbpq_1 u_pix1 (.D(p0), .RESET_B(rst_n), .CLK(pix_leaf), .Q(pixel_out));
endmodule
