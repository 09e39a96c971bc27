// Symbol layout of the lanes: training, transfer units, blanking and MSA
module lane_sequencer (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        lane_reset,
  input  logic [1:0]  mode,
  input  logic        lanes4,
  input  logic        line_start,
  input  logic        line_begin,
  input  logic [2:0]  line_kind,
  input  logic        next_blank,
  input  logic [5:0]  tu_valid,
  input  logic [11:0] data_count,
  input  logic [15:0] mvid,
  input  logic [15:0] nvid,
  input  logic [15:0] h_total,
  input  logic [10:0] v_total,
  input  logic [10:0] h_active,
  input  logic [10:0] v_active,
  output logic [1:0]  take,
  output logic        take_early,
  output logic [7:0]  byte_early,
  output logic [7:0]  byte_late,
  output logic [1:0]  slot_control,
  output logic [1:0]  slot_pixel,
  output logic [1:0]  slot_scramble,
  output logic [1:0]  slot_seed,
  output logic        scramble_run,
  output logic [3:0]  idle
);

  import edpb_pkg::*;

  localparam logic [7:0] D10_2 = 8'h4A;
  localparam logic [7:0] D11_6 = 8'hCB;
  localparam logic [4:0] MSA_END = 5'd23;
  localparam logic [4:0] PLAIN_END = 5'd4;

  typedef enum logic [1:0] {
    PHASE_NONE = 2'd0,
    PHASE_DATA = 2'd1,
    PHASE_BLANK = 2'd2
  } phase_t;

  // one symbol of the layout, fields in this order
  typedef struct packed {
    logic [7:0] value;
    logic       control;
    logic       pixel;
    logic       scramble;
    logic       seed;
  } symbol_t;

  function automatic symbol_t data_symbol(input logic [7:0] value);
    return {value, 1'b0, 1'b0, 1'b1, 1'b0};
  endfunction

  function automatic symbol_t control_symbol(input logic [7:0] value);
    return {value, 1'b1, 1'b0, 1'b0, 1'b0};
  endfunction

  function automatic symbol_t training_symbol(input logic [7:0] value, input logic control);
    return {value, control, 1'b0, 1'b0, 1'b0};
  endfunction

  // line state
  logic [1:0]  phase;
  logic        first;
  logic [4:0]  tu_half;
  logic [11:0] remaining;
  logic [4:0]  index;
  logic        video_line;
  logic        msa_line;
  logic        active_before;
  logic        cut;
  logic [7:0]  vb_id;
  logic [8:0]  blank_count;
  logic [2:0]  tps2_step;

  logic        normal;
  assign normal = (mode == MODE_NORMAL);

  // MSA bytes 0 to 15, byte 0 lowest
  logic [127:0] msa_bytes;
  assign msa_bytes = {8'h00, 8'h20, nvid[7:0], nvid[15:8], 8'h00, v_active[7:0], {5'd0, v_active[10:8]},
                      h_active[7:0], {5'd0, h_active[10:8]}, v_total[7:0], {5'd0, v_total[10:8]},
                      h_total[7:0], h_total[15:8], mvid[7:0], mvid[15:8], 8'h00};

  // Blanking sequence, MSA and dummy bytes. Everything is passed in, so that
  // every simulator sees the dependencies of the continuous assignments.
  function automatic symbol_t blank_symbol(input logic [4:0] position, input logic seed, input logic [7:0] vb_id_byte,
                                           input logic [7:0] mvid_low, input logic msa, input logic [127:0] msa_data);
    symbol_t symbol;
    symbol = data_symbol(8'h00);
    if (position == 5'd0) begin
      symbol = control_symbol(seed ? SYMBOL_SR : SYMBOL_BS);
      symbol.seed = seed;
    end else if (position == 5'd1) begin
      symbol = data_symbol(vb_id_byte);
    end else if (position == 5'd2) begin
      symbol = data_symbol(mvid_low);
    end else if (msa) begin
      if (position == 5'd4 || position == 5'd5) begin
        symbol = control_symbol(SYMBOL_SS);
      end else if (position == 5'd22) begin
        symbol = control_symbol(SYMBOL_SE);
      end else if (position >= 5'd6 && position <= 5'd21) begin
        symbol = data_symbol(msa_data[8 * (position - 5'd6) +: 8]);
      end
    end
    return symbol;
  endfunction

  // transfer unit slots, flagged a cycle ahead
  logic early_data;
  logic early_fill_start;
  logic early_fill_end;
  logic late_data;
  logic late_fill_start;
  logic last_early;
  logic last_late;
  logic late_taken;

  assign last_early = early_data && (remaining == 12'd1);
  assign late_taken = late_data && !last_early;
  assign last_late = late_taken && (remaining == (early_data ? 12'd2 : 12'd1));

  logic [4:0] tu_half_next;
  logic [5:0] position_late_next;
  logic [5:0] position_early_next;

  assign tu_half_next = tu_half + 5'd1;
  assign position_late_next = {tu_half_next, 1'b0};
  assign position_early_next = {tu_half, 1'b1};

  // pixel columns for the gearbox
  logic       pixels_on;
  logic [1:0] take_now;

  assign pixels_on = normal && (phase == PHASE_DATA) && video_line && !cut;
  assign take_now = pixels_on ? {1'b0, early_data} + {1'b0, late_taken} : 2'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      take <= '0;
      take_early <= 1'b0;
    end else if (lane_reset) begin
      take <= '0;
      take_early <= 1'b0;
    end else begin
      take <= take_now;
      take_early <= early_data;
    end
  end

  // symbols of this cycle
  logic    blank_start;
  symbol_t early;
  symbol_t late;
  symbol_t blank_early;
  symbol_t blank_late;

  logic seed_due;
  assign seed_due = (blank_count == 9'd0);
  assign blank_early = blank_symbol(index, seed_due, vb_id, mvid[7:0], msa_line, msa_bytes);
  assign blank_late = blank_symbol(index + 5'd1, seed_due, vb_id, mvid[7:0], msa_line, msa_bytes);
  assign blank_start = ((phase == PHASE_BLANK) && (index == 5'd0)) || ((phase == PHASE_DATA) && last_early);

  always_comb begin
    early = data_symbol(8'h00);
    late = data_symbol(8'h00);
    case (mode)
      MODE_TPS1: begin
        early = training_symbol(D10_2, 1'b0);
        late = training_symbol(D10_2, 1'b0);
      end
      MODE_TPS2: begin
        if (tps2_step < 3'd2) begin
          early = training_symbol(SYMBOL_BS, 1'b1);
          late = training_symbol(D11_6, 1'b0);
        end else begin
          early = training_symbol(D10_2, 1'b0);
          late = training_symbol(D10_2, 1'b0);
        end
      end
      MODE_NORMAL: begin
        if (phase == PHASE_DATA) begin
          if (first) begin
            early = control_symbol(SYMBOL_BE);
          end else if (early_data) begin
            early.pixel = pixels_on;
          end else if (early_fill_start) begin
            early = control_symbol(SYMBOL_FS);
          end else if (early_fill_end) begin
            early = control_symbol(SYMBOL_FE);
          end
          if (last_early) begin
            late = blank_symbol(5'd0, seed_due, vb_id, mvid[7:0], msa_line, msa_bytes);
          end else if (late_data) begin
            late.pixel = pixels_on;
          end else if (late_fill_start) begin
            late = control_symbol(SYMBOL_FS);
          end
        end else if (phase == PHASE_BLANK) begin
          early = blank_early;
          late = blank_late;
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clock) begin
    byte_early <= early.value;
    byte_late <= late.value;
    slot_control <= {late.control, early.control};
    // the gearbox flushes at a line start, so the old line's pixels end there
    slot_pixel <= line_start ? 2'b00 : {late.pixel, early.pixel};
    slot_scramble <= {late.scramble, early.scramble};
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_seed <= '0;
      scramble_run <= 1'b0;
      idle <= 4'hF;
    end else if (lane_reset) begin
      slot_seed <= '0;
      scramble_run <= 1'b0;
      idle <= 4'hF;
    end else begin
      slot_seed <= {late.seed, early.seed};
      scramble_run <= normal;
      idle <= (mode == MODE_EIDLE) ? 4'hF : {!lanes4, !lanes4, 2'b00};
    end
  end

  // training step
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      tps2_step <= '0;
    end else if (lane_reset || mode != MODE_TPS2 || tps2_step == 3'd4) begin
      tps2_step <= '0;
    end else begin
      tps2_step <= tps2_step + 3'd1;
    end
  end

  // SR in place of every 512th BS
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      blank_count <= '0;
    end else if (lane_reset || !normal) begin
      blank_count <= '0;
    end else if (blank_start) begin
      blank_count <= blank_count + 9'd1;
    end
  end

  // line progress
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase <= PHASE_NONE;
      first <= 1'b0;
      tu_half <= '0;
      remaining <= '0;
      index <= '0;
      video_line <= 1'b0;
      msa_line <= 1'b0;
      active_before <= 1'b0;
      cut <= 1'b0;
      vb_id <= '0;
      early_data <= 1'b0;
      early_fill_start <= 1'b0;
      early_fill_end <= 1'b0;
      late_data <= 1'b0;
      late_fill_start <= 1'b0;
    end else if (lane_reset) begin
      phase <= PHASE_NONE;
      first <= 1'b0;
      tu_half <= '0;
      remaining <= '0;
      index <= '0;
      video_line <= 1'b0;
      msa_line <= 1'b0;
      active_before <= 1'b0;
      cut <= 1'b0;
      vb_id <= '0;
      early_data <= 1'b0;
      early_fill_start <= 1'b0;
      early_fill_end <= 1'b0;
      late_data <= 1'b0;
      late_fill_start <= 1'b0;
    end else begin
      // pixels of a line end at the next line start
      if (line_start) begin
        cut <= 1'b1;
      end else if (line_begin) begin
        cut <= 1'b0;
      end

      if (line_begin) begin
        first <= 1'b1;
        tu_half <= '0;
        early_data <= 1'b0;
        early_fill_start <= 1'b0;
        early_fill_end <= 1'b0;
        late_data <= (tu_valid != 6'd0);
        late_fill_start <= (tu_valid == 6'd0);
        remaining <= data_count;
        index <= '0;
        video_line <= (line_kind == LINE_VIDEO);
        msa_line <= ((line_kind == LINE_BLANK) || (line_kind == LINE_ENTRY)) && active_before;
        active_before <= (line_kind == LINE_VIDEO) || (line_kind == LINE_BLACK);
        if (line_kind == LINE_VIDEO || line_kind == LINE_BLACK) begin
          phase <= PHASE_DATA;
        end else begin
          phase <= PHASE_BLANK;
        end
        if (line_kind == LINE_IDLE) begin
          vb_id <= 8'h19;
        end else begin
          vb_id <= {1'b0, line_kind == LINE_ENTRY, 5'b01000, next_blank};
        end
      end else if (phase == PHASE_DATA) begin
        first <= 1'b0;
        tu_half <= tu_half_next;
        early_data <= (tu_half_next != 5'd0) && (position_early_next < tu_valid);
        early_fill_start <= (tu_half_next != 5'd0) && (position_early_next == tu_valid);
        early_fill_end <= (tu_half_next == 5'd0);
        late_data <= (position_late_next < tu_valid);
        late_fill_start <= (position_late_next == tu_valid);
        remaining <= remaining - 12'(early_data) - 12'(late_taken);
        if (last_early) begin
          phase <= PHASE_BLANK;
          index <= 5'd1;
        end else if (last_late) begin
          phase <= PHASE_BLANK;
          index <= 5'd0;
        end
      end else if (phase == PHASE_BLANK) begin
        if (index < (msa_line ? MSA_END : PLAIN_END)) begin
          index <= index + 5'd2;
        end
      end
    end
  end

endmodule
