// Link and self-refresh controller.
// The panel timing generator runs in every state, and each of its line
// starts is turned into a line_start for the lane datapath one cycle later,
// together with the line kind and every state change that happens at a line
// boundary. Identical video frames are counted at the first blanking line,
// which is also where the entry line replaces the normal blanking line once
// the count is reached. The lane clock gate opens some cycles ahead of
// training and closes some cycles after electrical idle.
module sr_ctrl (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        enable,
  input  logic        lanes4,
  input  logic        sr_enable,
  input  logic [7:0]  sr_frames,
  input  logic [15:0] tps1_cycles,
  input  logic [15:0] tps2_cycles,
  input  logic [10:0] v_active,
  input  logic [15:0] line_cycles,
  input  logic [10:0] v_total,
  input  logic [1:0]  lag,
  input  logic [15:0] rate_limit,
  input  logic        panel_present,
  input  logic        source_present,
  input  logic        rx_lock,
  input  logic        tx_lock,
  input  logic        sr_inhibit,
  input  logic [2:0]  tmds_cycle_gray,
  input  logic        source_frame_start,
  input  logic        input_frame_start,
  input  logic        input_line_start,
  input  logic        input_frame_whole,
  input  logic        line_changed,
  input  logic        frame_done,
  input  logic        frame_identical,
  input  logic        read_missing,
  input  logic        bist_active,
  output logic [2:0]  state,
  output logic        refused,
  output logic        source_lost,
  output logic        video_frame,
  output logic [15:0] frame_count,
  output logic [7:0]  sr_count,
  output logic [15:0] tmds_rate,
  output logic        event_tx_lock_lost,
  output logic        event_source_lost,
  output logic        event_sr_entered,
  output logic        event_sr_exited,
  output logic        event_refused,
  output logic        lane_clock_enable,
  output logic        lane_reset,
  output logic [1:0]  link_mode,
  output logic        active_end,
  output logic        line_start,
  output logic [10:0] line_number,
  output logic [2:0]  line_kind,
  output logic        next_blank
);

  import edpb_pkg::*;

  // Electrical idle must last this many cycles before the lane clock stops,
  // and the clock must run this many cycles before training starts. The
  // drain covers the lane datapath's eleven cycles from mode to pins, with
  // some margin, or the lanes would stop outside electrical idle.
  localparam logic [3:0] DRAIN_CYCLES = 4'd14;
  localparam logic [1:0] WARM_CYCLES = 2'd3;

  link_state_t current;
  link_state_t upcoming;
  link_mode_t mode;
  link_mode_t mode_next;
  logic frame_load;
  logic tick;
  logic frame_tick;
  logic [10:0] line;
  logic last_line;
  logic [10:0] frame_v_active;
  logic frame_lanes4;
  logic line_active;
  logic first_blank;
  logic following_blank;
  logic [1:0] missing_frames;
  logic lost_now;
  logic refused_now;
  logic verdict_done;
  logic verdict_identical;
  logic whole_seen;
  logic keep_video;
  logic video_next;
  logic decision;
  logic counted;
  logic entry_ready;
  logic entry;
  logic exit_request;
  logic exit_pending;
  logic [19:0] timer;
  logic [15:0] timer_limit;
  logic timer_reached;
  logic [3:0] drain;
  logic [1:0] warm;
  logic clocked_state;
  line_kind_t kind_next;

  // panel timing
  panel_timing u_timing (
    .clock            (clock),
    .reset_n          (reset_n),
    .hold             (!enable),
    .line_cycles      (line_cycles),
    .v_total          (v_total),
    .lag              (lag),
    .active_lines     (frame_v_active),
    .input_frame_start(input_frame_start),
    .input_line_start (input_line_start),
    .frame_load       (frame_load),
    .line_begin       (tick),
    .frame_begin      (frame_tick),
    .line             (line),
    .last_line        (last_line)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_v_active <= 11'd0;
      frame_lanes4 <= 1'b0;
    end else if (frame_load || !enable) begin
      frame_v_active <= v_active;
      frame_lanes4 <= lanes4;
    end
  end

  // class of the line that begins at tick
  assign line_active = line < frame_v_active;
  assign first_blank = line == frame_v_active;
  assign following_blank = last_line ? (frame_v_active == 11'd0) : ({1'b0, line} + 12'd1 >= {1'b0, frame_v_active});

  // Taken with tick, a cycle ahead of line_start, so that the line buffer drops the tags of exactly the
  // lines begun before the first blanking line, where their frame start could not move the generator.
  assign active_end = tick && first_blank;

  // TMDS rate
  rate_monitor u_rate (
    .clock          (clock),
    .reset_n        (reset_n),
    .tmds_cycle_gray(tmds_cycle_gray),
    .tmds_rate      (tmds_rate)
  );

  // source loss and refusal
  // The frame counter starts saturated, so the source counts as lost until
  // the first input frame start. It takes the source's frame starts, which
  // also come while BIST holds the line buffer.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      missing_frames <= 2'd3;
    end else if (source_frame_start) begin
      missing_frames <= 2'd0;
    end else if (frame_tick && (missing_frames != 2'd3)) begin
      missing_frames <= missing_frames + 2'd1;
    end
  end

  assign lost_now = !source_present || !rx_lock || (missing_frames == 2'd3);
  assign refused_now = !frame_lanes4 && (tmds_rate > rate_limit);

  // verdict of the input frame
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      verdict_done <= 1'b0;
      verdict_identical <= 1'b0;
    end else if (input_frame_start) begin
      verdict_done <= 1'b0;
    end else if (frame_done) begin
      verdict_done <= 1'b1;
      verdict_identical <= frame_identical;
    end
  end

  // whole input frame since the last loss
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      whole_seen <= 1'b0;
    end else if (source_lost || bist_active || read_missing) begin
      whole_seen <= 1'b0;
    end else if (input_frame_whole) begin
      whole_seen <= 1'b1;
    end
  end

  // video or black
  // A frame is chosen at its start and turns black from the next line on.
  assign keep_video = !source_lost && !refused && !bist_active && !read_missing;
  assign video_next = (upcoming == STATE_ACTIVE) && keep_video && (frame_tick ? whole_seen : video_frame);

  // counting and entry
  assign decision = tick && first_blank && (current == STATE_ACTIVE);
  assign counted = video_frame && keep_video && verdict_done && verdict_identical;
  assign exit_request = line_changed || source_lost || !sr_enable || sr_inhibit;
  assign entry = decision && counted && entry_ready && !exit_request;

  // training timer, in cycles of the present mode counted from 1
  assign timer_limit = (mode == MODE_TPS1) ? tps1_cycles : tps2_cycles;
  assign timer_reached = timer[19:4] >= timer_limit;

  // states
  always_comb begin
    upcoming = current;
    if (!enable || !panel_present) begin
      upcoming = STATE_OFF;
    end else begin
      case (current)
        STATE_OFF: begin
          if (!lane_clock_enable) begin
            upcoming = STATE_TPS1;
          end
        end
        STATE_TPS1: begin
          if (!tx_lock) begin
            upcoming = STATE_HOLD;
          end else if ((mode == MODE_TPS1) && timer_reached) begin
            upcoming = STATE_TPS2;
          end
        end
        STATE_TPS2: begin
          if (!tx_lock) begin
            upcoming = STATE_HOLD;
          end else if (tick && timer_reached) begin
            upcoming = STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (!tx_lock) begin
            upcoming = STATE_HOLD;
          end else if (frame_tick) begin
            upcoming = STATE_ACTIVE;
          end
        end
        STATE_ACTIVE: begin
          if (!tx_lock) begin
            upcoming = STATE_HOLD;
          end else if (entry) begin
            upcoming = STATE_ENTRY;
          end
        end
        STATE_ENTRY: begin
          if (!tx_lock) begin
            upcoming = STATE_HOLD;
          end else if (tick) begin
            upcoming = STATE_SELF;
          end
        end
        STATE_SELF: begin
          // The exit waits until the lane clock has stopped, so a short
          // self-refresh still shows a clean idle to the panel.
          if ((exit_request || exit_pending) && !lane_clock_enable) begin
            upcoming = STATE_TPS1;
          end
        end
        default: begin
          if (tx_lock) begin
            upcoming = STATE_TPS1;
          end
        end
      endcase
    end
  end

  // lane mode
  always_comb begin
    mode_next = MODE_EIDLE;
    case (upcoming)
      STATE_TPS1: begin
        if (lane_clock_enable && (warm == WARM_CYCLES)) begin
          mode_next = MODE_TPS1;
        end
      end
      STATE_TPS2: mode_next = MODE_TPS2;
      STATE_WAIT: mode_next = MODE_NORMAL;
      STATE_ACTIVE: mode_next = MODE_NORMAL;
      STATE_ENTRY: mode_next = MODE_NORMAL;
      default: mode_next = MODE_EIDLE;
    endcase
  end

  assign clocked_state = (upcoming != STATE_OFF) && (upcoming != STATE_SELF);

  // line kind
  always_comb begin
    kind_next = LINE_IDLE;
    if (upcoming == STATE_ENTRY) begin
      kind_next = LINE_ENTRY;
    end else if (upcoming == STATE_ACTIVE) begin
      if (!line_active) begin
        kind_next = LINE_BLANK;
      end else if (video_next) begin
        kind_next = LINE_VIDEO;
      end else begin
        kind_next = LINE_BLACK;
      end
    end
  end

  // controller registers
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      current <= STATE_OFF;
      mode <= MODE_EIDLE;
      timer <= 20'd0;
      // gate open through reset, so the lane datapath clocks in its idle state
      drain <= 4'd0;
      warm <= 2'd0;
      lane_clock_enable <= 1'b1;
      lane_reset <= 1'b1;
      exit_pending <= 1'b0;
      video_frame <= 1'b0;
      source_lost <= 1'b1;
      refused <= 1'b0;
      sr_count <= 8'd0;
      entry_ready <= 1'b0;
      frame_count <= 16'd0;
    end else begin
      current <= upcoming;
      mode <= mode_next;

      if (mode_next != mode) begin
        timer <= 20'd1;
      end else if (!timer_reached) begin
        timer <= timer + 20'd1;
      end

      // clock gate
      if (mode != MODE_EIDLE) begin
        drain <= 4'd0;
      end else if (drain != 4'hF) begin
        drain <= drain + 4'd1;
      end
      if (!lane_clock_enable) begin
        warm <= 2'd0;
      end else if (warm != WARM_CYCLES) begin
        warm <= warm + 2'd1;
      end
      lane_clock_enable <= clocked_state || (mode != MODE_EIDLE) || (drain < DRAIN_CYCLES);
      lane_reset <= !tx_lock;

      if ((upcoming != STATE_ENTRY) && (upcoming != STATE_SELF)) begin
        exit_pending <= 1'b0;
      end else if (exit_request) begin
        exit_pending <= 1'b1;
      end

      video_frame <= video_next;
      source_lost <= lost_now;
      refused <= refused_now;

      // identical frame count
      if (source_lost || ((upcoming != STATE_ACTIVE) && (upcoming != STATE_ENTRY) && (upcoming != STATE_SELF))) begin
        sr_count <= 8'd0;
      end else if (decision) begin
        sr_count <= counted ? sr_count + {7'd0, sr_count != 8'hFF} : 8'd0;
      end
      entry_ready <= {1'b0, sr_count} + 9'd1 >= {1'b0, sr_frames};

      if (frame_tick) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  assign state = current;
  assign link_mode = mode;

  // line outputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      line_start <= 1'b0;
      line_number <= 11'd0;
      line_kind <= LINE_IDLE;
      next_blank <= 1'b0;
    end else begin
      line_start <= tick && (mode_next == MODE_NORMAL);
      if (tick) begin
        line_number <= line;
        line_kind <= kind_next;
        next_blank <= following_blank;
      end
    end
  end

  // events
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      event_tx_lock_lost <= 1'b0;
      event_source_lost <= 1'b0;
      event_sr_entered <= 1'b0;
      event_sr_exited <= 1'b0;
      event_refused <= 1'b0;
    end else begin
      event_tx_lock_lost <= !tx_lock && !lane_reset;
      event_source_lost <= lost_now && !source_lost;
      event_sr_entered <= (current == STATE_ENTRY) && (upcoming == STATE_SELF);
      event_sr_exited <= (current == STATE_SELF) && (upcoming != STATE_SELF);
      event_refused <= refused_now && !refused;
    end
  end

endmodule
