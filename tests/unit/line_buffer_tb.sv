// Unit testbench of line_buffer.
`timescale 1ns / 1ps

module line_buffer_tb;

  import edpb_pkg::*;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic        lanes4 = 1'b1;
  logic [10:0] h_active = 11'd64;
  logic [10:0] v_active = 11'd6;
  logic        pixel_valid = 1'b0;
  logic [47:0] pixel_pair = '0;
  logic        pixel_sof = 1'b0;
  logic        pixel_sol = 1'b0;
  logic        pixel_eol = 1'b0;
  logic        bist_active = 1'b0;
  logic        source_loss = 1'b0;
  logic        source_frame_start;
  logic        input_frame_start;
  logic        input_frame_whole;
  logic        read_frame_end = 1'b0;
  logic        read_line_start = 1'b0;
  logic [10:0] read_line = '0;
  logic        read_request = 1'b0;
  logic        read_valid;
  logic [63:0] read_word;
  logic        read_missing;
  logic [LINE_MACROS-1:0]   bist_fail;
  logic [9*LINE_MACROS-1:0] bist_fail_address;

  always #4.115 clock = ~clock;

  line_buffer dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .test_mode         (1'b0),
    .lanes4            (lanes4),
    .h_active          (h_active),
    .v_active          (v_active),
    .pixel_valid       (pixel_valid),
    .pixel_pair        (pixel_pair),
    .pixel_sof         (pixel_sof),
    .pixel_sol         (pixel_sol),
    .pixel_eol         (pixel_eol),
    .bist_active       (bist_active),
    .source_loss       (source_loss),
    .source_frame_start(source_frame_start),
    .input_frame_start (input_frame_start),
    .input_frame_whole (input_frame_whole),
    .read_frame_end    (read_frame_end),
    .read_line_start   (read_line_start),
    .read_line         (read_line),
    .read_request      (read_request),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .read_missing      (read_missing),
    .bist_mode         (1'b0),
    .bist_op_valid     (1'b0),
    .bist_op_write     (1'b0),
    .bist_op_read      (1'b0),
    .bist_address      (9'd0),
    .bist_data         (1'b0),
    .bist_fail         (bist_fail),
    .bist_fail_address (bist_fail_address)
  );

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // pixel contents
  function automatic logic [23:0] pixel(input int frame, input int line, input int p);
    int x;
    x = frame * 7919 + line * 104729 + p * 131 + 17;
    return 24'(x ^ (x >> 9) ^ (x * 13));
  endfunction

  // expected word of a line, straight from the lane mapping
  function automatic logic [63:0] expected_word(input int frame, input int line, input int width,
                                                input bit four, input int w);
    logic [63:0] word;
    int lanes;
    word = '0;
    lanes = four ? 4 : 2;
    for (int p = 0; p < width; p++) begin
      for (int c = 0; c < 3; c++) begin
        int lane;
        int symbol;
        int b;
        logic [23:0] value;
        value = pixel(frame, line, p);
        lane = p % lanes;
        symbol = 3 * (p / lanes) + c;
        b = (symbol / 2) * 2 * lanes + 2 * lane + symbol % 2;
        if (b / 8 == w) begin
          word[8 * (b % 8) +: 8] = value[8 * (2 - c) +: 8];
        end
      end
    end
    return word;
  endfunction

  // cycle count and monitors
  int cycle = 0;
  int request_cycles[$];
  logic [63:0] got_word[$];
  bit got_missing[$];
  int source_frame_starts = 0;
  int frame_starts = 0;
  int frame_wholes = 0;
  int max_level = 0;
  int meetings = 0;

  always @(posedge clock) begin
    cycle <= cycle + 1;
  end

  always @(posedge clock) if (reset_n) begin
    if (read_request) begin
      request_cycles.push_back(cycle);
    end
    if (read_valid) begin
      if (request_cycles.size() == 0) begin
        check(1'b0, "read_valid without request");
      end else begin
        int requested;
        requested = request_cycles.pop_front();
        check(cycle == requested + 5, $sformatf("latency %0d", cycle - requested));
      end
      got_word.push_back(read_word);
      got_missing.push_back(read_missing);
    end
    if (source_frame_start) begin
      source_frame_starts++;
    end
    if (input_frame_start) begin
      frame_starts++;
    end
    if (input_frame_whole) begin
      frame_wholes++;
    end
    if (int'(dut.u_queue.level) > max_level) begin
      max_level = int'(dut.u_queue.level);
    end
    if (dut.u_queue.have_first && dut.u_queue.first_held) begin
      meetings++;
    end
  end

  // input driver: pairs at the top TMDS rate (82.5 MHz against 121.5 MHz)
  task automatic send_line(input int frame, input int line, input int width, input bit sof);
    int rate;
    rate = 0;
    for (int q = 0; q < width / 2; q++) begin
      @(negedge clock);
      rate += 825;
      while (rate < 1215) begin
        pixel_valid = 1'b0;
        @(negedge clock);
        rate += 825;
      end
      rate -= 1215;
      pixel_valid = 1'b1;
      pixel_pair = {pixel(frame, line, 2 * q + 1), pixel(frame, line, 2 * q)};
      pixel_sof = sof && q == 0;
      pixel_sol = q == 0;
      pixel_eol = q == width / 2 - 1;
    end
    @(negedge clock);
    pixel_valid = 1'b0;
    pixel_sof = 1'b0;
    pixel_sol = 1'b0;
    pixel_eol = 1'b0;
    repeat (12) @(negedge clock);
  endtask

  task automatic send_frame(input int frame, input int lines, input int width);
    for (int n = 0; n < lines; n++) begin
      send_line(frame, n, width, n == 0);
    end
  endtask

  // reader: pattern 0 every cycle, 1 every other cycle, 2 random
  task automatic read_panel_line(input int line, input int words, input int pattern);
    @(negedge clock);
    read_line_start = 1'b1;
    read_line = 11'(line);
    @(negedge clock);
    read_line_start = 1'b0;
    for (int w = 0; w < words; w++) begin
      read_request = 1'b1;
      @(negedge clock);
      read_request = 1'b0;
      if (pattern == 1 || (pattern == 2 && $urandom_range(0, 2) == 0)) begin
        @(negedge clock);
      end
    end
    repeat (6) @(negedge clock);
  endtask

  // the panel timing enters its first blanking line
  task automatic end_panel_frame();
    @(negedge clock);
    read_frame_end = 1'b1;
    @(negedge clock);
    read_frame_end = 1'b0;
  endtask

  task automatic lose_source();
    @(negedge clock);
    source_loss = 1'b1;
    @(negedge clock);
    source_loss = 1'b0;
  endtask

  // end of the panel's active lines in the cycle of an input line begin, or one cycle after it
  task automatic end_panel_frame_at_begin(input int delay);
    do begin
      @(negedge clock);
    end while (!dut.u_packer.line_begin);
    repeat (delay) @(negedge clock);
    read_frame_end = 1'b1;
    @(negedge clock);
    read_frame_end = 1'b0;
  endtask

  // compare what came back; expect_from is the first word expected missing
  task automatic check_line(input int frame, input int line, input int width, input bit four,
                            input int words, input int expect_from, input string name);
    int bad;
    bad = 0;
    check(got_word.size() == words, $sformatf("%s: %0d words back", name, got_word.size()));
    for (int w = 0; w < words && got_word.size() > 0; w++) begin
      logic [63:0] word;
      bit missing;
      word = got_word.pop_front();
      missing = got_missing.pop_front();
      if (w < expect_from) begin
        if (missing || word !== expected_word(frame, line, width, four, w)) begin
          bad++;
          if (bad < 4) begin
            $display("  %s word %0d: got %h%s expected %h", name, w, word, missing ? " missing" : "",
                     expected_word(frame, line, width, four, w));
          end
        end
      end else if (!missing || word !== '0) begin
        bad++;
      end
    end
    check(bad == 0, $sformatf("%s: %0d bad words", name, bad));
    got_word.delete();
    got_missing.delete();
  endtask

  // reading while the same line is written: data up to some word, then missing to the end
  task automatic check_racing_line(input int frame, input int line, input int width, input bit four,
                                   input int words, input string name);
    int first_missing;
    int bad;
    first_missing = words;
    bad = 0;
    for (int w = 0; w < words && got_word.size() > 0; w++) begin
      logic [63:0] word;
      bit missing;
      word = got_word.pop_front();
      missing = got_missing.pop_front();
      if (missing && first_missing == words) begin
        first_missing = w;
      end
      if (w < first_missing) begin
        bad += int'(word !== expected_word(frame, line, width, four, w));
      end else begin
        bad += int'(!missing || word !== '0);
      end
    end
    check(bad == 0, $sformatf("%s: %0d bad words", name, bad));
    check(first_missing > 0 && first_missing < words, $sformatf("%s: first missing word %0d", name, first_missing));
    got_word.delete();
    got_missing.delete();
  endtask

  initial begin
    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    repeat (5) @(negedge clock);

    // four lanes, one frame of six lines, then read it back; the last LINES lines are still held
    lanes4 = 1'b1;
    h_active = 11'd64;
    v_active = 11'd6;
    send_frame(0, 6, 64);
    repeat (10) @(negedge clock);
    check(frame_starts == 1, "one frame start");
    check(frame_wholes == 1, "one whole frame");
    for (int n = 6 - LINES; n < 6; n++) begin
      read_panel_line(n, 24, 0);
      check_line(0, n, 64, 1'b1, 24, 24, $sformatf("four lanes line %0d", n));
    end
    for (int n = 0; n < 6 - LINES; n++) begin
      read_panel_line(n, 24, 2);
      check_line(0, n, 64, 1'b1, 24, 0, $sformatf("overwritten line %0d", n));
    end

    // two lanes, reading line n - 1 while line n is written, at one and at one half word per cycle
    lanes4 = 1'b0;
    h_active = 11'd80;
    v_active = 11'd7;
    fork
      send_frame(1, 7, 80);
      begin
        for (int n = 0; n < 6; n++) begin
          wait (dut.u_packer.line_begin && dut.u_packer.line_number == 11'(n + 1));
          read_panel_line(n, 30, n % 2);
          check_line(1, n, 80, 1'b0, 30, 30, $sformatf("two lanes line %0d", n));
        end
      end
    join
    repeat (10) @(negedge clock);
    check(frame_starts == 2 && frame_wholes == 2, "second frame start and whole");

    // full width, four lanes, reads at one word per cycle racing the writer of the line before
    lanes4 = 1'b1;
    h_active = 11'd1920;
    v_active = 11'd5;
    fork
      send_frame(2, 5, 1920);
      begin
        for (int n = 0; n < 4; n++) begin
          wait (dut.u_packer.line_begin && dut.u_packer.line_number == 11'(n + 1));
          repeat (200 * n) @(negedge clock);
          read_panel_line(n, 720, n == 3 ? 2 : 0);
          check_line(2, n, 1920, 1'b1, 720, 720, $sformatf("full line %0d", n));
        end
      end
    join
    check(meetings > 0, $sformatf("reads and writes met on one macro %0d times", meetings));
    check(max_level <= 3, $sformatf("queue held at most %0d words", max_level));

    // reading the line being written: data, then missing to its end
    fork
      send_line(3, 0, 1920, 1'b1);
      begin
        wait (dut.u_packer.line_begin);
        repeat (100) @(negedge clock);
        read_panel_line(0, 720, 0);
        check_racing_line(3, 0, 1920, 1'b1, 720, "racing line");
      end
    join

    // a short line pads with black, a long one is cut at h_active
    h_active = 11'd64;
    v_active = 11'd4;
    send_line(4, 0, 48, 1'b1);
    send_line(4, 1, 96, 1'b0);
    repeat (10) @(negedge clock);
    read_panel_line(0, 24, 0);
    begin
      int bad;
      bad = 0;
      for (int w = 0; w < 24; w++) begin
        logic [63:0] word;
        bit missing;
        word = got_word.pop_front();
        missing = got_missing.pop_front();
        bad += int'(missing || word !== (w < 18 ? expected_word(4, 0, 48, 1'b1, w) : 64'd0));
      end
      check(bad == 0, $sformatf("short line: %0d bad words", bad));
    end
    read_panel_line(1, 24, 0);
    check_line(4, 1, 64, 1'b1, 24, 24, "long line cut");
    check(dut.tag_count[1] == 10'd24, "long line count");

    // BIST takes the RAMs: zeros and missing, and the lines stay lost afterwards
    bist_active = 1'b1;
    repeat (3) @(negedge clock);
    read_panel_line(1, 24, 0);
    check_line(4, 1, 64, 1'b1, 24, 0, "during BIST");
    begin
      int sources_before;
      int starts_before;
      int wholes_before;
      sources_before = source_frame_starts;
      starts_before = frame_starts;
      wholes_before = frame_wholes;
      send_frame(12, 4, 64);
      check(source_frame_starts == sources_before + 1, "source frame start during BIST");
      check(frame_starts == starts_before && frame_wholes == wholes_before, "no input frame during BIST");
    end
    bist_active = 1'b0;
    repeat (3) @(negedge clock);
    read_panel_line(1, 24, 0);
    check_line(4, 1, 64, 1'b1, 24, 0, "after BIST");
    send_frame(5, 4, 64);
    repeat (10) @(negedge clock);
    read_panel_line(3, 24, 0);
    check_line(5, 3, 64, 1'b1, 24, 24, "after BIST rewritten");

    // Input frame 7 stops after two lines. Slots 2 and 3 still hold lines 2 and 3 of frame 6, which
    // must read as missing in the next panel frame.
    v_active = 11'd6;
    send_frame(6, 6, 64);
    end_panel_frame();
    send_line(7, 0, 64, 1'b1);
    send_line(7, 1, 64, 1'b0);
    repeat (10) @(negedge clock);
    for (int n = 0; n < 2; n++) begin
      read_panel_line(n, 24, 0);
      check_line(7, n, 64, 1'b1, 24, 24, $sformatf("line %0d of a frame cut after two lines", n));
    end
    for (int n = 2; n < 4; n++) begin
      read_panel_line(n, 24, 2);
      check_line(6, n, 64, 1'b1, 24, 0, $sformatf("line %0d left from the frame before", n));
    end

    // a panel frame that starts before its input frame finds the last frame's line 0 missing
    v_active = 11'd4;
    send_frame(8, 4, 64);
    end_panel_frame();
    read_panel_line(0, 24, 0);
    check_line(8, 0, 64, 1'b1, 24, 0, "line 0 read before its input frame");
    send_frame(9, 4, 64);
    repeat (10) @(negedge clock);
    for (int n = 0; n < 4; n++) begin
      read_panel_line(n, 24, 1);
      check_line(9, n, 64, 1'b1, 24, 24, $sformatf("line %0d of the late frame", n));
    end

    // a line begun with the end of the active lines is kept, one begun a cycle earlier is dropped
    fork
      send_frame(10, 4, 64);
      end_panel_frame_at_begin(0);
    join
    repeat (10) @(negedge clock);
    read_panel_line(0, 24, 0);
    check_line(10, 0, 64, 1'b1, 24, 24, "line begun with the end of the active lines");
    fork
      send_frame(11, 4, 64);
      end_panel_frame_at_begin(1);
    join
    repeat (10) @(negedge clock);
    read_panel_line(0, 24, 0);
    check_line(11, 0, 64, 1'b1, 24, 0, "line begun before the end of the active lines");
    read_panel_line(1, 24, 0);
    check_line(11, 1, 64, 1'b1, 24, 24, "line after the end of the active lines");

    // A source loss after line 0 of frame 13, whose vertical sync then went missing: the lines of frame
    // 14 are not taken until a frame start, and frame 13 never reads as whole.
    v_active = 11'd3;
    begin
      int wholes_before;
      wholes_before = frame_wholes;
      end_panel_frame();
      send_line(13, 0, 64, 1'b1);
      lose_source();
      for (int n = 0; n < 3; n++) begin
        send_line(14, n, 64, 1'b0);
      end
      repeat (10) @(negedge clock);
      check(frame_wholes == wholes_before, "no whole frame from lines after a source loss");
      read_panel_line(0, 24, 0);
      check_line(13, 0, 64, 1'b1, 24, 24, "line before a source loss");
      for (int n = 1; n < 3; n++) begin
        read_panel_line(n, 24, 0);
        check_line(14, n - 1, 64, 1'b1, 24, 0, $sformatf("line %0d after a source loss, before a frame start", n - 1));
      end
      send_frame(15, 3, 64);
      repeat (10) @(negedge clock);
      check(frame_wholes == wholes_before + 1, "whole frame after a source loss");
      for (int n = 0; n < 3; n++) begin
        read_panel_line(n, 24, 2);
        check_line(15, n, 64, 1'b1, 24, 24, $sformatf("line %0d of the frame after a source loss", n));
      end

      // a loss during the last line: the line is written, but its frame is not whole
      send_line(16, 0, 64, 1'b1);
      send_line(16, 1, 64, 1'b0);
      fork
        send_line(16, 2, 64, 1'b0);
        begin
          repeat (10) @(negedge clock);
          lose_source();
        end
      join
      repeat (10) @(negedge clock);
      check(frame_wholes == wholes_before + 1, "no whole frame with a loss in its last line");
      read_panel_line(2, 24, 0);
      check_line(16, 2, 64, 1'b1, 24, 24, "last line written through a source loss");
    end

    $display("queue: at most %0d words, %0d cycles with its oldest word held by a read", max_level, meetings);
    $display("line_buffer_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "line_buffer_tb failed");
    end
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "line_buffer_tb timed out");
  end

endmodule
