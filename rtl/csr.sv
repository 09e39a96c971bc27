// Register file behind the SPI port.
// Writes land in the cycle after reg_write, and a read answers with a
// registered value in the cycle after reg_read. IRQ bits are set by the
// event pulses and cleared by writing 1, with the event winning a tie.
module csr (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        reg_write,
  input  logic        reg_read,
  input  logic [6:0]  reg_address,
  input  logic [15:0] reg_write_data,
  output logic [15:0] reg_read_data,
  output logic        enable,
  output logic        lanes4,
  output logic        sr_enable,
  output logic        panel_vdd_en,
  output logic        panel_bl_en,
  output logic        hdmi_hpd,
  output logic [7:0]  sr_frames,
  output logic [15:0] tps1_cycles,
  output logic [15:0] tps2_cycles,
  output logic [10:0] h_active,
  output logic [10:0] v_active,
  output logic [15:0] line_cycles,
  output logic [10:0] v_total,
  output logic [1:0]  lag,
  output logic [5:0]  tu_valid,
  output logic [15:0] h_total,
  output logic [15:0] mvid,
  output logic [15:0] nvid,
  output logic [15:0] rate_limit,
  input  logic [2:0]  state,
  input  logic        rx_lock,
  input  logic        tx_lock,
  input  logic        source_present,
  input  logic        panel_present,
  input  logic        refused,
  input  logic        source_lost,
  input  logic        video_frame,
  input  logic [15:0] tmds_rate,
  input  logic [15:0] frame_count,
  input  logic [10:0] changed_line,
  input  logic [7:0]  sr_count,
  input  logic        event_tx_lock_lost,
  input  logic        event_source_lost,
  input  logic        event_sr_entered,
  input  logic        event_sr_exited,
  input  logic        event_refused,
  input  logic        event_changed_line,
  output logic        irq
);

  logic [5:0] control;
  logic [5:0] irq_flags;
  logic [5:0] irq_enable;
  logic [5:0] irq_events;
  logic [5:0] irq_clear;
  logic [10:0] last_changed_line;
  logic [15:0] read_value;

  // settings
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      control <= 6'b000010;
      irq_enable <= 6'd0;
      sr_frames <= 8'd4;
      tps1_cycles <= 16'h0100;
      tps2_cycles <= 16'h0100;
      h_active <= 11'd1920;
      v_active <= 11'd1080;
      line_cycles <= 16'd1800;
      v_total <= 11'd1125;
      lag <= 2'd2;
      tu_valid <= 6'd30;
      h_total <= 16'd2200;
      mvid <= 16'h0000;
      nvid <= 16'h8000;
      rate_limit <= 16'd683;
    end else if (reg_write) begin
      case (reg_address)
        edpb_pkg::REG_CTRL: control <= reg_write_data[5:0];
        edpb_pkg::REG_IRQ_ENABLE: irq_enable <= reg_write_data[5:0];
        edpb_pkg::REG_SR_FRAMES: sr_frames <= reg_write_data[7:0];
        edpb_pkg::REG_TPS1_CYCLES: tps1_cycles <= reg_write_data;
        edpb_pkg::REG_TPS2_CYCLES: tps2_cycles <= reg_write_data;
        edpb_pkg::REG_H_ACTIVE: h_active <= reg_write_data[10:0];
        edpb_pkg::REG_V_ACTIVE: v_active <= reg_write_data[10:0];
        edpb_pkg::REG_LINE_CYCLES: line_cycles <= reg_write_data;
        edpb_pkg::REG_V_TOTAL: v_total <= reg_write_data[10:0];
        edpb_pkg::REG_LAG: lag <= reg_write_data[1:0];
        edpb_pkg::REG_TU_VALID: tu_valid <= reg_write_data[5:0];
        edpb_pkg::REG_H_TOTAL: h_total <= reg_write_data;
        edpb_pkg::REG_MVID: mvid <= reg_write_data;
        edpb_pkg::REG_NVID: nvid <= reg_write_data;
        edpb_pkg::REG_RATE_LIMIT: rate_limit <= reg_write_data;
        default: ;
      endcase
    end
  end

  assign enable = control[0];
  assign lanes4 = control[1];
  assign sr_enable = control[2];
  assign panel_vdd_en = control[3];
  assign panel_bl_en = control[4];
  assign hdmi_hpd = control[5];

  // interrupt flags
  assign irq_events = {event_changed_line, event_refused, event_sr_exited, event_sr_entered, event_source_lost,
                       event_tx_lock_lost};
  assign irq_clear = (reg_write && (reg_address == edpb_pkg::REG_IRQ)) ? reg_write_data[5:0] : 6'd0;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      irq_flags <= 6'd0;
      irq <= 1'b0;
      last_changed_line <= 11'd0;
    end else begin
      irq_flags <= (irq_flags & ~irq_clear) | irq_events;
      irq <= |(irq_flags & irq_enable);
      if (event_changed_line) begin
        last_changed_line <= changed_line;
      end
    end
  end

  // read mux
  always_comb begin
    case (reg_address)
      edpb_pkg::REG_CHIP_ID: read_value = edpb_pkg::CHIP_ID;
      edpb_pkg::REG_CTRL: read_value = {10'd0, control};
      edpb_pkg::REG_STATUS: read_value = {6'd0, video_frame, source_lost, refused, panel_present,
                                          source_present, tx_lock, rx_lock, state};
      edpb_pkg::REG_IRQ: read_value = {10'd0, irq_flags};
      edpb_pkg::REG_IRQ_ENABLE: read_value = {10'd0, irq_enable};
      edpb_pkg::REG_SR_FRAMES: read_value = {8'd0, sr_frames};
      edpb_pkg::REG_TPS1_CYCLES: read_value = tps1_cycles;
      edpb_pkg::REG_TPS2_CYCLES: read_value = tps2_cycles;
      edpb_pkg::REG_H_ACTIVE: read_value = {5'd0, h_active};
      edpb_pkg::REG_V_ACTIVE: read_value = {5'd0, v_active};
      edpb_pkg::REG_LINE_CYCLES: read_value = line_cycles;
      edpb_pkg::REG_V_TOTAL: read_value = {5'd0, v_total};
      edpb_pkg::REG_LAG: read_value = {14'd0, lag};
      edpb_pkg::REG_TU_VALID: read_value = {10'd0, tu_valid};
      edpb_pkg::REG_H_TOTAL: read_value = h_total;
      edpb_pkg::REG_MVID: read_value = mvid;
      edpb_pkg::REG_NVID: read_value = nvid;
      edpb_pkg::REG_RATE_LIMIT: read_value = rate_limit;
      edpb_pkg::REG_TMDS_RATE: read_value = tmds_rate;
      edpb_pkg::REG_FRAME_COUNT: read_value = frame_count;
      edpb_pkg::REG_CHANGED_LINE: read_value = {5'd0, last_changed_line};
      edpb_pkg::REG_SR_COUNT: read_value = {8'd0, sr_count};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      reg_read_data <= 16'd0;
    end else if (reg_read) begin
      reg_read_data <= read_value;
    end
  end

endmodule
