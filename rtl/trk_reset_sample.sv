// Reset synchronizer that takes assertion and release through two flops
module trk_reset_sample (
    input  logic clk,
    input  logic clear_n,
    input  logic rst_in_n,
    input  logic test_mode,
    output logic rst_out_n
);

    logic meta;
    logic held;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            meta <= 1'b0;
            held <= 1'b0;
        end else begin
            meta <= rst_in_n;
            held <= meta;
        end
    end

    // Scan test drives the resets straight from the pins
    assign rst_out_n = test_mode ? (clear_n & rst_in_n) : held;

endmodule
