// TMDS front end. Each channel's decoded characters run through a ten-entry
// history, and a tap per channel picks the two characters that form the
// current pixel pair. At every change from control to data we note where each
// channel's first data character sits, wait until all three channels can have
// shown theirs, and then set the taps so that the three first characters leave
// together as the first pixel of a pair. The pair stage also looks one
// character ahead to flag the last pair of a line, and tracks VSYNC on
// channel 0 to flag the first line of a frame.
module tmds_rx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic [59:0] tmds_data,
  output logic        pixel_valid,
  output logic [47:0] pixel_pair,
  output logic        pixel_sof,
  output logic        pixel_sol,
  output logic        pixel_eol,
  output logic [2:0]  cycle_gray
);

  // Characters kept per channel, index 0 the newest. The taps span 3 to 9,
  // which covers a skew of four characters between any two channels.
  localparam int DEPTH = 10;

  logic [59:0] characters;
  logic [2:0]  found;
  logic [1:0]  window;
  logic        decide;
  logic        decided;
  logic [2:0]  seen;
  logic        first_control;
  logic        second_control;
  logic        next_control;
  logic [23:0] first_pixel;
  logic [23:0] second_pixel;
  logic        first_vsync;
  logic        second_vsync;
  logic        line_valid;
  logic        line_start;
  logic        in_line;
  logic        line_end;
  logic        idle_vsync;
  logic        level_known;
  logic        high_seen;
  logic        low_seen;
  logic        period_whole;
  logic [15:0] period_length;
  logic [15:0] last_length;
  logic        last_single;
  logic        last_vsync;
  logic        shorter;
  logic        longer;
  logic        next_idle;
  logic        next_known;
  logic        vertical_sync;

  logic [2:0]  cycle_binary;
  logic [2:0]  cycle_next;

  // input register
  always_ff @(posedge clock) begin
    characters <= tmds_data;
  end

  // Alignment window. It opens with the first channel found and decides two
  // cycles later, the last cycle in which a channel four characters behind
  // can be found. A channel not found in the window keeps its tap.
  assign decide = window == 2'd2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      window <= '0;
      seen <= '0;
      decided <= 1'b0;
    end else begin
      decided <= decide;
      if (decide) begin
        window <= 2'd0;
        seen <= '0;
      end else begin
        seen <= seen | found;
        if (window == 2'd1 || found != '0) begin
          window <= window + 2'd1;
        end
      end
    end
  end

  for (genvar c = 0; c < 3; c++) begin : g_channel
    // only channel 0 carries the line timing past the pair taps
    localparam int CONTROL_DEPTH = c == 0 ? DEPTH : 3;

    logic             early_control;
    logic             late_control;
    logic [7:0]       early_data;
    logic [7:0]       late_data;
    logic [CONTROL_DEPTH-1:0] control_history;
    logic [7:0]       data_history [DEPTH];
    logic             found_early;
    logic [3:0]       position;
    logic [3:0]       next_position;
    logic [2:0]       tap;

    // decode
    tmds_decoder u_early (
      .character(characters[20*c +: 10]),
      .control  (early_control),
      .data     (early_data)
    );

    tmds_decoder u_late (
      .character(characters[20*c+10 +: 10]),
      .control  (late_control),
      .data     (late_data)
    );

    // character history
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        control_history <= '1;
      end else begin
        control_history <= {control_history[CONTROL_DEPTH-3:0], early_control, late_control};
      end
    end

    always_ff @(posedge clock) begin
      data_history[0] <= late_data;
      data_history[1] <= early_data;
      for (int i = 2; i < DEPTH; i++) begin
        data_history[i] <= data_history[i-2];
      end
    end

    // first data character
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        found[c] <= 1'b0;
        found_early <= 1'b0;
      end else begin
        found[c] <= (!control_history[0] && control_history[1]) || (!control_history[1] && control_history[2]);
        found_early <= !control_history[1] && control_history[2];
      end
    end

    // A found character sat at index 2 or 3 while found was computed, so it
    // is at 4 or 5 in the next cycle.
    assign next_position = found[c] ? {3'd2, found_early} : position + 4'd2;

    always_ff @(posedge clock) begin
      position <= next_position;
    end

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        tap <= '0;
      end else if (decide && (seen[c] || found[c])) begin
        tap <= 3'(next_position - 4'd4);
      end
    end

    // pair taps, and the character after the pair to find the line end
    assign first_pixel[8*c +: 8] = data_history[{1'b0, tap} + 4'd4];
    assign second_pixel[8*c +: 8] = data_history[{1'b0, tap} + 4'd3];

    if (c == 0) begin : g_timing
      assign first_control = control_history[{1'b0, tap} + 4'd4];
      assign second_control = control_history[{1'b0, tap} + 4'd3];
      assign next_control = control_history[{1'b0, tap} + 4'd2];
    end
  end

  // line tracking
  assign line_valid = !first_control && (decided || in_line);
  assign line_start = line_valid && !in_line;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_line <= 1'b0;
    end else begin
      in_line <= line_valid;
    end
  end

  // VSYNC on channel 0. The data decode of the four control characters is
  // 0xFD, 0x03, 0xFC and 0x02, so C1 is the inverse of its bit 0.
  assign first_vsync = !first_pixel[0];
  assign second_vsync = !second_pixel[0];
  assign line_end = in_line && first_control;

  // A sync pulse may begin or end right at a line, so the sides of a line
  // tell nothing of the idle level. We take it from a horizontal blanking
  // instead: of two control periods in a row, the shorter one, when it shows
  // one level, can only be one, since the vertical blanking is at least three
  // lines long. A control period that shows both levels is a vertical sync
  // whatever the idle level. The period in which reset ends counts for nothing.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      high_seen <= 1'b0;
      low_seen <= 1'b0;
      period_whole <= 1'b0;
      period_length <= '0;
    end else begin
      high_seen <= (high_seen && !line_end) || (first_control && first_vsync) || (second_control && second_vsync);
      low_seen <= (low_seen && !line_end) || (first_control && !first_vsync) || (second_control && !second_vsync);
      if (line_end) begin
        period_whole <= 1'b1;
        period_length <= 16'd1;
      end else if (!in_line && period_length != '1) begin
        period_length <= period_length + 16'd1;
      end
    end
  end

  // control period length against the one before
  assign shorter = period_length < last_length;
  assign longer = last_length != '0 && period_length > last_length;

  always_comb begin
    next_idle = idle_vsync;
    next_known = level_known;
    if (high_seen != low_seen && shorter) begin
      next_idle = high_seen;
      next_known = 1'b1;
    end else if (last_single && longer) begin
      next_idle = last_vsync;
      next_known = 1'b1;
    end
  end

  assign vertical_sync = period_whole && ((high_seen && low_seen) || (next_known && (next_idle ? low_seen : high_seen)));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      idle_vsync <= 1'b0;
      level_known <= 1'b0;
      last_length <= '0;
      last_single <= 1'b0;
      last_vsync <= 1'b0;
    end else if (line_start) begin
      if (period_whole) begin
        idle_vsync <= next_idle;
        level_known <= next_known;
        last_length <= period_length;
      end
      last_single <= high_seen != low_seen;
      last_vsync <= high_seen;
    end
  end

  // outputs
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      pixel_valid <= 1'b0;
      pixel_sof <= 1'b0;
      pixel_sol <= 1'b0;
      pixel_eol <= 1'b0;
    end else begin
      pixel_valid <= line_valid;
      pixel_sof <= line_start && vertical_sync;
      pixel_sol <= line_start;
      pixel_eol <= line_valid && next_control;
    end
  end

  always_ff @(posedge clock) begin
    pixel_pair <= {second_pixel, first_pixel};
  end

  // cycle counter for the rate monitor
  assign cycle_binary = {cycle_gray[2], cycle_gray[2] ^ cycle_gray[1], cycle_gray[2] ^ cycle_gray[1] ^ cycle_gray[0]};
  assign cycle_next = cycle_binary + 3'd1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      cycle_gray <= '0;
    end else begin
      cycle_gray <= cycle_next ^ (cycle_next >> 1);
    end
  end

endmodule
