// Four-state reset simulation of the chip's RTL in Icarus
`timescale 1ns / 1ps

module reset_sim;

  localparam real LINK_HALF = 4.115;
  localparam real HDMI_HALF = 6.734;
  localparam real TCK_HALF = 20.0;
  localparam real SCLK_HALF = 60.0;

  logic rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic edp_hpd;
  logic hdmi_5v;
  logic phy_refclk;
  logic hdmi_clk;
  wire  tdo;
  wire  irq_n;
  wire  spi_miso;
  wire  hdmi_hpd;
  wire  panel_vdd_en;
  wire  panel_bl_en;
  wire  sr_active;
  wire  link_ready;

  edpb_chip u_chip (
    .rst_n       (rst_n),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .scan_en     (1'b0),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .edp_hpd     (edp_hpd),
    .hdmi_5v     (hdmi_5v),
    .sr_inhibit  (1'b0),
    .tdo         (tdo),
    .irq_n       (irq_n),
    .spi_miso    (spi_miso),
    .hdmi_hpd    (hdmi_hpd),
    .panel_vdd_en(panel_vdd_en),
    .panel_bl_en (panel_bl_en),
    .sr_active   (sr_active),
    .link_ready  (link_ready),
    .phy_refclk  (phy_refclk),
    .hdmi_clk_p  (hdmi_clk)
  );

  initial begin
    phy_refclk = 1'b0;
    forever #LINK_HALF phy_refclk = ~phy_refclk;
  end

  initial begin
    hdmi_clk = 1'b0;
    forever #HDMI_HALF hdmi_clk = ~hdmi_clk;
  end

  // control outputs and the PHY's control inputs
  wire [7:0] outputs = {tdo, irq_n, spi_miso, hdmi_hpd, panel_vdd_en, panel_bl_en, sr_active, link_ready};
  wire [3:0] lane_idle = u_chip.u_phy.LANE_EIDLE;
  wire [79:0] lane_data = u_chip.u_phy.LANE_D;
  localparam string NAMES = "tdo irq_n spi_miso hdmi_hpd panel_vdd_en panel_bl_en sr_active link_ready";

  function automatic string output_name(input int position);
    case (position)
      7: return "tdo";
      6: return "irq_n";
      5: return "spi_miso";
      4: return "hdmi_hpd";
      3: return "panel_vdd_en";
      2: return "panel_bl_en";
      1: return "sr_active";
      default: return "link_ready";
    endcase
  endfunction

  bit checking = 1'b0;
  int unknown = 0;
  int samples = 0;

  task automatic report_unknown(input string what);
    unknown++;
    if (unknown <= 20) $display("FAIL: %0.1f ns: %s", $realtime, what);
  endtask

  // After reset, every link clock edge and every change is checked.
  always @(posedge phy_refclk or outputs or lane_idle or lane_data) begin
    if (checking) begin
      samples++;
      for (int position = 0; position < 8; position++) begin
        if (outputs[position] !== 1'b0 && outputs[position] !== 1'b1)
          report_unknown($sformatf("%s is %b", output_name(position), outputs[position]));
      end
      if (^lane_idle === 1'bx) report_unknown($sformatf("LANE_EIDLE is %b", lane_idle));
      if (^lane_data === 1'bx) report_unknown($sformatf("LANE_D is %h", lane_data));
    end
  end

  // TAP: TMS and TDI change while TCK is low
  task automatic tap_cycle(input logic mode_select, input logic data, output logic data_out);
    tms = mode_select;
    tdi = data;
    #TCK_HALF data_out = tdo;
    tck = 1'b1;
    #TCK_HALF tck = 1'b0;
  endtask

  task automatic tap_step(input logic mode_select);
    logic unused;
    tap_cycle(mode_select, 1'b0, unused);
  endtask

  // SPI mode 0, 24 bits, most significant first
  task automatic spi_transfer(input logic [23:0] data_in, output logic [23:0] data_out);
    spi_cs_n = 1'b0;
    #200;
    for (int position = 23; position >= 0; position--) begin
      spi_mosi = data_in[position];
      #SCLK_HALF spi_sclk = 1'b1;
      data_out[position] = spi_miso;
      #SCLK_HALF spi_sclk = 1'b0;
    end
    #200 spi_cs_n = 1'b1;
    #200;
  endtask

  initial begin
    logic [31:0] idcode;
    logic [23:0] reply;
    int failures;

    failures = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    edp_hpd = 1'b1;
    hdmi_5v = 1'b1;

    // both resets for 1.2 us with the clocks running, then four link cycles
    // of release time and a margin
    #1200 trst_n = 1'b1;
    rst_n = 1'b1;
    #200 checking = 1'b1;

    // reset levels
    if (outputs !== 8'b0100_0000) begin
      $display("FAIL: outputs {%s} are %b after reset, expected 01000000", NAMES, outputs);
      failures++;
    end
    if (lane_idle !== 4'hF || lane_data !== '0) begin
      $display("FAIL: LANE_EIDLE %b and LANE_D %h after reset, expected all lanes idle and 0", lane_idle, lane_data);
      failures++;
    end

    // tdo driven: IDCODE through Shift-DR
    tap_step(1'b0);
    tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int position = 0; position < 32; position++) tap_cycle(position == 31, 1'b0, idcode[position]);
    tap_step(1'b1);
    tap_step(1'b0);
    if (idcode !== 32'h1ED9B001) begin
      $display("FAIL: IDCODE reads %h, expected 1ed9b001", idcode);
      failures++;
    end

    // spi_miso driven: CHIP_ID read
    spi_transfer({8'h80, 16'h0000}, reply);
    if (reply[15:0] !== 16'hED9B) begin
      $display("FAIL: CHIP_ID reads %h, expected ed9b", reply[15:0]);
      failures++;
    end

    // every interrupt enabled, then the link started on four lanes
    spi_transfer({8'h04, 16'h003F}, reply);
    spi_transfer({8'h01, 16'h003B}, reply);
    #20000;
    spi_transfer({8'h82, 16'h0000}, reply);
    if (reply[2:0] !== 3'd1 || lane_idle !== 4'h0) begin
      $display("FAIL: state %0d with LANE_EIDLE %b 20 us after the enable, expected TPS1 on four lanes", reply[2:0],
               lane_idle);
      failures++;
    end

    checking = 1'b0;
    failures += unknown;
    $display("reset_sim: %0d samples after reset, %0d with an output or PHY input at X or Z", samples, unknown);
    if (failures == 0) $display("reset_sim: no control output is X or Z after reset");
    else $display("reset_sim: %0d failures", failures);
    $finish;
  end

endmodule

// PHY: the link clock from REFCLK, both PLLs locked, control characters on TMDS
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

  logic tmds_clock = 1'b0;

  always @(posedge HDMI_CLK_P) tmds_clock <= ~tmds_clock;

  assign TMDS_CLK = tmds_clock;
  assign TMDS_D = {6{10'h354}};
  assign RX_LOCK = 1'b1;
  assign LINK_CLK = REFCLK;
  assign TX_LOCK = 1'b1;

endmodule
