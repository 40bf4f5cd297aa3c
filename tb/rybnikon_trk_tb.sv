// Self-checking top-level testbench of rybnikon_trk
`timescale 1ps / 1ps

module rybnikon_trk_tb #(
    parameter int P = 2
);
  import rybnikon_scene_pkg::*;

  localparam longint PIX_PS = 37037;
  localparam longint PIX_HIGH_PS = 18518;
  localparam int RESET_EDGES = 8;
  localparam longint ORIGIN_EDGE = RESET_EDGES + 64;
  localparam int HEADER_WORDS = 16;
  localparam int MAX_EVENTS = 4096;
  localparam int MAX_EXPECTATIONS = 4096;
  localparam int MAX_FRAMES = 256;
  localparam logic [63:0] MAGIC = 64'h5259_424E_494B_4F4E;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam longint DRAIN_CYCLES = 1000;
  localparam int ERROR_PRINTS = 40;
  localparam int LONG_LINE_MIN = 648;
  localparam int SHORT_LINE_MIN = 8;
  localparam int MAX_LONG_RANGES = 7;
  localparam int REPLAY_LAST_LINE = 500;
  localparam int REPLAY_LEVEL1_START = 340;
  localparam longint TABLE_CLEAR_CYCLES = 1040;

  // Dense bursts
  localparam int MAX_BURSTS = 16;
  // The 64 tracks of a burst end in groups, one track from each context (six, seven at P = 3),
  // so the rate is taken over whole groups, from the end of the first to the end of the last.
  localparam int BURST_GROUP = (P == 3) ? 7 : 6;
  localparam int BURST_FIRST = BURST_GROUP;
  localparam int BURST_LAST = BURST_GROUP * (64 / BURST_GROUP);
  localparam longint READ_CYCLES = (8 + P - 1) / P;
  // Every band write may stall the fetch for one cycle, and at most 1,680 of them fall in
  // the 20,592 cycles of six standard lines.
  localparam longint WINDOW_CYCLES = 20592;
  localparam longint WINDOW_WRITES = 1680;

  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_FB_REJECT = 4'd1;
  localparam logic [3:0] ST_LATE = 4'd5;
  localparam logic [3:0] ST_DUPLICATE = 4'd7;
  localparam logic [3:0] ST_NEW_TRACK = 4'd8;
  localparam logic [3:0] ST_INVALID = 4'd10;

  // Pins
  logic        clk = 1'b1;
  logic        pix_clk = 1'b1;
  logic        rst_n = 1'b0;
  logic        pix_rst_n = 1'b0;
  logic        req_valid = 1'b0;
  logic        req_ready;
  logic [63:0] req_data = '0;
  logic        res_valid;
  logic        res_ready = 1'b0;
  logic [63:0] res_data;
  logic [7:0]  sen_data = '0;
  logic        sen_fval = 1'b0;
  logic        sen_lval = 1'b0;
  logic [15:0] rpl_data = '0;
  logic        rpl_lval = 1'b0;
  logic [1:0]  rpl_level = '0;
  logic        rpl_fval = 1'b0;
  logic [15:0] scan_out;

  // The signed-off bench builds the design with its own parameters, and only the
  // script's other builds define BENCH_SETS_P.
`ifdef BENCH_SETS_P
  rybnikon_trk #(.P(P)) dut (
