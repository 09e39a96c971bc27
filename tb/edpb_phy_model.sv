// Behavioural model of the PHY macro, driven and watched through edpb_tb_pkg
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
  timeunit 1ns;
  timeprecision 1ps;

  logic tmds_clock = 1'b0;
  logic [59:0] tmds_data = '0;

  // character clock divided by two
  always @(posedge HDMI_CLK_P)
    tmds_clock <= ~tmds_clock;

  // characters change 1 ns after the TMDS_CLK rising edge
  always @(posedge tmds_clock)
    tmds_data <= #1 edpb_tb_pkg::tmds_d;

  assign TMDS_CLK = tmds_clock;
  assign TMDS_D = tmds_data;
  assign RX_LOCK = edpb_tb_pkg::rx_lock;
  assign TX_LOCK = edpb_tb_pkg::tx_lock;
  assign LINK_CLK = REFCLK;

  // what the bench watches
  always @*
    edpb_tb_pkg::lane_d = LANE_D;

  always @*
    edpb_tb_pkg::lane_eidle = LANE_EIDLE;

  always @*
    edpb_tb_pkg::link_clk = REFCLK;

  always @*
    edpb_tb_pkg::tmds_clk = tmds_clock;

endmodule
