// tmds_rx unit testbench: DVI-encoded lines at every channel skew
`timescale 1ps / 1ps

module tmds_rx_tb;

  localparam int PERIOD = 12121;

  logic        clock = 1'b0;
  logic        reset_n = 1'b0;
  logic [59:0] tmds_data = '0;
  logic        pixel_valid;
  logic [47:0] pixel_pair;
  logic        pixel_sof;
  logic        pixel_sol;
  logic        pixel_eol;
  logic [2:0]  cycle_gray;

  tmds_rx dut (
    .clock      (clock),
    .reset_n    (reset_n),
    .tmds_data  (tmds_data),
    .pixel_valid(pixel_valid),
    .pixel_pair (pixel_pair),
    .pixel_sof  (pixel_sof),
    .pixel_sol  (pixel_sol),
    .pixel_eol  (pixel_eol),
    .cycle_gray (cycle_gray)
  );

  always #(PERIOD / 2) clock = !clock;

  // character streams per channel and expected output words {sof, sol, eol, pair}
  logic [29:0] stream [$];
  logic [50:0] expected [$];
  logic [50:0] received [$];
  int          disparity [3];
  int          failures = 0;
  int          cases = 0;
  int          failed_cases = 0;
  bit          monitor_on = 1'b0;

  // DVI 1.0 encoder
  task automatic encode(input logic [7:0] data, input logic active, input logic [1:0] sync, inout int count, output logic [9:0] result);
    logic [8:0] stage;
    int ones;
    int ones_stage;
    int zeros_stage;
    if (!active) begin
      count = 0;
      case (sync)
        2'b00: result = 10'h354;
        2'b01: result = 10'h0AB;
        2'b10: result = 10'h154;
        default: result = 10'h2AB;
      endcase
      return;
    end
    ones = $countones(data);
    stage[0] = data[0];
    if (ones > 4 || (ones == 4 && !data[0])) begin
      for (int i = 1; i < 8; i++) stage[i] = !(stage[i-1] ^ data[i]);
      stage[8] = 1'b0;
    end else begin
      for (int i = 1; i < 8; i++) stage[i] = stage[i-1] ^ data[i];
      stage[8] = 1'b1;
    end
    ones_stage = $countones(stage[7:0]);
    zeros_stage = 8 - ones_stage;
    if (count == 0 || ones_stage == zeros_stage) begin
      result = {!stage[8], stage[8], stage[8] ? stage[7:0] : ~stage[7:0]};
      if (stage[8]) count = count + ones_stage - zeros_stage;
      else count = count + zeros_stage - ones_stage;
    end else if ((count > 0 && ones_stage > zeros_stage) || (count < 0 && zeros_stage > ones_stage)) begin
      result = {1'b1, stage[8], ~stage[7:0]};
      count = count + 2 * int'(stage[8]) + zeros_stage - ones_stage;
    end else begin
      result = {1'b0, stage[8], stage[7:0]};
      count = count - 2 * int'(!stage[8]) + ones_stage - zeros_stage;
    end
  endtask

  // one character time on all channels, sync on channel 0
  task automatic send(input logic [23:0] pixel, input logic active, input logic [1:0] sync);
    logic [29:0] characters;
    for (int c = 0; c < 3; c++) begin
      int count;
      logic [9:0] character;
      count = disparity[c];
      encode(pixel[8*c +: 8], active, c == 0 ? sync : 2'b00, count, character);
      disparity[c] = count;
      characters[10*c +: 10] = character;
    end
    stream.push_back(characters);
  endtask

  // control period with an HSYNC pulse, VSYNC active in characters first to last - 1
  task automatic control_period(input int length, input logic vsync_idle, input int first, input int last);
    for (int i = 0; i < length; i++) begin
      logic hsync;
      logic vsync;
      hsync = i >= 3 && i < 9;
      vsync = (i >= first && i < last) ? !vsync_idle : vsync_idle;
      send(24'h000000, 1'b0, {vsync, hsync});
    end
  endtask

  task automatic blanking(input int length, input logic vsync_idle, input bit vsync_pulse);
    if (vsync_pulse) control_period(length, vsync_idle, 2, length - 2);
    else control_period(length, vsync_idle, 0, 0);
  endtask

  // active line: kind 0 random, 1 all zero, 2 all one, 3 ramp
  task automatic line(input int width, input int kind, input bit sof);
    logic [23:0] pixels [$];
    for (int p = 0; p < width; p++) begin
      logic [23:0] pixel;
      case (kind)
        0: pixel = 24'($urandom);
        1: pixel = 24'h000000;
        2: pixel = 24'hFFFFFF;
        default: pixel = {8'(p), 8'(p * 3), 8'(255 - p)};
      endcase
      pixels.push_back(pixel);
      send(pixel, 1'b1, 2'b00);
    end
    for (int p = 0; p < width; p += 2) begin
      expected.push_back({sof && p == 0, p == 0, p == width - 2, pixels[p+1], pixels[p]});
    end
  endtask

  // channel c of the stream, held at its ends
  function automatic logic [9:0] skewed(input int channel, input int index);
    int clamped;
    logic [29:0] characters;
    clamped = index < 0 ? 0 : (index >= stream.size() ? stream.size() - 1 : index);
    characters = stream[clamped];
    return characters >> (10 * channel);
  endfunction

  task automatic new_stream();
    stream.delete();
    for (int c = 0; c < 3; c++) disparity[c] = 0;
    expected.delete();
    received.delete();
  endtask

  // one case: skew per channel in characters (positive is late), VSYNC idle level
  task automatic run_case(input int skew0, input int skew1, input int skew2, input logic vsync_idle);
    int start;
    new_stream();
    start = $urandom_range(1, 0);

    // lines before the first vertical sync carry no sof
    blanking(20 + start, vsync_idle, 1'b0);
    line(16, 0, 1'b0);
    blanking(16 + $urandom_range(5, 0), vsync_idle, 1'b0);
    line(24, 1, 1'b0);
    blanking(17, vsync_idle, 1'b0);
    blanking(30, vsync_idle, 1'b1);
    blanking(18, vsync_idle, 1'b0);
    line(32, 2, 1'b1);
    blanking(16 + $urandom_range(5, 0), vsync_idle, 1'b0);
    line(40, 3, 1'b0);
    blanking(19, vsync_idle, 1'b0);
    line(16, 0, 1'b0);
    blanking(16, vsync_idle, 1'b1);
    blanking(21, vsync_idle, 1'b0);
    line(24, 0, 1'b1);
    blanking(16 + $urandom_range(5, 0), vsync_idle, 1'b0);
    line(16, 2, 1'b0);
    blanking(40, vsync_idle, 1'b0);

    play(skew0, skew1, skew2, $sformatf("skew %0d %0d %0d vsync %0b", skew0, skew1, skew2, vsync_idle));
  endtask

  // Frames whose vertical blanking is one control period of 48 characters
  // with VSYNC active in characters first to last - 1, where 0 follows the
  // last active line and 47 comes just before line 0.
  task automatic run_vsync_case(input int first, input int last, input logic vsync_idle);
    int skew [3];
    for (int c = 0; c < 3; c++) skew[c] = $urandom_range(4, 0) - 2;
    new_stream();
    blanking(20 + $urandom_range(1, 0), vsync_idle, 1'b0);
    line(16, 0, 1'b0);
    blanking(16, vsync_idle, 1'b0);
    line(16, 0, 1'b0);
    repeat (3) begin
      control_period(48, vsync_idle, first, last);
      line(16, 0, 1'b1);
      blanking(16 + $urandom_range(5, 0), vsync_idle, 1'b0);
      line(24, 0, 1'b0);
      blanking(16, vsync_idle, 1'b0);
      line(16, 0, 1'b0);
    end
    blanking(40, vsync_idle, 1'b0);
    play(skew[0], skew[1], skew[2], $sformatf("VSYNC in characters %0d to %0d of the blanking, idle %0b", first, last - 1, vsync_idle));
  endtask

  // Frames of one or two active lines of 16 characters, 24 of horizontal
  // blanking and five blanking lines, so the vertical blanking is one control
  // period of 224 characters with VSYNC active in characters first to last - 1.
  // The stream starts inside that period, as after a release of RX_LOCK, so the
  // first line 0 carries no sof and every later one does.
  task automatic run_short_frame_case(input int lines, input int first, input int last, input logic vsync_idle);
    int skew [3];
    for (int c = 0; c < 3; c++) skew[c] = $urandom_range(4, 0) - 2;
    new_stream();
    control_period(30, vsync_idle, last >= 224 ? 0 : 30, last >= 224 ? 30 : 0);
    for (int frame = 0; frame < 4; frame++) begin
      for (int n = 0; n < lines; n++) begin
        line(16, 0, frame > 0 && n == 0);
        if (n < lines - 1) blanking(24, vsync_idle, 1'b0);
      end
      control_period(224, vsync_idle, first, last);
    end
    play(skew[0], skew[1], skew[2], $sformatf("%0d active lines, VSYNC in characters %0d to %0d of the blanking, idle %0b", lines, first, last - 1, vsync_idle));
  endtask

  // drive the stream and compare the output words
  task automatic play(input int skew0, input int skew1, input int skew2, input string name);
    int skew [3];
    int length;
    skew[0] = skew0;
    skew[1] = skew1;
    skew[2] = skew2;
    length = stream.size() + 4;

    for (int c = 0; c < 3; c++) tmds_data[20*c +: 20] = {2{skewed(c, 0)}};
    reset_n = 1'b0;
    repeat (3) @(posedge clock);
    #1 reset_n = 1'b1;
    monitor_on = 1'b1;
    for (int i = 0; i + 1 < length; i += 2) begin
      @(posedge clock);
      #1;
      for (int c = 0; c < 3; c++) begin
        tmds_data[20*c +: 10] = skewed(c, i - skew[c] - 2);
        tmds_data[20*c+10 +: 10] = skewed(c, i + 1 - skew[c] - 2);
      end
    end
    repeat (12) @(posedge clock);
    monitor_on = 1'b0;

    cases++;
    if (received.size() != expected.size()) begin
      failed_cases++;
      $display("FAIL %s: %0d words, expected %0d", name, received.size(), expected.size());
    end else begin
      int bad;
      bad = 0;
      for (int i = 0; i < expected.size(); i++) begin
        if (received[i] !== expected[i]) begin
          if (bad < 3) $display("FAIL %s word %0d: %h, expected %h", name, i, received[i], expected[i]);
          bad++;
        end
      end
      if (bad != 0) failed_cases++;
    end
  endtask

  always @(negedge clock) begin
    if (monitor_on && reset_n && pixel_valid) begin
      received.push_back({pixel_sof, pixel_sol, pixel_eol, pixel_pair});
    end
  end

  // Gray counter steps one bit per cycle
  logic [2:0] gray_last;
  logic       gray_running = 1'b0;
  logic [2:0] gray_step;
  int         gray_errors = 0;
  always @(posedge clock) begin
    #2;
    gray_step = cycle_gray ^ gray_last;
    if (gray_running && reset_n && gray_step != 3'b001 && gray_step != 3'b010 && gray_step != 3'b100) begin
      gray_errors++;
      if (gray_errors < 4) $display("gray %b after %b at %0t", cycle_gray, gray_last, $time);
    end
    gray_last = cycle_gray;
    gray_running = reset_n;
  end

  initial begin
    for (int s0 = -2; s0 <= 2; s0++) begin
      for (int s1 = -2; s1 <= 2; s1++) begin
        for (int s2 = -2; s2 <= 2; s2++) begin
          run_case(s0, s1, s2, 1'($urandom_range(1, 0)));
        end
      end
    end

    // VSYNC at either edge of the vertical blanking, and across all of it
    for (int polarity = 0; polarity < 2; polarity++) begin
      run_vsync_case(2, 46, 1'(polarity));
      run_vsync_case(0, 20, 1'(polarity));
      run_vsync_case(0, 1, 1'(polarity));
      run_vsync_case(28, 48, 1'(polarity));
      run_vsync_case(47, 48, 1'(polarity));
      run_vsync_case(28, 47, 1'(polarity));
      run_vsync_case(1, 48, 1'(polarity));
      run_vsync_case(0, 47, 1'(polarity));
      run_vsync_case(0, 48, 1'(polarity));
    end

    // frames of one and two active lines with VSYNC at an edge of the blanking or over all of it
    for (int polarity = 0; polarity < 2; polarity++) begin
      run_short_frame_case(1, 184, 224, 1'(polarity));
      run_short_frame_case(1, 144, 224, 1'(polarity));
      run_short_frame_case(1, 0, 64, 1'(polarity));
      run_short_frame_case(1, 0, 24, 1'(polarity));
      run_short_frame_case(2, 0, 224, 1'(polarity));
      run_short_frame_case(2, 0, 64, 1'(polarity));
      run_short_frame_case(2, 184, 224, 1'(polarity));
    end

    if (gray_errors != 0) begin
      failed_cases++;
      $display("FAIL cycle_gray stepped by more than one bit %0d times", gray_errors);
    end
    $display("tmds_rx_tb: %0d passed, %0d failed", cases - failed_cases, failed_cases);
    if (failed_cases != 0) $fatal(1, "tmds_rx_tb failed");
    $finish;
  end

  initial begin
    #(PERIOD * 200000);
    $fatal(1, "tmds_rx_tb timed out");
  end

endmodule
