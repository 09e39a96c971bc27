// Self-checking top-level testbench of edpb_chip
module edpb_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import edpb_tb_pkg::*;

  // register addresses
  localparam logic [6:0] A_CHIP_ID = 7'h00;
  localparam logic [6:0] A_CTRL = 7'h01;
  localparam logic [6:0] A_STATUS = 7'h02;
  localparam logic [6:0] A_IRQ = 7'h03;
  localparam logic [6:0] A_IRQ_ENABLE = 7'h04;
  localparam logic [6:0] A_SR_FRAMES = 7'h05;
  localparam logic [6:0] A_TPS1_CYCLES = 7'h06;
  localparam logic [6:0] A_TPS2_CYCLES = 7'h07;
  localparam logic [6:0] A_H_ACTIVE = 7'h08;
  localparam logic [6:0] A_V_ACTIVE = 7'h09;
  localparam logic [6:0] A_LINE_CYCLES = 7'h0A;
  localparam logic [6:0] A_V_TOTAL = 7'h0B;
  localparam logic [6:0] A_LAG = 7'h0C;
  localparam logic [6:0] A_TU_VALID = 7'h0D;
  localparam logic [6:0] A_H_TOTAL = 7'h0E;
  localparam logic [6:0] A_MVID = 7'h0F;
  localparam logic [6:0] A_NVID = 7'h10;
  localparam logic [6:0] A_RATE_LIMIT = 7'h11;
  localparam logic [6:0] A_TMDS_RATE = 7'h12;
  localparam logic [6:0] A_FRAME_COUNT = 7'h13;
  localparam logic [6:0] A_CHANGED_LINE = 7'h14;
  localparam logic [6:0] A_SR_COUNT = 7'h15;

  localparam logic [15:0] RESET_VALUE [18] = '{
    16'hED9B, 16'h0002, 16'h0000, 16'h0000, 16'h0000, 16'h0004, 16'h0100, 16'h0100, 16'h0780,
    16'h0438, 16'h0708, 16'h0465, 16'h0002, 16'h001E, 16'h0898, 16'h0000, 16'h8000, 16'h02AB};

  // bits that keep a written value, all 16 where no field is listed
  localparam logic [15:0] WRITE_MASK [18] = '{
    16'h0000, 16'h003F, 16'h0000, 16'h0000, 16'h003F, 16'h00FF, 16'hFFFF, 16'hFFFF, 16'h07FF,
    16'h07FF, 16'hFFFF, 16'h07FF, 16'h0003, 16'h003F, 16'hFFFF, 16'hFFFF, 16'hFFFF, 16'hFFFF};

  localparam int C_LANES4 = 1;

  localparam int I_TX_LOCK_LOST = 0;
  localparam int I_SOURCE_LOST = 1;
  localparam int I_SR_ENTERED = 2;
  localparam int I_SR_EXITED = 3;
  localparam int I_REFUSED = 4;
  localparam int I_CHANGED_LINE = 5;

  localparam int S_OFF = 0;
  localparam int S_ACTIVE = 4;
  localparam int S_SELF = 6;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST = 4'b0100;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0101;
  localparam logic [3:0] IR_SCAN_MODE = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [31:0] IDCODE = 32'h1ED9B001;

  // chip pins
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic trst_n = 1'b0;
  logic scan_en = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic edp_hpd = 1'b1;
  logic hdmi_5v = 1'b1;
  logic sr_inhibit = 1'b0;
  logic phy_refclk = 1'b0;
  logic hdmi_clk_p = 1'b0;
  wire tdo;
  wire irq_n;
  wire spi_miso;
  wire hdmi_hpd;
  wire panel_vdd_en;
  wire panel_bl_en;
  wire sr_active;
  wire link_ready;

  edpb_chip dut (
    .rst_n(rst_n),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .trst_n(trst_n),
    .scan_en(scan_en),
    .spi_sclk(spi_sclk),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .edp_hpd(edp_hpd),
    .hdmi_5v(hdmi_5v),
    .sr_inhibit(sr_inhibit),
    .tdo(tdo),
    .irq_n(irq_n),
    .spi_miso(spi_miso),
    .hdmi_hpd(hdmi_hpd),
    .panel_vdd_en(panel_vdd_en),
    .panel_bl_en(panel_bl_en),
    .sr_active(sr_active),
    .link_ready(link_ready),
    .phy_refclk(phy_refclk),
    .hdmi_clk_p(hdmi_clk_p),
    .hdmi_clk_n(),
    .hdmi_d0_p(),
    .hdmi_d0_n(),
    .hdmi_d1_p(),
    .hdmi_d1_n(),
    .hdmi_d2_p(),
    .hdmi_d2_n(),
    .edp_l0_p(),
    .edp_l0_n(),
    .edp_l1_p(),
    .edp_l1_n(),
    .edp_l2_p(),
    .edp_l2_n(),
    .edp_l3_p(),
    .edp_l3_n(),
    .phy_rext()
  );

  // clocks
  real link_ns = 8.23;
  real hdmi_ns = 10.0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      link_ns = period;
    forever #(link_ns / 2.0) phy_refclk = ~phy_refclk;
  end

  bit hdmi_stopped = 1'b0;

  // Edges are placed on an exact grid, since a half period rounded to the 1 ps step would pull an offset
  // of 0.1% off by up to 100 ppm.
  initial begin
    realtime next_edge;
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + hdmi_ns / 2.0;
      #(next_edge - $realtime);
      hdmi_clk_p = hdmi_stopped ? 1'b0 : ~hdmi_clk_p;
    end
  end

  // TCK stops low, as IEEE 1149.1 allows in Run-Test/Idle
  bit tck_stopped = 1'b0;

  initial forever #20.0 tck = tck_stopped ? 1'b0 : ~tck;

  wire link_clock = edpb_tb_pkg::link_clk;
  wire tmds_clock = edpb_tb_pkg::tmds_clk;

  // reference model
  lane_parser parser;
  panel_model panel;
  longint link_cycles = 0;
  bit test_mode = 1'b0;

  always @(negedge link_clock) begin
    link_cycles++;
    if (parser != null && !test_mode)
      parser.step(edpb_tb_pkg::lane_d, edpb_tb_pkg::lane_eidle, $realtime, link_ready, sr_active);
    if (panel != null && link_cycles % 1024 == 0)
      panel.tick($realtime);
  end

  // video source timing
  int src_h_total = 107;
  int src_width = 64;
  int src_v_total = 12;
  int src_v_active = 8;
  bit src_vsync_low = 1'b0;
  int src_skew [3] = '{0, 0, 0};
  bit src_video = 1'b1;
  int src_stop_line = -1;
  bit src_vsync_hold = 1'b0;
  bit src_restart = 1'b0;
  bit src_blank = 1'b0;
  int picture_mode = 0;
  int picture_base = 1;
  int line_picture [2048];
  int next_width = -1;
  int next_lines = -1;
  bit src_all_controls = 1'b0;
  int src_frame_extra = 0;
  int src_vsync_from = -1;
  int src_vsync_to = -1;
  bit src_sync_off = 1'b0;
  bit raw_seen [3][2][1024];

  // video source state
  int gen_line = 0;
  int gen_char = 0;
  int gen_frames = 0;
  bit gen_video_frame = 1'b0;
  input_frame gen_frame;
  tmds_encoder encoders [3];
  logic [9:0] skew_queue [3][$];

  // the latest channel's skew, in characters
  function automatic int skew_most();
    int most;
    most = 0;
    foreach (src_skew[c])
      if (src_skew[c] > most)
        most = src_skew[c];
    return most;
  endfunction

  // A short frame moves VSYNC up a line, so that at least one blanking line
  // follows it and the short frame does not also test a VSYNC that ends at
  // the first active line, which the tmds run sends on its own.
  function automatic int vsync_first();
    return src_v_total >= src_v_active + 4 ? src_v_active + 1 : src_v_active;
  endfunction

  // slot 0 is the earlier character of a TMDS_CLK cycle, slot 1 the later one
  function automatic void next_character(int slot, output logic [9:0] ch0, output logic [9:0] ch1, output logic [9:0] ch2);
    bit de;
    bit hsync;
    bit vsync;
    logic [23:0] px;
    logic [29:0] raw;
    int width;
    int extra;
    int position;
    extra = (gen_line == src_v_total - 1) ? src_frame_extra : 0;
    if (gen_char >= src_h_total + extra) begin
      if (extra != 0)
        src_frame_extra = 0;
      gen_char = 0;
      gen_line++;
    end
    if (gen_line >= src_v_total)
      gen_line = 0;

    // frame start
    if (gen_line == 0 && gen_char == 0) begin
      if (gen_frame != null && gen_video_frame)
        if (!gen_frame.finished)
          gen_frame.whole = 1'b0;
      gen_video_frame = src_video;
      if (src_video) begin
        gen_frame = new(gen_frames, next_width >= 0 ? next_width : src_width, next_lines >= 0 ? next_lines : src_v_active);
        next_width = -1;
        next_lines = -1;
        for (int n = 0; n < gen_frame.lines; n++)
          gen_frame.picture[n] = (picture_mode == 1) ? picture_base + gen_frames : line_picture[n];
        gen_frame.start = $realtime + hdmi_ns + 1.0;
        inputs.push_back(gen_frame);
        if (inputs.size() > 600)
          void'(inputs.pop_front());
        gen_frames++;
      end
    end

    // source stopped in mid-frame
    if (gen_video_frame && gen_line == src_stop_line && gen_char == 0) begin
      gen_video_frame = 1'b0;
      src_video = 1'b0;
      src_stop_line = -1;
      gen_frame.whole = 1'b0;
    end

    if (src_blank && gen_video_frame) begin
      gen_video_frame = 1'b0;
      gen_frame.whole = 1'b0;
    end

    width = src_width;
    if (gen_video_frame)
      width = gen_frame.width;
    de = gen_video_frame && gen_line < gen_frame.lines && gen_char < width;

    // disturbances while the frame is in flight
    if (gen_video_frame && (!edpb_tb_pkg::rx_lock || !hdmi_5v))
      if (!gen_frame.finished) begin
        gen_frame.whole = 1'b0;
        if (de)
          if (gen_frame.cut_line < 0) begin
            gen_frame.cut_line = gen_line;
            gen_frame.cut_pixels = gen_char;
          end
      end

    if (de) begin
      // The character set now is launched at the next TMDS_CLK rise and taken by the chip at the one after,
      // and the latest channel's skew can push it into a further cycle.
      if (gen_char == 0) begin
        gen_frame.arrival[gen_line] = $realtime + 3.0 * hdmi_ns + 2.0 * hdmi_ns * ((slot + skew_most()) / 2);
        if (gen_line == 0 && parser.trace)
          note($sformatf("input frame %0d arrives at %0.3f us", gen_frame.id, gen_frame.arrival[0] / 1000.0));
      end
      if (gen_frame.picture[gen_line] >= RAW_PICTURE) begin
        raw = raw_characters(gen_frame.picture[gen_line], gen_line, gen_char);
        ch0 = raw[9:0];
        ch1 = raw[19:10];
        ch2 = raw[29:20];
        raw_seen[0][gen_char % 2][ch0] = 1'b1;
        raw_seen[1][gen_char % 2][ch1] = 1'b1;
        raw_seen[2][gen_char % 2][ch2] = 1'b1;
      end else begin
        px = gen_frame.pixel(gen_line, gen_char);
        ch0 = encoders[0].data(px[7:0]);
        ch1 = encoders[1].data(px[15:8]);
        ch2 = encoders[2].data(px[23:16]);
      end
      if (gen_char == width - 1) begin
        gen_frame.line_end[gen_line] = $realtime + hdmi_ns + 1.0;
        if (gen_line == gen_frame.lines - 1)
          gen_frame.finished = 1'b1;
      end
    end else begin
      hsync = gen_char >= src_width + 4 && gen_char < src_width + 12;
      vsync = src_vsync_hold || (gen_line >= vsync_first() && gen_line < vsync_first() + 2 && gen_line < src_v_total - 1);

      // VSYNC placed by character, counted from the frame's first character
      position = gen_line * src_h_total + gen_char;
      if (src_vsync_from >= 0)
        vsync = src_vsync_hold || (position >= src_vsync_from && position < src_vsync_to);
      if (src_sync_off) begin
        hsync = 1'b0;
        vsync = 1'b0;
      end
      ch0 = encoders[0].control({vsync ^ src_vsync_low, hsync});
      ch1 = encoders[1].control(src_all_controls ? 2'(gen_char + gen_line) : 2'b00);
      ch2 = encoders[2].control(src_all_controls ? 2'(gen_char / 4 + 3 * gen_line) : 2'b00);
    end
    gen_char++;
  endfunction

  function automatic logic [9:0] skewed(int c, logic [9:0] ch);
    skew_queue[c].push_back(ch);
    while (skew_queue[c].size() > src_skew[c] + 1)
      void'(skew_queue[c].pop_front());
    return skew_queue[c][0];
  endfunction

  always @(negedge tmds_clock) begin
    logic [9:0] early [3];
    logic [9:0] late [3];
    if (src_restart) begin
      gen_line = 0;
      gen_char = 0;
      src_restart = 1'b0;
    end
    next_character(0, early[0], early[1], early[2]);
    next_character(1, late[0], late[1], late[2]);
    for (int c = 0; c < 3; c++) begin
      early[c] = skewed(c, early[c]);
      late[c] = skewed(c, late[c]);
    end
    edpb_tb_pkg::tmds_d = {late[2], early[2], late[1], early[1], late[0], early[0]};
  end

  // pads that follow CTRL
  logic [15:0] ctrl_shadow = 16'h0002;
  bit pads_checked = 1'b0;
  longint pads_settle = 0;
  bit pads_reported = 1'b0;

  always @(negedge link_clock)
    if (pads_checked && !test_mode && link_cycles > pads_settle && !pads_reported)
      if (panel_vdd_en !== ctrl_shadow[3] || panel_bl_en !== ctrl_shadow[4] || hdmi_hpd !== ctrl_shadow[5]) begin
        fail($sformatf("pads panel_vdd_en %b panel_bl_en %b hdmi_hpd %b, expected CTRL[5:3] %03b", panel_vdd_en, panel_bl_en, hdmi_hpd, ctrl_shadow[5:3]));
        pads_reported = 1'b1;
      end

  // TDO is low outside Shift-IR and Shift-DR
  int tap_state = TAP_RESET;
  bit tdo_reported = 1'b0;

  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state = TAP_RESET;
    end else begin
      if (tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0 && !tdo_reported) begin
        fail($sformatf("tdo is %b in TAP state %0d, expected low outside the shift states", tdo, tap_state));
        tdo_reported = 1'b1;
      end
      tap_state = tap_next(tap_state, tms);
    end
  end

  // waiting
  task automatic wait_link(int cycles);
    repeat (cycles) @(negedge link_clock);
  endtask

  task automatic wait_tmds(int cycles);
    repeat (cycles) @(negedge tmds_clock);
  endtask

  function automatic int frame_cycles();
    return parser.v_total * parser.line_cycles;
  endfunction

  task automatic wait_input_frames(int count);
    int target;
    target = gen_frames + count;
    while (gen_frames < target)
      @(negedge tmds_clock);
  endtask

  task automatic wait_panel_frames(int count, string what);
    int target;
    longint limit;
    target = parser.frames.size() + count;
    limit = link_cycles + (count + 2) * frame_cycles() + 64;
    while (parser.frames.size() < target && link_cycles < limit)
      @(negedge link_clock);
    if (parser.frames.size() < target)
      fail($sformatf("%s: %0d of %0d panel frames seen", what, parser.frames.size() - target + count, count));
  endtask

  // until the panel line of the current frame reaches n
  task automatic wait_panel_line(int n);
    longint limit;
    limit = link_cycles + 3 * frame_cycles();
    while (parser.line_no != n && link_cycles < limit)
      @(negedge link_clock);
  endtask

  task automatic wait_frame_start();
    int target;
    longint limit;
    target = parser.frame_starts + 1;
    limit = link_cycles + 3 * frame_cycles();
    while (parser.frame_starts < target && link_cycles < limit)
      @(negedge link_clock);
  endtask

  // normal operation from the start of the link leaves the panel timing where it is
  task automatic no_move_expect(string what);
    if (parser.moves != 0)
      fail($sformatf("%s: %0d moves of the panel timing with the input within its bounds, expected none", what, parser.moves));
  endtask

  task automatic wait_training(int count, int max_cycles, string what);
    longint limit;
    limit = link_cycles + max_cycles;
    while (parser.trainings.size() < count && link_cycles < limit)
      @(negedge link_clock);
    if (parser.trainings.size() < count)
      fail($sformatf("%s: no training within %0d link cycles", what, max_cycles));
  endtask

  function automatic bit video_started();
    if (parser.trainings.size() == 0)
      return 1'b0;
    return parser.trainings[$].first_frame_cycle >= 0;
  endfunction

  task automatic wait_video_start(string what);
    longint limit;
    limit = link_cycles + 16 * (parser.tps1_cycles + parser.tps2_cycles) + 3 * frame_cycles() + 600;
    while (!video_started() && link_cycles < limit)
      @(negedge link_clock);
    if (!video_started())
      fail($sformatf("%s: no frame after training", what));
  endtask

  task automatic wait_entry(int count, int max_frames, string what);
    longint limit;
    limit = link_cycles + max_frames * frame_cycles();
    while (parser.entries.size() < count && link_cycles < limit)
      @(negedge link_clock);
    if (parser.entries.size() < count)
      fail($sformatf("%s: no self-refresh entry within %0d frames", what, max_frames));
  endtask

  // SPI master in mode 0 at 10 MHz, taking MISO 45 ns after the falling edge
  bit miso_checked = 1'b1;
  bit spi_abort = 1'b0;

  task automatic spi_transfer(input logic [31:0] bits, input int count, input bit reading, output logic [15:0] value);
    bit miso_bit;
    value = '0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[count - 1];
    #100.0;
    for (int i = 0; i < count && !spi_abort; i++) begin
      spi_mosi = bits[count - 1 - i];
      #45.0;
      miso_bit = spi_miso;
      if (reading && i >= 8 && i < 24)
        value[23 - i] = miso_bit;
      else if (miso_bit !== 1'b0 && miso_checked)
        fail($sformatf("spi_miso high at bit %0d of a %s, expected low outside a read's data phase", i, reading ? "read" : "write"));
      #5.0;
      spi_sclk = 1'b1;
      #50.0;
      spi_sclk = 1'b0;
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
    if (spi_miso !== 1'b0 && miso_checked)
      fail("spi_miso high between transfers");
  endtask

  function automatic void note_write(logic [6:0] address, logic [15:0] value);
    case (address)
      A_CTRL: begin
        ctrl_shadow = value & 16'h003F;
        parser.lanes = value[C_LANES4] ? 4 : 2;
      end
      A_H_ACTIVE: parser.h_active = value;
      A_V_ACTIVE: begin
        parser.v_active = value;
        panel.v_active = value;
      end
      A_LINE_CYCLES: parser.line_cycles = value;
      A_V_TOTAL: parser.v_total = value;
      A_LAG: begin
        parser.lag_before = parser.lag;
        parser.lag = value[1:0];
      end
      A_TU_VALID: parser.tu_valid = value[5:0];
      A_H_TOTAL: parser.h_total = value;
      A_MVID: parser.mvid = value;
      A_NVID: parser.nvid = value;
      A_TPS1_CYCLES: parser.tps1_cycles = value;
      A_TPS2_CYCLES: parser.tps2_cycles = value;
      default: ;
    endcase
    panel.frame_ns = parser.v_total * parser.line_cycles * link_ns;
  endfunction

  task automatic reg_write(logic [6:0] address, logic [15:0] value);
    logic [15:0] unused;
    if (address == A_CTRL)
      pads_settle = link_cycles + 1000000;
    spi_transfer({8'h00, 1'b0, address, value}, 24, 1'b0, unused);
    note_write(address, value);
    if (address == A_CTRL)
      pads_settle = link_cycles + 4;
  endtask

  task automatic reg_read(logic [6:0] address, output logic [15:0] value);
    spi_transfer({8'h00, 1'b1, address, 16'h0000}, 24, 1'b1, value);
  endtask

  task automatic reg_expect(logic [6:0] address, logic [15:0] mask, logic [15:0] expected, string what);
    logic [15:0] value;
    reg_read(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h", what, address, value, expected, mask));
  endtask

  task automatic irq_expect(int bit_number, bit expected, string what);
    logic [15:0] value;
    reg_read(A_IRQ, value);
    if (value[bit_number] != expected)
      fail($sformatf("%s: IRQ bit %0d is %0b, expected %0b (IRQ 0x%04h)", what, bit_number, value[bit_number], expected, value));
  endtask

  task automatic state_expect(int state, string what);
    logic [15:0] value;
    reg_read(A_STATUS, value);
    if (value[2:0] != state)
      fail($sformatf("%s: STATUS.state is %0d, expected %0d", what, value[2:0], state));
  endtask

  // JTAG master: TMS and TDI change on the falling edge, TDO is taken on the rising edge
  task automatic jtag_clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic jtag_idle(int count);
    bit unused;
    repeat (count) jtag_clock(1'b0, 1'b0, unused);
  endtask

  task automatic jtag_logic_reset();
    bit unused;
    repeat (5) jtag_clock(1'b1, 1'b0, unused);
    jtag_clock(1'b0, 1'b0, unused);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
  task automatic jtag_ir(input logic [3:0] code, output logic [3:0] captured);
    bit out;
    jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
    for (int i = 0; i < 4; i++) begin
      jtag_clock(i == 3, code[i], out);
      captured[i] = out;
    end
    jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
  endtask

  task automatic jtag_dr(input int length, input logic [71:0] data, output logic [71:0] captured);
    bit out;
    captured = '0;
    jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == length - 1, data[i], out);
      captured[i] = out;
    end
    jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
  endtask

  // a shift split by Pause: first part, Exit1, Pause, Exit2, second part
  task automatic jtag_paused_shift(input bit ir, input int length, input int split, input logic [71:0] data, output logic [71:0] captured);
    bit out;
    captured = '0;
    jtag_clock(1'b1, 1'b0, out);
    if (ir)
      jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
    for (int i = 0; i < length; i++) begin
      jtag_clock(i == split - 1 || i == length - 1, data[i], out);
      captured[i] = out;
      if (i == split - 1) begin
        jtag_clock(1'b0, 1'b0, out);
        jtag_clock(1'b0, 1'b0, out);
        jtag_clock(1'b1, 1'b0, out);
        jtag_clock(1'b0, 1'b0, out);
      end
    end
    jtag_clock(1'b1, 1'b0, out);
    jtag_clock(1'b0, 1'b0, out);
  endtask

  task automatic jtag_instruction(logic [3:0] code);
    logic [3:0] captured;
    jtag_ir(code, captured);
    if (captured != 4'b0001)
      fail($sformatf("instruction register captured %04b, expected 0001", captured));
  endtask

  task automatic idcode_expect(string what);
    logic [71:0] captured;
    jtag_dr(32, 72'h0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("%s: IDCODE 0x%08h, expected 0x%08h", what, captured[31:0], IDCODE));
  endtask

  // a one-bit register delays the pattern by one bit
  task automatic bypass_expect(string what);
    logic [71:0] captured;
    logic [15:0] pattern;
    pattern = 16'hB3A5;
    jtag_dr(16, {56'h0, pattern}, captured);
    if (captured[15:0] != {pattern[14:0], 1'b0})
      fail($sformatf("%s: BYPASS shifted out 0x%04h for 0x%04h, expected 0x%04h", what, captured[15:0], pattern, {pattern[14:0], 1'b0}));
  endtask

  // settings
  int cfg_h_active;
  int cfg_v_active;
  int cfg_v_total;
  int cfg_line_cycles;
  int cfg_lag;
  int cfg_tu_valid;
  int cfg_h_total;
  bit cfg_lanes4;
  real cfg_hdmi_ns;
  int cfg_tps1;
  int cfg_tps2;
  int cfg_sr_frames;
  bit cfg_sr_enable;
  int cfg_mvid = 'h2A5C;
  int cfg_nvid = 'h7531;

  // 64 x 8 at 100 MHz characters, 107 characters to a 130-cycle line
  function automatic void setup_small();
    cfg_h_active = 64;
    cfg_v_active = 8;
    cfg_v_total = 12;
    cfg_line_cycles = 130;
    cfg_lag = 2;
    cfg_tu_valid = 30;
    cfg_h_total = 107;
    cfg_lanes4 = 1'b1;
    cfg_hdmi_ns = 10.0;
    cfg_tps1 = 2;
    cfg_tps2 = 2;
    cfg_sr_frames = 3;
    cfg_sr_enable = 1'b1;
  endfunction

  // 1080p60 lines, 148.5 Mpixel/s
  // The four-lane run is the power workload, so its frames have 1080p60's share of active lines (96 of
  // 100, as 1080 of 1125) and a window of one whole frame draws full-motion power.
  function automatic void setup_1080(bit lanes4);
    cfg_h_active = 1920;
    cfg_v_active = lanes4 ? 96 : 6;
    cfg_v_total = lanes4 ? 100 : 10;
    cfg_line_cycles = 1800;
    cfg_lag = 2;
    cfg_tu_valid = lanes4 ? 30 : 59;
    cfg_h_total = 2200;
    cfg_lanes4 = lanes4;
    cfg_hdmi_ns = 6.734;
    cfg_tps1 = 4;
    cfg_tps2 = 4;
    cfg_sr_frames = 4;
    cfg_sr_enable = 1'b1;
  endfunction

  // 165 MHz characters, 110 characters to an 81-cycle line
  function automatic void setup_fast(bit lanes4);
    setup_small();
    cfg_line_cycles = 81;
    cfg_h_total = 110;
    cfg_hdmi_ns = 6.060;
    cfg_lanes4 = lanes4;
    cfg_tu_valid = lanes4 ? 30 : 59;
    cfg_sr_enable = 1'b0;
  endfunction

  // 25 MHz characters (TMDS_CLK 12.5 MHz), an odd 99-character line of 481 cycles
  function automatic void setup_slow();
    setup_small();
    cfg_v_active = 4;
    cfg_v_total = 8;
    cfg_line_cycles = 481;
    cfg_h_total = 99;
    cfg_hdmi_ns = 40.0;
    cfg_tu_valid = 16;
    cfg_sr_enable = 1'b0;
  endfunction

  // Frames of 1125 lines, so that 0.1% drifts by more than a line a frame, in short two-lane lines. With
  // the smallest TU_VALID that the rule allows (60, three transfer units) the data ends at cycle 94.5 of
  // 113, near 0.84 of the line as at 1080p60 with TU_VALID 30.
  function automatic void setup_tall();
    setup_small();
    cfg_h_active = 120;
    cfg_v_active = 1080;
    cfg_v_total = 1125;
    cfg_line_cycles = 113;
    cfg_lag = 3;
    cfg_tu_valid = 60;
    cfg_h_total = 136;
    cfg_lanes4 = 1'b0;
    cfg_sr_enable = 1'b0;
  endfunction

  // 64 pixels in 96-character lines of 100 link cycles, the input 100 ppm slow
  function automatic void setup_short(int v_active, int v_total, int lag);
    setup_small();
    cfg_v_active = v_active;
    cfg_v_total = v_total;
    cfg_line_cycles = 100;
    cfg_lag = lag;
    cfg_h_total = 96;
    cfg_sr_enable = 1'b0;
    line_offset(1.0e-4);
  endfunction

  function automatic logic [15:0] ctrl_value(bit enable);
    return {10'h0, 3'b111, cfg_sr_enable, cfg_lanes4, enable};
  endfunction

  // lanes idle soon after the link is disabled
  task automatic off_expect(string what);
    longint limit;
    longint start;
    start = link_cycles;
    limit = link_cycles + 2 * frame_cycles();
    while (edpb_tb_pkg::lane_eidle !== 4'b1111 && link_cycles < limit)
      @(negedge link_clock);
    if (edpb_tb_pkg::lane_eidle !== 4'b1111)
      fail($sformatf("%s: LANE_EIDLE %04b, expected all lanes idle in OFF", what, edpb_tb_pkg::lane_eidle));
    else if (link_cycles - start > 16)
      fail($sformatf("%s: lanes idle %0d link cycles after the write, expected OFF at once", what, link_cycles - start));
  endtask

  // the settings against the rules that software and the source must keep
  function automatic void settings_check();
    int lanes;
    int units;
    real period;
    lanes = cfg_lanes4 ? 4 : 2;
    units = (3 * cfg_h_active + lanes * cfg_tu_valid - 1) / (lanes * cfg_tu_valid);
    if (32 * units + 12 > cfg_line_cycles - (cfg_line_cycles + 199) / 200 - 4)
      fail($sformatf("bench: TU_VALID %0d breaks the TU_VALID rule for H_ACTIVE %0d on %0d lanes with LINE_CYCLES %0d", cfg_tu_valid, cfg_h_active, lanes, cfg_line_cycles));
    period = cfg_h_total * cfg_hdmi_ns / link_ns;
    if (period > cfg_line_cycles * 1.001 + 1.0e-6 || period < cfg_line_cycles * 0.999 - 1.0e-6)
      fail($sformatf("bench: input line of %0.3f link cycles, outside 0.1%% of LINE_CYCLES %0d", period, cfg_line_cycles));
    if (cfg_v_total - cfg_v_active < cfg_lag + 2 || cfg_v_total - cfg_v_active > 240)
      fail($sformatf("bench: %0d lines of vertical blanking at LAG %0d", cfg_v_total - cfg_v_active, cfg_lag));
    if (cfg_h_total - cfg_h_active < 16)
      fail($sformatf("bench: %0d characters of horizontal blanking", cfg_h_total - cfg_h_active));
  endfunction

  // the input line period set off LINE_CYCLES link cycles by a fraction
  function automatic void line_offset(real fraction);
    cfg_hdmi_ns = cfg_line_cycles * link_ns * (1.0 + fraction) / cfg_h_total;
  endfunction

  // Link settings are written with CTRL.enable clear. The source then changes its timing in a vertical
  // blanking line after its sync and starts a frame at once, so that its next frame start sets the panel
  // timing with every new setting.
  task automatic configure();
    parser.steady = 1'b0;
    parser.policy = POLICY_ANY;
    reg_write(A_CTRL, {ctrl_shadow[15:3], cfg_sr_enable, ctrl_shadow[1], 1'b0});
    off_expect("CTRL.enable cleared");
    settings_check();
    reg_write(A_H_ACTIVE, 16'(cfg_h_active));
    reg_write(A_V_ACTIVE, 16'(cfg_v_active));
    reg_write(A_LINE_CYCLES, 16'(cfg_line_cycles));
    reg_write(A_V_TOTAL, 16'(cfg_v_total));
    reg_write(A_LAG, 16'(cfg_lag));
    parser.lag_before = cfg_lag;
    reg_write(A_TU_VALID, 16'(cfg_tu_valid));
    reg_write(A_H_TOTAL, 16'(cfg_h_total));
    reg_write(A_MVID, 16'(cfg_mvid));
    reg_write(A_NVID, 16'(cfg_nvid));
    reg_write(A_TPS1_CYCLES, 16'(cfg_tps1));
    reg_write(A_TPS2_CYCLES, 16'(cfg_tps2));
    reg_write(A_SR_FRAMES, 16'(cfg_sr_frames));
    reg_write(A_IRQ_ENABLE, 16'h003F);
    reg_write(A_IRQ, 16'h003F);
    reg_write(A_CTRL, ctrl_value(1'b0));

    while (!(gen_line >= src_v_active + 3 && gen_line < src_v_total))
      @(negedge tmds_clock);
    hdmi_ns = cfg_hdmi_ns;
    src_h_total = cfg_h_total;
    src_width = cfg_h_active;
    src_v_active = cfg_v_active;
    src_v_total = cfg_v_total;
    src_restart = 1'b1;
    parser.line_period = cfg_h_total * cfg_hdmi_ns / link_ns;
  endtask

  // The restarted frame sets the panel timing. The link is enabled only after the frame start that
  // follows it, so that runs do not depend on the move at once with CTRL.enable clear, which the content
  // run checks by itself.
  task automatic wait_settled();
    wait_input_frames(2);
    wait_link((cfg_lag + 2) * cfg_line_cycles);
  endtask

  // enable, train and wait for the first frame
  task automatic start_link(string what);
    int trainings_before;
    trainings_before = parser.trainings.size();
    reg_write(A_CTRL, ctrl_value(1'b1));
    wait_training(trainings_before + 1, 200, what);
    wait_video_start(what);
  endtask

  task automatic check_reset_levels(string what);
    if (irq_n !== 1'b1 || spi_miso !== 1'b0 || hdmi_hpd !== 1'b0 || panel_vdd_en !== 1'b0 || panel_bl_en !== 1'b0 || sr_active !== 1'b0 || link_ready !== 1'b0)
      fail($sformatf("%s: irq_n %b spi_miso %b hdmi_hpd %b panel_vdd_en %b panel_bl_en %b sr_active %b link_ready %b, expected reset levels 1 0 0 0 0 0 0",
                     what, irq_n, spi_miso, hdmi_hpd, panel_vdd_en, panel_bl_en, sr_active, link_ready));
    if (edpb_tb_pkg::lane_eidle !== 4'b1111)
      fail($sformatf("%s: LANE_EIDLE %04b, expected 1111 in reset", what, edpb_tb_pkg::lane_eidle));
  endtask

  // every reset from a random start state
  task automatic power_up();
    rst_n = 1'b0;
    trst_n = 1'b0;
    edpb_tb_pkg::rx_lock = 1'b0;
    edpb_tb_pkg::tx_lock = 1'b0;
    #400.0;
    check_reset_levels("power-up reset");
    if (tdo !== 1'b0)
      fail("tdo high while trst_n is low");
    #800.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    edpb_tb_pkg::rx_lock = 1'b1;
    edpb_tb_pkg::tx_lock = 1'b1;
    wait_link(8);
    ctrl_shadow = 16'h0002;
    pads_checked = 1'b1;
    parser.enabled = 1'b1;
    off_expect("after reset");
  endtask

  // identical-frame count as the specification defines it
  function automatic int identical_run(int last_index, longint since_cycle);
    int run;
    frame_record f;
    input_frame previous;
    run = 0;
    for (int i = 0; i <= last_index; i++) begin
      f = parser.frames[i];
      if (f.start_cycle < since_cycle)
        continue;
      previous = null;
      if (f.source != null)
        foreach (inputs[j])
          if (inputs[j].id == f.source.id - 1)
            previous = inputs[j];
      if (f.kind == FRAME_VIDEO && !f.interrupted && previous != null) begin
        if (previous.whole && previous.finished && f.source.same_content(previous))
          run++;
        else
          run = 0;
      end else begin
        run = 0;
      end
    end
    return run;
  endfunction

  // the entry must come when the count reaches SR_FRAMES, or one frame later; the same each time
  int entry_offset = -1;

  task automatic entry_expect(int entry_number, string what);
    int index;
    int run;
    index = -1;
    for (int i = parser.frames.size() - 1; i >= 0 && index < 0; i--)
      if (parser.frames[i].entry)
        index = i;
    if (index < 0) begin
      fail($sformatf("%s: no frame holds the entry line", what));
      return;
    end
    run = identical_run(index, parser.trainings[$].normal_cycle);
    note($sformatf("%s: entry %0d after %0d identical frames (SR_FRAMES %0d)", what, entry_number, run, cfg_sr_frames));
    if (run < cfg_sr_frames || run > cfg_sr_frames + 1)
      fail($sformatf("%s: self-refresh entry after %0d identical frames, expected SR_FRAMES %0d", what, run, cfg_sr_frames));
    else if (entry_offset < 0)
      entry_offset = run - cfg_sr_frames;
    else if (run - cfg_sr_frames != entry_offset)
      fail($sformatf("%s: entry after %0d identical frames, earlier entries after %0d", what, run, cfg_sr_frames + entry_offset));
  endtask

  // sr_active high all through self-refresh
  bit self_watch = 1'b0;
  bit self_reported = 1'b0;
  int self_low = 0;

  always @(negedge link_clock)
    if (self_watch) begin
      self_low = (sr_active === 1'b1) ? 0 : self_low + 1;
      if (edpb_tb_pkg::lane_eidle[1:0] !== 2'b11) begin
        self_watch = 1'b0;
      end else if (self_low > 64 && !self_reported) begin
        fail("sr_active low during self-refresh with the lanes idle");
        self_reported = 1'b1;
      end
    end

  task automatic after_entry(string what);
    logic [15:0] value;
    wait_link(cfg_line_cycles + 8);
    self_watch = 1'b1;
    state_expect(S_SELF, what);
    if (link_ready !== 1'b0)
      fail($sformatf("%s: link_ready high in self-refresh", what));
    irq_expect(I_SR_ENTERED, 1'b1, what);
    reg_read(A_IRQ, value);
    if (irq_n !== 1'b0)
      fail($sformatf("%s: irq_n high with IRQ 0x%04h enabled", what, value));
    reg_write(A_IRQ, 16'h003F);
  endtask

  // the exit: lanes leave electrical idle within a line after the changed input line
  int exit_latency = 17;

  task automatic exit_expect(int trainings_before, realtime cause, string what);
    real delay;
    wait_training(trainings_before + 1, 4 * frame_cycles(), what);
    self_watch = 1'b0;
    if (parser.trainings.size() > trainings_before) begin
      wait_link(32);
      if (sr_active !== 1'b0)
        fail($sformatf("%s: sr_active still high 32 cycles into the exit training", what));
      delay = (parser.trainings[$].start_time - cause) / link_ns;
      note($sformatf("%s: exit training %0.0f link cycles after its cause", what, delay));
      exit_latency = $rtoi(delay + 0.5);
      if (delay < 0.0 || delay > cfg_line_cycles + 200)
        fail($sformatf("%s: exit began %0.0f link cycles after its cause, expected within a line", what, delay));
    end
  endtask

  task automatic wait_video_frame(realtime after, int max_frames, string what);
    longint limit;
    bit found;
    limit = link_cycles + max_frames * frame_cycles();
    found = 1'b0;
    while (!found && link_cycles < limit) begin
      @(negedge link_clock);
      if (parser.frames.size() > 0)
        found = parser.frames[$].start_time > after && parser.frames[$].kind == FRAME_VIDEO;
    end
    if (!found)
      fail($sformatf("%s: no video frame within %0d frames", what, max_frames));
  endtask

  function automatic input_frame first_input_after(realtime t);
    foreach (inputs[i])
      if (inputs[i].start > t)
        return inputs[i];
    return null;
  endfunction

  // Black frames until an input frame has arrived whole, video from the next panel frame start: the first
  // video frame after 'after' shows the input frame after the first one started after 'from'.
  task automatic resume_expect(realtime after, realtime from, int earliest, int latest, string what);
    input_frame first;
    int found;
    first = first_input_after(from);
    found = -1;
    foreach (parser.frames[i])
      if (found < 0 && parser.frames[i].start_time > after && parser.frames[i].kind == FRAME_VIDEO)
        found = i;
    if (found < 0 || first == null) begin
      fail($sformatf("%s: no video frame after recovery", what));
      return;
    end
    note($sformatf("%s: video resumes with input frame %0d, first whole input frame %0d, lag %0.3f lines", what,
                   parser.frames[found].source.id, first.id, parser.frames[found].lag));
    if (parser.frames[found].source.id < first.id + earliest || parser.frames[found].source.id > first.id + latest)
      fail($sformatf("%s: video resumed with input frame %0d, expected input frame %0d", what, parser.frames[found].source.id, first.id + earliest));
    for (int i = found + 1; i < parser.frames.size(); i++)
      if (parser.frames[i].kind != FRAME_VIDEO && !parser.frames[i].interrupted)
        fail($sformatf("%s: panel frame %0d is %s after video resumed", what, parser.frames[i].index, frame_kind_name(parser.frames[i].kind)));
  endtask

  // no frame from 'from' to 'to' shows video
  task automatic black_expect(realtime from, realtime to, string what);
    int video;
    video = 0;
    foreach (parser.active_times[i])
      if (parser.active_times[i] > from && parser.active_times[i] < to && parser.active_kinds[i] != LINE_BLACK)
        video++;
    if (video > 0)
      fail($sformatf("%s: %0d active lines with video between %0.1f us and %0.1f us, expected black", what, video, from / 1000.0, to / 1000.0));
  endtask

  // every panel frame from index 'first' on is a whole video frame
  task automatic video_frames_expect(int first, string what);
    int video;
    frame_record f;
    video = 0;
    for (int i = first; i < parser.frames.size(); i++) begin
      f = parser.frames[i];
      if (f.kind == FRAME_VIDEO && f.lines_seen == parser.v_active)
        video++;
      else
        fail($sformatf("%s: panel frame %0d is %s with %0d of %0d lines video (first black line %0d), expected every frame video with panel line 0 from input line 0",
                       what, f.index, frame_kind_name(f.kind), f.video_lines, parser.v_active, f.first_black_line));
    end
    note($sformatf("%s: %0d of %0d panel frames video", what, video, parser.frames.size() - first));
    if (parser.frames.size() - first < 3)
      fail($sformatf("%s: %0d panel frames seen, expected 3 at least", what, parser.frames.size() - first));
  endtask

  // the panel frame of an input frame whose data stopped before line 'missing': video up to it, black from it
  task automatic cut_frame_expect(input_frame source, int missing, string what);
    frame_record f;
    if (frame_of(source) < 0) begin
      fail($sformatf("%s: no panel frame of input frame %0d", what, source.id));
      return;
    end
    f = parser.frames[frame_of(source)];
    note($sformatf("%s: panel frame %0d of input frame %0d has %0d video, %0d black and %0d other lines", what, f.index, source.id,
                   f.video_lines, f.black_lines, f.cut_lines + f.bad_lines));
    if (f.video_lines != missing || f.black_lines != parser.v_active - missing || f.cut_lines + f.bad_lines != 0)
      fail($sformatf("%s: panel frame %0d of input frame %0d has %0d video lines, %0d black and %0d stale or wrong (first black line %0d), expected lines 0 to %0d video and black from line %0d",
                     what, f.index, source.id, f.video_lines, f.black_lines, f.cut_lines + f.bad_lines, f.first_black_line, missing - 1, missing));
  endtask

  // Black frames until an input frame has arrived whole from its start, and video from the next panel frame
  // start: every panel frame that starts after 'cut' and before the last pixel of 'whole' arrived carries no
  // video line, and every one that starts after it is video. A frame start within 16 link cycles of that
  // pixel, the time its words take to reach the RAM, may go either way.
  task automatic whole_resume_expect(realtime cut, input_frame whole, string what);
    realtime arrived;
    real nearest;
    int black;
    int video;
    frame_record f;
    arrived = whole.line_end[whole.lines - 1];
    nearest = 1.0e9;
    black = 0;
    video = 0;
    foreach (parser.frames[i]) begin
      f = parser.frames[i];
      if (f.start_time <= cut || f.interrupted)
        continue;
      if ((f.start_time - arrived) * (f.start_time - arrived) < nearest * nearest * link_ns * link_ns)
        nearest = (f.start_time - arrived) / link_ns;
      if (f.start_time < arrived) begin
        if (f.video_lines + f.cut_lines + f.bad_lines > 0)
          fail($sformatf("%s: panel frame %0d carries %0d video and %0d stale or wrong lines before input frame %0d arrived whole, expected black",
                         what, f.index, f.video_lines + f.cut_lines, f.bad_lines, whole.id));
        else
          black++;
      end else if (f.start_time > arrived + 16.0 * link_ns) begin
        if (f.kind != FRAME_VIDEO)
          fail($sformatf("%s: panel frame %0d is %s after input frame %0d arrived whole, expected video", what, f.index, frame_kind_name(f.kind), whole.id));
        else
          video++;
      end
    end
    note($sformatf("%s: %0d black panel frames before input frame %0d arrived whole, %0d video frames after it, the nearest frame start %0.0f link cycles from its last pixel",
                   what, black, whole.id, video, nearest));
    if (video == 0)
      fail($sformatf("%s: no video frame after input frame %0d arrived whole", what, whole.id));
  endtask

  real figure_sum;
  int figure_lines;

  function automatic void figure_add(frame_record f);
    figure_sum += f.pixels_ok;
    figure_lines += parser.v_active;
  endfunction

  // 1080p60 lines on four or two lanes, a new picture every frame
  task automatic run_workload(bit lanes4);
    logic [15:0] value;
    logic [15:0] count_before;
    int starts_before;
    int first;
    int expected;
    setup_1080(lanes4);
    line_offset(lanes4 ? 0.001 : -0.001);
    picture_mode = 1;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("workload");
    first = parser.frames.size();
    reg_read(A_FRAME_COUNT, count_before);
    starts_before = parser.frame_starts;
    wait_panel_frames(3, "workload");
    reg_read(A_FRAME_COUNT, value);
    if (int'(value - count_before) < parser.frame_starts - starts_before - 1 || int'(value - count_before) > parser.frame_starts - starts_before + 1)
      fail($sformatf("FRAME_COUNT advanced by %0d while %0d frames started", 16'(value - count_before), parser.frame_starts - starts_before));
    reg_read(A_STATUS, value);
    if (value[9:0] != {1'b1, 1'b0, 1'b0, 4'b1111, 3'(S_ACTIVE)})
      fail($sformatf("STATUS 0x%04h in video, expected state 4 with rx_lock, tx_lock, source, panel and video set", value));
    reg_read(A_TMDS_RATE, value);
    expected = $rtoi(1024.0 * link_ns / (2.0 * hdmi_ns));
    if (value < expected || value > expected + 1)
      fail($sformatf("TMDS_RATE %0d, expected %0d", value, expected));
    reg_expect(A_SR_COUNT, 16'h00FF, 16'h0000, "changing frames");
    if (link_ready !== 1'b1)
      fail("link_ready low while video runs");
    if (parser.frames.size() > first)
      note($sformatf("workload: panel frames start %0.3f lines after their input frames", parser.frames[first].lag));
    figure_sum = 0;
    figure_lines = 0;
    for (int i = first; i < parser.frames.size() && i < first + 3; i++)
      figure_add(parser.frames[i]);
    no_move_expect("workload");
    if (figure_lines == 0)
      figure_lines = 1;
    $display("FIGURE pixels_per_tmds_cycle %0.3f", figure_sum / (figure_lines * cfg_h_active / 2.0));

    // power window: the second whole panel frame of video
    if (parser.frames.size() > first + 2) begin
      $display("FIGURE video_window_start_ns %0d", longint'(parser.frames[first + 1].start_time));
      $display("FIGURE video_window_end_ns %0d", longint'(parser.frames[first + 2].start_time));
    end
  endtask

  // LAG 3 with the input 0.1% fast, where reading a line before the input line that reuses its slot binds
  task automatic run_tall();
    setup_tall();
    line_offset(-0.001);
    picture_mode = 1;
    picture_base = 900;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("tall frames");
    wait_panel_frames(3, "tall frames");
    wait_frame_start();
    no_move_expect("tall frames");
  endtask

  // the last panel frame is video, with the picture given for one line
  function automatic bit last_frame_shows(int line, int picture);
    frame_record f;
    if (parser.frames.size() == 0)
      return 1'b0;
    f = parser.frames[$];
    if (f.kind != FRAME_VIDEO)
      return 1'b0;
    return picture < 0 || f.source.picture[line] == picture;
  endfunction

  function automatic void fixed_picture(int picture);
    picture_mode = 0;
    for (int n = 0; n < 2048; n++)
      line_picture[n] = picture;
  endfunction

  // A picture whose given line differs from the one in 'previous' in the last pixel only, such that its
  // line CRC differs in bit k alone
  function automatic int crc_bit_picture(int previous, int line, int k);
    int base;
    int id;
    logic [23:0] bits;
    logic [15:0] difference;
    base = previous;
    bits = 24'h0;
    if (changed_base.exists(previous)) begin
      base = changed_base[previous];
      bits = changed_bits[previous];
    end
    id = changed_picture(base, cfg_h_active - 1, bits ^ {8'h00, crc_flip(k)});
    difference = line_crc(id, line, cfg_h_active) ^ line_crc(previous, line, cfg_h_active);
    if (difference != 16'(1) << k)
      fail($sformatf("bench: changed line %0d has a CRC difference of 0x%04h, meant to be bit %0d", line, difference, k));
    if (pixel_value(id, line, cfg_h_active - 1) == 24'h0)
      fail($sformatf("bench: changed line %0d ends in a black pixel", line));
    return id;
  endfunction

  // self-refresh entry, exit on a changed line, a slow retrain after a late change
  task automatic run_selfrefresh();
    realtime cause;
    int trainings_before;
    int changed;
    logic [15:0] value;
    setup_small();
    fixed_picture(100);
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("self-refresh");

    // count and entry
    wait_panel_frames(1, "count");
    reg_read(A_SR_COUNT, value);
    if (value[7:0] == 0 || value[7:0] > cfg_sr_frames)
      fail($sformatf("SR_COUNT %0d after an identical frame, expected 1 to SR_FRAMES", value[7:0]));
    wait_entry(1, cfg_sr_frames + 4, "first entry");
    entry_expect(1, "first entry");
    after_entry("first entry");

    // a long self-refresh with a TX_LOCK pulse, which only raises its interrupt
    wait_link(6 * frame_cycles());
    edpb_tb_pkg::tx_lock = 1'b0;
    #100.0;
    edpb_tb_pkg::tx_lock = 1'b1;
    wait_link(64);
    state_expect(S_SELF, "TX_LOCK pulse in self-refresh");
    irq_expect(I_TX_LOCK_LOST, 1'b1, "TX_LOCK pulse in self-refresh");
    reg_write(A_IRQ, 16'h003F);
    wait_link(14 * frame_cycles());
    if (parser.trainings.size() != 1)
      fail("lanes trained during self-refresh with no exit event");

    // one changed line, whose CRC differs from the old one in bit 5 alone
    trainings_before = parser.trainings.size();
    changed = crc_bit_picture(100, 5, 5);
    wait_input_frames(1);
    line_picture[5] = changed;
    wait_input_frames(1);
    cause = inputs[$].start + (5.0 * cfg_h_total + cfg_h_active) * hdmi_ns;
    exit_expect(trainings_before, cause, "changed line");
    reg_read(A_SR_COUNT, value);
    if (value[7:0] != 0)
      fail($sformatf("SR_COUNT %0d while training after the exit, expected 0", value[7:0]));
    wait_video_start("changed line");
    wait_panel_frames(1, "changed line");
    if (!last_frame_shows(5, changed))
      fail("the changed picture did not reach the panel after the exit");
    reg_expect(A_CHANGED_LINE, 16'hFFFF, 16'd5, "changed line");
    irq_expect(I_CHANGED_LINE, 1'b1, "changed line");
    irq_expect(I_SR_EXITED, 1'b1, "changed line");
    reg_write(A_IRQ, 16'h003F);

    // the count starts again
    wait_entry(2, cfg_sr_frames + 4, "second entry");
    entry_expect(2, "second entry");
    after_entry("second entry");
    wait_link(4 * frame_cycles());

    // late change, slow retrain over more than a frame
    reg_write(A_TPS1_CYCLES, 16'd64);
    reg_write(A_TPS2_CYCLES, 16'd64);
    trainings_before = parser.trainings.size();
    changed = crc_bit_picture(100, 7, 12);
    wait_input_frames(1);
    line_picture[7] = changed;
    wait_input_frames(1);
    cause = inputs[$].start + (7.0 * cfg_h_total + cfg_h_active) * hdmi_ns;
    exit_expect(trainings_before, cause, "late change");
    wait_video_start("late change");
    wait_panel_frames(1, "late change");
    if (!last_frame_shows(7, changed))
      fail("the late change did not reach the panel after the slow retrain");
    wait_entry(3, cfg_sr_frames + 4, "third entry");
    entry_expect(3, "third entry");
    after_entry("third entry");
    wait_link(2 * frame_cycles());
    self_watch = 1'b0;
    panel.tick($realtime);
    if (panel.own_frames < 10)
      fail($sformatf("panel refreshed itself %0d times, expected more over the long self-refresh", panel.own_frames));
  endtask

  // Where the bench will see the next start of panel line n, for n from V_ACTIVE - 1 to V_TOTAL - 1, after
  // a given time. Those lines are counted from the anchor of line V_ACTIVE - 1, which follows the input
  // with the last D measured, so the lanes need not be active.
  function automatic realtime predicted_start(int n, realtime after);
    realtime start;
    real period;
    period = src_v_total * src_h_total * hdmi_ns;
    start = inputs[$].arrival[0] + (cfg_v_active - 1) * src_h_total * hdmi_ns
            + (cfg_lag * cfg_line_cycles + parser.last_lag + (n - cfg_v_active + 1) * cfg_line_cycles - 0.5) * link_ns;
    while (start < after)
      start = start + period;
    while (start - period > after)
      start = start - period;
    return start;
  endfunction

  // exits by sr_inhibit, sr_enable and source loss
  task automatic run_sourceloss();
    int trainings_before;
    int entries_before;
    realtime cause;
    realtime back;
    logic [15:0] value;
    input_frame cut;
    input_frame whole;
    setup_small();
    cfg_lag = 3;
    cfg_v_total = 13;
    cfg_sr_frames = 2;
    line_offset(-0.001);
    fixed_picture(200);
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("source loss");
    wait_entry(1, cfg_sr_frames + 4, "first entry");
    entry_expect(1, "first entry");
    after_entry("first entry");

    // sr_inhibit: exit, video, no entry while it is high
    wait_link(3 * frame_cycles());
    trainings_before = parser.trainings.size();
    sr_inhibit = 1'b1;
    exit_expect(trainings_before, $realtime, "sr_inhibit");
    wait_video_start("sr_inhibit");
    wait_panel_frames(cfg_sr_frames + 4, "sr_inhibit");
    if (parser.entries.size() != 1)
      fail("self-refresh entered while sr_inhibit was high");
    sr_inhibit = 1'b0;
    wait_entry(2, cfg_sr_frames + 3, "after sr_inhibit");
    after_entry("after sr_inhibit");

    // exits placed so that the shortest TPS2 ends next to a panel line start
    for (int step = 0; step < 4; step++) begin
      longint target;
      longint cause_cycle;
      int latency;
      latency = exit_latency;
      wait_link(frame_cycles());
      target = link_cycles - (3 - step) + $rtoi((predicted_start(cfg_v_active + 1, $realtime + (16 * (cfg_tps1 + cfg_tps2) + latency + 2 * cfg_line_cycles) * link_ns)
                                               - $realtime) / link_ns + 0.5);
      cause_cycle = target - 16 * (cfg_tps1 + cfg_tps2) - latency;
      while (link_cycles < cause_cycle)
        @(negedge link_clock);
      #(0.5 + step);
      trainings_before = parser.trainings.size();
      sr_inhibit = 1'b1;
      exit_expect(trainings_before, $realtime, $sformatf("exit with the shortest TPS2 %0d cycles before a line start", 3 - step));
      exit_latency = latency;
      wait_video_start("exit sweep");
      if (parser.trainings.size() > trainings_before)
        note($sformatf("exit sweep step %0d: TPS2 of %0d cycles", step, parser.trainings[$].tps2));
      sr_inhibit = 1'b0;
      wait_entry(3 + step, cfg_sr_frames + 3, "exit sweep");
      after_entry("exit sweep");
    end

    // CTRL.sr_enable cleared
    wait_link(2 * frame_cycles());
    trainings_before = parser.trainings.size();
    cfg_sr_enable = 1'b0;
    reg_write(A_CTRL, ctrl_value(1'b1));
    exit_expect(trainings_before, $realtime - 300.0, "sr_enable cleared");
    wait_video_start("sr_enable cleared");
    entries_before = parser.entries.size();
    wait_panel_frames(cfg_sr_frames + 3, "sr_enable cleared");
    if (parser.entries.size() != entries_before)
      fail("self-refresh entered with CTRL.sr_enable clear");
    cfg_sr_enable = 1'b1;
    reg_write(A_CTRL, ctrl_value(1'b1));
    wait_entry(entries_before + 1, cfg_sr_frames + 3, "sr_enable set");
    after_entry("sr_enable set");

    // hdmi_5v low: exit, black frames, video with the first whole input frame
    wait_link(2 * frame_cycles());
    trainings_before = parser.trainings.size();
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    cause = $realtime;
    hdmi_5v = 1'b0;
    exit_expect(trainings_before, cause, "hdmi_5v low");
    wait_video_start("hdmi_5v low");
    parser.policy = POLICY_BLACK;
    reg_read(A_STATUS, value);
    if (value[5] != 1'b0 || value[8] != 1'b1)
      fail($sformatf("STATUS 0x%04h with hdmi_5v low, expected source present clear and source lost set", value));
    irq_expect(I_SOURCE_LOST, 1'b1, "hdmi_5v low");
    wait_panel_frames(3, "hdmi_5v low");
    parser.policy = POLICY_ANY;
    wait_input_frames(1);
    wait_link(cfg_line_cycles);
    hdmi_5v = 1'b1;
    back = $realtime;
    wait_video_frame(back, 4, "hdmi_5v back");
    resume_expect(back, back, 0, 1, "hdmi_5v back");
    black_expect(parser.trainings[$].first_frame_time, back, "hdmi_5v low");
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    wait_entry(entries_before + 2, cfg_sr_frames + 5, "after hdmi_5v");
    after_entry("after hdmi_5v");

    // RX_LOCK low in self-refresh
    wait_link(2 * frame_cycles());
    trainings_before = parser.trainings.size();
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    cause = $realtime;
    edpb_tb_pkg::rx_lock = 1'b0;
    #2000.0;
    edpb_tb_pkg::rx_lock = 1'b1;
    back = $realtime;
    exit_expect(trainings_before, cause, "RX_LOCK low");
    wait_video_start("RX_LOCK low");
    wait_video_frame(back, 4, "RX_LOCK low");
    resume_expect(back, back, 1, 2, "RX_LOCK low");
    if (first_input_after(back) != null)
      black_expect(parser.trainings[$].first_frame_time, first_input_after(back).start + (cfg_lag - 0.5) * cfg_line_ns(), "RX_LOCK low");
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    wait_entry(entries_before + 3, cfg_sr_frames + 4, "after RX_LOCK");
    after_entry("after RX_LOCK");
    self_watch = 1'b0;

    // six active lines: the data stops after input line 1 for four frames, with hdmi_5v and RX_LOCK high
    setup_short(6, 11, 3);
    picture_mode = 1;
    picture_base = 250;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("data stopped after line 1");
    wait_panel_frames(2, "data stopped after line 1");
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_input_frames(1);
    cut = inputs[$];
    src_stop_line = 2;
    wait_tmds(2 * cfg_v_total * cfg_h_total);
    src_video = 1'b1;
    wait_input_frames(1);
    whole = inputs[$];
    wait_input_frames(2);
    wait_panel_frames(1, "data back after line 1");
    cut_frame_expect(cut, 2, "data stopped after line 1 with V_ACTIVE 6");
    if (frame_of(cut) >= 0)
      whole_resume_expect(parser.frames[frame_of(cut)].start_time, whole, "data stopped after line 1 with V_ACTIVE 6");

    // four active lines: TMDS_CLK stops at the start of blanking line V_ACTIVE + 1 for 0.6 of a frame
    setup_short(4, 9, 3);
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("TMDS_CLK stopped");
    wait_panel_frames(2, "TMDS_CLK stopped");
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_input_frames(1);
    while (gen_line != cfg_v_active + 1)
      @(negedge tmds_clock);
    hdmi_stopped = 1'b1;
    cause = $realtime;
    #(0.6 * frame_cycles() * link_ns);
    hdmi_stopped = 1'b0;
    wait_input_frames(1);
    whole = inputs[$];
    wait_input_frames(2);
    wait_panel_frames(1, "TMDS_CLK running again");
    whole_resume_expect(cause, whole, "TMDS_CLK stopped in the vertical blanking with V_ACTIVE 4");

    // hdmi_5v low from character 72 of input line 0 to character 8 of line 5, with no sync sent meanwhile,
    // so that the VSYNC of that frame, in its first blanking line, is missing
    setup_short(3, 10, 2);
    configure();
    src_vsync_from = cfg_v_active * cfg_h_total;
    src_vsync_to = (cfg_v_active + 1) * cfg_h_total;
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("hdmi_5v low across a VSYNC");
    wait_panel_frames(2, "hdmi_5v low across a VSYNC");
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_input_frames(1);
    cut = inputs[$];
    while (!(gen_line == 0 && gen_char >= 72 && gen_char < 74))
      @(negedge tmds_clock);
    hdmi_5v = 1'b0;
    src_blank = 1'b1;
    src_sync_off = 1'b1;
    cause = $realtime;
    while (!(gen_line == 5 && gen_char >= 8 && gen_char < 10))
      @(negedge tmds_clock);
    hdmi_5v = 1'b1;
    src_blank = 1'b0;
    src_sync_off = 1'b0;
    back = $realtime;
    wait_input_frames(2);
    whole = inputs[$];
    wait_input_frames(2);
    wait_panel_frames(1, "hdmi_5v back after a VSYNC");

    // while hdmi_5v is low only line 0 of the interrupted frame may still be sent as video
    foreach (parser.frames[i])
      if (parser.frames[i].start_time > cause && parser.frames[i].start_time <= back)
        if (parser.frames[i].cut_lines + parser.frames[i].bad_lines > 0 || parser.frames[i].video_lines > (parser.frames[i].source == cut ? 1 : 0))
          fail($sformatf("hdmi_5v low across a VSYNC: panel frame %0d, started while hdmi_5v was low, has %0d video and %0d stale or wrong lines, expected black after line 0 of input frame %0d",
                         parser.frames[i].index, parser.frames[i].video_lines + parser.frames[i].cut_lines, parser.frames[i].bad_lines, cut.id));
    whole_resume_expect(back, whole, "hdmi_5v low across a VSYNC");
  endtask

  // registers over SPI, JTAG instructions and the test mode bit
  task automatic run_registers();
    logic [15:0] value;
    logic [71:0] captured;
    int transitions;
    bit previous;
    bit seen_clear;
    bit seen_set;
    logic [6:0] unlisted [8];
    logic [3:0] others [9];
    setup_small();
    others = '{4'b0000, 4'b0010, 4'b0011, 4'b0110, 4'b0111, 4'b1001, 4'b1010, 4'b1100, 4'b1110};
    edp_hpd = 1'b0;
    wait_link(1100);

    // reset values
    for (int a = 0; a < 18; a++)
      reg_expect(7'(a), a == 2 ? 16'h0000 : 16'hFFFF, RESET_VALUE[a], "reset value");
    reg_read(A_STATUS, value);
    if (value[7:0] != 8'b0011_1000)
      fail($sformatf("STATUS 0x%04h after reset, expected state OFF with rx_lock, tx_lock and source present, panel absent", value));
    if (value[15:10] != 0)
      fail($sformatf("STATUS 0x%04h has unlisted bits set", value));
    reg_expect(A_SR_COUNT, 16'hFFFF, 16'h0000, "reset value");
    reg_read(A_TMDS_RATE, value);
    if (value < 421 || value > 422)
      fail($sformatf("TMDS_RATE %0d at 50 MHz TMDS_CLK, expected 421 or 422", value));

    // read and write
    for (int a = 1; a < 18; a++) begin
      if (WRITE_MASK[a] == 0)
        continue;
      reg_write(7'(a), 16'hFFFF);
      reg_expect(7'(a), 16'hFFFF, WRITE_MASK[a], "all ones written");
      reg_write(7'(a), 16'hA5C3);
      reg_expect(7'(a), 16'hFFFF, 16'hA5C3 & WRITE_MASK[a], "pattern written");
      reg_write(7'(a), 16'h5A3C);
      reg_expect(7'(a), 16'hFFFF, 16'h5A3C & WRITE_MASK[a], "pattern written");
      wait_link(4);
      if (a == 1 && {hdmi_hpd, panel_bl_en, panel_vdd_en} != 3'b111)
        fail("pads do not follow CTRL[5:3]");
      reg_write(7'(a), 16'h0000);
      reg_expect(7'(a), 16'hFFFF, 16'h0000, "zero written");
      reg_write(7'(a), RESET_VALUE[a]);
    end

    // read-only and unlisted addresses
    unlisted = '{7'h16, 7'h17, 7'h1F, 7'h20, 7'h3F, 7'h40, 7'h55, 7'h7F};
    reg_write(A_CHIP_ID, 16'h0000);
    reg_write(A_STATUS, 16'hFFFF);
    reg_write(A_TMDS_RATE, 16'h0000);
    reg_write(A_CHANGED_LINE, 16'hFFFF);
    reg_write(A_SR_COUNT, 16'h00FF);
    foreach (unlisted[i])
      reg_write(unlisted[i], 16'hFFFF);
    foreach (unlisted[i])
      reg_expect(unlisted[i], 16'hFFFF, 16'h0000, "unlisted address");
    for (int a = 0; a < 18; a++)
      if (a != 2)
        reg_expect(7'(a), 16'hFFFF, RESET_VALUE[a], "after writes to read-only and unlisted addresses");
    reg_expect(A_SR_COUNT, 16'hFFFF, 16'h0000, "written read-only");

    // a transfer that ends early writes nothing, bits past the 24th are ignored
    spi_transfer({8'h00, 1'b0, A_SR_FRAMES, 16'h0055} >> 1, 23, 1'b0, value);
    reg_expect(A_SR_FRAMES, 16'hFFFF, 16'h0004, "23-bit transfer");
    spi_transfer({1'b0, A_SR_FRAMES, 16'h0033, 8'hFF}, 32, 1'b0, value);
    reg_expect(A_SR_FRAMES, 16'hFFFF, 16'h0033, "32-bit write");
    spi_transfer({1'b1, A_SR_FRAMES, 16'h0000, 8'h00}, 32, 1'b1, value);
    if (value != 16'h0033)
      fail($sformatf("32-bit read of SR_FRAMES gives 0x%04h, expected 0x0033", value));
    reg_write(A_SR_FRAMES, 16'h0004);

    // STATUS follows the pins
    edp_hpd = 1'b1;
    hdmi_5v = 1'b0;
    edpb_tb_pkg::tx_lock = 1'b0;
    wait_link(8);
    reg_read(A_STATUS, value);
    if (value[6:3] != 4'b1001)
      fail($sformatf("STATUS 0x%04h with panel present, source absent, TX_LOCK low, expected [6:3] 1001", value));
    edpb_tb_pkg::tx_lock = 1'b1;
    edpb_tb_pkg::rx_lock = 1'b0;
    hdmi_5v = 1'b1;
    edp_hpd = 1'b0;
    #1100.0;
    reg_read(A_STATUS, value);
    if (value[6:3] != 4'b0110)
      fail($sformatf("STATUS 0x%04h with RX_LOCK low and no panel, expected [6:3] 0110", value));
    edpb_tb_pkg::rx_lock = 1'b1;
    wait_link(8);

    // interrupts: TX_LOCK lost in OFF, the enable, the clear by writing one
    reg_write(A_IRQ, 16'h003F);
    reg_write(A_IRQ_ENABLE, 16'h0000);
    edpb_tb_pkg::tx_lock = 1'b0;
    #100.0;
    edpb_tb_pkg::tx_lock = 1'b1;
    wait_link(8);
    state_expect(S_OFF, "TX_LOCK low in OFF");
    irq_expect(I_TX_LOCK_LOST, 1'b1, "TX_LOCK low in OFF");
    if (irq_n !== 1'b1)
      fail("irq_n low with IRQ_ENABLE clear");
    reg_write(A_IRQ_ENABLE, 16'h0001);
    wait_link(4);
    if (irq_n !== 1'b0)
      fail("irq_n high with IRQ.tx_lock_lost set and enabled");
    reg_write(A_IRQ, 16'h0002);
    irq_expect(I_TX_LOCK_LOST, 1'b1, "writing one to another bit");
    reg_write(A_IRQ, 16'h0001);
    irq_expect(I_TX_LOCK_LOST, 1'b0, "writing one to the bit");
    wait_link(4);
    if (irq_n !== 1'b1)
      fail("irq_n low after the interrupt was cleared");

    // a clear and the event near one another: the bit ends set whenever the event is not before the clear
    transitions = 0;
    previous = 1'b0;
    seen_clear = 1'b0;
    seen_set = 1'b0;
    for (int step = 0; step < 24; step++) begin
      fork
        begin
          reg_write(A_IRQ, 16'h0001);
        end
        begin
          #(150.0 + 2350.0 - 12 * link_ns + step * link_ns + 0.37);
          edpb_tb_pkg::tx_lock = 1'b0;
          #100.0;
          edpb_tb_pkg::tx_lock = 1'b1;
        end
      join
      wait_link(8);
      reg_read(A_IRQ, value);
      if (value[0])
        seen_set = 1'b1;
      else
        seen_clear = 1'b1;
      if (step > 0 && value[0] != previous)
        transitions++;
      if (step > 0 && previous && !value[0])
        fail($sformatf("IRQ.tx_lock_lost cleared at sweep step %0d, kept at the step before with an earlier event", step));
      previous = value[0];
      reg_write(A_IRQ, 16'h0001);
    end
    if (!seen_set || !seen_clear || transitions != 1)
      fail($sformatf("clear against event sweep: set seen %0b, clear seen %0b, %0d changes, expected one change from clear to set", seen_set, seen_clear, transitions));
    reg_write(A_IRQ_ENABLE, 16'h0000);

    // JTAG: IDCODE after trst_n and after Test-Logic-Reset
    jtag_idle(1);
    idcode_expect("after trst_n");
    jtag_instruction(IR_BYPASS);
    bypass_expect("BYPASS");
    foreach (others[i]) begin
      jtag_instruction(others[i]);
      bypass_expect($sformatf("instruction %04b", others[i]));
    end
    jtag_logic_reset();
    idcode_expect("after Test-Logic-Reset");
    jtag_instruction(IR_BYPASS);
    jtag_instruction(IR_IDCODE);
    idcode_expect("IDCODE instruction");
    jtag_paused_shift(1'b0, 32, 13, 72'h0, captured);
    if (captured[31:0] != IDCODE)
      fail($sformatf("IDCODE shifted with a pause reads 0x%08h, expected 0x%08h", captured[31:0], IDCODE));
    jtag_paused_shift(1'b1, 4, 2, {68'h0, IR_BYPASS}, captured);
    if (captured[3:0] != 4'b0001)
      fail($sformatf("instruction register shifted with a pause captured %04b, expected 0001", captured[3:0]));
    bypass_expect("BYPASS loaded with a pause");
    jtag_instruction(IR_BIST);
    jtag_dr(8, 72'h0, captured);
    if (captured[7:2] != 0 || captured[0])
      fail($sformatf("BIST register 0x%02h before any run, expected done clear and bits 7:2 zero", captured[7:0]));
    jtag_instruction(IR_BIST_RESULT);
    jtag_dr(72, 72'h0, captured);
    if (captured[71:70] != 0)
      fail("BIST_RESULT bits 71:70 set");

    // SCAN_MODE survives rst_n and is cleared by trst_n
    jtag_instruction(IR_SCAN_MODE);
    jtag_dr(1, 72'h0, captured);
    if (captured[0])
      fail("SCAN_MODE set after reset");
    test_mode = 1'b1;
    miso_checked = 1'b0;
    pads_checked = 1'b0;
    jtag_dr(1, 72'h1, captured);
    jtag_dr(1, 72'h1, captured);
    if (!captured[0])
      fail("SCAN_MODE does not read back 1");
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    #200.0;
    jtag_dr(1, 72'h1, captured);
    if (!captured[0])
      fail("SCAN_MODE cleared by rst_n");
    trst_n = 1'b0;
    #100.0;
    trst_n = 1'b1;
    #200.0;
    jtag_idle(1);
    idcode_expect("after trst_n in test mode");
    jtag_instruction(IR_SCAN_MODE);
    jtag_dr(1, 72'h0, captured);
    if (captured[0])
      fail("SCAN_MODE still set after trst_n");
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    wait_link(8);
    test_mode = 1'b0;
    miso_checked = 1'b1;
    ctrl_shadow = 16'h0002;
    pads_checked = 1'b1;
    reg_expect(A_CHIP_ID, 16'hFFFF, 16'hED9B, "after test mode");
    reg_expect(A_CTRL, 16'hFFFF, 16'h0002, "after test mode");
    edp_hpd = 1'b1;
  endtask

  // BIST through the TAP in mid-video
  real bist_cycles;

  // faults in six of the seven macros, placed so that the first failing address of macros 2 and 4 depends
  // on the direction of the two falling March C- elements, and that of macro 3 differs from its last one
  task automatic add_fault(int macro, int kind, int address, int bit_index, bit value, int aggressor, int aggressor_bit);
    memory_fault f;
    f.macro = macro;
    f.kind = kind;
    f.address = address;
    f.bit_index = bit_index;
    f.value = value;
    f.aggressor = aggressor;
    f.aggressor_bit = aggressor_bit;
    memory_faults.push_back(f);
  endtask

  task automatic switch_faults_on();
    memory_faults.delete();
    add_fault(1, FAULT_STUCK1, 'h0A5, 17, 1'b1, 0, 0);
    add_fault(2, FAULT_COUPLING, 'h040, 9, 1'b1, 'h150, 3);
    add_fault(2, FAULT_COUPLING, 'h133, 33, 1'b1, 'h1F0, 60);
    add_fault(3, FAULT_STUCK1, 'h0F5, 40, 1'b1, 0, 0);
    add_fault(3, FAULT_STUCK1, 'h1C3, 2, 1'b1, 0, 0);
    add_fault(4, FAULT_COUPLING, 'h0C8, 50, 1'b0, 'h011, 5);
    add_fault(4, FAULT_COUPLING, 'h1E7, 0, 1'b0, 'h12A, 63);
    add_fault(5, FAULT_STUCK0, 'h07E, 31, 1'b0, 0, 0);
    add_fault(6, FAULT_STUCK1, 'h1FF, 63, 1'b1, 0, 0);
  endtask

  // BIST_RESULT against March C- on the faults that are on
  task automatic bist_result_expect(logic [71:0] captured, string what);
    int expected [4];
    int address;
    bit any;
    bit matched;
    if (macro_models != 7)
      fail($sformatf("%s: %0d SRAM models with a macro number, expected 7", what, macro_models));
    any = 1'b0;
    for (int m = 0; m < 7; m++) begin
      for (int order = 0; order < 4; order++)
        expected[order] = march_first_fail(m, order[0], order[1]);
      address = int'(captured[7 + 9 * m +: 9]);
      if (expected[0] >= 0)
        any = 1'b1;
      if (captured[m] != (expected[0] >= 0)) begin
        fail($sformatf("%s: BIST_RESULT fail bit of macro %0d is %0b, expected %0b", what, m, captured[m], expected[0] >= 0));
      end else if (expected[0] >= 0) begin
        matched = 1'b0;
        foreach (expected[order])
          if (address == expected[order])
            matched = 1'b1;
        if (!matched)
          fail($sformatf("%s: first failing address of macro %0d is 0x%03h, expected 0x%03h", what, m, address, expected[0]));
      end
    end
    if (captured[71:70] != 0)
      fail($sformatf("%s: BIST_RESULT bits 71:70 set", what));
    if (!any && captured != 0)
      fail($sformatf("%s: BIST_RESULT 0x%018h, expected zero", what, captured));
  endtask

  // The first run prints its span for power analysis: from just after the Update-DR that starts it to the
  // start of the poll that finds it done.
  bit bist_window_printed = 1'b0;

  task automatic bist_run(int restart_after, int trst_after, bit faulty, string what);
    logic [71:0] captured;
    realtime started;
    realtime done;
    realtime resume;
    realtime poll_start;
    bit finished;
    jtag_instruction(IR_BIST);
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_panel_line(cfg_v_active);
    wait_panel_line(3);
    jtag_dr(8, 72'h1, captured);
    started = $realtime - 20.0;
    if (!bist_window_printed)
      $display("FIGURE bist_window_start_ns %0d", $rtoi($ceil($realtime)));

    // the faults are on only while the BIST holds the macros
    if (faulty) begin
      wait_link(20);
      switch_faults_on();
    end
    if (restart_after > 0) begin
      wait_link(restart_after);
      jtag_dr(8, 72'h1, captured);
    end
    if (trst_after > 0) begin
      wait_link(trst_after);
      trst_n = 1'b0;
      #100.0;
      trst_n = 1'b1;
      @(posedge tck);
      jtag_idle(4);
      idcode_expect($sformatf("%s, trst_n during BIST", what));
      jtag_instruction(IR_BIST);
    end
    finished = 1'b0;
    done = 0.0;
    while (!finished && $realtime - started < 12000.0 * link_ns) begin
      poll_start = $realtime;
      jtag_dr(8, 72'h0, captured);
      if (captured[0]) begin
        finished = 1'b1;
        done = $realtime;
      end
    end
    if (!finished) begin
      fail($sformatf("%s: BIST not done after 12,000 link cycles", what));
      return;
    end
    if (!bist_window_printed) begin
      $display("FIGURE bist_window_end_ns %0d", $rtoi($floor(poll_start)));
      bist_window_printed = 1'b1;
    end
    note($sformatf("%s: BIST done %0.0f link cycles after its start, BIST register 0x%02h", what, (done - started) / link_ns, captured[7:0]));
    if ((done - started) / link_ns > 8000.0)
      fail($sformatf("%s: BIST took %0.0f link cycles, expected under 8,000", what, (done - started) / link_ns));
    if (captured[1] == faulty || captured[7:2] != 0)
      fail($sformatf("%s: BIST register 0x%02h, expected %s with bits 7:2 zero", what, captured[7:0], faulty ? "a failure" : "pass"));
    if (bist_cycles == 0.0)
      bist_cycles = (done - started) / link_ns;
    else if ((done - started) / link_ns > bist_cycles + 120.0 || (done - started) / link_ns < bist_cycles - 120.0)
      fail($sformatf("%s: BIST took %0.0f link cycles, the first run %0.0f", what, (done - started) / link_ns, bist_cycles));
    jtag_instruction(IR_BIST_RESULT);
    jtag_dr(72, 72'h0, captured);
    bist_result_expect(captured, what);
    memory_faults.delete();
    black_expect(started + 2.0 * cfg_line_ns(), done - 700.0, what);
    resume = done;
    wait_input_frames(2);
    wait_link((cfg_lag + 1) * cfg_line_cycles + frame_cycles());
    resume_expect(resume, resume, 1, 1, what);
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    wait_panel_frames(1, what);
  endtask

  function automatic real cfg_line_ns();
    return cfg_line_cycles * link_ns;
  endfunction

  // STATUS read over SPI all through a run, beside the JTAG poll for done
  task automatic bist_source_run(string what);
    logic [71:0] captured;
    logic [15:0] value;
    realtime started;
    realtime done;
    bit finished;
    int reads;
    int lost;
    reg_write(A_IRQ, 16'h003F);
    irq_expect(I_SOURCE_LOST, 1'b0, $sformatf("%s, before the run", what));
    jtag_instruction(IR_BIST);
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    jtag_dr(8, 72'h1, captured);
    started = $realtime - 20.0;
    finished = 1'b0;
    done = 0.0;
    reads = 0;
    lost = 0;
    fork
      begin
        while (!finished && $realtime - started < 12000.0 * link_ns) begin
          jtag_dr(8, 72'h0, captured);
          if (captured[0]) begin
            finished = 1'b1;
            done = $realtime;
          end
        end
      end
      begin
        while (!finished && $realtime - started < 12000.0 * link_ns) begin
          reg_read(A_STATUS, value);
          reads++;
          if (value[8])
            lost++;
        end
      end
    join
    if (!finished) begin
      fail($sformatf("%s: BIST not done after 12,000 link cycles", what));
      return;
    end
    note($sformatf("%s: BIST done %0.0f link cycles after its start, %0.1f panel frames, STATUS.source_lost set in %0d of %0d reads",
                   what, (done - started) / link_ns, (done - started) / link_ns / frame_cycles(), lost, reads));
    if (lost > 0)
      fail($sformatf("%s: STATUS.source_lost read 1 in %0d of %0d reads during the run, expected 0 while input frame starts keep coming", what, lost, reads));
    wait_panel_frames(2, what);
    irq_expect(I_SOURCE_LOST, 1'b0, what);
  endtask

  // rst_n 66 link cycles into a run whose TCK stopped in Run-Test/Idle right after the start. An rst_n
  // beforehand clears done, so that a run started by the release would show.
  task automatic bist_reset_run(string what);
    logic [71:0] captured;
    realtime started;
    bit finished;
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    pads_checked = 1'b0;
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    wait_link(8);
    ctrl_shadow = 16'h0002;
    pads_checked = 1'b1;
    jtag_instruction(IR_BIST);
    jtag_dr(8, 72'h0, captured);
    if (captured[0])
      fail($sformatf("%s: BIST register 0x%02h after rst_n, expected done clear", what, captured[7:0]));
    jtag_dr(8, 72'h1, captured);
    started = $realtime - 20.0;
    tck_stopped = 1'b1;
    wait_link($rtoi(66.0 - ($realtime - started) / link_ns));
    pads_checked = 1'b0;
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    wait_link(8);
    ctrl_shadow = 16'h0002;
    pads_checked = 1'b1;

    // a run started by the release would be done by now
    wait_link(8000);
    tck_stopped = 1'b0;
    jtag_dr(8, 72'h0, captured);
    note($sformatf("%s: BIST register 0x%02h 8,000 link cycles after the release", what, captured[7:0]));
    if (captured[0])
      fail($sformatf("%s: BIST register 0x%02h 8,000 link cycles after the release, expected done clear with no run started since the reset",
                     what, captured[7:0]));

    // the next start still runs
    jtag_dr(8, 72'h1, captured);
    started = $realtime - 20.0;
    finished = 1'b0;
    while (!finished && $realtime - started < 12000.0 * link_ns) begin
      jtag_dr(8, 72'h0, captured);
      finished = captured[0];
    end
    if (!finished || !captured[1])
      fail($sformatf("%s: BIST register 0x%02h after the next start, expected done and pass within 12,000 link cycles", what, captured[7:0]));
  endtask

  task automatic run_bist();
    setup_small();
    cfg_lanes4 = 1'b0;
    cfg_tu_valid = 62;
    cfg_lag = 1;
    cfg_sr_enable = 1'b0;
    line_offset(0.001);
    picture_mode = 1;
    picture_base = 300;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("BIST");
    wait_panel_frames(2, "before BIST");
    bist_cycles = 0.0;
    bist_run(0, 0, 1'b0, "BIST");
    bist_run(2000, 0, 1'b0, "BIST started twice");
    bist_run(0, 1500, 1'b0, "BIST with trst_n");
    bist_run(0, 0, 1'b1, "BIST with faults");
    bist_run(0, 0, 1'b0, "BIST after the faults");

    // a run over more than two panel frames of 800 link cycles, with whole input frames all through
    setup_short(3, 8, 1);
    cfg_lanes4 = 1'b0;
    cfg_tu_valid = 62;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("BIST over panel frames");
    wait_panel_frames(2, "BIST over panel frames");
    bist_source_run("BIST over six panel frames with the source present");

    bist_reset_run("rst_n in a BIST run with TCK stopped");
  endtask

  // each reset alone in mid-traffic, then all together
  task automatic rx_lock_pulse_in_line(int line, int pixel, real offset, string what);
    realtime back;
    int trainings_before;
    logic [15:0] value;
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_input_frames(1);
    while (!(gen_line == line && gen_char >= pixel && gen_char < pixel + 2 && gen_video_frame))
      @(negedge tmds_clock);
    #(offset);
    trainings_before = parser.trainings.size();
    fork
      begin
        reg_read(A_LINE_CYCLES, value);
      end
      begin
        edpb_tb_pkg::rx_lock = 1'b0;
        wait_tmds(2);
        src_blank = 1'b1;
        src_vsync_hold = 1'b1;
        #(1000.0 - 4.0 * hdmi_ns);
        edpb_tb_pkg::rx_lock = 1'b1;
        back = $realtime;
        repeat (4) @(posedge tmds_clock);
        src_blank = 1'b0;
        src_vsync_hold = 1'b0;
        src_video = 1'b1;
        src_restart = 1'b1;
      end
    join
    if (value != 16'(cfg_line_cycles))
      fail($sformatf("%s: SPI read across the RX_LOCK pulse gives LINE_CYCLES 0x%04h, expected 0x%04h", what, value, cfg_line_cycles));
    wait_panel_frames(4, what);
    if (parser.trainings.size() != trainings_before)
      fail($sformatf("%s: the link trained again, expected black frames in ACTIVE", what));
    resume_expect(back, back - 1.0, 1, 2, what);
    state_expect(S_ACTIVE, what);
    reg_expect(A_CTRL, 16'hFFFF, ctrl_value(1'b1), what);
    irq_expect(I_SOURCE_LOST, 1'b1, what);
    reg_write(A_IRQ, 16'h003F);
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
  endtask

  task automatic tx_lock_pulse(real offset, string what);
    int trainings_before;
    realtime released;
    logic [15:0] value;
    wait_panel_line(1);
    #(offset);
    trainings_before = parser.trainings.size();
    fork
      begin
        reg_read(A_SR_FRAMES, value);
      end
      begin
        #1000.0;
        edpb_tb_pkg::tx_lock = 1'b0;
        #100.0;
        edpb_tb_pkg::tx_lock = 1'b1;
        released = $realtime;
      end
    join
    if (value != 16'(cfg_sr_frames))
      fail($sformatf("%s: SPI read across the TX_LOCK pulse gives SR_FRAMES 0x%04h, expected 0x%04h", what, value, cfg_sr_frames));
    wait_training(trainings_before + 1, 400, what);
    if (parser.trainings.size() > trainings_before) begin
      note($sformatf("%s: training %0.0f link cycles after TX_LOCK rose", what, (parser.trainings[$].start_time - released) / link_ns));
      tx_latency = $rtoi((parser.trainings[$].start_time - released) / link_ns + 0.5);
      if (parser.eidle_start_times[$] > released + 8.0 * link_ns)
        fail($sformatf("%s: lanes entered electrical idle %0.0f link cycles after TX_LOCK rose", what, (parser.eidle_start_times[$] - released) / link_ns));
    end
    wait_video_start(what);
    wait_panel_frames(1, what);
    if (!last_frame_shows(0, -1))
      fail($sformatf("%s: the first frame after the retrain is not video", what));
    reg_read(A_IRQ, value);
    if (!value[I_TX_LOCK_LOST])
      fail($sformatf("%s: IRQ.tx_lock_lost not raised", what));
    reg_write(A_IRQ, 16'h003F);
    reg_expect(A_CTRL, 16'hFFFF, ctrl_value(1'b1), what);
  endtask

  int tx_latency = 13;

  task automatic tx_lock_before_line(int margin, real offset, string what);
    longint target;
    longint rise;
    int trainings_before;
    wait_panel_line(cfg_v_active - 1);
    target = parser.line.start_cycle + 3 * cfg_line_cycles - margin;
    rise = target - 16 * (cfg_tps1 + cfg_tps2) - tx_latency;
    while (link_cycles < rise - 13)
      @(negedge link_clock);
    #(offset);
    trainings_before = parser.trainings.size();
    edpb_tb_pkg::tx_lock = 1'b0;
    while (link_cycles < rise)
      @(negedge link_clock);
    #(offset);
    edpb_tb_pkg::tx_lock = 1'b1;
    wait_training(trainings_before + 1, 400, what);
    wait_video_start(what);
    if (parser.trainings.size() > trainings_before)
      note($sformatf("%s: TPS2 of %0d cycles", what, parser.trainings[$].tps2));
    wait_panel_frames(1, what);
    reg_write(A_IRQ, 16'h003F);
  endtask

  task automatic rst_n_pulse(real offset, string what);
    wait_panel_line(3);
    #(offset);
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    pads_checked = 1'b0;
    fork
      begin
        reg_write(A_SR_FRAMES, 16'h0077);
      end
      begin
        #1300.0;
        rst_n = 1'b0;
        spi_abort = 1'b1;
        #20.0;
        check_reset_levels(what);
        #980.0;
        rst_n = 1'b1;
      end
    join
    spi_abort = 1'b0;
    repeat (4) @(posedge phy_refclk);
    #1.0;
    ctrl_shadow = 16'h0002;
    reg_write(A_SR_FRAMES, 16'h0042);
    reg_expect(A_SR_FRAMES, 16'hFFFF, 16'h0042, $sformatf("%s, SPI right after the release", what));
    pads_checked = 1'b1;
    reg_expect(A_CTRL, 16'hFFFF, 16'h0002, what);
    reg_expect(A_LINE_CYCLES, 16'hFFFF, 16'h0708, what);
    state_expect(S_OFF, what);
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link(what);
  endtask

  // A transfer whose spi_cs_n low period begins in rst_n: rst_n falls 50 ns after spi_cs_n and rises 25 ns
  // after the rising SCLK edge of bit 'during' - 1, and the master sends 'count' bits in all at 10 MHz.
  task automatic spi_across_release(int during, logic [63:0] bits, int count, string what);
    logic [15:0] value;
    pads_checked = 1'b0;
    spi_cs_n = 1'b0;
    spi_mosi = bits[count - 1];
    #50.0;
    rst_n = 1'b0;
    #50.0;
    for (int i = 0; i < count; i++) begin
      spi_mosi = bits[count - 1 - i];
      #45.0;
      if (spi_miso !== 1'b0)
        fail($sformatf("%s: spi_miso high at bit %0d, %0d bits after the release, expected low in a transfer begun before the port opened",
                       what, i, i - during));
      #5.0;
      spi_sclk = 1'b1;
      if (i == during - 1) begin
        #25.0;
        rst_n = 1'b1;
        #25.0;
      end else begin
        #50.0;
      end
      spi_sclk = 1'b0;
    end
    #50.0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #100.0;
    if (spi_miso !== 1'b0)
      fail($sformatf("%s: spi_miso high after spi_cs_n rose", what));
    ctrl_shadow = 16'h0002;
    pads_checked = 1'b1;
    reg_read(A_MVID, value);
    note($sformatf("%s: MVID 0x%04h after the transfer", what, value));
    for (int a = 0; a < 18; a++) begin
      if (a == A_STATUS || a == A_IRQ)
        continue;
      reg_read(7'(a), value);
      if (value != RESET_VALUE[a])
        fail($sformatf("%s: register 0x%02h reads 0x%04h after the transfer, expected its reset value 0x%04h with nothing written",
                       what, a, value, RESET_VALUE[a]));
    end
  endtask

  task automatic run_resets();
    logic [15:0] value;
    input_frame stopped;
    frame_record found;
    setup_small();
    cfg_sr_enable = 1'b0;
    picture_mode = 1;
    picture_base = 400;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("resets");
    wait_panel_frames(1, "resets");

    // TX_LOCK alone: HOLD, retrain and video with registers and pads untouched
    tx_lock_pulse(0.0, "TX_LOCK pulse");

    // RX_LOCK alone in mid-line: black from the first missing word, then video
    rx_lock_pulse_in_line(3, 20, 0.0, "RX_LOCK in mid-line");

    // trst_n alone during a shift: IDCODE at the first cycle after the release
    jtag_instruction(IR_BYPASS);
    begin
      bit out;
      jtag_clock(1'b1, 1'b0, out);
      jtag_clock(1'b0, 1'b0, out);
      jtag_clock(1'b0, 1'b0, out);
    end
    fork
      begin
        bit out;
        for (int i = 0; i < 24; i++)
          jtag_clock(1'b0, 1'b1, out);
      end
      begin
        #310.0;
        trst_n = 1'b0;
        #100.0;
        trst_n = 1'b1;
      end
    join
    idcode_expect("trst_n pulse in Shift-DR");
    wait_panel_frames(1, "after trst_n");

    // rst_n alone: TAP kept, registers reset, SPI open after the release time
    jtag_instruction(IR_BYPASS);
    rst_n_pulse(3.1, "rst_n pulse");
    bypass_expect("TAP after rst_n");
    wait_panel_frames(1, "after rst_n");

    // the source stops in mid-frame: the rest black, black frames, then video
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_input_frames(1);
    stopped = inputs[$];
    src_stop_line = 4;
    wait_input_frames(0);
    wait_link(4 * frame_cycles());
    reg_read(A_STATUS, value);
    if (!value[8])
      fail($sformatf("STATUS 0x%04h two frames after the source stopped, expected source lost", value));
    irq_expect(I_SOURCE_LOST, 1'b1, "source stopped");
    begin
      int cut;
      int black;
      cut = -1;
      black = 0;
      foreach (parser.frames[i])
        if (parser.frames[i].source != null)
          if (!parser.frames[i].source.whole && parser.frames[i].kind == FRAME_CUT)
            cut = parser.frames[i].first_black_line;
      if (frame_of(stopped) < 0) begin
        fail("no panel frame of the input frame that stopped at line 4");
      end else begin
        found = parser.frames[frame_of(stopped)];
        if (found.lengths.size() < 4 || found.lengths[3] != cfg_line_cycles + parser.window())
          fail($sformatf("panel line 3 before the missing input line 4 lasted %0d link cycles, expected LINE_CYCLES + W = %0d",
                         found.lengths.size() < 4 ? -1 : found.lengths[3], cfg_line_cycles + parser.window()));
      end
      foreach (parser.frames[i])
        if (parser.frames[i].start_time > $realtime - 2.5 * frame_cycles() * link_ns && parser.frames[i].kind == FRAME_BLACK)
          black++;
      if (cut != 4)
        fail($sformatf("the frame whose source stopped at line 4 turned black at line %0d", cut));
      if (black < 2)
        fail($sformatf("%0d black frames while the source was stopped, expected all", black));
    end
    src_video = 1'b1;
    begin
      realtime back;
      back = $realtime;
      wait_panel_frames(3, "source back");
      resume_expect(back, back, 1, 1, "source back");
    end
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    reg_write(A_IRQ, 16'h003F);

    // every reset together
    pads_checked = 1'b0;
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    #($urandom_range(0, 3000) * 1.0);
    rst_n = 1'b0;
    trst_n = 1'b0;
    edpb_tb_pkg::rx_lock = 1'b0;
    edpb_tb_pkg::tx_lock = 1'b0;
    #400.0;
    check_reset_levels("all resets");
    #800.0;
    rst_n = 1'b1;
    trst_n = 1'b1;
    edpb_tb_pkg::rx_lock = 1'b1;
    edpb_tb_pkg::tx_lock = 1'b1;
    wait_link(8);
    ctrl_shadow = 16'h0002;
    pads_checked = 1'b1;
    for (int a = 0; a < 18; a++)
      if (a != 2 && a != 3)
        reg_expect(7'(a), 16'hFFFF, RESET_VALUE[a], "all resets");
    jtag_idle(1);
    idcode_expect("all resets");
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("all resets");
    wait_panel_frames(2, "all resets");
  endtask

  // resets placed at many phases of the clocks and of an SPI transfer
  task automatic run_reset_sweep();
    setup_small();
    cfg_sr_enable = 1'b0;
    picture_mode = 1;
    picture_base = 500;

    // rst_n around the end of an SPI write
    for (int step = 0; step < 6; step++) begin
      fork
        begin
          reg_write(A_SR_FRAMES, 16'h0077);
        end
        begin
          #(2350.0 - 100.0 + step * 41.0);
          rst_n = 1'b0;
          #1000.0;
          rst_n = 1'b1;
        end
      join
      wait_link(5);
      ctrl_shadow = 16'h0002;
      reg_expect(A_SR_FRAMES, 16'hFFFF, 16'h0004, $sformatf("rst_n at step %0d of a write", step));
      reg_write(A_SR_FRAMES, 16'h0011);
      reg_expect(A_SR_FRAMES, 16'hFFFF, 16'h0011, $sformatf("write after rst_n at step %0d", step));
    end

    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("reset sweep");
    wait_panel_frames(1, "reset sweep");

    // RX_LOCK at four phases of TMDS_CLK in different lines
    for (int step = 0; step < 4; step++)
      rx_lock_pulse_in_line(1 + step, 8 + 12 * step, step * hdmi_ns / 2.0 + 0.3, $sformatf("RX_LOCK phase %0d", step));

    // TX_LOCK at phases of the link clock, and where the shortest TPS2 ends next to a line start
    tx_lock_pulse(0.2, "TX_LOCK phase 0");
    for (int step = 0; step < 5; step++)
      tx_lock_before_line(3 - step, 0.3 + step * link_ns / 5.0, $sformatf("TX_LOCK, TPS2 minimum %0d cycles before a line start", 3 - step));

    // rst_n at two phases of both clocks
    rst_n_pulse(1.7, "rst_n phase 0");
    rst_n_pulse(5.9, "rst_n phase 1");
    wait_panel_frames(1, "reset sweep");

    // Writes of MVID 0xA5C3 after 11 to 30 rising SCLK edges in rst_n, starting either with the bit whose
    // high phase spans the release or with the next one, and with 0 to 8 bits after them. Then a 24-bit
    // write of MVID 0x2000 cut by the release, whose last 14 bits begin with the command of a CHIP_ID read.
    // None of them writes anything.
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    spi_across_release(11, 64'h0F_A5C3, 34, "MVID write from the 11th bit, the one across the release");
    spi_across_release(19, {24'h0F_A5C3, 3'b101}, 46, "MVID write after 19 bits in rst_n and 3 bits more");
    spi_across_release(30, {24'h0F_A5C3, 8'hFF}, 61, "MVID write from the 30th bit and 8 bits more");
    spi_across_release(11, 64'h0F_2000, 24, "24-bit write with 11 of its rising edges in rst_n");
  endtask

  // Every panel frame that starts after input frame 'from' started is a whole video frame, 'least' of them
  // at least. One line reports all of them, because fail() prints only the first 60 failures of a run.
  task automatic video_since_expect(input_frame from, int least, string what);
    int seen;
    int video;
    frame_record f;
    frame_record wrong;
    seen = 0;
    video = 0;
    wrong = null;
    foreach (parser.frames[i]) begin
      f = parser.frames[i];
      if (f.start_time <= from.start)
        continue;
      seen++;
      if (f.kind == FRAME_VIDEO && f.lines_seen == parser.v_active && !f.interrupted)
        video++;
      else if (wrong == null)
        wrong = f;
    end
    note($sformatf("%s: %0d of %0d panel frames video from input frame %0d on", what, video, seen, from.id));
    if (wrong != null)
      fail($sformatf("%s: %0d of %0d panel frames from input frame %0d on are not video, the first being panel frame %0d, %s with %0d of %0d lines video (first black line %0d), expected every frame video with panel line 0 from input line 0",
                     what, seen - video, seen, from.id, wrong.index, frame_kind_name(wrong.kind), wrong.video_lines, parser.v_active, wrong.first_black_line));
    if (seen < least)
      fail($sformatf("%s: %0d panel frames from input frame %0d on, expected %0d at least", what, seen, from.id, least));
  endtask

  // RX_LOCK falls at the start of the first blanking line and rises 1.5 us later in the second, and VSYNC
  // moves to characters 'from' to 'to' - 1 of the frame meanwhile. Video must come back with the input
  // frame after the first one that starts after the release.
  task automatic release_vsync_case(int from, int to, bit low, string what);
    input_frame second;

    // video with VSYNC clear of the active lines
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    src_vsync_from = -1;
    src_vsync_to = -1;
    wait_video_frame($realtime, 6, $sformatf("%s, before the pulse", what));

    // pulse
    while (!(gen_line == src_v_active && gen_char < 4))
      @(negedge tmds_clock);
    edpb_tb_pkg::rx_lock = 1'b0;
    src_vsync_from = from;
    src_vsync_to = to;
    src_vsync_low = low;
    #1500.0;
    edpb_tb_pkg::rx_lock = 1'b1;

    wait_input_frames(2);
    second = inputs[$];
    wait_panel_frames(9, what);
    video_since_expect(second, 8, what);
  endtask

  // slow skewed TMDS, the fastest TMDS on four lanes, and two lanes refused
  task automatic run_tmds();
    logic [15:0] value;
    int expected;
    int first;
    input_frame narrow;
    setup_slow();
    picture_mode = 1;
    picture_base = 600;
    src_vsync_low = 1'b1;
    src_skew = '{0, 2, 1};
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("slow TMDS");
    wait_panel_frames(2, "slow TMDS");
    reg_read(A_TMDS_RATE, value);
    expected = $rtoi(1024.0 * link_ns / (2.0 * hdmi_ns));
    if (value < expected || value > expected + 1)
      fail($sformatf("TMDS_RATE %0d at 12.5 MHz, expected %0d", value, expected));

    // lines shorter and longer than H_ACTIVE
    next_width = 56;
    wait_input_frames(1);
    next_width = 72;
    wait_input_frames(1);
    wait_panel_frames(3, "odd widths");

    // 82.5 MHz TMDS_CLK on four lanes
    edpb_tb_pkg::rx_lock = 1'b0;
    setup_fast(1'b1);
    src_skew = '{1, 0, 2};
    src_vsync_low = 1'b0;
    configure();
    #1000.0;
    edpb_tb_pkg::rx_lock = 1'b1;
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("82.5 MHz, four lanes");
    wait_panel_frames(3, "82.5 MHz, four lanes");
    reg_read(A_TMDS_RATE, value);
    expected = $rtoi(1024.0 * link_ns / (2.0 * hdmi_ns));
    if (value < expected || value > expected + 1)
      fail($sformatf("TMDS_RATE %0d at 82.5 MHz, expected %0d", value, expected));
    reg_read(A_STATUS, value);
    if (value[7])
      fail("STATUS.refused set on four lanes");

    // two lanes at 82.5 MHz: refused, black frames
    setup_fast(1'b0);
    configure();
    wait_settled();
    parser.steady = 1'b1;
    start_link("82.5 MHz, two lanes");
    parser.policy = POLICY_BLACK;
    wait_panel_frames(3, "two lanes refused");
    reg_read(A_STATUS, value);
    if (!value[7] || value[9])
      fail($sformatf("STATUS 0x%04h on two lanes above RATE_LIMIT, expected refused set and video clear", value));
    irq_expect(I_REFUSED, 1'b1, "two lanes refused");
    if (link_ready !== 1'b0)
      fail("link_ready high while refused");

    // a higher RATE_LIMIT lets the same input through
    reg_write(A_CTRL, ctrl_value(1'b0));
    off_expect("refused link disabled");
    reg_write(A_RATE_LIMIT, 16'h03FF);
    parser.policy = POLICY_ANY;
    start_link("RATE_LIMIT raised");
    parser.policy = POLICY_VIDEO;
    wait_panel_frames(3, "RATE_LIMIT raised");
    reg_read(A_STATUS, value);
    if (value[7] || !value[9])
      fail($sformatf("STATUS 0x%04h with RATE_LIMIT above TMDS_RATE, expected refused clear and video set", value));

    // VSYNC from the first control character after the last active line to the end of line V_ACTIVE
    setup_short(5, 10, 2);
    src_skew = '{0, 0, 0};
    configure();
    src_vsync_from = (cfg_v_active - 1) * cfg_h_total + cfg_h_active;
    src_vsync_to = (cfg_v_active + 1) * cfg_h_total;
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("VSYNC after the last active line");
    first = parser.frames.size();
    wait_panel_frames(3, "VSYNC after the last active line");
    video_frames_expect(first, "VSYNC starting at the first control character after the last active line");

    // VSYNC in every control character of the last blanking line, up to the first data character of line 0,
    // moved there in an active line
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    while (gen_line != 1)
      @(negedge tmds_clock);
    src_vsync_from = (cfg_v_total - 1) * cfg_h_total;
    src_vsync_to = cfg_v_total * cfg_h_total;
    wait_input_frames(1);
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    first = parser.frames.size();
    wait_panel_frames(4, "VSYNC up to line 0");
    video_frames_expect(first, "VSYNC ending at the first data character of line 0");

    // VSYNC in every control character of the vertical blanking, so that its control period shows no other level
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    while (gen_line != 1)
      @(negedge tmds_clock);
    src_vsync_from = (cfg_v_active - 1) * cfg_h_total + cfg_h_active;
    src_vsync_to = cfg_v_total * cfg_h_total;
    wait_input_frames(1);
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    first = parser.frames.size();
    wait_panel_frames(3, "VSYNC over the whole blanking");
    video_frames_expect(first, "VSYNC in every control character of the vertical blanking");

    // one active line in six, with VSYNC pulses that touch line 0
    setup_short(1, 6, 2);
    src_vsync_from = -1;
    src_vsync_to = -1;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("one active line");
    wait_panel_frames(2, "one active line");
    release_vsync_case((cfg_v_total - 1) * cfg_h_total, cfg_v_total * cfg_h_total, 1'b0, "one active line, VSYNC high over the last blanking line");
    release_vsync_case((cfg_v_total - 1) * cfg_h_total, cfg_v_total * cfg_h_total, 1'b1, "one active line, VSYNC low over the last blanking line");
    release_vsync_case(cfg_h_active, 2 * cfg_h_total, 1'b1, "one active line, VSYNC low from the end of line 0 to the end of blanking line 0");
    release_vsync_case(cfg_h_active, 3 * cfg_h_total, 1'b0, "one active line, VSYNC high from the end of line 0 to the end of blanking line 1");
    release_vsync_case(cfg_h_active, 3 * cfg_h_total, 1'b1, "one active line, VSYNC low from the end of line 0 to the end of blanking line 1");

    // two active lines in seven, VSYNC over the whole vertical blanking and clear between the lines
    setup_short(2, 7, 2);
    src_vsync_from = -1;
    src_vsync_to = -1;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("two active lines");
    wait_panel_frames(2, "two active lines");
    release_vsync_case(cfg_h_total + cfg_h_active, cfg_v_total * cfg_h_total, 1'b0, "two active lines, VSYNC high over the vertical blanking");
    release_vsync_case(cfg_h_total + cfg_h_active, cfg_v_total * cfg_h_total, 1'b1, "two active lines, VSYNC low over the vertical blanking");
  endtask

  function automatic int frame_of(input_frame source);
    foreach (parser.frames[i])
      if (parser.frames[i].source == source)
        return i;
    return -1;
  endfunction

  // from the arrival of an input frame's first line to the end of the line that a move cut
  function automatic real cut_offset(frame_record f, input_frame source);
    return (f.cut_end + link_ns / 2.0 - source.arrival[0]) / link_ns;
  endfunction

  // every data character, every control code, single-bit CRC changes and moves of the panel timing
  task automatic run_content();
    logic [15:0] value;
    int line;
    int previous [2];
    int missing;
    input_frame long_frame;
    input_frame short_frame;
    input_frame next_frame;
    frame_record found;
    int index;
    real offset;
    real taken;
    int moves_before;
    setup_small();
    cfg_sr_enable = 1'b0;
    src_all_controls = 1'b1;
    fixed_picture(700);
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("content");
    wait_panel_frames(2, "still picture");

    // every data character on every channel at both pixel parities, decoded as DVI 1.0
    for (int c = 0; c < 3; c++)
      for (int parity = 0; parity < 2; parity++)
        for (int q = 0; q < 1024; q++)
          raw_seen[c][parity][q] = 1'b0;
    picture_mode = 1;
    picture_base = RAW_PICTURE;
    wait_input_frames(5);
    picture_mode = 0;
    wait_panel_frames(3, "raw characters");
    missing = 0;
    for (int c = 0; c < 3; c++)
      for (int parity = 0; parity < 2; parity++)
        for (int q = 0; q < 1024; q++)
          if (!raw_seen[c][parity][q] && !is_control(10'(q)))
            missing++;
    if (missing != 0)
      fail($sformatf("bench: %0d data characters not sent on some channel and pixel parity", missing));

    // Changes whose line CRC differs from the line before in one bit, each bit once. Lines 6 and 7 take
    // turns, so CHANGED_LINE names the line of the last change.
    wait_input_frames(2);
    previous = '{700, 700};
    line_picture[6] = crc_bit_picture(700, 6, 0);
    previous[0] = line_picture[6];
    wait_input_frames(1);
    for (int k = 0; k < 16; k++) begin
      line = 6 + k % 2;
      if (k < 15) begin
        previous[(k + 1) % 2] = crc_bit_picture(previous[(k + 1) % 2], 6 + (k + 1) % 2, k + 1);
        line_picture[6 + (k + 1) % 2] = previous[(k + 1) % 2];
      end
      wait_input_frames(1);
      reg_expect(A_CHANGED_LINE, 16'hFFFF, 16'(line), $sformatf("line %0d changed with its CRC differing in bit %0d", line, k));
    end
    irq_expect(I_CHANGED_LINE, 1'b1, "single-bit CRC changes");
    reg_write(A_IRQ, 16'h003F);
    wait_input_frames(3);
    irq_expect(I_CHANGED_LINE, 1'b0, "unchanged frames after the changes");

    // An input frame two lines short: its two last lines have no counterpart in the next frame, which must
    // report them as changed. The panel shows a frame cut to black and black frames meanwhile.
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    next_lines = cfg_v_active - 2;
    wait_input_frames(3);
    irq_expect(I_CHANGED_LINE, 1'b1, "lines missing from the frame before");
    reg_expect(A_CHANGED_LINE, 16'hFFFF, 16'(cfg_v_active - 1), "lines missing from the frame before");
    reg_write(A_IRQ, 16'h003F);
    wait_video_frame($realtime, 4, "after a short input frame");

    // An input frame five lines long. Line V_TOTAL - 1 waits LINE_CYCLES + W for the anchor and unlocks
    // the panel timing, the late frame start then comes in the panel's active lines, and the panel repeats
    // line V_TOTAL - LAG - 1 until the next input frame start moves it.
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    wait_input_frames(1);
    long_frame = inputs[$];
    src_v_total = cfg_v_total + 5;
    wait_input_frames(1);
    src_v_total = cfg_v_total;
    wait_input_frames(1);
    next_frame = inputs[$];
    wait_link(cfg_lag * cfg_line_cycles / 2);
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    wait_panel_frames(2, "after the late frame start");
    index = frame_of(long_frame);
    if (index < 0 || index + 1 >= parser.frames.size()) begin
      fail("late frame start: no panel frame of the long input frame and none after it");
    end else begin
      found = parser.frames[index];
      if (found.lengths.size() != cfg_v_total || found.lengths[cfg_v_total - 1] != cfg_line_cycles + parser.window())
        fail($sformatf("late frame start: the frame before it has %0d lines and a last line of %0d link cycles, expected V_TOTAL and LINE_CYCLES + W = %0d",
                       found.lengths.size(), found.lengths.size() > 0 ? found.lengths[$] : -1, cfg_line_cycles + parser.window()));
      found = parser.frames[index + 1];
      for (int n = 0; n < cfg_v_active && n < found.lengths.size(); n++)
        if (found.lengths[n] != cfg_line_cycles)
          fail($sformatf("late frame start: unlocked active line %0d lasted %0d link cycles, expected LINE_CYCLES", n, found.lengths[n]));
      offset = cut_offset(found, next_frame);
      note($sformatf("late frame start: panel frame of %0d lines, line %0d cut to %0d cycles, %0.2f link cycles after the next input frame start arrived",
                     found.line_total, found.cut_line, found.cut_line >= 0 ? found.lengths[found.cut_line] : -1, offset));
      if (!found.moved || found.cut_line < 0 || found.line_total <= cfg_v_total)
        fail($sformatf("late frame start: panel frame of %0d lines with %s, expected line V_TOTAL - LAG - 1 repeated up to a cut", found.line_total, found.cut_line < 0 ? "no cut" : "a cut"));
      else if (offset < 0.0 || offset > 62.0)
        fail($sformatf("late frame start: the repeated line ended %0.2f link cycles after the next input frame start arrived, expected with it", offset));
    end

    // An input frame one and a half lines short. Its successor's frame start comes in the panel's first
    // blanking line, which ends with it after its blanking sequence and MSA, and line V_TOTAL - LAG follows.
    parser.steady = 1'b0;
    wait_input_frames(1);
    short_frame = inputs[$];
    src_v_total = cfg_v_total - 2;
    src_frame_extra = cfg_h_total / 2;
    wait_input_frames(1);
    src_v_total = cfg_v_total;
    next_frame = inputs[$];
    wait_link(cfg_lag * cfg_line_cycles / 2);
    parser.steady = 1'b1;
    wait_panel_frames(2, "after the early frame start");
    found = (frame_of(short_frame) >= 0) ? parser.frames[frame_of(short_frame)] : null;
    taken = 40.0;
    if (found == null) begin
      fail("early frame start: no panel frame of the short input frame");
    end else begin
      offset = cut_offset(found, next_frame);
      note($sformatf("early frame start: panel frame of %0d lines, line %0d cut to %0d cycles, %0.2f link cycles after the input frame start arrived",
                     found.line_total, found.cut_line, found.cut_line >= 0 ? found.lengths[found.cut_line] : -1, offset));
      if (found.cut_line != cfg_v_active || found.line_total != cfg_v_active + 1 + cfg_lag)
        fail($sformatf("early frame start: panel frame of %0d lines cut at line %0d, expected line V_ACTIVE %0d cut and %0d lines",
                       found.line_total, found.cut_line, cfg_v_active, cfg_v_active + 1 + cfg_lag));
      else if (offset < 0.0 || offset > 62.0)
        fail($sformatf("early frame start: line %0d ended %0.2f link cycles after the input frame start arrived, expected with it", cfg_v_active, offset));
      else
        taken = offset;
    end

    // An input frame start placed in the first cycles of the first blanking line, from the delay just seen:
    // that line still runs to its cycle 16
    parser.steady = 1'b0;
    wait_input_frames(1);
    short_frame = inputs[$];
    begin
      real span;
      int characters;
      int lines;
      span = ((cfg_v_active - 1) * parser.line_period + (cfg_lag + 1) * cfg_line_cycles + parser.last_lag + 7.0 - taken) * link_ns / hdmi_ns;
      characters = $rtoi(span + 0.5);
      lines = (characters + cfg_h_total / 2) / cfg_h_total;
      src_v_total = lines;
      src_frame_extra = characters - lines * cfg_h_total;
    end
    wait_input_frames(1);
    src_v_total = cfg_v_total;
    next_frame = inputs[$];
    wait_link(cfg_lag * cfg_line_cycles / 2);
    parser.steady = 1'b1;
    wait_panel_frames(2, "after the frame start at cycle 7");
    found = (frame_of(short_frame) >= 0) ? parser.frames[frame_of(short_frame)] : null;
    if (found == null) begin
      fail("frame start early in a line: no panel frame of the short input frame");
    end else begin
      note($sformatf("frame start early in a line: panel frame of %0d lines, line %0d cut to %0d cycles, %0.2f link cycles after the input frame start arrived",
                     found.line_total, found.cut_line, found.cut_line >= 0 ? found.lengths[found.cut_line] : -1, cut_offset(found, next_frame)));
      // "at its cycle 16" is read as a length of 16 or of 17 cycles
      if (found.cut_line != cfg_v_active || found.lengths[cfg_v_active] < 16 || found.lengths[cfg_v_active] > 17)
        fail($sformatf("frame start early in a line: line %0d cut to %0d link cycles, expected line V_ACTIVE %0d cut at its cycle 16",
                       found.cut_line, found.cut_line >= 0 ? found.lengths[found.cut_line] : -1, cfg_v_active));
    end
    wait_panel_frames(2, "after the moves");

    // With CTRL.enable clear an input frame start moves the panel timing at once, even a late one that
    // comes in the panel's active lines, so the link enabled right after it sees no move.
    reg_write(A_CTRL, ctrl_value(1'b0));
    off_expect("frame start with CTRL.enable clear");
    parser.steady = 1'b0;
    wait_input_frames(1);
    src_v_total = cfg_v_total + 5;
    wait_input_frames(1);
    src_v_total = cfg_v_total;
    moves_before = parser.moves;
    parser.steady = 1'b1;
    start_link("frame start with CTRL.enable clear");
    wait_panel_frames(2, "frame start with CTRL.enable clear");
    wait_frame_start();
    if (parser.moves != moves_before)
      fail($sformatf("link enabled after a late input frame start with CTRL.enable clear: %0d moves, expected the move at once before the link started",
                     parser.moves - moves_before));

    // LAG written with the link up, just after a panel frame start: the next panel frame start takes it, so
    // the input frame start within the frame of the write is still in step, and the one after that moves the
    // panel timing once in blanking. Going down it cuts line V_TOTAL - LAG - 1 of the new LAG, going up it
    // repeats it until a frame start.
    for (int step = 0; step < 2; step++) begin
      int new_lag;
      int written_in;
      new_lag = step == 0 ? cfg_lag - 1 : cfg_lag;
      parser.policy = POLICY_ANY;
      parser.steady = 1'b0;
      moves_before = parser.moves;
      wait_frame_start();
      written_in = parser.frame_starts;
      reg_write(A_LAG, 16'(new_lag));
      wait_input_frames(4);
      parser.lag_before = new_lag;
      parser.policy = POLICY_VIDEO;
      parser.steady = 1'b1;
      wait_panel_frames(2, $sformatf("LAG %0d written with the link up", new_lag));
      if (parser.moves - moves_before != 1)
        fail($sformatf("LAG %0d written with the link up: %0d moves, expected one", new_lag, parser.moves - moves_before));
      foreach (parser.frames[i])
        if (parser.frames[i].index == written_in && parser.frames[i].moved)
          fail($sformatf("LAG %0d written with the link up: the panel timing moved in frame %0d, the frame of the write, before a panel frame start took it",
                         new_lag, written_in));
    end

    // LAG written up with the link up, just after a panel frame start, while the input frame in progress runs
    // short, so that its successor's frame start comes early in line V_TOTAL - LAG of the new LAG, inside the
    // frame of the write. That frame still runs with the old LAG, and for it the frame start is out of step in
    // a blanking line: the line is cut and line V_TOTAL - LAG of the old LAG follows. The next input frame start
    // finds the new LAG in force and moves the panel timing again, so there are two moves, the first in the
    // frame of the write. A generator that took the move's line from the new LAG before the panel frame start
    // would find that frame start in step.
    begin
      int old_lag;
      int written_in;
      int target;
      int characters;
      bit seen;
      old_lag = cfg_lag - 1;
      parser.policy = POLICY_ANY;
      parser.steady = 1'b0;
      wait_frame_start();
      reg_write(A_LAG, 16'(old_lag));
      wait_input_frames(4);
      parser.lag_before = old_lag;
      parser.policy = POLICY_VIDEO;
      parser.steady = 1'b1;
      wait_panel_frames(2, "LAG written down before an early frame start");

      parser.policy = POLICY_ANY;
      parser.steady = 1'b0;
      moves_before = parser.moves;
      wait_frame_start();
      written_in = parser.frame_starts;
      // A locked frame start comes at the end of line V_TOTAL - LAG - 1 of the old LAG, which is line
      // V_TOTAL - LAG of the new one. Take it back to the middle of cycles 16 to W - 1 of that line.
      target = (16 + parser.window()) / 2;
      characters = $rtoi((cfg_line_cycles - target) * link_ns / hdmi_ns + 0.5);
      src_v_total = cfg_v_total - 1;
      src_frame_extra = cfg_h_total - characters;
      reg_write(A_LAG, 16'(cfg_lag));
      // the parser takes the new LAG at the next panel frame start, as the generator does
      parser.lag = old_lag;
      parser.lag_before = old_lag;
      wait_input_frames(1);
      src_v_total = cfg_v_total;
      wait_frame_start();
      parser.lag = cfg_lag;
      wait_input_frames(4);
      parser.lag_before = cfg_lag;
      parser.policy = POLICY_VIDEO;
      parser.steady = 1'b1;
      wait_panel_frames(2, "LAG written up with an early frame start");
      if (parser.moves - moves_before != 2)
        fail($sformatf("LAG %0d written with the link up and an early frame start: %0d moves, expected two", cfg_lag,
                       parser.moves - moves_before));
      seen = 1'b0;
      foreach (parser.frames[i])
        if (parser.frames[i].index == written_in) begin
          seen = 1'b1;
          note($sformatf("LAG %0d written with an early frame start: frame %0d of %0d lines, line %0d cut to %0d link cycles",
                         cfg_lag, written_in, parser.frames[i].line_total, parser.frames[i].cut_line,
                         parser.frames[i].cut_line >= 0 ? parser.frames[i].lengths[parser.frames[i].cut_line] : -1));
          if (!parser.frames[i].moved || parser.frames[i].cut_line != cfg_v_total - old_lag - 1)
            fail($sformatf("LAG %0d written with the link up and an early frame start: frame %0d, the frame of the write, %s, expected line V_TOTAL - LAG - 1 = %0d of the old LAG %0d cut",
                           cfg_lag, written_in, parser.frames[i].moved ? $sformatf("cut at line %0d", parser.frames[i].cut_line) : "not moved",
                           cfg_v_total - old_lag - 1, old_lag));
        end
      if (!seen)
        fail($sformatf("LAG %0d written with the link up and an early frame start: no record of frame %0d", cfg_lag, written_in));
    end
  endtask

  // TMDS_RATE with every clock on TCK, rst_n in test mode, and the chip after test mode
  task automatic run_testmode();
    logic [15:0] value;
    logic [71:0] captured;
    real ratio;
    real elapsed;
    int lowest;
    int expected;
    setup_small();
    cfg_sr_enable = 1'b0;
    picture_mode = 1;
    picture_base = 800;
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("before test mode");
    wait_panel_frames(1, "before test mode");
    reg_write(A_SR_FRAMES, 16'h0055);

    // test mode, then rst_n, then more than two windows of 1024 TCK cycles
    jtag_instruction(IR_SCAN_MODE);
    parser.policy = POLICY_ANY;
    parser.steady = 1'b0;
    test_mode = 1'b1;
    pads_checked = 1'b0;
    miso_checked = 1'b0;
    jtag_dr(1, 72'h1, captured);
    wait_tmds(4);
    rst_n = 1'b0;
    #1000.0;
    rst_n = 1'b1;
    repeat (2100) @(posedge tck);

    // Both domains ran on TCK, so the window read right after test mode counts one TMDS cycle per link
    // cycle, except for the link cycles after the exit that it may already hold.
    jtag_dr(1, 72'h0, captured);
    test_mode = 1'b0;
    miso_checked = 1'b1;
    ctrl_shadow = 16'h0002;
    reg_read(A_TMDS_RATE, value);
    ratio = link_ns / (2.0 * hdmi_ns);
    elapsed = (40.0 + 100.0 + 8 * 100.0) / link_ns + 8.0;
    lowest = 1024 - $rtoi((1.0 - ratio) * elapsed + 1.0);
    note($sformatf("TMDS_RATE %0d right after test mode", value));
    if (value < lowest || value > 1024)
      fail($sformatf("TMDS_RATE %0d right after test mode, expected %0d to 1024 from the window on TCK", value, lowest));

    // rst_n in test mode reset the registers
    pads_checked = 1'b1;
    reg_expect(A_SR_FRAMES, 16'hFFFF, 16'h0004, "rst_n in test mode");
    reg_expect(A_CTRL, 16'hFFFF, 16'h0002, "rst_n in test mode");
    state_expect(S_OFF, "rst_n in test mode");
    jtag_instruction(IR_SCAN_MODE);
    jtag_dr(1, 72'h0, captured);
    if (captured[0])
      fail("SCAN_MODE still set after it was written 0");

    // back to normal
    wait_link(2100);
    reg_read(A_TMDS_RATE, value);
    expected = $rtoi(1024.0 * ratio);
    if (value < expected || value > expected + 1)
      fail($sformatf("TMDS_RATE %0d after test mode, expected %0d", value, expected));
    configure();
    wait_settled();
    parser.policy = POLICY_VIDEO;
    parser.steady = 1'b1;
    start_link("after test mode");
    wait_panel_frames(2, "after test mode");
  endtask

  // run selection
  initial begin
    string test;
    real watchdog_us;
    if (!$value$plusargs("test=%s", test))
      test = "workload4";
    void'($urandom(test.len() * 7919 + 17));
    build_tables();
    for (int c = 0; c < 3; c++)
      encoders[c] = new;
    parser = new;
    panel = new;
    parser.panel = panel;
    parser.trace = $test$plusargs("trace_lines");
    #0.001;
    parser.link_ns = link_ns;
    panel.drift = ($urandom_range(0, 1) == 1) ? 100.0e-6 : -100.0e-6;
    hdmi_ns = 10.0;
    src_video = (test != "registers");
    fixed_picture(1);

    // MVID and NVID patterns, so that every bit is seen as 0 and as 1
    case (test)
      "workload4": begin
        cfg_mvid = 'hFFFF;
        cfg_nvid = 'hFFFF;
      end
      "workload2": begin
        cfg_mvid = 'h0000;
        cfg_nvid = 'h0000;
      end
      "bist": begin
        cfg_mvid = 'hD5A3;
        cfg_nvid = 'h8ACE;
      end
      "content": begin
        cfg_mvid = int'($urandom_range(0, 65535));
        cfg_nvid = int'($urandom_range(0, 65535));
      end
      default: ;
    endcase
    case (test)
      "workload4": watchdog_us = 12000.0;
      "workload2": watchdog_us = 1500.0;
      "tmds": watchdog_us = 2000.0;
      "tall": watchdog_us = 8000.0;
      default: watchdog_us = 3000.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s not finished after %0.0f us", test, watchdog_us));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    power_up();
    jtag_idle(1);
    case (test)
      "workload4": run_workload(1'b1);
      "workload2": run_workload(1'b0);
      "selfrefresh": run_selfrefresh();
      "sourceloss": run_sourceloss();
      "registers": run_registers();
      "bist": run_bist();
      "resets": run_resets();
      "reset_sweep": run_reset_sweep();
      "tmds": run_tmds();
      "content": run_content();
      "tall": run_tall();
      "testmode": run_testmode();
      default: fail($sformatf("unknown test %s", test));
    endcase
    panel.tick($realtime);
    $display("summary %s: %0d panel frames, %0d trainings, %0d self-refresh entries, panel showed %0d received and %0d own frames, %0d tears, %0d failures",
             test, parser.frames.size(), parser.trainings.size(), parser.entries.size(), panel.link_frames, panel.own_frames, panel.tears, errors);
    $display("summary %s: %0d moves of the panel timing, D from %0.2f to %0.2f link cycles over %0d anchored lines",
             test, parser.moves, parser.lag_least, parser.lag_most, parser.lags_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
