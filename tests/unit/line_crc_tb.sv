// Unit testbench of line_crc.
`timescale 1ns / 1ps

module line_crc_tb;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [10:0] v_active = 11'd8;
  logic        pixel_valid = 1'b0;
  logic [47:0] pixel_pair = '0;
  logic        pixel_sof = 1'b0;
  logic        pixel_sol = 1'b0;
  logic        pixel_eol = 1'b0;
  logic        bist_active = 1'b0;
  logic        source_loss = 1'b0;
  logic        line_changed;
  logic [10:0] changed_line;
  logic        frame_done;
  logic        frame_identical;
  logic        bist_fail;
  logic [8:0]  bist_fail_address;

  always #4.115 clock = ~clock;

  line_crc dut (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_mode        (1'b0),
    .v_active         (v_active),
    .pixel_valid      (pixel_valid),
    .pixel_pair       (pixel_pair),
    .pixel_sof        (pixel_sof),
    .pixel_sol        (pixel_sol),
    .pixel_eol        (pixel_eol),
    .bist_active      (bist_active),
    .source_loss      (source_loss),
    .line_changed     (line_changed),
    .changed_line     (changed_line),
    .frame_done       (frame_done),
    .frame_identical  (frame_identical),
    .bist_mode        (1'b0),
    .bist_op_valid    (1'b0),
    .bist_op_write    (1'b0),
    .bist_op_read     (1'b0),
    .bist_address     (9'd0),
    .bist_data        (1'b0),
    .bist_fail        (bist_fail),
    .bist_fail_address(bist_fail_address)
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

  function automatic logic [23:0] pixel(input int frame, input int line, input int p);
    int x;
    x = frame * 7919 + line * 104729 + p * 131 + 17;
    return 24'(x ^ (x >> 9) ^ (x * 13));
  endfunction

  // serial reference, MSB first
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      logic feedback;
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [15:0] line_reference(input int frame, input int line, input int width);
    logic [15:0] crc;
    crc = 16'hFFFF;
    for (int p = 0; p < width; p++) begin
      logic [23:0] value;
      value = pixel(frame, line, p);
      crc = crc_byte(crc, value[23:16]);
      crc = crc_byte(crc, value[15:8]);
      crc = crc_byte(crc, value[7:0]);
    end
    return crc;
  endfunction

  // monitors
  int changes[$];
  int dones = 0;
  bit last_identical;

  always @(posedge clock) if (reset_n) begin
    if (line_changed) begin
      changes.push_back(int'(changed_line));
    end
    if (frame_done) begin
      dones++;
      last_identical = frame_identical;
    end
  end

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

  // frame with content frame_of(line), the same frame number giving the same pixels
  task automatic send_frame(input int frame, input int lines, input int altered_line);
    for (int n = 0; n < lines; n++) begin
      send_line(n == altered_line ? frame + 1000 : frame, n, 32, n == 0);
    end
    repeat (8) @(negedge clock);
  endtask

  task automatic expect_frame(input string name, input bit identical, input int changed_first,
                              input int changed_count);
    bit good;
    good = changes.size() == changed_count;
    for (int i = 0; i < changes.size(); i++) begin
      good &= changes[i] == changed_first + i;
    end
    check(good, $sformatf("%s: %0d changed lines from %0d", name, changes.size(),
                          changes.size() > 0 ? changes[0] : -1));
    check(dones == 1 && last_identical == identical,
          $sformatf("%s: %0d frame ends, identical %0b", name, dones, last_identical));
    changes.delete();
    dones = 0;
  endtask

  initial begin
    check(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(crc_byte(16'hFFFF,
          8'h31), 8'h32), 8'h33), 8'h34), 8'h35), 8'h36), 8'h37), 8'h38), 8'h39) == 16'h29B1,
          "reference CRC of 123456789");
    repeat (5) @(negedge clock);
    reset_n = 1'b1;
    repeat (5) @(negedge clock);

    send_frame(1, 8, -1);
    expect_frame("first frame after reset", 1'b0, 0, 8);
    begin
      int bad;
      bad = 0;
      for (int n = 0; n < 8; n++) begin
        logic [63:0] word;
        word = dut.u_crc_ram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[n / 4];
        bad += int'(word[16 * (n % 4) +: 16] != line_reference(1, n, 32));
      end
      check(bad == 0, $sformatf("stored CRCs: %0d wrong", bad));
    end

    send_frame(1, 8, -1);
    expect_frame("same frame", 1'b1, 0, 0);
    send_frame(1, 8, 5);
    expect_frame("line 5 changed", 1'b0, 5, 1);
    send_frame(1, 8, 5);
    expect_frame("same again", 1'b1, 0, 0);
    send_frame(1, 8, -1);
    expect_frame("line 5 back", 1'b0, 5, 1);

    // a frame cut after five lines leaves lines 5 to 7 without a stored CRC
    for (int n = 0; n < 5; n++) begin
      send_line(2, n, 32, n == 0);
    end
    check(dones == 0, "cut frame has no end");
    changes.delete();
    send_frame(2, 8, -1);
    expect_frame("after cut frame", 1'b0, 5, 3);
    send_frame(2, 8, -1);
    expect_frame("whole again", 1'b1, 0, 0);

    // BIST in a frame: that frame and the next are not identical, the one after is
    fork
      send_frame(2, 8, -1);
      begin
        repeat (100) @(negedge clock);
        bist_active = 1'b1;
        repeat (20) @(negedge clock);
        bist_active = 1'b0;
      end
    join
    check(dones == 1 && !last_identical, "BIST frame not identical");
    changes.delete();
    dones = 0;
    send_frame(2, 8, -1);
    expect_frame("frame after BIST", 1'b0, 0, 8);
    send_frame(2, 8, -1);
    expect_frame("second frame after BIST", 1'b1, 0, 0);

    // lines past v_active are not compared
    send_frame(3, 10, -1);
    expect_frame("ten lines, eight active", 1'b0, 0, 8);
    send_frame(3, 10, 9);
    expect_frame("change past v_active", 1'b1, 0, 0);

    // A source loss after line 0, then a frame without its frame start: its lines are neither compared
    // nor stored, and the next frame compares none.
    send_frame(4, 8, -1);
    expect_frame("new picture", 1'b0, 0, 8);
    send_frame(4, 8, -1);
    expect_frame("still picture", 1'b1, 0, 0);
    send_line(4, 0, 32, 1'b1);
    @(negedge clock);
    source_loss = 1'b1;
    @(negedge clock);
    source_loss = 1'b0;
    for (int n = 0; n < 8; n++) begin
      send_line(4, n, 32, 1'b0);
    end
    repeat (8) @(negedge clock);
    check(changes.size() == 0 && dones == 0, $sformatf("lines after a source loss: %0d changed, %0d frame ends",
                                                      changes.size(), dones));
    changes.delete();
    dones = 0;
    send_frame(4, 8, -1);
    expect_frame("first frame after a source loss", 1'b0, 0, 8);
    send_frame(4, 8, -1);
    expect_frame("second frame after a source loss", 1'b1, 0, 0);

    $display("line_crc_tb: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "line_crc_tb failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "line_crc_tb timed out");
  end

endmodule
