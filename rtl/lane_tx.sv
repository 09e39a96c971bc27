// Lane datapath of the eDP link. It lays out every lane's symbols from the link
// mode, the panel line starts and the pixels it prefetches from the line
// buffer, then scrambles them and 8b/10b-encodes two symbols per lane per
// cycle. Lines and mode changes reach the lanes a fixed number of cycles late.
module lane_tx (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        lane_reset,
  input  logic        lanes4,
  input  logic [5:0]  tu_valid,
  input  logic [10:0] h_active,
  input  logic [10:0] v_active,
  input  logic [15:0] h_total,
  input  logic [10:0] v_total,
  input  logic [15:0] mvid,
  input  logic [15:0] nvid,
  input  logic [1:0]  link_mode,
  input  logic        line_start,
  input  logic [2:0]  line_kind,
  input  logic        next_blank,
  output logic        read_request,
  input  logic        read_valid,
  input  logic [63:0] read_word,
  output logic [79:0] lane_data,
  output logic [3:0]  lane_eidle
);

  import edpb_pkg::*;

  // Line start to the line's first sequencer cycle. The prefetch needs this
  // long to have the first pixel columns in the gearbox. A word's credit
  // takes eight cycles from pop to refill (the line buffer's read latency is
  // five), so eight words keep up with one word per cycle at four lanes. The
  // lanes lag line_start by START_DELAY + 3.
  localparam int START_DELAY = 8;
  localparam int FIFO_DEPTH = 8;

  // line settings
  logic [9:0]  word_count;
  logic [11:0] data_count;
  logic [5:0]  tu_valid_line;
  logic        lanes4_line;
  logic [2:0]  kind_line;
  logic        next_blank_line;
  logic [11:0] data_count_line;
  logic [15:0] mvid_line;
  logic [15:0] nvid_line;
  logic [15:0] h_total_line;
  logic [10:0] v_total_line;
  logic [10:0] h_active_line;
  logic [10:0] v_active_line;

  assign word_count = {2'b00, h_active[10:3]} + {1'b0, h_active[10:3], 1'b0};
  assign data_count = lanes4 ? {1'b0, word_count, 1'b0} : {word_count, 2'b00};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tu_valid_line <= 6'd1;
      lanes4_line <= 1'b0;
      kind_line <= '0;
      next_blank_line <= 1'b0;
      data_count_line <= '0;
    end else if (line_start) begin
      tu_valid_line <= tu_valid;
      lanes4_line <= lanes4;
      kind_line <= line_kind;
      next_blank_line <= next_blank;
      data_count_line <= data_count;
    end
  end

  always_ff @(posedge clock) begin
    if (line_start) begin
      mvid_line <= mvid;
      nvid_line <= nvid;
      h_total_line <= h_total;
      v_total_line <= v_total;
      h_active_line <= h_active;
      v_active_line <= v_active;
    end
  end

  // line begin and mode, delayed alike
  logic [2:0] begin_count;
  logic       line_begin;
  logic [2:0] mode_delay [START_DELAY];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      begin_count <= '0;
      for (int i = 0; i < START_DELAY; i++) begin
        mode_delay[i] <= {1'b0, MODE_EIDLE};
      end
    end else if (lane_reset) begin
      begin_count <= '0;
      for (int i = 0; i < START_DELAY; i++) begin
        mode_delay[i] <= {1'b0, MODE_EIDLE};
      end
    end else begin
      if (line_start) begin
        begin_count <= 3'(START_DELAY - 1);
      end else if (begin_count != 3'd0) begin
        begin_count <= begin_count - 3'd1;
      end
      mode_delay[0] <= {lanes4, link_mode};
      for (int i = 1; i < START_DELAY; i++) begin
        mode_delay[i] <= mode_delay[i - 1];
      end
    end
  end

  assign line_begin = (begin_count == 3'd1);

  // prefetch
  logic        fetch_line;
  logic        pop;
  logic [63:0] head_word;
  logic        ready;

  assign fetch_line = (line_kind == LINE_VIDEO);

  lane_fetch #(
    .DEPTH(FIFO_DEPTH)
  ) u_fetch (
    .clock       (clock),
    .reset_n     (reset_n),
    .lane_reset  (lane_reset),
    .line_start  (line_start),
    .fetch_line  (fetch_line),
    .word_count  (word_count),
    .lanes4      (lanes4_line),
    .read_request(read_request),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .pop         (pop),
    .head_word   (head_word),
    .ready       (ready)
  );

  // symbol layout
  logic [1:0] take;
  logic       take_early;
  logic [7:0] byte_early;
  logic [7:0] byte_late;
  logic [1:0] slot_control;
  logic [1:0] slot_pixel;
  logic [1:0] slot_scramble;
  logic [1:0] slot_seed;
  logic       scramble_run;
  logic [3:0] slot_idle;

  lane_sequencer u_sequencer (
    .clock        (clock),
    .reset_n      (reset_n),
    .lane_reset   (lane_reset),
    .mode         (mode_delay[START_DELAY - 1][1:0]),
    .lanes4       (mode_delay[START_DELAY - 1][2]),
    .line_start   (line_start),
    .line_begin   (line_begin),
    .line_kind    (kind_line),
    .next_blank   (next_blank_line),
    .tu_valid     (tu_valid_line),
    .data_count   (data_count_line),
    .mvid         (mvid_line),
    .nvid         (nvid_line),
    .h_total      (h_total_line),
    .v_total      (v_total_line),
    .h_active     (h_active_line),
    .v_active     (v_active_line),
    .take         (take),
    .take_early   (take_early),
    .byte_early   (byte_early),
    .byte_late    (byte_late),
    .slot_control (slot_control),
    .slot_pixel   (slot_pixel),
    .slot_scramble(slot_scramble),
    .slot_seed    (slot_seed),
    .scramble_run (scramble_run),
    .idle         (slot_idle)
  );

  // pixel columns
  logic [31:0] column_early;
  logic [31:0] column_late;

  lane_gearbox u_gearbox (
    .clock       (clock),
    .reset_n     (reset_n),
    .lane_reset  (lane_reset),
    .flush       (line_start),
    .lanes4      (lanes4_line),
    .take        (take),
    .take_early  (take_early),
    .head_word   (head_word),
    .ready       (ready),
    .pop         (pop),
    .column_early(column_early),
    .column_late (column_late)
  );

  // scrambled symbol bytes
  logic [7:0] key_early;
  logic [7:0] key_late;

  scrambler u_scrambler (
    .clock      (clock),
    .reset_n    (reset_n),
    .lane_reset (lane_reset),
    .run        (scramble_run),
    .reset_early(slot_seed[0]),
    .reset_late (slot_seed[1]),
    .key_early  (key_early),
    .key_late   (key_late)
  );

  logic [7:0] symbol_byte [8];
  logic [7:0] symbol_control;
  logic [3:0] symbol_idle;

  always_ff @(posedge clock) begin
    for (int lane = 0; lane < 4; lane++) begin
      symbol_byte[2 * lane] <= (slot_pixel[0] ? column_early[8 * lane +: 8] : byte_early)
                               ^ (slot_scramble[0] ? key_early : 8'h00);
      symbol_byte[2 * lane + 1] <= (slot_pixel[1] ? column_late[8 * lane +: 8] : byte_late)
                                   ^ (slot_scramble[1] ? key_late : 8'h00);
      symbol_control[2 * lane] <= slot_control[0];
      symbol_control[2 * lane + 1] <= slot_control[1];
    end
  end

  // 8b/10b for both disparities
  logic [9:0] code_negative [8];
  logic [9:0] code_positive [8];
  logic [7:0] code_flip;
  logic [3:0] code_idle;

  for (genvar symbol = 0; symbol < 8; symbol++) begin : g_encoder
    logic [9:0] negative;
    logic [9:0] positive;
    logic       flip;

    encoder_8b10b u_encoder (
      .data         (symbol_byte[symbol]),
      .control      (symbol_control[symbol]),
      .code_negative(negative),
      .code_positive(positive),
      .flip         (flip)
    );

    always_ff @(posedge clock) begin
      code_negative[symbol] <= negative;
      code_positive[symbol] <= positive;
      code_flip[symbol] <= flip;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      symbol_idle <= 4'hF;
      code_idle <= 4'hF;
    end else if (lane_reset) begin
      symbol_idle <= 4'hF;
      code_idle <= 4'hF;
    end else begin
      symbol_idle <= slot_idle;
      code_idle <= symbol_idle;
    end
  end

  // running disparity through both symbols of a lane
  logic [3:0] disparity;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic disparity_middle;
    assign disparity_middle = disparity[lane] ^ code_flip[2 * lane];

    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        disparity[lane] <= 1'b0;
        lane_data[20 * lane +: 20] <= '0;
        lane_eidle[lane] <= 1'b1;
      end else if (lane_reset || code_idle[lane]) begin
        disparity[lane] <= 1'b0;
        lane_data[20 * lane +: 20] <= '0;
        lane_eidle[lane] <= 1'b1;
      end else begin
        disparity[lane] <= disparity_middle ^ code_flip[2 * lane + 1];
        lane_data[20 * lane +: 10] <= disparity[lane] ? code_positive[2 * lane] : code_negative[2 * lane];
        lane_data[20 * lane + 10 +: 10] <= disparity_middle ? code_positive[2 * lane + 1]
                                                            : code_negative[2 * lane + 1];
        lane_eidle[lane] <= 1'b0;
      end
    end
  end

endmodule
