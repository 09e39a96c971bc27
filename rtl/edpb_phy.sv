// Port list of the hard PHY, a black box in synthesis
module edpb_phy (
  input  wire        REFCLK,
  input  wire        HDMI_CLK_P,
  inout  wire        HDMI_CLK_N,
  inout  wire        HDMI_D0_P,
  inout  wire        HDMI_D0_N,
  inout  wire        HDMI_D1_P,
  inout  wire        HDMI_D1_N,
  inout  wire        HDMI_D2_P,
  inout  wire        HDMI_D2_N,
  inout  wire        EDP_L0_P,
  inout  wire        EDP_L0_N,
  inout  wire        EDP_L1_P,
  inout  wire        EDP_L1_N,
  inout  wire        EDP_L2_P,
  inout  wire        EDP_L2_N,
  inout  wire        EDP_L3_P,
  inout  wire        EDP_L3_N,
  inout  wire        REXT,
  output wire        TMDS_CLK,
  output wire [59:0] TMDS_D,
  output wire        RX_LOCK,
  output wire        LINK_CLK,
  input  wire [79:0] LANE_D,
  input  wire [3:0]  LANE_EIDLE,
  output wire        TX_LOCK
);
endmodule
