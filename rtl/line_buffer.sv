// Line buffer between the pixel FIFO and the lane transmitter. Input line n is packed in lane order into
// slot n mod LINES of LINE_MACROS SRAMs, word g of the buffer going to macro g mod LINE_MACROS, and a tag
// per slot records which line it holds and how many of its words are written. The transmitter reads a
// panel line word by word with a fixed latency of five cycles, and a word the tag does not cover comes
// back as missing.
module line_buffer
  import edpb_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(LINES),
  localparam int TAG_BITS = $clog2((2048 + LINES - 1) / LINES)
) (
  input  logic                     clock,
  input  logic                     reset_n,
  input  logic                     test_mode,
  input  logic                     lanes4,
  input  logic [10:0]              h_active,
  input  logic [10:0]              v_active,
  input  logic                     pixel_valid,
  input  logic [47:0]              pixel_pair,
  input  logic                     pixel_sof,
  input  logic                     pixel_sol,
  input  logic                     pixel_eol,
  input  logic                     bist_active,
  input  logic                     source_loss,
  output logic                     source_frame_start,
  output logic                     input_frame_start,
  output logic                     input_line_start,
  output logic                     input_frame_whole,
  input  logic                     read_frame_end,
  input  logic                     read_line_start,
  input  logic [10:0]              read_line,
  input  logic                     read_request,
  output logic                     read_valid,
  output logic [63:0]              read_word,
  output logic                     read_missing,
  input  logic                     bist_mode,
  input  logic                     bist_op_valid,
  input  logic                     bist_op_write,
  input  logic                     bist_op_read,
  input  logic [8:0]               bist_address,
  input  logic                     bist_data,
  output logic [LINE_MACROS-1:0]   bist_fail,
  output logic [9*LINE_MACROS-1:0] bist_fail_address
);

  // input side
  logic                   line_begin;
  logic [SLOT_BITS-1:0]   line_slot;
  logic [TAG_BITS-1:0]    line_tag;
  logic                   line_close;
  logic                   line_last;
  logic                   word_push;
  logic [63:0]            word_data;
  logic [LINE_MACROS-1:0] word_macro;
  logic [8:0]             word_address;
  logic [SLOT_BITS-1:0]   word_slot;

  assign input_line_start = line_begin;

  line_packer u_packer (
    .clock             (clock),
    .reset_n           (reset_n),
    .lanes4            (lanes4),
    .h_active          (h_active),
    .v_active          (v_active),
    .pixel_valid       (pixel_valid),
    .pixel_pair        (pixel_pair),
    .pixel_sof         (pixel_sof),
    .pixel_sol         (pixel_sol),
    .pixel_eol         (pixel_eol),
    .bist_active       (bist_active),
    .source_loss       (source_loss),
    .source_frame_start(source_frame_start),
    .frame_start       (input_frame_start),
    .line_begin        (line_begin),
    .line_slot         (line_slot),
    .line_tag          (line_tag),
    .line_close        (line_close),
    .line_last         (line_last),
    .word_push         (word_push),
    .word_data         (word_data),
    .word_macro        (word_macro),
    .word_address      (word_address),
    .word_slot         (word_slot)
  );

  // read position
  localparam int ROWS = LINE_WORDS / LINE_MACROS;

  logic [TAG_BITS-1:0]    read_line_tag;
  logic [SLOT_BITS-1:0]   read_line_slot;
  logic [TAG_BITS-1:0]    read_tag;
  logic [SLOT_BITS-1:0]   read_slot;
  logic [9:0]             read_index;
  logic [LINE_MACROS-1:0] read_macro;
  logic [8:0]             read_address;
  logic                   read_lost;
  logic [LINE_MACROS-1:0] read_hit;

  assign read_line_tag = TAG_BITS'(read_line / 11'(LINES));
  assign read_line_slot = SLOT_BITS'(read_line % 11'(LINES));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_tag <= '0;
      read_slot <= '0;
      read_index <= '0;
      read_macro <= LINE_MACROS'(1);
      read_address <= '0;
    end else if (read_line_start) begin
      read_tag <= read_line_tag;
      read_slot <= read_line_slot;
      read_index <= '0;
      read_macro <= LINE_MACROS'(1);
      read_address <= 9'(ROWS) * 9'(read_line_slot);
    end else if (read_request) begin
      read_index <= read_index + 10'd1;
      read_macro <= {read_macro[LINE_MACROS-2:0], read_macro[LINE_MACROS-1]};
      if (read_macro[LINE_MACROS-1]) begin
        read_address <= read_address + 9'd1;
      end
    end
  end

  assign read_hit = read_macro & {LINE_MACROS{read_request & ~bist_active}};

  // write queue
  logic [LINE_MACROS-1:0] write_select;
  logic [8:0]             write_address;
  logic [63:0]            write_data;
  logic                   retire_first;
  logic [SLOT_BITS-1:0]   retire_first_slot;
  logic                   retire_second;
  logic [SLOT_BITS-1:0]   retire_second_slot;
  logic                   queue_empty;

  line_write_queue u_queue (
    .clock             (clock),
    .reset_n           (reset_n),
    .flush             (bist_active),
    .push              (word_push),
    .push_data         (word_data),
    .push_macro        (word_macro),
    .push_address      (word_address),
    .push_slot         (word_slot),
    .read_hit          (read_hit),
    .write_select      (write_select),
    .write_address     (write_address),
    .write_data        (write_data),
    .retire_first      (retire_first),
    .retire_first_slot (retire_first_slot),
    .retire_second     (retire_second),
    .retire_second_slot(retire_second_slot),
    .empty             (queue_empty)
  );

  // slot tags
  // A slot is complete once its eol has come and every word before it is in the RAM. Words past the count
  // of a complete slot read as black without missing, as a short input line is padded.
  // Every tag is dropped when the panel timing leaves its active lines, because a slot can still hold the
  // line of the same number from an older input frame. A panel frame then finds only lines written since,
  // which in locked operation are those of its own input frame.
  logic [TAG_BITS-1:0] tag_line [LINES];
  logic [9:0]          tag_count [LINES];
  logic [LINES-1:0]    tag_valid;
  logic [LINES-1:0]    tag_closing;
  logic [LINES-1:0]    tag_complete;
  logic                drained;
  logic                whole_pending;

  assign drained = queue_empty & ~word_push;

  for (genvar s = 0; s < LINES; s++) begin : g_slot
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        tag_valid[s] <= 1'b0;
        tag_count[s] <= '0;
        tag_closing[s] <= 1'b0;
        tag_complete[s] <= 1'b0;
      end else if (bist_active) begin
        tag_valid[s] <= 1'b0;
      end else if (line_begin && line_slot == SLOT_BITS'(s)) begin
        tag_valid[s] <= 1'b1;
        tag_count[s] <= '0;
        tag_closing[s] <= 1'b0;
        tag_complete[s] <= 1'b0;
      end else begin
        if (read_frame_end) begin
          tag_valid[s] <= 1'b0;
        end
        tag_count[s] <= tag_count[s] + 10'(retire_first && retire_first_slot == SLOT_BITS'(s))
                                     + 10'(retire_second && retire_second_slot == SLOT_BITS'(s));
        if (line_close && line_slot == SLOT_BITS'(s)) begin
          tag_closing[s] <= 1'b1;
        end else if (drained) begin
          tag_complete[s] <= tag_complete[s] | tag_closing[s];
        end
      end
    end

    always_ff @(posedge clock) begin
      if (line_begin && line_slot == SLOT_BITS'(s)) begin
        tag_line[s] <= line_tag;
      end
    end
  end

  // whole frame, once the last line is in the RAM
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      whole_pending <= 1'b0;
      input_frame_whole <= 1'b0;
    end else begin
      input_frame_whole <= whole_pending & drained & ~bist_active;
      if (bist_active | input_frame_start) begin
        whole_pending <= 1'b0;
      end else if (line_close & line_last) begin
        whole_pending <= 1'b1;
      end else if (drained) begin
        whole_pending <= 1'b0;
      end
    end
  end

  // word check in the request cycle
  logic written;
  logic beyond;
  logic missing;

  assign written = tag_valid[read_slot] & (tag_line[read_slot] == read_tag);
  assign beyond = read_index >= tag_count[read_slot];
  assign missing = read_lost | bist_active | ~written | (beyond & ~tag_complete[read_slot]);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_lost <= 1'b0;
    end else if (read_line_start) begin
      read_lost <= 1'b0;
    end else if (read_request & missing) begin
      read_lost <= 1'b1;
    end
  end

  // read pipeline: request, two input registers, macro, capture, output
  logic [3:0]             stage_valid;
  logic [3:0]             stage_missing;
  logic [3:0]             stage_black;
  logic [LINE_MACROS-1:0] stage_macro [4];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_missing <= '0;
      stage_black <= '0;
      read_valid <= 1'b0;
      read_missing <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[2:0], read_request};
      stage_missing <= {stage_missing[2:0], read_request & missing};
      stage_black <= {stage_black[2:0], read_request & (missing | beyond)};
      read_valid <= stage_valid[3];
      read_missing <= stage_valid[3] & stage_missing[3];
    end
  end

  always_ff @(posedge clock) begin
    stage_macro[0] <= read_macro;
    stage_macro[1] <= stage_macro[0];
    stage_macro[2] <= stage_macro[1];
    stage_macro[3] <= stage_macro[2];
  end

  // BIST bus, one register stage toward the far macros
  logic       bist_mode_q;
  logic       bist_op_valid_q;
  logic       bist_op_write_q;
  logic       bist_op_read_q;
  logic [8:0] bist_address_q;
  logic       bist_data_q;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bist_mode_q <= 1'b0;
      bist_op_valid_q <= 1'b0;
      bist_op_write_q <= 1'b0;
      bist_op_read_q <= 1'b0;
      bist_address_q <= '0;
      bist_data_q <= 1'b0;
    end else begin
      bist_mode_q <= bist_mode;
      bist_op_valid_q <= bist_op_valid;
      bist_op_write_q <= bist_op_write;
      bist_op_read_q <= bist_op_read;
      bist_address_q <= bist_address;
      bist_data_q <= bist_data;
    end
  end

  // RAMs
  logic [LINE_MACROS-1:0]      ram_request;
  logic [LINE_MACROS-1:0]      ram_write;
  logic [9*LINE_MACROS-1:0]    ram_address;
  logic [64*LINE_MACROS-1:0]   ram_data;
  logic [63:0]                 selected;

  always_comb begin
    for (int i = 0; i < LINE_MACROS; i++) begin
      ram_request[i] = read_hit[i] | write_select[i];
      ram_write[i] = ~read_hit[i];
      ram_address[9 * i +: 9] = read_hit[i] ? read_address : write_address;
    end
  end

  sram_512x64 #(
    .INPUT_REGISTERS(1'b1)
  ) u_line_ram [LINE_MACROS-1:0] (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .request          (ram_request),
    .write            (ram_write),
    .address          (ram_address),
    .write_data       (write_data),
    .bit_mask         ({64{1'b1}}),
    .read_data        (ram_data),
    .bist_mode        (bist_mode_q),
    .bist_op_valid    (bist_op_valid_q),
    .bist_op_write    (bist_op_write_q),
    .bist_op_read     (bist_op_read_q),
    .bist_address     (bist_address_q),
    .bist_data        (bist_data_q),
    .bist_fail        (bist_fail),
    .bist_fail_address(bist_fail_address)
  );

  always_comb begin
    selected = '0;
    for (int i = 0; i < LINE_MACROS; i++) begin
      selected = selected | (ram_data[64 * i +: 64] & {64{stage_macro[3][i]}});
    end
  end

  always_ff @(posedge clock) begin
    if (stage_valid[3]) begin
      read_word <= stage_black[3] ? 64'd0 : selected;
    end
  end

endmodule