`else
  rybnikon_trk dut (
`endif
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
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'h0000),
    .scan_out  (scan_out)
  );

  // Run settings
  string  test_name = "";
  real    period_ns = 9.259;
  longint clk_ps = 9259;
  bit     verbose = 1'b0;

  // Case files
  logic [63:0] stim [HEADER_WORDS + 2 * MAX_EVENTS];
  logic [63:0] expect_words [2 * MAX_EXPECTATIONS];

  scene_t scene;
  int line_clocks = 0;
  int frame_lines = 0;
  int frames = 0;
  int full_first = 0;
  int full_last = 0;
  bit withhold = 1'b0;
  int withhold_level = 0;
  int withhold_row = 0;
  int withhold_frame = 0;
  bit junk_rows = 1'b0;
  bit early_bursts = 1'b0;
  int replay_start = 8;
  bit cut = 1'b0;
  int cut_frame = 0;
  int cut_line = 0;
  int cut_pixels = 0;
  bit hole = 1'b0;
  int hole_first = 0;
  int hole_last = 0;
  int short_clocks = 0;
  int long_count = 0;
  int long_first [MAX_LONG_RANGES];
  int long_last [MAX_LONG_RANGES];
  bit brief [MAX_FRAMES];
  int brief_pixels [MAX_FRAMES];
  int brief_lead [MAX_FRAMES];
  int brief_spacing [MAX_FRAMES];
  longint line_starts [];
  int ready_prob = 255;
  int unsigned ready_state = 32'h1;
  int event_count = 0;
  int expect_count = 0;

  // Events, sorted by kind and kept in file order
  logic [63:0] request_word [MAX_EVENTS];
  longint      request_due [MAX_EVENTS];
  int          request_count = 0;
  int          next_request = 0;
  int          reset_op [MAX_EVENTS];
  longint      reset_due [MAX_EVENTS];
  longint      reset_length [MAX_EVENTS];
  int          reset_count = 0;
  int          next_reset = 0;
  longint      end_due = -1;
  longint      hold_due [MAX_EVENTS];
  longint      hold_length [MAX_EVENTS];
  int          hold_count = 0;
  int          next_hold = 0;
  longint      hold_until = 0;

  // Expectations
  logic [63:0] expect_result [MAX_EXPECTATIONS];
  logic [3:0]  expect_flags [MAX_EXPECTATIONS];
  int          expect_burst [MAX_EXPECTATIONS];
  bit          expect_matched [MAX_EXPECTATIONS];
  int          required_left = 0;
  bit          dense_run = 1'b0;
  bit          converge_run = 1'b0;

  // Requests sent and not yet answered
  logic [63:0] pending_word [$];
  longint      pending_cycle [$];
  int          pending_count [512];

  // Core-side state
  longint cycle = 0;
  bit     checks_on = 1'b0;
  longint core_release = 0;
  longint core_released_at = -1;
  logic   core_reset_before = 1'b0;
  longint pixel_release = 0;
  bit     finishing = 1'b0;
  longint finish_cycle = 0;

  // Tallies
  int errors = 0;
  int matched_exact = 0;
  int matched_late = 0;
  int unexpected = 0;
  int     burst_answers [MAX_BURSTS];
  int     burst_exact [MAX_BURSTS];
  longint burst_first [MAX_BURSTS];
  longint burst_last [MAX_BURSTS];
  longint burst_from [MAX_BURSTS];
  longint burst_to [MAX_BURSTS];
  longint burst_iterations [MAX_BURSTS];
  longint converge_first = -1;
  longint converge_last = -1;
  longint converge_iterations = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINTS) $display("ERROR %t: %s", $time, message);
    else if (errors == ERROR_PRINTS + 1) $display("ERROR further errors not printed");
  endfunction

  function automatic string describe(logic [63:0] word);
    return $sformatf("%016h (id %0d frame %0d status %0d iterations %0d x %0d y %0d)",
                     word, word[40:32], word[47:44], word[51:48], word[57:52],
                     word[15:0], word[31:16]);
  endfunction

  // Time base
  function automatic longint now_ps();
    return longint'($time);
  endfunction

  function automatic longint sensor_now();
    return now_ps() / PIX_PS - ORIGIN_EDGE;
  endfunction

  // Lines outside the long ranges are short, with one sensor pixel and no replay row.
  function automatic bit is_long(int absolute);
    if (short_clocks == 0) return 1'b1;
    for (int i = 0; i < long_count; i++)
      if (absolute >= long_first[i] && absolute <= long_last[i]) return 1'b1;
    return 1'b0;
  endfunction

  // A brief frame takes its whole length in line 0, and its other lines take no time.
  function automatic longint line_length(int absolute);
    int frame;
    frame = absolute / frame_lines;
    if (frame < MAX_FRAMES && brief[frame])
      return (absolute % frame_lines == 0) ? longint'(brief_lead[frame] + brief_spacing[frame]) : 0;
    return longint'(is_long(absolute) ? line_clocks : short_clocks);
  endfunction

  function automatic void make_line_starts();
    line_starts = new[(frames + 2) * frame_lines + 1];
    line_starts[0] = 0;
    for (int line = 1; line < line_starts.size(); line++)
      line_starts[line] = line_starts[line - 1] + line_length(line - 1);
  endfunction

  function automatic longint line_start(int frame, int line);
    return line_starts[frame * frame_lines + line];
  endfunction

  // An event acts at the (phase + 1)-th rising clk edge after the pix_clk edge of its time.
  function automatic longint due_cycle(logic [63:0] word);
    longint time_pix;
    time_pix = line_start(int'(word[55:48]), int'(word[47:32])) + longint'(word[31:16]);
    return ((time_pix + ORIGIN_EDGE) * PIX_PS) / clk_ps + 1 + longint'(word[15:8]);
  endfunction

  // Case loading
  function automatic bit bad_case(string message);
    fail(message);
    return 1'b0;
  endfunction

  function automatic bit load_case();
    string stim_path;
    string expect_path;
    int handle;
    int frame;
    logic [63:0] event_word;
    logic [7:0] op;

    stim_path = $sformatf("tests/cases/%s/stim.hex", test_name);
    expect_path = $sformatf("tests/cases/%s/expect.hex", test_name);
    handle = $fopen(stim_path, "r");
    if (handle == 0) return bad_case({"cannot open ", stim_path});
    $fclose(handle);
    handle = $fopen(expect_path, "r");
    if (handle == 0) return bad_case({"cannot open ", expect_path});
    $fclose(handle);
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_words);
    if (stim[0] !== MAGIC) return bad_case($sformatf("%s starts with %h, not the magic word", stim_path, stim[0]));

    scene.seed_a = stim[1][31:0];
    scene.seed_b = stim[1][63:32];
    scene.motion_x = int'($signed(stim[2][15:0]));
    scene.motion_y = int'($signed(stim[2][31:16]));
    scene.flat_x0 = int'(stim[2][47:32]);
    scene.flat_x1 = int'(stim[2][63:48]);
    scene.flat_y0 = int'(stim[3][15:0]);
    scene.flat_y1 = int'(stim[3][31:16]);
    line_clocks = int'(stim[3][47:32]);
    frame_lines = int'(stim[3][63:48]);
    frames = int'(stim[4][7:0]);
    full_first = int'(stim[4][31:16]);
    full_last = int'(stim[4][47:32]);
    scene.dots = stim[4][48];
    withhold = stim[5][0];
    withhold_level = int'(stim[5][2:1]);
    withhold_row = int'(stim[5][12:4]);
    withhold_frame = int'(stim[5][23:16]);
    junk_rows = stim[5][24];
    early_bursts = stim[5][25];
    if (stim[5][63:54] != 0) replay_start = int'(stim[5][63:54]);
    cut = stim[5][26];
    cut_line = int'(stim[5][35:27]);
    cut_pixels = int'(stim[5][45:36]);
    cut_frame = int'(stim[5][53:46]);
    short_clocks = int'(stim[8][15:0]);
    long_count = int'(stim[8][23:16]);
    hole = stim[8][24];
    hole_first = int'(stim[8][40:32]);
    hole_last = int'(stim[8][56:48]);
    ready_prob = int'(stim[6][7:0]);
    ready_state = mix32(stim[6][63:32]);
    if (ready_state == 0) ready_state = 32'h1;
    event_count = int'(stim[7][31:0]);
    expect_count = int'(stim[7][63:32]);

    if (line_clocks < LONG_LINE_MIN)
      return bad_case($sformatf("line_clocks %0d is below %0d", line_clocks, LONG_LINE_MIN));
    if (frame_lines < 480) return bad_case($sformatf("frame_lines %0d is below 480", frame_lines));
    if (short_clocks != 0 && short_clocks < SHORT_LINE_MIN)
      return bad_case($sformatf("short lines of %0d clocks, at least %0d", short_clocks, SHORT_LINE_MIN));
    if (replay_start + WIDTH / 2 + 1 >= REPLAY_LEVEL1_START)
      return bad_case($sformatf("level-0 replay rows at clock %0d run into the level-1 row", replay_start));
    if (long_count > MAX_LONG_RANGES)
      return bad_case($sformatf("%0d long ranges, at most %0d", long_count, MAX_LONG_RANGES));
    for (int i = 0; i < long_count; i++) begin
      long_first[i] = int'(stim[9 + i][15:0]);
      long_last[i] = int'(stim[9 + i][31:16]);
      if (long_last[i] < long_first[i]) return bad_case($sformatf("long range %0d is empty", i));
    end
    if (event_count > MAX_EVENTS) return bad_case($sformatf("%0d events, at most %0d", event_count, MAX_EVENTS));

    // Brief frames set the line lengths, so they are read before any event time
    for (int i = 0; i < event_count; i++) begin
      event_word = stim[HEADER_WORDS + 2 * i];
      if (event_word[63:56] != 8'd7) continue;
      frame = int'(event_word[55:48]);
      if (frame >= frames) return bad_case($sformatf("brief frame %0d beyond the %0d frames", frame, frames));
      brief[frame] = 1'b1;
      brief_pixels[frame] = int'(stim[HEADER_WORDS + 2 * i + 1][15:0]);
      brief_lead[frame] = int'(stim[HEADER_WORDS + 2 * i + 1][31:16]);
      brief_spacing[frame] = int'(stim[HEADER_WORDS + 2 * i + 1][47:32]);
      if (brief_pixels[frame] < 1 || brief_pixels[frame] >= WIDTH || brief_pixels[frame] + 8 >= brief_spacing[frame])
        return bad_case($sformatf("brief frame %0d has %0d pixels in %0d clocks", frame, brief_pixels[frame],
                                  brief_spacing[frame]));
    end
    make_line_starts();
    if (expect_count > MAX_EXPECTATIONS)
      return bad_case($sformatf("%0d expectations, at most %0d", expect_count, MAX_EXPECTATIONS));

    // Events
    for (int i = 0; i < event_count; i++) begin
      event_word = stim[HEADER_WORDS + 2 * i];
      op = event_word[63:56];
      if ($isunknown(event_word) || $isunknown(stim[HEADER_WORDS + 2 * i + 1]))
        return bad_case($sformatf("event %0d is missing from %s", i, stim_path));
      if (event_word[15:8] > 3) return bad_case($sformatf("event %0d has phase %0d", i, event_word[15:8]));
      case (op)
        8'd1: begin
          request_word[request_count] = stim[HEADER_WORDS + 2 * i + 1];
          request_due[request_count] = due_cycle(event_word);
          request_count++;
        end
        8'd2, 8'd3, 8'd4: begin
          reset_op[reset_count] = int'(op);
          reset_due[reset_count] = due_cycle(event_word);
          reset_length[reset_count] = longint'(stim[HEADER_WORDS + 2 * i + 1][15:0]);
          if (reset_count > 0 && reset_due[reset_count] < reset_due[reset_count - 1])
            return bad_case($sformatf("reset event %0d is out of order", i));
          reset_count++;
        end
        8'd5: if (due_cycle(event_word) > end_due) end_due = due_cycle(event_word);
        8'd6: begin
          hold_due[hold_count] = due_cycle(event_word);
          hold_length[hold_count] = longint'(stim[HEADER_WORDS + 2 * i + 1][15:0]);
          hold_count++;
        end
        8'd7: ;
        default: return bad_case($sformatf("event %0d has unknown op %0d", i, op));
      endcase
    end
    if (end_due < 0) return bad_case("no end event");

    // Expectations
    for (int i = 0; i < expect_count; i++) begin
      expect_result[i] = expect_words[2 * i];
      expect_flags[i] = expect_words[2 * i + 1][3:0];
      expect_burst[i] = int'(expect_words[2 * i + 1][7:4]);
      expect_matched[i] = 1'b0;
      if ($isunknown(expect_words[2 * i]) || $isunknown(expect_words[2 * i + 1]))
        return bad_case($sformatf("expectation %0d is missing from %s", i, expect_path));
      if (!expect_flags[i][1]) required_left++;
      if (expect_flags[i][2]) dense_run = 1'b1;
      if (expect_flags[i][3]) converge_run = 1'b1;
    end

    foreach (pending_count[id]) pending_count[id] = 0;
    foreach (burst_answers[b]) begin
      burst_answers[b] = 0;
      burst_exact[b] = 0;
      burst_iterations[b] = 0;
    end
    core_release = (RESET_EDGES * PIX_PS) / clk_ps + 1;
    pixel_release = core_release;

    $display("RUN %s: %0d frames of %0d x %0d clocks, %0d requests, %0d resets, %0d expectations",
             test_name, frames, frame_lines, line_clocks, request_count, reset_count, expect_count);
    return 1'b1;
  endfunction

  // Clocks
  task automatic run_core_clock();
    longint high_ps;
    high_ps = clk_ps / 2;
    forever begin
      #(high_ps) clk = 1'b0;
      #(clk_ps - high_ps) clk = 1'b1;
    end
  endtask

  task automatic run_pixel_clock();
    forever begin
      #(PIX_HIGH_PS) pix_clk = 1'b0;
      #(PIX_PS - PIX_HIGH_PS) pix_clk = 1'b1;
    end
  endtask

  // Pixel side. A value assigned right after pixel_at(t) returns is the one that the
  // block samples at sensor time t. The pins change at the falling edge before it, because
  // a task resumed on a rising edge in Verilator assigns ahead of the blocks clocked on that
  // edge, where an event-driven simulator assigns after them.
  task automatic pixel_at(longint time_pix);
    longint change_ps;
    change_ps = (time_pix - 1 + ORIGIN_EDGE) * PIX_PS + PIX_HIGH_PS;
    if (change_ps <= now_ps()) fail($sformatf("stream schedule overrun at sensor time %0d", time_pix));
    else #(change_ps - now_ps());
  endtask

  // A brief frame is one line of its own pixel count, with sen_fval around it.
  task automatic drive_brief(int frame);
    longint start;
    start = line_start(frame, 0) + longint'(brief_lead[frame]);
    pixel_at(start - 4);
    sen_fval = 1'b1;
    for (int x = 0; x < brief_pixels[frame]; x++) begin
      pixel_at(start + longint'(x));
      sen_lval = 1'b1;
      sen_data = 8'(pixel(scene, frame, x, 0));
    end
    pixel_at(start + longint'(brief_pixels[frame]));
    sen_lval = 1'b0;
    sen_data = '0;
    pixel_at(start + longint'(brief_pixels[frame] + 4));
    sen_fval = 1'b0;
  endtask

  task automatic drive_sensor();
    longint start;
    bit full;
    int count;
    for (int frame = 0; frame < frames; frame++) begin
      if (brief[frame]) begin
        drive_brief(frame);
        continue;
      end
      for (int line = 0; line < HEIGHT; line++) begin
        start = line_start(frame, line);
        full = line >= full_first && line <= full_last && is_long(frame * frame_lines + line)
            && !(hole && line >= hole_first && line <= hole_last);
        count = full ? WIDTH : 1;
        if (full && cut && frame == cut_frame && line == cut_line) count = cut_pixels;
        // A line that starts before sen_fval rises is not part of the frame.
        if (line == 0 && early_bursts) begin
          pixel_at(start - 6);
          sen_lval = 1'b1;
          sen_data = 8'hA5;
        end
        if (line == 0) begin
          pixel_at(start - 4);
          sen_fval = 1'b1;
        end
        if (line == 0 && early_bursts) begin
          pixel_at(start - 2);
          sen_lval = 1'b0;
          sen_data = '0;
        end
        for (int x = 0; x < count; x++) begin
          pixel_at(start + longint'(x));
          sen_lval = 1'b1;
          sen_data = 8'(pixel(scene, frame, x, line));
        end
        pixel_at(start + longint'(count));
        sen_lval = 1'b0;
        sen_data = '0;
        if (line == HEIGHT - 1) begin
          pixel_at(start + longint'(count + 4));
          sen_fval = 1'b0;
        end
      end
    end
  endtask

  // A junk burst carries the header number given and the inverted pixels of the source row.
  task automatic send_replay_row(scene_pyramid previous, longint start, int level, int row,
                                 int header = -1);
    int beats;
    logic [15:0] flip;
    beats = WIDTH >> (level + 1);
    flip = header < 0 ? 16'h0000 : 16'hFFFF;
    pixel_at(start);
    rpl_lval = 1'b1;
    rpl_level = 2'(level);
    rpl_data = 16'(header < 0 ? row : header);
    for (int beat = 0; beat < beats; beat++) begin
      pixel_at(start + longint'(1 + beat));
      rpl_data = flip ^ {8'(previous.value(level, row, 2 * beat + 1)), 8'(previous.value(level, row, 2 * beat))};
    end
    pixel_at(start + longint'(1 + beats));
    rpl_lval = 1'b0;
    rpl_level = '0;
    rpl_data = '0;
  endtask

  function automatic bit replay_sent(int frame, int line, int level, int row);
    if (row < 0 || row >= (HEIGHT >> level) || !is_long(frame * frame_lines + line)) return 1'b0;
    return !(withhold && frame == withhold_frame && level == withhold_level && row == withhold_row);
  endfunction

  // The replay during frame k carries the pyramid of image k - 1. With junk rows on, the three
  // lines after each level-2 row carry that row again, the row before it and a row number
  // past the level's height, all of which the block must drop.
  task automatic drive_replay();
    int delay [LEVELS] = '{20, 15, 4};
    int offset [LEVELS] = '{replay_start, REPLAY_LEVEL1_START, 510};
    int row;
    int step;
    int junk_header [3];
    scene_pyramid previous;
    for (int frame = 0; frame < frames; frame++) begin
      if (brief[frame]) continue;
      previous = new(scene, frame - 1);

      // A burst that starts before rpl_fval rises is not part of the replay frame. Its beats
      // read as a level-2 header of row 100, which would hide rows 0 to 100 if taken.
      if (early_bursts) begin
        pixel_at(line_start(frame, 2) - 3);
        rpl_lval = 1'b1;
        rpl_level = 2'd2;
        rpl_data = 16'd100;
      end
      pixel_at(line_start(frame, 2));
      rpl_fval = 1'b1;
      if (early_bursts) begin
        pixel_at(line_start(frame, 2) + 3);
        rpl_lval = 1'b0;
        rpl_level = '0;
        rpl_data = '0;
      end
      for (int line = 2; line <= REPLAY_LAST_LINE; line++) begin
        for (int level = 0; level < LEVELS; level++) begin
          if (line < delay[level] || ((line - delay[level]) & ((1 << level) - 1)) != 0) continue;
          row = (line - delay[level]) >> level;
          if (!replay_sent(frame, line, level, row)) continue;
          send_replay_row(previous, line_start(frame, line) + longint'(offset[level]), level, row);
        end

        // Junk level-2 rows
        step = (line - delay[2]) & 3;
        row = (line - delay[2]) >> 2;
        if (!junk_rows || line < delay[2] || step == 0 || !is_long(frame * frame_lines + line)) continue;
        if (!replay_sent(frame, line - step, 2, row)) continue;
        junk_header = '{row, row - 1, 511 - row};
        if (junk_header[step - 1] < 0) continue;
        send_replay_row(previous, line_start(frame, line) + longint'(offset[2]), 2, row, junk_header[step - 1]);
      end
      pixel_at(line_start(frame, REPLAY_LAST_LINE + 1) - 1);
      rpl_fval = 1'b0;
    end
  endtask

  // Results
  function automatic bit tracked_status(logic [3:0] status);
    return status == ST_OK || status == ST_FB_REJECT;
  endfunction

  // The request that a result answers: same ID and frame, and for a status decided
  // without tracking also the same position and a fitting kind.
  function automatic int find_request(logic [63:0] result);
    logic [63:0] word;
    logic [1:0] kind;
    logic [3:0] status;
    status = result[51:48];
    foreach (pending_word[i]) begin
      word = pending_word[i];
      kind = word[63:62];
      if (word[40:32] != result[40:32] || word[47:44] != result[47:44]) continue;
      if (tracked_status(status)) begin
        if (kind == 2'd0) return i;
        continue;
      end
      if (word[31:0] != result[31:0]) continue;
      case (status)
        ST_NEW_TRACK: if (kind == 2'd1) return i;
        ST_INVALID: if (kind == 2'd3) return i;
        ST_DUPLICATE: if (kind == 2'd0 || kind == 2'd1) return i;
        default: if (kind == 2'd0) return i;
      endcase
    end
    return -1;
  endfunction

  function automatic int find_expectation(logic [63:0] result, logic [31:0] request_position,
                                          output bit late_form);
    logic [63:0] late;
    late_form = 1'b0;
    for (int i = 0; i < expect_count; i++)
      if (!expect_matched[i] && expect_result[i] == result) return i;
    if (result[51:48] != ST_LATE || result[57:52] != 0) return -1;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_matched[i] || !expect_flags[i][0]) continue;
      late = expect_result[i];
      late[51:48] = ST_LATE;
      late[57:52] = '0;
      late[31:0] = request_position;
      if (late == result) begin
        late_form = 1'b1;
        return i;
      end
    end
    return -1;
  endfunction

  // Steady rate of a burst over its whole groups of results
  function automatic void take_dense(int burst, logic [63:0] result, bit late_form);
    int answer;
    answer = ++burst_answers[burst];
    if (!late_form) burst_exact[burst]++;
    if (answer == 1) burst_first[burst] = cycle;
    burst_last[burst] = cycle;
    if (answer == BURST_FIRST) burst_from[burst] = cycle;
    if (answer > BURST_FIRST && answer <= BURST_LAST) begin
      burst_to[burst] = cycle;
      burst_iterations[burst] += longint'(result[57:52]);
    end
  endfunction

  function automatic void take_result(logic [63:0] result);
    int request;
    int index;
    bit late_form;
    logic [31:0] position;
    longint accepted_at;

    request = find_request(result);
    position = result[31:0];
    accepted_at = cycle;
    if (request < 0) begin
      fail({"result for no request in flight: ", describe(result)});
    end else begin
      position = pending_word[request][31:0];
      accepted_at = pending_cycle[request];
      pending_word.delete(request);
      pending_cycle.delete(request);
    end

    index = find_expectation(result, position, late_form);
    if (verbose) begin
      if (index < 0) $display("RESULT %t: %s, unexpected", $time, describe(result));
      else if (late_form) $display("RESULT %t: %s, as LATE", $time, describe(result));
      else $display("RESULT %t: %s", $time, describe(result));
    end
    if (index < 0) begin
      unexpected++;
      fail({"unexpected result ", describe(result)});
      return;
    end

    expect_matched[index] = 1'b1;
    if (!expect_flags[index][1]) required_left--;
    if (late_form) matched_late++;
    else matched_exact++;
    if (expect_flags[index][2]) take_dense(expect_burst[index], result, late_form);
    if (expect_flags[index][3]) begin
      if (converge_first < 0 || accepted_at < converge_first) converge_first = accepted_at;
      converge_last = cycle;
      converge_iterations += longint'(result[57:52]);
    end
  endfunction

  function automatic int pending_for(logic [8:0] id);
    int count = 0;
    foreach (pending_word[i]) if (pending_word[i][40:32] == id) count++;
    return count;
  endfunction

  function automatic bit next_ready();
    ready_state = ready_state ^ (ready_state << 13);
    ready_state = ready_state ^ (ready_state >> 17);
    ready_state = ready_state ^ (ready_state << 5);
    return ready_prob == 255 || int'(ready_state[7:0]) < ready_prob;
  endfunction

  // A burst must keep ceil(8 / P) read cycles an iteration, stretched by the band writes
  // that can fall meanwhile.
  function automatic void finish_dense();
    int fewest = -1;
    longint longest = 0;
    longint span;
    longint rate;
    longint limit;
    limit = (READ_CYCLES * (WINDOW_CYCLES + WINDOW_WRITES) * 100 + WINDOW_CYCLES / 2) / WINDOW_CYCLES;
    for (int burst = 0; burst < MAX_BURSTS; burst++) begin
      if (burst_answers[burst] == 0) continue;
      if (fewest < 0 || burst_exact[burst] < fewest) fewest = burst_exact[burst];
      if (burst_last[burst] - burst_first[burst] > longest) longest = burst_last[burst] - burst_first[burst];
      if (burst_exact[burst] < burst_answers[burst] || burst_answers[burst] < BURST_LAST) begin
        fail($sformatf("burst %0d: %0d results, %0d of them LATE, where the rate needs %0d exact ones",
                       burst + 1, burst_answers[burst], burst_answers[burst] - burst_exact[burst],
                       BURST_LAST));
        continue;
      end
      span = burst_to[burst] - burst_from[burst];
      rate = span * 100 / burst_iterations[burst];
      $display("FIGURE dense_burst%0d_cycles_per_iteration_x100 %0d", burst + 1, rate);
      if (span * WINDOW_CYCLES > burst_iterations[burst] * READ_CYCLES * (WINDOW_CYCLES + WINDOW_WRITES))
        fail($sformatf("burst %0d: %0d cycles for %0d iterations, %0d.%02d an iteration, above %0d.%02d at P = %0d",
                       burst + 1, span, burst_iterations[burst], rate / 100, rate % 100,
                       limit / 100, limit % 100, P));
    end
    $display("FIGURE dense_tracks %0d", fewest < 0 ? 0 : fewest);
    $display("FIGURE dense_cycles %0d", longest);
  endfunction

  // End of run
  function automatic void finish_run();
    int missing = 0;
    int absent = 0;
    for (int i = 0; i < expect_count; i++) begin
      if (expect_matched[i]) continue;
      if (expect_flags[i][1]) begin
        absent++;
      end else begin
        missing++;
        fail({"no result for expectation ", describe(expect_result[i])});
      end
    end
    if (next_request < request_count || req_valid)
      fail($sformatf("%0d of %0d requests were not accepted", request_count - next_request + req_valid,
                     request_count));

    if (dense_run) finish_dense();
    if (converge_run)
      $display("FIGURE cycles_per_iteration_x100 %0d",
               (converge_last - converge_first) * 100 / (converge_iterations > 0 ? converge_iterations : 1));
    $display("SUMMARY %s: expected %0d, matched %0d, LATE %0d, unexpected %0d, missing %0d, optional absent %0d, errors %0d, %0d core cycles",
             test_name, expect_count, matched_exact, matched_late, unexpected, missing, absent, errors, cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Core side, once a rising clk edge: results and requests first, as the block saw
  // them at this edge, then the resets, then what the pins carry after the edge.
  always @(posedge clk) begin : core_side
    bit accepted;
    bit taken;
    bit core_next;
    bit pixel_next;
    longint release_at;
    logic [8:0] result_id;
    logic [8:0] request_id;

    // The first edge in reset clears the block's registers, so the port checks start one edge later.
    cycle = now_ps() / clk_ps;
    if (!rst_n && cycle >= 1) checks_on <= 1'b1;
    accepted = req_valid && req_ready === 1'b1;
    taken = res_valid === 1'b1 && res_ready;

    // The table clear after a core reset keeps req_ready low for 1,040 cycles.
    if (rst_n === 1'b1 && core_reset_before === 1'b0) core_released_at = cycle;
    core_reset_before = rst_n;
    if (req_ready === 1'b1 && core_released_at >= 0 && cycle - core_released_at < TABLE_CLEAR_CYCLES)
      fail($sformatf("req_ready high %0d cycles after the core reset, within the table clear",
                     cycle - core_released_at));

    result_id = res_data[40:32];
    request_id = req_data[40:32];
    if (taken) take_result(res_data);
    if (accepted) begin
      if (verbose) $display("REQUEST %t: %016h, cycle %0d, due %0d", $time, req_data, cycle,
                            request_due[next_request - 1]);
      if (req_data[63:62] != 2'd2) begin
        pending_word.push_back(req_data);
        pending_cycle.push_back(cycle);
      end
    end

    // Resets
    core_next = rst_n;
    pixel_next = pix_rst_n;
    if (!rst_n && cycle >= core_release) core_next = 1'b1;
    if (!pix_rst_n && cycle >= pixel_release) pixel_next = 1'b1;
    while (next_reset < reset_count && reset_due[next_reset] <= cycle) begin
      release_at = (cycle * clk_ps + reset_length[next_reset] * PIX_PS + clk_ps - 1) / clk_ps;
      if (reset_op[next_reset] != 3) begin
        if (core_next || release_at > core_release) core_release = release_at;
        core_next = 1'b0;
      end
      if (reset_op[next_reset] != 2) begin
        if (pixel_next || release_at > pixel_release) pixel_release = release_at;
        pixel_next = 1'b0;
      end
      if (verbose) $display("RESET %t: op %0d until cycle %0d", $time, reset_op[next_reset], release_at);
      next_reset++;
    end
    rst_n <= core_next;
    pix_rst_n <= pixel_next;

    // A core reset loses every track in flight without a result.
    if (rst_n && !core_next) begin
      pending_word.delete();
      pending_cycle.delete();
      foreach (pending_count[id]) pending_count[id] <= 0;
    end
    if (taken) pending_count[result_id] <= pending_for(result_id);
    if (accepted) pending_count[request_id] <= pending_for(request_id);

    // Requests
    if (accepted || !req_valid) begin
      if (next_request < request_count && request_due[next_request] <= cycle && core_next && pixel_next) begin
        req_valid <= 1'b1;
        req_data <= request_word[next_request];
        next_request++;
      end else begin
        req_valid <= 1'b0;
        req_data <= {mix32(32'(cycle)), mix32(32'(cycle) ^ 32'h5A5A_5A5A)};
      end
    end
    // A hold keeps res_ready low, while the generator goes on so that the draw stays the same.
    while (next_hold < hold_count && hold_due[next_hold] <= cycle) begin
      release_at = cycle + (hold_length[next_hold] * PIX_PS + clk_ps - 1) / clk_ps;
      if (release_at > hold_until) hold_until = release_at;
      next_hold++;
    end
    res_ready <= next_ready() && cycle >= hold_until;

    // End and watchdog
    if (!finishing && cycle >= end_due && required_left == 0) begin
      finishing = 1'b1;
      finish_cycle = cycle + DRAIN_CYCLES;
    end
    if (finishing && cycle >= finish_cycle) finish_run();
    if (!finishing && cycle >= end_due + WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: %0d required results still missing", required_left));
      finish_run();
    end
  end

  // Port assertions
  assert property (@(posedge clk) (checks_on && rst_n && $past(res_valid && !res_ready))
                   |-> (res_valid && $stable(res_data)))
    else fail("res_valid fell or res_data changed while the result waited for res_ready");

  assert property (@(posedge clk) (checks_on && (!rst_n || $past(!rst_n))) |-> (!res_valid && !req_ready))
    else fail("res_valid or req_ready high in core reset or in the first cycle after it");

  assert property (@(posedge clk) checks_on |-> !$isunknown({res_valid, req_ready}))
    else fail("res_valid or req_ready unknown");

  assert property (@(posedge clk) (checks_on && res_valid) |-> !$isunknown(res_data))
    else fail("res_data unknown while res_valid");

  assert property (@(posedge clk) (checks_on && res_valid && res_ready) |-> pending_count[res_data[40:32]] != 0)
    else fail($sformatf("result for track %0d, which has no request in flight", $sampled(res_data[40:32])));

  initial begin : main
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    verbose = $test$plusargs("verbose");
    clk_ps = longint'(period_ns * 1000.0);
    if (test_name == "" || !load_case()) begin
      if (test_name == "") fail("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end else begin
      fork
        run_core_clock();
        run_pixel_clock();
        drive_sensor();
        drive_replay();
      join_none
    end
  end

endmodule
