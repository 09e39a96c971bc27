// All logic of the bridge between the pad ring and the PHY. Video enters in the
// TMDS domain, crosses into the link domain through the pixel FIFO, and leaves
// through the lane datapath, whose clock is gated in self-refresh. The TAP runs
// on TCK and switches every core clock to TCK in test mode.
module edpb_core
  import edpb_pkg::*;
(
  input  logic        rst_n,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        trst_n,
  output logic        tdo,
  input  logic        scan_en,
  output logic        irq_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        edp_hpd,
  input  logic        hdmi_5v,
  input  logic        sr_inhibit,
  output logic        spi_miso,
  output logic        hdmi_hpd,
  output logic        panel_vdd_en,
  output logic        panel_bl_en,
  output logic        sr_active,
  output logic        link_ready,
  input  logic        phy_tmds_clk,
  input  logic [59:0] phy_tmds_data,
  input  logic        phy_rx_lock,
  input  logic        phy_link_clk,
  output logic [79:0] phy_lane_data,
  output logic [3:0]  phy_lane_eidle,
  input  logic        phy_tx_lock
);

  // clocks and resets
  logic test_mode_register;
  logic test_mode;
  logic link_clock;
  logic tmds_clock;
  logic lane_clock;
  logic link_reset_n;
  logic tmds_reset_n;
  logic tmds_reset_source_n;

  clock_mux u_link_clock_mux (
    .clock0(phy_link_clk),
    .clock1(tck),
    .select(test_mode),
    .clock (link_clock)
  );

  clock_mux u_tmds_clock_mux (
    .clock0(phy_tmds_clk),
    .clock1(tck),
    .select(test_mode),
    .clock (tmds_clock)
  );

  reset_sync u_link_reset_sync (
    .clock       (link_clock),
    .reset_n     (rst_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n_out (link_reset_n)
  );

  assign tmds_reset_source_n = rst_n & phy_rx_lock;

  reset_sync u_tmds_reset_sync (
    .clock       (tmds_clock),
    .reset_n     (tmds_reset_source_n),
    .test_mode   (test_mode),
    .test_reset_n(rst_n),
    .reset_n_out (tmds_reset_n)
  );

  // pin synchronizers
  logic panel_present;
  logic source_present;
  logic rx_lock;
  logic tx_lock;
  logic sr_inhibit_sync;

  sync_cell u_hpd_sync (
    .clock   (link_clock),
    .reset_n (link_reset_n),
    .data_in (edp_hpd),
    .data_out(panel_present)
  );

  sync_cell u_5v_sync (
    .clock   (link_clock),
    .reset_n (link_reset_n),
    .data_in (hdmi_5v),
    .data_out(source_present)
  );

  sync_cell u_inhibit_sync (
    .clock   (link_clock),
    .reset_n (link_reset_n),
    .data_in (sr_inhibit),
    .data_out(sr_inhibit_sync)
  );

  sync_cell u_rx_lock_sync (
    .clock   (link_clock),
    .reset_n (link_reset_n),
    .data_in (phy_rx_lock),
    .data_out(rx_lock)
  );

  sync_cell u_tx_lock_sync (
    .clock   (link_clock),
    .reset_n (link_reset_n),
    .data_in (phy_tx_lock),
    .data_out(tx_lock)
  );

  // TMDS front end
  logic        tmds_pixel_valid;
  logic [47:0] tmds_pixel_pair;
  logic        tmds_pixel_sof;
  logic        tmds_pixel_sol;
  logic        tmds_pixel_eol;
  logic [2:0]  tmds_cycle_gray;

  tmds_rx u_tmds_rx (
    .clock      (tmds_clock),
    .reset_n    (tmds_reset_n),
    .tmds_data  (phy_tmds_data),
    .pixel_valid(tmds_pixel_valid),
    .pixel_pair (tmds_pixel_pair),
    .pixel_sof  (tmds_pixel_sof),
    .pixel_sol  (tmds_pixel_sol),
    .pixel_eol  (tmds_pixel_eol),
    .cycle_gray (tmds_cycle_gray)
  );

  logic        pixel_valid;
  logic [50:0] pixel_word;
  logic [47:0] pixel_pair;
  logic        pixel_sof;
  logic        pixel_sol;
  logic        pixel_eol;

  pixel_fifo u_pixel_fifo (
    .write_clock  (tmds_clock),
    .write_reset_n(tmds_reset_n),
    .write_valid  (tmds_pixel_valid),
    .write_data   ({tmds_pixel_sof, tmds_pixel_sol, tmds_pixel_eol, tmds_pixel_pair}),
    .read_clock   (link_clock),
    .read_reset_n (link_reset_n),
    .read_valid   (pixel_valid),
    .read_data    (pixel_word)
  );

  assign pixel_sof = pixel_word[50];
  assign pixel_sol = pixel_word[49];
  assign pixel_eol = pixel_word[48];
  assign pixel_pair = pixel_word[47:0];

  // register file and SPI
  logic        reg_write;
  logic        reg_read;
  logic [6:0]  reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;
  logic        spi_miso_function;

  spi_port u_spi_port (
    .clock         (link_clock),
    .reset_n       (link_reset_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso_function),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  logic        enable;
  logic        lanes4;
  logic        sr_enable;
  logic        panel_vdd_en_function;
  logic        panel_bl_en_function;
  logic        hdmi_hpd_function;
  logic [7:0]  sr_frames;
  logic [15:0] tps1_cycles;
  logic [15:0] tps2_cycles;
  logic [10:0] h_active;
  logic [10:0] v_active;
  logic [15:0] line_cycles;
  logic [10:0] v_total;
  logic [1:0]  lag;
  logic [5:0]  tu_valid;
  logic [15:0] h_total;
  logic [15:0] mvid;
  logic [15:0] nvid;
  logic [15:0] rate_limit;
  logic [2:0]  state;
  logic        refused;
  logic        source_lost;
  logic        video_frame;
  logic [15:0] frame_count;
  logic [7:0]  sr_count;
  logic [15:0] tmds_rate;
  logic        event_tx_lock_lost;
  logic        event_source_lost;
  logic        event_sr_entered;
  logic        event_sr_exited;
  logic        event_refused;
  logic        line_changed;
  logic [10:0] changed_line;
  logic        irq;

  csr u_csr (
    .clock             (link_clock),
    .reset_n           (link_reset_n),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .enable            (enable),
    .lanes4            (lanes4),
    .sr_enable         (sr_enable),
    .panel_vdd_en      (panel_vdd_en_function),
    .panel_bl_en       (panel_bl_en_function),
    .hdmi_hpd          (hdmi_hpd_function),
    .sr_frames         (sr_frames),
    .tps1_cycles       (tps1_cycles),
    .tps2_cycles       (tps2_cycles),
    .h_active          (h_active),
    .v_active          (v_active),
    .line_cycles       (line_cycles),
    .v_total           (v_total),
    .lag               (lag),
    .tu_valid          (tu_valid),
    .h_total           (h_total),
    .mvid              (mvid),
    .nvid              (nvid),
    .rate_limit        (rate_limit),
    .state             (state),
    .rx_lock           (rx_lock),
    .tx_lock           (tx_lock),
    .source_present    (source_present),
    .panel_present     (panel_present),
    .refused           (refused),
    .source_lost       (source_lost),
    .video_frame       (video_frame),
    .tmds_rate         (tmds_rate),
    .frame_count       (frame_count),
    .changed_line      (changed_line),
    .sr_count          (sr_count),
    .event_tx_lock_lost(event_tx_lock_lost),
    .event_source_lost (event_source_lost),
    .event_sr_entered  (event_sr_entered),
    .event_sr_exited   (event_sr_exited),
    .event_refused     (event_refused),
    .event_changed_line(line_changed),
    .irq               (irq)
  );

  // BIST
  logic        bist_start_toggle;
  logic        bist_active;
  logic        bist_done;
  logic        bist_mode;
  logic        bist_op_valid;
  logic        bist_op_write;
  logic        bist_op_read;
  logic [8:0]  bist_address;
  logic        bist_data;
  logic [5:0]  line_bist_fail;
  logic [53:0] line_bist_fail_address;
  logic        crc_bist_fail;
  logic [8:0]  crc_bist_fail_address;

  mbist_ctrl u_mbist_ctrl (
    .clock        (link_clock),
    .reset_n      (link_reset_n),
    .start_toggle (bist_start_toggle),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_mode    (bist_mode),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_read (bist_op_read),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  // line CRC and line buffer
  logic frame_done;
  logic frame_identical;

  line_crc u_line_crc (
    .clock            (link_clock),
    .reset_n          (link_reset_n),
    .test_mode        (test_mode),
    .v_active         (v_active),
    .pixel_valid      (pixel_valid),
    .pixel_pair       (pixel_pair),
    .pixel_sof        (pixel_sof),
    .pixel_sol        (pixel_sol),
    .pixel_eol        (pixel_eol),
    .bist_active      (bist_active),
    .source_loss      (event_source_lost),
    .line_changed     (line_changed),
    .changed_line     (changed_line),
    .frame_done       (frame_done),
    .frame_identical  (frame_identical),
    .bist_mode        (bist_mode),
    .bist_op_valid    (bist_op_valid),
    .bist_op_write    (bist_op_write),
    .bist_op_read     (bist_op_read),
    .bist_address     (bist_address),
    .bist_data        (bist_data),
    .bist_fail        (crc_bist_fail),
    .bist_fail_address(crc_bist_fail_address)
  );

  logic        source_frame_start;
  logic        input_frame_start;
  logic        input_line_start;
  logic        input_frame_whole;
  logic        active_end;
  logic        line_start;
  logic [10:0] line_number;
  logic        read_request;
  logic        read_valid;
  logic [63:0] read_word;
  logic        read_missing;

  line_buffer u_line_buffer (
    .clock             (link_clock),
    .reset_n           (link_reset_n),
    .test_mode         (test_mode),
    .lanes4            (lanes4),
    .h_active          (h_active),
    .v_active          (v_active),
    .pixel_valid       (pixel_valid),
    .pixel_pair        (pixel_pair),
    .pixel_sof         (pixel_sof),
    .pixel_sol         (pixel_sol),
    .pixel_eol         (pixel_eol),
    .bist_active       (bist_active),
    .source_loss       (event_source_lost),
    .source_frame_start(source_frame_start),
    .input_frame_start (input_frame_start),
    .input_line_start  (input_line_start),
    .input_frame_whole (input_frame_whole),
    .read_frame_end    (active_end),
    .read_line_start   (line_start),
    .read_line         (line_number),
    .read_request      (read_request),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .read_missing      (read_missing),
    .bist_mode         (bist_mode),
    .bist_op_valid     (bist_op_valid),
    .bist_op_write     (bist_op_write),
    .bist_op_read      (bist_op_read),
    .bist_address      (bist_address),
    .bist_data         (bist_data),
    .bist_fail         (line_bist_fail),
    .bist_fail_address (line_bist_fail_address)
  );

  // self-refresh controller
  logic       lane_clock_enable;
  logic       lane_reset;
  logic [1:0] link_mode;
  logic [2:0] line_kind;
  logic       next_blank;

  sr_ctrl u_sr_ctrl (
    .clock             (link_clock),
    .reset_n           (link_reset_n),
    .enable            (enable),
    .lanes4            (lanes4),
    .sr_enable         (sr_enable),
    .sr_frames         (sr_frames),
    .tps1_cycles       (tps1_cycles),
    .tps2_cycles       (tps2_cycles),
    .v_active          (v_active),
    .line_cycles       (line_cycles),
    .v_total           (v_total),
    .lag               (lag),
    .rate_limit        (rate_limit),
    .panel_present     (panel_present),
    .source_present    (source_present),
    .rx_lock           (rx_lock),
    .tx_lock           (tx_lock),
    .sr_inhibit        (sr_inhibit_sync),
    .tmds_cycle_gray   (tmds_cycle_gray),
    .source_frame_start(source_frame_start),
    .input_frame_start (input_frame_start),
    .input_line_start  (input_line_start),
    .input_frame_whole (input_frame_whole),
    .line_changed      (line_changed),
    .frame_done        (frame_done),
    .frame_identical   (frame_identical),
    .read_missing      (read_missing),
    .bist_active       (bist_active),
    .state             (state),
    .refused           (refused),
    .source_lost       (source_lost),
    .video_frame       (video_frame),
    .frame_count       (frame_count),
    .sr_count          (sr_count),
    .tmds_rate         (tmds_rate),
    .event_tx_lock_lost(event_tx_lock_lost),
    .event_source_lost (event_source_lost),
    .event_sr_entered  (event_sr_entered),
    .event_sr_exited   (event_sr_exited),
    .event_refused     (event_refused),
    .lane_clock_enable (lane_clock_enable),
    .lane_reset        (lane_reset),
    .link_mode         (link_mode),
    .active_end        (active_end),
    .line_start        (line_start),
    .line_number       (line_number),
    .line_kind         (line_kind),
    .next_blank        (next_blank)
  );

  // lane datapath on the gated clock
  clock_gate u_lane_clock_gate (
    .clock      (link_clock),
    .enable     (lane_clock_enable),
    .test_enable(test_mode),
    .gated_clock(lane_clock)
  );

  lane_tx u_lane_tx (
    .clock       (lane_clock),
    .reset_n     (link_reset_n),
    .lane_reset  (lane_reset),
    .lanes4      (lanes4),
    .tu_valid    (tu_valid),
    .h_active    (h_active),
    .v_active    (v_active),
    .h_total     (h_total),
    .v_total     (v_total),
    .mvid        (mvid),
    .nvid        (nvid),
    .link_mode   (link_mode),
    .line_start  (line_start),
    .line_kind   (line_kind),
    .next_blank  (next_blank),
    .read_request(read_request),
    .read_valid  (read_valid),
    .read_word   (read_word),
    .lane_data   (phy_lane_data),
    .lane_eidle  (phy_lane_eidle)
  );

  // TAP, whose scan-mode bit sets every test mux; the constraints hold it at this buffer
  sg13g2_buf_2 u_test_mode_root (
    .A(test_mode_register),
    .X(test_mode)
  );

  jtag_tap u_jtag_tap (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode_register),
    .bist_start_toggle(bist_start_toggle),
    .bist_done        (bist_done),
    .bist_fail        ({crc_bist_fail, line_bist_fail}),
    .bist_fail_address({crc_bist_fail_address, line_bist_fail_address})
  );

  // pad outputs, with the scan outputs in test mode
  logic [5:0] function_out;
  logic [5:0] scan_out;
  logic [5:0] pad_out;

  assign function_out[0] = spi_miso_function;
  assign function_out[1] = hdmi_hpd_function;
  assign function_out[2] = panel_vdd_en_function;
  assign function_out[3] = panel_bl_en_function;
  logic sr_active_function;
  logic link_ready_function;

  always_ff @(posedge link_clock or negedge link_reset_n) begin
    if (!link_reset_n) begin
      sr_active_function <= 1'b0;
      link_ready_function <= 1'b0;
    end else begin
      sr_active_function <= (state == STATE_ENTRY) || (state == STATE_SELF);
      link_ready_function <= (state == STATE_ACTIVE) && video_frame;
    end
  end

  assign function_out[4] = sr_active_function;
  assign function_out[5] = link_ready_function;

  // scan enable for the stitched chains, active only in test mode
  logic scan_enable;

  sg13g2_and2_1 u_scan_enable_gate (
    .A(scan_en),
    .B(test_mode),
    .X(scan_enable)
  );

  // the chain ends join these muxes when scan is stitched
  assign scan_out = 6'b000000;

  for (genvar chain = 0; chain < 6; chain++) begin : g_scan_out
    sg13g2_mux2_1 u_scan_out_mux (
      .A0(function_out[chain]),
      .A1(scan_out[chain]),
      .S (test_mode),
      .X (pad_out[chain])
    );
  end

  assign spi_miso = pad_out[0];
  assign hdmi_hpd = pad_out[1];
  assign panel_vdd_en = pad_out[2];
  assign panel_bl_en = pad_out[3];
  assign sr_active = pad_out[4];
  assign link_ready = pad_out[5];
  assign irq_n = !irq;

endmodule
