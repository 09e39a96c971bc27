// Panel line and frame counter.
// It counts LINE_CYCLES link cycles per line and V_TOTAL lines per frame,
// and every input frame start moves it to cycle 0 of line V_TOTAL - LAG so
// that its own frame start follows LAG lines later. Its settings are taken
// at the edge that starts line 0 (frame_load).
module panel_timing (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [15:0] line_cycles,
  input  logic [10:0] v_total,
  input  logic [1:0]  lag,
  input  logic        input_frame_start,
  output logic        frame_load,
  output logic        line_begin,
  output logic        frame_begin,
  output logic [10:0] line,
  output logic        last_line
);

  logic [15:0] cycle;
  logic [15:0] cycle_last;
  logic [10:0] line_last;
  logic [10:0] jump_line;
  logic line_end;

  assign line_end = cycle == cycle_last;
  assign last_line = line >= line_last;
  assign frame_load = line_end && last_line && !input_frame_start;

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
      line_begin <= line_end || input_frame_start;
      frame_begin <= frame_load;
      if (input_frame_start) begin
        cycle <= 16'd0;
        line <= jump_line;
      end else if (line_end) begin
        cycle <= 16'd0;
        line <= last_line ? 11'd0 : line + 11'd1;
      end else begin
        cycle <= cycle + 16'd1;
      end
      if (frame_load) begin
        cycle_last <= line_cycles - 16'd1;
        line_last <= v_total - 11'd1;
        jump_line <= v_total - {9'd0, lag};
      end
    end
  end

endmodule
