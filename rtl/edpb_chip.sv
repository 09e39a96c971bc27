// Pad ring, PHY and core of the bridge
module edpb_chip (
  input  wire rst_n,
  input  wire tck,
  input  wire tms,
  input  wire tdi,
  input  wire trst_n,
  input  wire scan_en,
  input  wire spi_sclk,
  input  wire spi_cs_n,
  input  wire spi_mosi,
  input  wire edp_hpd,
  input  wire hdmi_5v,
  input  wire sr_inhibit,
  output wire tdo,
  output wire irq_n,
  output wire spi_miso,
  output wire hdmi_hpd,
  output wire panel_vdd_en,
  output wire panel_bl_en,
  output wire sr_active,
  output wire link_ready,
  input  wire phy_refclk,
  input  wire hdmi_clk_p,
  inout  wire hdmi_clk_n,
  inout  wire hdmi_d0_p,
  inout  wire hdmi_d0_n,
  inout  wire hdmi_d1_p,
  inout  wire hdmi_d1_n,
  inout  wire hdmi_d2_p,
  inout  wire hdmi_d2_n,
  inout  wire edp_l0_p,
  inout  wire edp_l0_n,
  inout  wire edp_l1_p,
  inout  wire edp_l1_n,
  inout  wire edp_l2_p,
  inout  wire edp_l2_n,
  inout  wire edp_l3_p,
  inout  wire edp_l3_n,
  inout  wire phy_rext
);

  // signal pads
  wire rst_n_core;
  wire tck_core;
  wire tms_core;
  wire tdi_core;
  wire trst_n_core;
  wire scan_en_core;
  wire spi_sclk_core;
  wire spi_cs_n_core;
  wire spi_mosi_core;
  wire edp_hpd_core;
  wire hdmi_5v_core;
  wire sr_inhibit_core;
  wire tdo_core;
  wire irq_n_core;
  wire spi_miso_core;
  wire hdmi_hpd_core;
  wire panel_vdd_en_core;
  wire panel_bl_en_core;
  wire sr_active_core;
  wire link_ready_core;

  sg13g2_IOPadIn u_pad_rst_n (
    .pad(rst_n),
    .p2c(rst_n_core)
  );

  sg13g2_IOPadIn u_pad_tck (
    .pad(tck),
    .p2c(tck_core)
  );

  sg13g2_IOPadIn u_pad_tms (
    .pad(tms),
    .p2c(tms_core)
  );

  sg13g2_IOPadIn u_pad_tdi (
    .pad(tdi),
    .p2c(tdi_core)
  );

  sg13g2_IOPadIn u_pad_trst_n (
    .pad(trst_n),
    .p2c(trst_n_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad(scan_en),
    .p2c(scan_en_core)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad(spi_sclk),
    .p2c(spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad(spi_cs_n),
    .p2c(spi_cs_n_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad(spi_mosi),
    .p2c(spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_edp_hpd (
    .pad(edp_hpd),
    .p2c(edp_hpd_core)
  );

  sg13g2_IOPadIn u_pad_hdmi_5v (
    .pad(hdmi_5v),
    .p2c(hdmi_5v_core)
  );

  sg13g2_IOPadIn u_pad_sr_inhibit (
    .pad(sr_inhibit),
    .p2c(sr_inhibit_core)
  );

  sg13g2_IOPadOut30mA u_pad_tdo (
    .pad(tdo),
    .c2p(tdo_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq_n (
    .pad(irq_n),
    .c2p(irq_n_core)
  );

  sg13g2_IOPadOut30mA u_pad_spi_miso (
    .pad(spi_miso),
    .c2p(spi_miso_core)
  );

  sg13g2_IOPadOut30mA u_pad_hdmi_hpd (
    .pad(hdmi_hpd),
    .c2p(hdmi_hpd_core)
  );

  sg13g2_IOPadOut30mA u_pad_panel_vdd_en (
    .pad(panel_vdd_en),
    .c2p(panel_vdd_en_core)
  );

  sg13g2_IOPadOut30mA u_pad_panel_bl_en (
    .pad(panel_bl_en),
    .c2p(panel_bl_en_core)
  );

  sg13g2_IOPadOut30mA u_pad_sr_active (
    .pad(sr_active),
    .c2p(sr_active_core)
  );

  sg13g2_IOPadOut30mA u_pad_link_ready (
    .pad(link_ready),
    .c2p(link_ready_core)
  );

  // supply pads, one core pair on each of the six half-sides that are ours
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_2 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_3 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_4 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_5 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_2 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_3 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_4 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_5 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_2 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_3 ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_2 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_3 ();

  // PHY
  wire        tmds_clk;
  wire [59:0] tmds_data;
  wire        rx_lock;
  wire        link_clk;
  wire [79:0] lane_data;
  wire [3:0]  lane_eidle;
  wire        tx_lock;

  edpb_phy u_phy (
    .REFCLK    (phy_refclk),
    .HDMI_CLK_P(hdmi_clk_p),
    .HDMI_CLK_N(hdmi_clk_n),
    .HDMI_D0_P (hdmi_d0_p),
    .HDMI_D0_N (hdmi_d0_n),
    .HDMI_D1_P (hdmi_d1_p),
    .HDMI_D1_N (hdmi_d1_n),
    .HDMI_D2_P (hdmi_d2_p),
    .HDMI_D2_N (hdmi_d2_n),
    .EDP_L0_P  (edp_l0_p),
    .EDP_L0_N  (edp_l0_n),
    .EDP_L1_P  (edp_l1_p),
    .EDP_L1_N  (edp_l1_n),
    .EDP_L2_P  (edp_l2_p),
    .EDP_L2_N  (edp_l2_n),
    .EDP_L3_P  (edp_l3_p),
    .EDP_L3_N  (edp_l3_n),
    .REXT      (phy_rext),
    .TMDS_CLK  (tmds_clk),
    .TMDS_D    (tmds_data),
    .RX_LOCK   (rx_lock),
    .LINK_CLK  (link_clk),
    .LANE_D    (lane_data),
    .LANE_EIDLE(lane_eidle),
    .TX_LOCK   (tx_lock)
  );

  // core
  edpb_core u_core (
    .rst_n         (rst_n_core),
    .tck           (tck_core),
    .tms           (tms_core),
    .tdi           (tdi_core),
    .trst_n        (trst_n_core),
    .scan_en       (scan_en_core),
    .spi_sclk      (spi_sclk_core),
    .spi_cs_n      (spi_cs_n_core),
    .spi_mosi      (spi_mosi_core),
    .edp_hpd       (edp_hpd_core),
    .hdmi_5v       (hdmi_5v_core),
    .sr_inhibit    (sr_inhibit_core),
    .tdo           (tdo_core),
    .irq_n         (irq_n_core),
    .spi_miso      (spi_miso_core),
    .hdmi_hpd      (hdmi_hpd_core),
    .panel_vdd_en  (panel_vdd_en_core),
    .panel_bl_en   (panel_bl_en_core),
    .sr_active     (sr_active_core),
    .link_ready    (link_ready_core),
    .phy_tmds_clk  (tmds_clk),
    .phy_tmds_data (tmds_data),
    .phy_rx_lock   (rx_lock),
    .phy_link_clk  (link_clk),
    .phy_lane_data (lane_data),
    .phy_lane_eidle(lane_eidle),
    .phy_tx_lock   (tx_lock)
  );

endmodule
