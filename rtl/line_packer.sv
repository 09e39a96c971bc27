// Lane-order packer of the line buffer. Every four pixel pairs (eight pixels) fill three 64-bit words
// whose bytes are already in lane order, and each word is handed on with its macro, address and slot as
// soon as its last byte has arrived. Line starts and ends are reported for the slot tags.
module line_packer
  import edpb_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(LINES),
  localparam int TAG_BITS = $clog2((2048 + LINES - 1) / LINES)
) (
  input  logic                   clock,
  input  logic                   reset_n,
  input  logic                   lanes4,
  input  logic [10:0]            h_active,
  input  logic [10:0]            v_active,
  input  logic                   pixel_valid,
  input  logic [47:0]            pixel_pair,
  input  logic                   pixel_sof,
  input  logic                   pixel_sol,
  input  logic                   pixel_eol,
  input  logic                   bist_active,
  input  logic                   source_loss,
  output logic                   source_frame_start,
  output logic                   frame_start,
  output logic                   line_begin,
  output logic [SLOT_BITS-1:0]   line_slot,
  output logic [TAG_BITS-1:0]    line_tag,
  output logic                   line_close,
  output logic                   line_last,
  output logic                   word_push,
  output logic [63:0]            word_data,
  output logic [LINE_MACROS-1:0] word_macro,
  output logic [8:0]             word_address,
  output logic [SLOT_BITS-1:0]   word_slot
);

  // byte b of a group of three words, for two (four = 0) or four lanes
  function automatic int source_pixel(input int b, input bit four);
    int lanes;
    int slice;
    int lane;
    int symbol;
    lanes = four ? 4 : 2;
    slice = b / (2 * lanes);
    lane = (b % (2 * lanes)) / 2;
    symbol = 2 * slice + b % 2;
    return lanes * (symbol / 3) + lane;
  endfunction

  function automatic int source_color(input int b, input bit four);
    int lanes;
    int slice;
    lanes = four ? 4 : 2;
    slice = b / (2 * lanes);
    return (2 * slice + b % 2) % 3;
  endfunction

  // input register
  logic        in_valid;
  logic [47:0] in_pair;
  logic        in_sof;
  logic        in_sol;
  logic        in_eol;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      in_valid <= 1'b0;
      in_sof <= 1'b0;
      in_sol <= 1'b0;
      in_eol <= 1'b0;
    end else begin
      in_valid <= pixel_valid;
      in_sof <= pixel_sof;
      in_sol <= pixel_sol;
      in_eol <= pixel_eol;
    end
  end

  always_ff @(posedge clock) begin
    in_pair <= pixel_pair;
  end

  // line framing
  logic        framed;
  logic        line_open;
  logic        frame_whole;
  logic [10:0] line_number;
  logic        four;
  logic [9:0]  pair_count;
  logic        sof_seen;
  logic        start;
  logic        finish;
  logic [9:0]  pair_index;
  logic        four_now;
  logic        accept;

  assign sof_seen = in_valid & in_sof;
  assign start = in_valid & (in_sol | in_sof) & (framed | in_sof);
  assign finish = in_valid & in_eol & (line_open | start);
  assign pair_index = start ? 10'd0 : pair_count;
  assign four_now = start ? lanes4 : four;
  assign accept = in_valid & (line_open | start) & ~bist_active & (pair_index < h_active[10:1]) & (pair_index < 10'd960);

  // A source loss drops the framing and the whole frame until the next sof, so that lines whose frame
  // start was not seen are not counted on as the rest of the frame before.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      framed <= 1'b0;
      line_open <= 1'b0;
      frame_whole <= 1'b0;
      line_number <= '0;
      four <= 1'b0;
      pair_count <= '0;
    end else begin
      if (sof_seen) begin
        framed <= 1'b1;
      end else if (source_loss) begin
        framed <= 1'b0;
      end
      if (bist_active) begin
        line_open <= 1'b0;
      end else if (start | finish) begin
        line_open <= ~finish;
      end
      if (bist_active) begin
        frame_whole <= 1'b0;
      end else if (sof_seen) begin
        frame_whole <= 1'b1;
      end else if (source_loss | (start & line_open)) begin
        frame_whole <= 1'b0;
      end
      if (sof_seen) begin
        line_number <= '0;
      end else if (start) begin
        line_number <= line_number + 11'd1;
      end
      if (start) begin
        four <= lanes4;
      end
      if (accept) begin
        pair_count <= pair_index + 10'd1;
      end
    end
  end

  // per line reports
  // line_last comes with line_close of line v_active - 1 when every line since the sof was closed.
  logic is_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      source_frame_start <= 1'b0;
      frame_start <= 1'b0;
      line_begin <= 1'b0;
      line_close <= 1'b0;
      line_last <= 1'b0;
      is_last <= 1'b0;
    end else begin
      source_frame_start <= sof_seen;
      frame_start <= sof_seen & ~bist_active;
      line_begin <= start & ~bist_active;
      line_close <= finish & ~bist_active;
      line_last <= finish & ~bist_active & frame_whole & is_last;
      if (line_begin) begin
        is_last <= line_number + 11'd1 == v_active;
      end
    end
  end

  // plain bit fields for LINES = 4, a small divider by a constant otherwise
  assign line_slot = SLOT_BITS'(line_number % 11'(LINES));
  assign line_tag = TAG_BITS'(line_number / 11'(LINES));

  // gather
  logic [7:0] gather [24];

  for (genvar b = 0; b < 24; b++) begin : g_byte
    localparam int PIXEL4 = source_pixel(b, 1'b1);
    localparam int PIXEL2 = source_pixel(b, 1'b0);
    localparam int OFFSET4 = 24 * (PIXEL4 % 2) + 8 * (2 - source_color(b, 1'b1));
    localparam int OFFSET2 = 24 * (PIXEL2 % 2) + 8 * (2 - source_color(b, 1'b0));
    localparam logic [1:0] PHASE4 = 2'(PIXEL4 / 2);
    localparam logic [1:0] PHASE2 = 2'(PIXEL2 / 2);

    always_ff @(posedge clock) begin
      if (accept && pair_index[1:0] == (four_now ? PHASE4 : PHASE2)) begin
        gather[b] <= four_now ? in_pair[OFFSET4 +: 8] : in_pair[OFFSET2 +: 8];
      end
    end
  end

  // word completion
  // With four lanes word 0 is whole after pair 1 and words 1 and 2 after pair 3, with two lanes one word
  // follows each of pairs 1, 2 and 3. Words go out lowest first, one per cycle, and a word's bytes are not
  // overwritten by the next group before it has gone.
  logic [2:0]  ready;
  logic [2:0]  ready_set;
  logic [2:0]  sent;

  always_comb begin
    ready_set = '0;
    if (accept) begin
      case (pair_index[1:0])
        2'd1: ready_set = 3'b001;
        2'd2: ready_set = four ? 3'b000 : 3'b010;
        2'd3: ready_set = four ? 3'b110 : 3'b100;
        default: ready_set = 3'b000;
      endcase
    end
  end

  assign sent = ready[0] ? 3'b001 : (ready[1] ? 3'b010 : ready[2] ? 3'b100 : 3'b000);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ready <= '0;
    end else if (bist_active) begin
      ready <= '0;
    end else begin
      ready <= (ready & ~sent) | ready_set;
    end
  end

  always_comb begin
    word_data = '0;
    for (int b = 0; b < 8; b++) begin
      word_data[8 * b +: 8] = ready[0] ? gather[b] : (ready[1] ? gather[8 + b] : gather[16 + b]);
    end
  end

  assign word_push = |ready;

  // write position
  // Slot s starts at macro 0, address s LINE_WORDS / LINE_MACROS, since a line fills a whole number of
  // macro rows (720 words make 144, 120 or 90 rows of 5, 6 or 8 macros).
  localparam int ROWS = LINE_WORDS / LINE_MACROS;

  logic [LINE_MACROS-1:0] macro;
  logic [8:0]             address;
  logic [SLOT_BITS-1:0]   slot;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      macro <= LINE_MACROS'(1);
      address <= '0;
      slot <= '0;
    end else if (line_begin) begin
      macro <= LINE_MACROS'(1);
      address <= 9'(ROWS) * 9'(line_slot);
      slot <= line_slot;
    end else if (word_push) begin
      macro <= {macro[LINE_MACROS-2:0], macro[LINE_MACROS-1]};
      if (macro[LINE_MACROS-1]) begin
        address <= address + 9'd1;
      end
    end
  end

  assign word_macro = macro;
  assign word_address = address;
  assign word_slot = slot;

endmodule
