// Power-up from X: req_ready and res_valid must be known from the reset on
`timescale 1ns / 1ps

module rybnikon_xreset_tb;

  localparam real CLK_HALF_NS = 9.259 / 2.0;
  localparam real PIX_HALF_NS = 37.037 / 2.0;
  localparam int TABLE_CLEAR_CYCLES = 1040;
  localparam int ERROR_PRINTS = 3;

  // Pins, all X or undriven at power-up
  logic        clk;
  logic        pix_clk;
  logic        rst_n;
  logic        pix_rst_n;
  logic        req_valid;
  logic        req_ready;
  logic [63:0] req_data;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_data;
  logic [7:0]  sen_data;
  logic        sen_fval;
  logic        sen_lval;
  logic [15:0] rpl_data;
  logic        rpl_lval;
  logic [1:0]  rpl_level;
  logic        rpl_fval;
  logic        scan_en;
  logic        test_mode;
  wire  [15:0] scan_in;
  logic [15:0] scan_out;

  rybnikon_trk dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .pix_clk   (pix_clk),
    .pix_rst_n (pix_rst_n),
    .req_valid (req_valid),
    .req_ready (req_ready),
    .req_data  (req_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .sen_data  (sen_data),
    .sen_fval  (sen_fval),
    .sen_lval  (sen_lval),
    .rpl_data  (rpl_data),
    .rpl_lval  (rpl_lval),
    .rpl_level (rpl_level),
    .rpl_fval  (rpl_fval),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Run settings
  real clock_start_ns = 40.0;
  real assert_ns = 200.3;
  real reset_ns = 148.2;
  real pix_release_delay_ns = 0.0;
  int  cycles = 1600;
  int  pixel_reset_cycle = 0;
  bit  known_pins_first = 1'b0;
  string res_ready_idle = "1";

  initial begin
    void'($value$plusargs("clock_start_ns=%f", clock_start_ns));
    void'($value$plusargs("assert_ns=%f", assert_ns));
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("pix_release_delay_ns=%f", pix_release_delay_ns));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("pixel_reset_cycle=%d", pixel_reset_cycle));
    void'($value$plusargs("res_ready=%s", res_ready_idle));
    known_pins_first = $test$plusargs("known_pins_first");
  end

  // Clocks
  initial begin
    #(clock_start_ns);
    clk = 1'b0;
    forever #(CLK_HALF_NS) clk = ~clk;
  end

  // pix_clk starts 5.3 ns after clk so that no edge of the two lines up
  initial begin
    #(clock_start_ns + 5.3);
    pix_clk = 1'b0;
    forever #(PIX_HALF_NS) pix_clk = ~pix_clk;
  end

  // Phases
  bit  in_reset = 1'b0;
  bit  released = 1'b0;
  int  cycle = 0;
  int  ready_cycle = -1;
  int  samples = 0;
  int  errors = 0;

  int kind_errors[string];

  // The first few of each kind are printed, and all are counted
  task automatic fail(input string kind);
    errors++;
    if (!kind_errors.exists(kind)) begin
      kind_errors[kind] = 0;
    end
    kind_errors[kind]++;
    if (kind_errors[kind] <= ERROR_PRINTS) begin
      $display("ERROR %0.3f ns (cycle %0d): %s (req_ready %b, res_valid %b)",
               $realtime, cycle, kind, req_ready, res_valid);
    end
  endtask

  task automatic idle_inputs();
    req_valid = 1'b0;
    sen_fval  = 1'b0;
    sen_lval  = 1'b0;
    rpl_fval  = 1'b0;
    rpl_lval  = 1'b0;
    case (res_ready_idle)
      "0": res_ready = 1'b0;
      "x": res_ready = 1'bx;
      default: res_ready = 1'b1;
    endcase
  endtask

  // Functional mode needs scan_en and test_mode low once the clocks run. The
  // remaining inputs stay X through the reset and go idle at its release, with
  // the data buses left X throughout because nothing is valid on them.
  // +known_pins_first keeps a random start state alive until the reset instead:
  // reset pins high from time 0, and every other pin idle or zero from the
  // clock start.
  initial begin
    if (known_pins_first) begin
      rst_n     = 1'b1;
      pix_rst_n = 1'b1;
    end

    #(clock_start_ns);
    scan_en   = 1'b0;
    test_mode = 1'b0;
    if (known_pins_first) begin
      idle_inputs();
      req_data  = '0;
      sen_data  = '0;
      rpl_data  = '0;
      rpl_level = '0;
    end

    #(assert_ns - clock_start_ns);
    $display("%0.3f ns: before reset req_ready %b, res_valid %b", $realtime, req_ready, res_valid);
    rst_n     = 1'b0;
    pix_rst_n = 1'b0;
    in_reset  = 1'b1;
    $display("%0.3f ns: both resets asserted for %0.1f ns", $realtime, reset_ns);

    #(reset_ns);
    idle_inputs();
    rst_n     = 1'b1;
    in_reset  = 1'b0;
    released  = 1'b1;
    $display("%0.3f ns: rst_n released, res_ready %b, checking %0d clk cycles",
             $realtime, res_ready, cycles);

    #(pix_release_delay_ns);
    pix_rst_n = 1'b1;
  end

  // A later pulse of pix_rst_n alone, which must leave the core as it is
  initial begin
    wait (released);
    if (pixel_reset_cycle > 0) begin
      repeat (pixel_reset_cycle) @(posedge clk);
      #3.1;
      pix_rst_n = 1'b0;
      $display("%0.3f ns: pix_rst_n alone asserted for %0.1f ns", $realtime, reset_ns);
      #(reset_ns);
      pix_rst_n = 1'b1;
    end
  end

  function automatic int unknown_bits(input logic [63:0] value);
    int count = 0;
    for (int i = 0; i < 64; i++) begin
      if ($isunknown(value[i])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Core cycles since the release
  always @(posedge clk) begin
    if (released) begin
      cycle++;
    end
  end

  // Every pin change and clk edge is checked 1 ps later, once the zero-delay
  // logic has settled, so a transient of one time step is not reported.
  always @(clk or req_ready or res_valid or rst_n or pix_rst_n) begin
    #0.001;
    if (in_reset) begin
      samples++;
      if (req_ready !== 1'b0) begin
        fail("req_ready not low during reset");
      end
      if (res_valid !== 1'b0) begin
        fail("res_valid not low during reset");
      end
    end else if (released) begin
      samples++;
      if ($isunknown(req_ready)) begin
        fail("req_ready unknown after reset");
      end
      if ($isunknown(res_valid)) begin
        fail("res_valid unknown after reset");
      end
      if (res_valid === 1'b1) begin
        fail("result word with no request");
      end
      if (req_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycle;
        $display("%0.3f ns: req_ready rises in cycle %0d after the release", $realtime, cycle);
        if (cycle < TABLE_CLEAR_CYCLES) begin
          fail($sformatf("req_ready high before the %0d cycles of the table clear", TABLE_CLEAR_CYCLES));
        end
      end
      if (req_ready === 1'b0 && ready_cycle >= 0) begin
        fail("req_ready falls with idle inputs");
      end
    end
  end

  // Verdict
  initial begin
    wait (released);
    repeat (cycles) @(posedge clk);
    #1;

    if (ready_cycle < 0) begin
      fail("req_ready never rises");
    end
    $display("checked %0d samples, %0d errors", samples, errors);
    foreach (kind_errors[kind]) begin
      $display("  %0d x %s", kind_errors[kind], kind);
    end
    $display("at the end: res_data has %0d unknown bits, scan_out %0d",
             unknown_bits(res_data), unknown_bits({48'd0, scan_out}));
    if (errors == 0) begin
      $display("XRESET PASS");
    end else begin
      $display("XRESET FAIL");
      $error("reset check failed with %0d errors", errors);
    end
    $finish;
  end

endmodule
