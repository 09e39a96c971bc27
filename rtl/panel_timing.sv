// Panel line and frame counter.
// It counts LINE_CYCLES link cycles per line and V_TOTAL lines per frame,
// and every input frame start moves it to cycle 0 of line V_TOTAL - LAG so
// that its own frame start follows LAG lines later. The move is made only in
// a blanking line. An input frame start during the active lines starts a
// second counter at the jump position instead. The frame runs on with all
// its active lines and then repeats its last LAG blanking lines until that
// counter comes round to the jump line, one frame after the input frame
// start, where the generator moves. While hold is set it moves at once.
// Settings are taken at the edge that starts line 0 (frame_load) and in every
// cycle of hold.
module panel_timing (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        hold,
  input  logic [15:0] line_cycles,
  input  logic [10:0] v_total,
  input  logic [1:0]  lag,
  input  logic [10:0] active_lines,
  input  logic        input_frame_start,
  output logic        frame_load,
  output logic        line_begin,
  output logic        frame_begin,
  output logic [10:0] line,
  output logic        last_line
);

  // A move this many cycles into a line renames that line instead of
  // starting a new one, so a line start is never followed by a second one a
  // few cycles later. A line cut later still holds the blanking sequence and
  // the MSA.
  localparam logic [15:0] RENAME_CYCLES = 16'd16;

  logic [15:0] cycle;
  logic [15:0] cycle_last;
  logic [10:0] line_last;
  logic [10:0] jump_line;
  logic        line_end;
  logic        blank_line;

  // position the generator would have, had it moved at the input frame start
  logic        pending;
  logic [15:0] shadow_cycle;
  logic [10:0] shadow_line;
  logic [10:0] shadow_next;
  logic        shadow_end;

  // move to the jump line
  logic        move;
  logic        cut;

  assign line_end = cycle >= cycle_last;
  assign last_line = line >= line_last;
  assign blank_line = line >= active_lines;

  assign shadow_end = shadow_cycle >= cycle_last;
  assign shadow_next = (shadow_line >= line_last) ? 11'd0 : shadow_line + 11'd1;

  assign move = (blank_line || hold) && (input_frame_start || (pending && shadow_end && (shadow_next == jump_line)));
  assign cut = move && (cycle >= RENAME_CYCLES);
  assign frame_load = line_end && last_line && !move && !pending;

  // The limits reset to 0, so the first cycle after reset ends a frame and
  // loads the real settings.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle <= 16'd0;
      line <= 11'd0;
      cycle_last <= 16'd0;
      line_last <= 11'd0;
      jump_line <= 11'd0;
      line_begin <= 1'b0;
      frame_begin <= 1'b0;
    end else begin
      line_begin <= line_end || cut;
      frame_begin <= frame_load;

      // a pending move goes back to the jump line instead of a frame start
      if (move) begin
        cycle <= 16'd0;
        line <= jump_line;
      end else if (line_end) begin
        cycle <= 16'd0;
        if (!last_line) begin
          line <= line + 11'd1;
        end else if (pending) begin
          line <= jump_line;
        end else begin
          line <= 11'd0;
        end
      end else begin
        cycle <= cycle + 16'd1;
      end

      if (frame_load || hold) begin
        cycle_last <= line_cycles - 16'd1;
        line_last <= v_total - 11'd1;
        jump_line <= v_total - {9'd0, lag};
      end
    end
  end

  // second counter
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pending <= 1'b0;
      shadow_cycle <= 16'd0;
      shadow_line <= 11'd0;
    end else begin
      if (move || hold) begin
        pending <= 1'b0;
      end else if (input_frame_start) begin
        pending <= 1'b1;
      end
      if (input_frame_start) begin
        shadow_cycle <= 16'd0;
        shadow_line <= jump_line;
      end else if (pending) begin
        if (shadow_end) begin
          shadow_cycle <= 16'd0;
          shadow_line <= shadow_next;
        end else begin
          shadow_cycle <= shadow_cycle + 16'd1;
        end
      end
    end
  end

endmodule
