// Unit testbench for sr_ctrl with a small panel timing.
`timescale 1ns / 1ps

module sr_ctrl_tb;

  import edpb_pkg::*;

  localparam int LINE_CYCLES = 40;
  localparam int V_TOTAL = 12;
  localparam int V_ACTIVE = 6;
  localparam int LAG = 2;
  localparam int TPS1 = 2;
  localparam int TPS2 = 3;
  localparam int SR_FRAMES = 3;
  localparam int FRAME_CYCLES = LINE_CYCLES * V_TOTAL;
  localparam int WINDOW = LINE_CYCLES / 4 + 8;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic enable = 1'b0;
  logic lanes4 = 1'b1;
  logic sr_enable = 1'b1;
  logic [7:0] sr_frames = 8'(SR_FRAMES);
  logic [15:0] rate_limit = 16'd683;
  logic panel_present = 1'b1;
  logic source_present = 1'b1;
  logic rx_lock = 1'b1;
  logic tx_lock = 1'b1;
  logic sr_inhibit = 1'b0;
  logic [2:0] tmds_cycle_gray = 3'd0;
  logic source_frame_start = 1'b0;
  logic input_frame_start = 1'b0;
  logic input_line_start = 1'b0;
  logic input_frame_whole = 1'b0;
  logic line_changed = 1'b0;
  logic frame_done = 1'b0;
  logic frame_identical = 1'b0;
  logic read_missing = 1'b0;
  logic bist_active = 1'b0;

  logic [2:0] state;
  logic refused;
  logic source_lost;
  logic video_frame;
  logic [15:0] frame_count;
  logic [7:0] sr_count;
  logic [15:0] tmds_rate;
  logic event_tx_lock_lost;
  logic event_source_lost;
  logic event_sr_entered;
  logic event_sr_exited;
  logic event_refused;
  logic lane_clock_enable;
  logic lane_reset;
  logic [1:0] link_mode;
  logic active_end;
  logic line_start;
  logic [10:0] line_number;
  logic [2:0] line_kind;
  logic next_blank;

  sr_ctrl dut (
    .clock             (clock),
    .reset_n           (reset_n),
    .enable            (enable),
    .lanes4            (lanes4),
    .sr_enable         (sr_enable),
    .sr_frames         (sr_frames),
    .tps1_cycles       (16'(TPS1)),
    .tps2_cycles       (16'(TPS2)),
    .v_active          (11'(V_ACTIVE)),
    .line_cycles       (16'(LINE_CYCLES)),
    .v_total           (11'(V_TOTAL)),
    .lag               (2'(LAG)),
    .rate_limit        (rate_limit),
    .panel_present     (panel_present),
    .source_present    (source_present),
    .rx_lock           (rx_lock),
    .tx_lock           (tx_lock),
    .sr_inhibit        (sr_inhibit),
    .tmds_cycle_gray   (tmds_cycle_gray),
    .source_frame_start(source_frame_start),
    .input_frame_start (input_frame_start),
    .input_line_start  (input_line_start),
    .input_frame_whole (input_frame_whole),
    .line_changed      (line_changed),
    .frame_done        (frame_done),
    .frame_identical   (frame_identical),
    .read_missing      (read_missing),
    .bist_active       (bist_active),
    .state             (state),
    .refused           (refused),
    .source_lost       (source_lost),
    .video_frame       (video_frame),
    .frame_count       (frame_count),
    .sr_count          (sr_count),
    .tmds_rate         (tmds_rate),
    .event_tx_lock_lost(event_tx_lock_lost),
    .event_source_lost (event_source_lost),
    .event_sr_entered  (event_sr_entered),
    .event_sr_exited   (event_sr_exited),
    .event_refused     (event_refused),
    .lane_clock_enable (lane_clock_enable),
    .lane_reset        (lane_reset),
    .link_mode         (link_mode),
    .active_end        (active_end),
    .line_start        (line_start),
    .line_number       (line_number),
    .line_kind         (line_kind),
    .next_blank        (next_blank)
  );

  always #4.115 clock = !clock;

  // TMDS cycle counter
  real tmds_half = 7.5;
  logic tmds_clock = 1'b0;
  logic [2:0] tmds_binary = 3'd0;

  always #(tmds_half) tmds_clock = !tmds_clock;

  always @(posedge tmds_clock) begin
    tmds_binary <= tmds_binary + 3'd1;
    tmds_cycle_gray <= (tmds_binary + 3'd1) ^ ((tmds_binary + 3'd1) >> 1);
  end

  int errors = 0;
  int cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // input frames, held back by BIST as the line buffer does, except for the source's frame starts
  bit input_running = 1'b0;
  bit input_whole_on = 1'b1;
  bit identical = 1'b0;
  int input_period = FRAME_CYCLES;
  int input_phase = 0;
  int last_input_start = 0;

  always @(negedge clock) begin
    cycle++;
    source_frame_start <= 1'b0;
    input_frame_start <= 1'b0;
    input_line_start <= 1'b0;
    input_frame_whole <= 1'b0;
    frame_done <= 1'b0;
    if (input_running) begin
      input_phase = (input_phase + 1) % input_period;
      source_frame_start <= input_phase == 0;
      input_frame_start <= (input_phase == 0) && !bist_active;
      input_line_start <= (input_phase % LINE_CYCLES == 0) && (input_phase < V_ACTIVE * LINE_CYCLES) && !bist_active;
      if (input_phase == 0) last_input_start = cycle;
      input_frame_whole <= input_whole_on && (input_phase == V_ACTIVE * LINE_CYCLES + 5) && !bist_active;
      frame_done <= input_phase == V_ACTIVE * LINE_CYCLES + 10;
      frame_identical <= identical;
    end
  end

  // protocol monitor, sampling the values of each cycle at its closing edge
  int warm_run = 0;
  int eidle_run = 0;
  int mode_run = 0;
  logic [1:0] last_mode = MODE_EIDLE;
  logic last_gate = 1'b0;
  logic last_active_end = 1'b0;
  logic last_tx_lock = 1'b1;
  logic [2:0] last_state = STATE_OFF;
  int last_line = -1;
  int last_start = 0;
  bit last_active = 1'b0;
  int tps1_runs = 0;
  int tps2_runs = 0;
  int entered = 0;
  int exited = 0;
  int refusals = 0;
  int source_losses = 0;
  int lock_losses = 0;
  bit frame_is_video = 1'b0;
  int video_frames = 0;
  int black_frames = 0;
  int entry_lines = 0;

  always @(posedge clock) begin
    if (reset_n) begin
      if ((^{state, link_mode, lane_clock_enable, lane_reset, active_end, line_start, line_number, line_kind, next_blank, video_frame,
             source_lost, refused, sr_count, frame_count, tmds_rate, event_tx_lock_lost, event_source_lost,
             event_sr_entered, event_sr_exited, event_refused}) === 1'bx) begin
        fail("unknown output");
      end

      // clock gate around electrical idle
      if ((last_mode == MODE_EIDLE) && (link_mode != MODE_EIDLE) && (warm_run < 2)) begin
        fail($sformatf("lanes left idle after %0d gated cycles", warm_run));
      end
      if (last_gate && !lane_clock_enable && (eidle_run < 12)) begin
        fail($sformatf("lane clock stopped %0d cycles after idle", eidle_run));
      end
      if ((link_mode != MODE_EIDLE) && !lane_clock_enable) begin
        fail("lanes active with the clock stopped");
      end
      if (((state == STATE_OFF) || (state == STATE_SELF)) && lane_clock_enable && (eidle_run > 16)) begin
        fail("lane clock running in OFF or SELF");
      end
      if ((state == STATE_HOLD) && (!lane_clock_enable || (link_mode != MODE_EIDLE) || !lane_reset)) begin
        fail("HOLD without a running, reset and idle lane datapath");
      end
      if ((last_state == STATE_SELF) && (state == STATE_TPS1) && last_gate) begin
        fail("SELF left before the lane clock stopped");
      end
      if ((lane_reset != !last_tx_lock) && (cycle > 4)) begin
        fail("lane_reset does not follow tx_lock");
      end

      // mode of each state
      case (state)
        STATE_TPS1: if ((link_mode != MODE_TPS1) && (link_mode != MODE_EIDLE)) fail("bad mode in TPS1");
        STATE_TPS2: if (link_mode != MODE_TPS2) fail("bad mode in TPS2");
        STATE_WAIT, STATE_ACTIVE, STATE_ENTRY: if (link_mode != MODE_NORMAL) fail("bad mode in normal state");
        default: if (link_mode != MODE_EIDLE) fail("lanes not idle");
      endcase

      // training lengths
      if (link_mode != last_mode) begin
        if (last_mode == MODE_TPS1) begin
          tps1_runs++;
          if (mode_run != 16 * TPS1) fail($sformatf("TPS1 lasted %0d cycles", mode_run));
        end
        if (last_mode == MODE_TPS2) begin
          tps2_runs++;
          if (mode_run < 16 * TPS2) fail($sformatf("TPS2 lasted %0d cycles", mode_run));
          if ((link_mode == MODE_NORMAL) && !(line_start && (line_kind == LINE_IDLE))) begin
            fail("TPS2 did not end at an idle line start");
          end
        end
      end

      // lines
      if (line_start) begin
        if (link_mode != MODE_NORMAL) fail("line start outside normal mode");
        if ((last_line >= 0) && (cycle - last_start < 16)) fail($sformatf("line start %0d cycles after the last", cycle - last_start));
        // an active line whose anchor does not come ends at LINE_CYCLES + W
        if ((last_line >= 0) && last_active && (cycle - last_start != LINE_CYCLES) && (cycle - last_start != LINE_CYCLES + WINDOW)) begin
          fail($sformatf("active line %0d lasted %0d cycles", last_line, cycle - last_start));
        end
        if ((last_line >= 0) && (last_line < V_ACTIVE - 1) && last_active && (line_number != last_line + 1)) begin
          fail($sformatf("line %0d cut the active lines after line %0d", line_number, last_line));
        end
        last_start = cycle;
        last_active = (line_kind == LINE_VIDEO) || (line_kind == LINE_BLACK);
        if ((last_line >= 0) && (line_number != (last_line + 1) % V_TOTAL) && (line_number != V_TOTAL - LAG)
            && !((line_number == V_TOTAL - LAG - 1) && (last_line == V_TOTAL - LAG - 1))) begin
          fail($sformatf("line %0d followed line %0d", line_number, last_line));
        end
        if (next_blank != (((line_number + 1) % V_TOTAL) >= V_ACTIVE)) fail("bad next_blank");
        if (last_active_end != (line_number == V_ACTIVE)) fail("active_end not one cycle ahead of the first blanking line");
        case (state)
          STATE_WAIT: if (line_kind != LINE_IDLE) fail("WAIT line is not idle");
          STATE_ACTIVE: begin
            if (line_number == 0) begin
              frame_is_video = line_kind == LINE_VIDEO;
              if (frame_is_video) video_frames++;
              else black_frames++;
              if (video_frame != frame_is_video) fail("video_frame differs from line kind");
            end
            if ((line_number < V_ACTIVE) && (line_kind != LINE_VIDEO) && (line_kind != LINE_BLACK)) fail("active line kind");
            if ((line_number >= V_ACTIVE) && (line_kind != LINE_BLANK)) fail("blanking line kind");
            if ((line_kind == LINE_VIDEO) && !frame_is_video) fail("video line in a black frame");
          end
          STATE_ENTRY: begin
            entry_lines++;
            if ((line_kind != LINE_ENTRY) || (line_number != V_ACTIVE)) fail("bad entry line");
          end
          default: fail("line start in a state without lines");
        endcase
        last_line = line_number;
      end
      if (link_mode != MODE_NORMAL) begin
        last_line = -1;
      end

      if (event_sr_entered) entered++;
      if (event_sr_exited) exited++;
      if (event_refused) refusals++;
      if (event_source_lost) source_losses++;
      if (event_tx_lock_lost) lock_losses++;
    end

    warm_run = (lane_clock_enable && (link_mode == MODE_EIDLE)) ? warm_run + 1 : 0;
    eidle_run = (reset_n && (link_mode == MODE_EIDLE)) ? eidle_run + 1 : 0;
    mode_run = (link_mode == last_mode) ? mode_run + 1 : 1;
    last_mode = link_mode;
    last_gate = lane_clock_enable;
    last_active_end = active_end;
    last_tx_lock = tx_lock;
    last_state = state;
  end

  // checks and drivers
  task automatic step(input int count);
    repeat (count) @(negedge clock);
  endtask

  task automatic wait_state(input logic [2:0] wanted, input int limit, input string what);
    int waited = 0;
    while ((state != wanted) && (waited < limit)) begin
      @(negedge clock);
      waited++;
    end
    if (state != wanted) fail($sformatf("timed out waiting for %s", what));
  endtask

  task automatic wait_line(input int wanted, input int limit);
    int waited = 0;
    do begin
      @(negedge clock);
      waited++;
    end while (!(line_start && (line_number == wanted)) && (waited < limit));
    if (waited >= limit) fail($sformatf("timed out waiting for line %0d", wanted));
  endtask

  // check a full train from the state that starts it
  task automatic expect_training(input string what);
    int tps1_before = tps1_runs;
    wait_state(STATE_TPS1, 200, {what, ": TPS1"});
    wait_state(STATE_TPS2, 16 * TPS1 + 20, {what, ": TPS2"});
    wait_state(STATE_WAIT, 16 * TPS2 + LINE_CYCLES + 4, {what, ": WAIT"});
    wait_state(STATE_ACTIVE, FRAME_CYCLES + 4, {what, ": ACTIVE"});
    if (!(line_start && (line_number == 0))) fail({what, ": ACTIVE did not begin at a frame start"});
    if (tps1_runs != tps1_before + 1) fail({what, ": TPS1 not seen once"});
  endtask

  int frames_before;
  int count_seen;
  int lost_at;
  int saved;

  initial begin
    #1 reset_n = 1'b0;
    step(3);
    reset_n = 1'b1;
    step(20);

    // reset state
    if ((state != STATE_OFF) || lane_clock_enable || (link_mode != MODE_EIDLE)) fail("reset state");
    if (!source_lost) fail("source counted present before any input frame");
    step(2 * FRAME_CYCLES);
    if (frame_count != 3) fail($sformatf("frame_count %0d after two frames", frame_count));

    // bring-up with changing frames
    input_running = 1'b1;
    identical = 1'b0;
    step(3 * FRAME_CYCLES);

    // rate monitor at 66.7 MHz
    if ((tmds_rate < 560) || (tmds_rate > 564)) fail($sformatf("tmds_rate %0d, expected 562", tmds_rate));
    if (source_lost) fail("source lost with input frames");
    enable = 1'b1;
    expect_training("bring-up");
    step(3 * FRAME_CYCLES);
    if (!video_frame) fail("no video after bring-up");
    if (sr_count != 0) fail("changing frames were counted");

    // entry after SR_FRAMES identical frames
    identical = 1'b1;
    count_seen = 0;
    while ((state == STATE_ACTIVE) && (count_seen < 10 * FRAME_CYCLES)) begin
      @(negedge clock);
      count_seen++;
    end
    if (state != STATE_ENTRY) fail("no entry");
    if (sr_count != SR_FRAMES) fail($sformatf("entry at count %0d", sr_count));
    if (!(line_start && (line_kind == LINE_ENTRY))) fail("entry without the entry line");
    wait_state(STATE_SELF, LINE_CYCLES + 2, "SELF");
    if (line_start) fail("line start at SELF");
    step(20);
    if (lane_clock_enable) fail("clock still on in SELF");
    if ((entered != 1) || (entry_lines != 1)) fail("entry not reported once");

    // exit on a changed line
    step(FRAME_CYCLES);
    line_changed = 1'b1;
    step(1);
    line_changed = 1'b0;
    expect_training("exit on change");
    if (exited != 1) fail("exit not reported");
    if (!video_frame) fail("no video after the change exit");

    // exit beats entry in the same cycle
    wait_state(STATE_ENTRY, 10 * FRAME_CYCLES, "second entry");
    wait_state(STATE_SELF, LINE_CYCLES + 2, "second SELF");
    step(20);
    sr_inhibit = 1'b1;
    expect_training("exit on sr_inhibit");
    step(5 * FRAME_CYCLES);
    if (state != STATE_ACTIVE) fail("entry with sr_inhibit high");
    identical = 1'b0;
    step(2 * FRAME_CYCLES);
    if (sr_count != 0) fail("changing frame did not clear the count");
    identical = 1'b1;
    sr_inhibit = 1'b0;
    while (!(line_start && (line_number == V_ACTIVE - 1) && (sr_count == SR_FRAMES - 1))) step(1);
    step(LINE_CYCLES - 1);
    line_changed = 1'b1;
    step(1);
    line_changed = 1'b0;
    if (!line_start || (line_number != V_ACTIVE)) fail("tie test lost the line timing");
    if ((state != STATE_ACTIVE) || (line_kind != LINE_BLANK)) fail("entry won over a change");

    // source loss in SELF
    wait_state(STATE_SELF, 10 * FRAME_CYCLES, "third SELF");
    step(20);
    saved = source_losses;
    source_present = 1'b0;
    step(4);
    if (!source_lost || (source_losses != saved + 1)) fail("source loss not reported");
    expect_training("exit on source loss");
    if (video_frame) fail("video while the source is lost");
    source_present = 1'b1;
    input_whole_on = 1'b0;
    step(3 * FRAME_CYCLES);
    if (video_frame || (sr_count != 0)) fail("video before a whole input frame");
    input_whole_on = 1'b1;
    frames_before = video_frames;
    step(3 * FRAME_CYCLES);
    if (!video_frame || (video_frames == frames_before)) fail("no video after a whole input frame");

    // sr_enable cleared in SELF
    wait_state(STATE_SELF, 10 * FRAME_CYCLES, "fourth SELF");
    step(20);
    sr_enable = 1'b0;
    expect_training("exit on sr_enable");
    step(6 * FRAME_CYCLES);
    if (state != STATE_ACTIVE) fail("entry with sr_enable clear");
    sr_enable = 1'b1;

    // a change during the entry line: SELF is entered and left at once
    wait_state(STATE_ENTRY, 10 * FRAME_CYCLES, "entry before a late change");
    step(5);
    line_changed = 1'b1;
    step(1);
    line_changed = 1'b0;
    wait_state(STATE_SELF, LINE_CYCLES + 2, "SELF after a late change");
    expect_training("exit on a change during entry");

    // missing read turns the rest of the frame black
    identical = 1'b0;
    wait_line(2, 2 * FRAME_CYCLES);
    step(5);
    read_missing = 1'b1;
    step(1);
    read_missing = 1'b0;
    wait_line(3, LINE_CYCLES + 2);
    if (line_kind != LINE_BLACK) fail("line after a missing read is not black");
    frames_before = black_frames;
    step(4 * FRAME_CYCLES);
    if (!video_frame || (black_frames != frames_before)) fail("black frames after a missing read");

    // TX_LOCK loss in ACTIVE
    saved = lock_losses;
    tx_lock = 1'b0;
    step(3);
    if ((state != STATE_HOLD) || (lock_losses != saved + 1)) fail("no HOLD on tx_lock loss");
    step(30);
    tx_lock = 1'b1;
    expect_training("tx_lock return");

    // TX_LOCK loss in SELF only raises the event
    identical = 1'b1;
    wait_state(STATE_SELF, 10 * FRAME_CYCLES, "SELF before tx_lock loss");
    step(20);
    saved = lock_losses;
    tx_lock = 1'b0;
    step(10);
    if ((state != STATE_SELF) || (lock_losses != saved + 1) || lane_clock_enable) fail("tx_lock loss in SELF");
    tx_lock = 1'b1;
    step(10);
    identical = 1'b0;
    line_changed = 1'b1;
    step(1);
    line_changed = 1'b0;
    expect_training("exit after tx_lock loss in SELF");

    // refusal on two lanes only
    saved = refusals;
    rate_limit = 16'd500;
    step(2 * FRAME_CYCLES);
    if (refused || !video_frame) fail("refusal on four lanes");
    lanes4 = 1'b0;
    step(2 * FRAME_CYCLES);
    if (!refused || (refusals != saved + 1)) fail("no refusal");
    if (video_frame) fail("video while refused");
    step(2 * FRAME_CYCLES);
    if (refusals != saved + 1) fail("refusal reported more than once");
    rate_limit = 16'd683;
    step(2 * FRAME_CYCLES);
    if (refused || !video_frame) fail("no video after the refusal ended");
    lanes4 = 1'b1;

    // BIST blackens frames until a whole input frame
    bist_active = 1'b1;
    step(FRAME_CYCLES);
    if (video_frame) fail("video during BIST");
    bist_active = 1'b0;
    step(3 * FRAME_CYCLES);
    if (!video_frame) fail("no video after BIST");

    // a BIST run over five panel frames, with the source sending whole frames: no source loss
    saved = source_losses;
    lost_at = 0;
    bist_active = 1'b1;
    repeat (5 * FRAME_CYCLES) begin
      step(1);
      if (source_lost) lost_at++;
    end
    bist_active = 1'b0;
    if ((lost_at != 0) || (source_losses != saved)) fail($sformatf("source lost for %0d cycles of a long BIST run", lost_at));
    step(3 * FRAME_CYCLES);
    if (!video_frame) fail("no video after a long BIST run");

    // input frames stop: lost after two whole panel frames, one line of which waits W for its anchor
    input_running = 1'b0;
    while (!source_lost && (cycle - last_input_start < 4 * FRAME_CYCLES)) step(1);
    lost_at = cycle - last_input_start;
    if ((lost_at < 2 * FRAME_CYCLES + LAG * LINE_CYCLES + WINDOW) || (lost_at > 2 * FRAME_CYCLES + LAG * LINE_CYCLES + WINDOW + 6)) begin
      fail($sformatf("source lost %0d cycles after the last input frame start", lost_at));
    end
    step(FRAME_CYCLES);
    if (video_frame) fail("video without input");
    input_phase = input_period - 1;
    input_running = 1'b1;
    step(4 * FRAME_CYCLES);
    if (source_lost || !video_frame) fail("no recovery from missing input frames");

    // input frame start in the middle of an active line
    input_phase = (input_phase + FRAME_CYCLES / 2 + 7) % input_period;
    step(FRAME_CYCLES / 2);
    if (state != STATE_ACTIVE) fail("input shift left ACTIVE");
    step(4 * FRAME_CYCLES);
    if (!video_frame) fail("no video after an input shift");

    // drift of the input against the panel timing
    input_period = FRAME_CYCLES + 1;
    step(4 * FRAME_CYCLES);
    input_period = FRAME_CYCLES - 1;
    step(4 * FRAME_CYCLES);
    if ((state != STATE_ACTIVE) || !video_frame) fail("drift upset the stream");

    // panel unplugged
    panel_present = 1'b0;
    step(2);
    if ((state != STATE_OFF) || (link_mode != MODE_EIDLE)) fail("no OFF on panel loss");
    step(20);
    if (lane_clock_enable) fail("clock running in OFF");

    if ((tps2_runs != 8) || (errors != 0)) begin
      $fatal(1, "sr_ctrl_tb FAILED with %0d errors", errors);
    end
    $display("sr_ctrl_tb PASSED (%0d cycles, %0d trainings, %0d video and %0d black frames)", cycle, tps1_runs,
             video_frames, black_frames);
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "sr_ctrl_tb timed out");
  end

endmodule
