// Panel line and frame counter.
// While the generator is locked, each input line below V_ACTIVE sets an
// anchor LAG x LINE_CYCLES cycles after its start, and the panel line of the
// same number starts on that anchor, so the active lines follow the input's
// line period and the last blanking line takes up what is left of the frame.
// Every other line lasts LINE_CYCLES cycles. An input frame start that finds
// the generator out of step moves it, in a blanking line whose blanking start
// already announced another blanking line, to line V_TOTAL - LAG, or else
// holds it in line V_TOTAL - LAG - 1 until the next input frame start. While
// hold is set every input frame start moves it at once. Settings are taken
// at the edge that starts line 0 (frame_load) and in every cycle of hold.
module panel_timing (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        hold,
  input  logic [15:0] line_cycles,
  input  logic [10:0] v_total,
  input  logic [1:0]  lag,
  input  logic [10:0] active_lines,
  input  logic        input_frame_start,
  input  logic        input_line_start,
  output logic        frame_load,
  output logic        line_begin,
  output logic        frame_begin,
  output logic [10:0] line,
  output logic        last_line
);

  // A move waits until this cycle of its line, so that the line keeps its
  // blanking sequence and MSA and the lanes never see two line starts a few
  // cycles apart.
  localparam logic [15:0] CUT_CYCLES = 16'd16;

  // frame settings
  logic [15:0] cycle_last;
  logic [10:0] line_last;
  logic [10:0] jump_line;
  logic [10:0] wait_line;
  logic [17:0] lag_cycles;
  logic [17:0] anchor_lag;
  logic [15:0] window;

  // position
  logic [16:0] cycle;
  logic [10:0] next_line;
  logic        line_end;
  logic        plain_end;
  logic        blank_line;

  // anchors
  logic [17:0] stamp;
  logic [17:0] due [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  anchors;
  logic [10:0] head_line;
  logic [10:0] input_line;
  logic [10:0] started_line;
  logic        anchor_due;
  logic        anchored_next;
  logic        early_enough;
  logic        too_late;
  logic        anchor_end;
  logic        anchor_fault;
  logic        push;
  logic        pop;

  // lock and acquisition
  logic        locked;
  logic        waiting;
  logic [10:0] repeats;
  logic        armed;
  logic        in_step;
  logic        movable;
  logic        acquire;
  logic        move;
  logic        locked_next;
  logic        repeat_line;

  assign blank_line = line >= active_lines;
  assign last_line = line >= line_last;
  assign plain_end = cycle >= {1'b0, cycle_last};
  assign next_line = last_line ? 11'd0 : line + 11'd1;

  // Anchors are kept for consecutive input lines of one frame, so the head's
  // line number follows from the first one pushed.
  assign anchor_due = (anchors != 3'd0) && (stamp == due[read_pointer]);
  assign anchored_next = locked && (next_line < active_lines);
  assign early_enough = cycle + {1'b0, window} >= {1'b0, cycle_last};
  assign too_late = cycle >= {1'b0, cycle_last} + {1'b0, window};
  assign anchor_end = anchor_due && anchored_next && (head_line == next_line) && early_enough;
  assign anchor_fault = locked && ((anchor_due && !anchor_end) || (anchored_next && too_late && !anchor_end));

  // The panel is in step when the input frame start comes within the window
  // of the start of line V_TOTAL - LAG.
  assign in_step = ((line == jump_line) && (cycle < {1'b0, window}))
                || ((line == wait_line) && (cycle + {1'b0, window} > {1'b0, cycle_last}));
  assign movable = blank_line && !last_line;
  assign acquire = input_frame_start && !hold && !(locked && in_step) && movable;
  assign move = (input_frame_start && hold)
             || ((acquire || armed) && ((cycle >= {1'b0, CUT_CYCLES}) || plain_end));

  assign repeat_line = waiting && (line == wait_line) && (repeats != line_last);

  assign line_end = move || anchor_end || (anchored_next ? too_late : plain_end);
  assign frame_load = line_end && last_line && !move;

  assign started_line = input_frame_start ? 11'd0 : input_line + 11'd1;
  assign locked_next = input_frame_start ? (hold || (locked && in_step) || acquire) : (locked && !anchor_fault);
  assign push = input_line_start && locked_next && (started_line < active_lines) && (anchors != 3'd4);
  assign pop = anchor_due && !input_frame_start;

  // The limits reset to 0, so the first cycle after reset ends a frame and
  // loads the real settings.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_last <= 16'd0;
      line_last <= 11'd0;
      jump_line <= 11'd0;
      wait_line <= 11'd0;
      lag_cycles <= 18'd0;
      window <= 16'd0;
    end else if (frame_load || hold) begin
      cycle_last <= line_cycles - 16'd1;
      line_last <= v_total - 11'd1;
      jump_line <= v_total - {9'd0, lag};
      wait_line <= v_total - {9'd0, lag} - 11'd1;
      lag_cycles <= ({2'd0, line_cycles} & {18{lag[0]}}) + ({1'd0, line_cycles, 1'b0} & {18{lag[1]}});
      window <= {2'd0, line_cycles[15:2]} + 16'd8;
    end
  end

  // line and cycle
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= 17'd0;
      line <= 11'd0;
      line_begin <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      line_begin <= line_end;
      frame_begin <= frame_load;
      if (line_end) begin
        cycle <= 17'd0;
        if (move) begin
          line <= jump_line;
        end else if (!repeat_line) begin
          line <= next_line;
        end
      end else begin
        cycle <= cycle + 17'd1;
      end
    end
  end

  // anchor queue
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stamp <= 18'd0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      anchors <= 3'd0;
      head_line <= 11'd0;
      input_line <= 11'd0;
    end else begin
      stamp <= stamp + 18'd1;
      if (input_line_start) begin
        input_line <= started_line;
      end

      // a frame start or a lost lock empties the queue
      if (input_frame_start || anchor_fault) begin
        read_pointer <= write_pointer + {1'b0, push};
        write_pointer <= write_pointer + {1'b0, push};
        anchors <= 3'd0;
        if (push) begin
          read_pointer <= write_pointer;
          anchors <= 3'd1;
          head_line <= started_line;
        end
      end else begin
        if (push) begin
          write_pointer <= write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer + 2'd1;
          head_line <= head_line + 11'd1;
        end else if (push && (anchors == 3'd0)) begin
          head_line <= started_line;
        end
        anchors <= anchors + {2'd0, push} - {2'd0, pop};
      end
    end
  end

  // Every anchor of one input frame takes the lag in force at its frame
  // start, so that a new LAG shows as a frame start out of step rather than
  // as anchors out of order in the middle of the active lines.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      anchor_lag <= 18'd0;
    end else if (input_frame_start) begin
      anchor_lag <= lag_cycles;
    end
  end

  always_ff @(posedge clock) begin
    if (push) begin
      due[write_pointer] <= stamp + (input_frame_start ? lag_cycles : anchor_lag);
    end
  end

  // lock, acquisition and the held line
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      locked <= 1'b0;
      waiting <= 1'b0;
      repeats <= 11'd0;
      armed <= 1'b0;
    end else begin
      if (input_frame_start) begin
        locked <= locked_next;
      end else if (anchor_fault) begin
        locked <= 1'b0;
      end

      if (move || hold) begin
        armed <= 1'b0;
      end else if (acquire) begin
        armed <= 1'b1;
      end

      if (input_frame_start && !locked_next && !hold) begin
        waiting <= 1'b1;
      end else if (move || hold || (line_end && (line == wait_line) && !repeat_line)) begin
        waiting <= 1'b0;
      end

      if (!waiting || move) begin
        repeats <= 11'd0;
      end else if (line_end && repeat_line) begin
        repeats <= repeats + 11'd1;
      end
    end
  end

endmodule
