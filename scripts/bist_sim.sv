// BIST run through the TAP on the chip's gate-level netlist
`timescale 1ns / 1ps

module bist_sim;

  localparam real LINK_HALF = 4.115;
  localparam real TCK_HALF = 20.0;
  localparam int MACROS = 7;
  localparam int CYCLE_LIMIT = 8000;
  localparam logic [3:0] IR_BIST = 4'b0100;
  localparam logic [3:0] IR_BIST_RESULT = 4'b0101;

  logic rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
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
    .spi_sclk    (1'b0),
    .spi_cs_n    (1'b1),
    .spi_mosi    (1'b0),
    .edp_hpd     (1'b0),
    .hdmi_5v     (1'b0),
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

  // link clock through the PHY model, and an HDMI clock for the TMDS side
  initial begin
    phy_refclk = 1'b0;
    forever #LINK_HALF phy_refclk = ~phy_refclk;
  end

  initial begin
    hdmi_clk = 1'b0;
    forever #5.0 hdmi_clk = ~hdmi_clk;
  end

  // One TCK cycle: TMS and TDI change while TCK is low, and TDO, which
  // changes on the falling edge, is read just before the rising edge.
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

  // from Run-Test/Idle through a scan of width bits back to Run-Test/Idle
  task automatic tap_scan(input bit instruction, input int width, input logic [71:0] data_in,
                          output logic [71:0] data_out);
    data_out = '0;
    tap_step(1'b1);
    if (instruction) tap_step(1'b1);
    tap_step(1'b0);
    tap_step(1'b0);
    for (int position = 0; position < width; position++) begin
      tap_cycle(position == width - 1, data_in[position], data_out[position]);
    end
    tap_step(1'b1);
    tap_step(1'b0);
  endtask

  int fault_macro;
  int fault_address;
  int fault_bit;
  int fault_value;

  initial begin
    logic [71:0] captured;
    logic [71:0] result;
    logic [8:0] first_fail [MACROS];
    bit finished;
    bit failed;
    realtime started;
    realtime done;
    int cycles;
    int failures;

    failures = 0;
    rst_n = 1'b0;
    trst_n = 1'b0;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    edpb_tb_pkg::tx_lock = 1'b1;
    edpb_tb_pkg::rx_lock = 1'b0;

    // A stuck bit in one macro's model, for the bad case. It is on from the
    // start, since nothing but the BIST touches the macros here.
    if ($value$plusargs("fault_macro=%d", fault_macro)) begin
      edpb_tb_pkg::memory_fault fault;
      if (!$value$plusargs("fault_address=%h", fault_address) || !$value$plusargs("fault_bit=%d", fault_bit)
          || !$value$plusargs("fault_value=%d", fault_value)) begin
        $display("FAIL: a fault needs fault_address, fault_bit and fault_value");
        $finish;
      end
      fault.macro = fault_macro;
      fault.kind = fault_value ? edpb_tb_pkg::FAULT_STUCK1 : edpb_tb_pkg::FAULT_STUCK0;
      fault.address = fault_address;
      fault.bit_index = fault_bit;
      fault.value = fault_value[0];
      fault.aggressor = 0;
      fault.aggressor_bit = 0;
      edpb_tb_pkg::memory_faults.push_back(fault);
      $display("fault: bit %0d of macro %0d stuck at %0d at address 0x%03h", fault_bit, fault_macro, fault_value,
               fault_address);
    end

    // resets, then Test-Logic-Reset and Run-Test/Idle
    #1000 trst_n = 1'b1;
    #100 rst_n = 1'b1;
    repeat (5) tap_step(1'b1);
    tap_step(1'b0);
    #200;
    if (edpb_tb_pkg::macro_models != MACROS) begin
      $display("FAIL: %0d SRAM models found their macro number, expected %0d", edpb_tb_pkg::macro_models, MACROS);
      $finish;
    end

    // BIST register before the start: done must be clear
    tap_scan(1'b1, 4, {68'h0, IR_BIST}, captured);
    if (captured[3:0] != 4'b0001) begin
      $display("FAIL: the instruction register captured %04b, expected 0001", captured[3:0]);
      failures++;
    end
    tap_scan(1'b0, 8, 72'h0, captured);
    if (captured[7:0] != 8'h00) begin
      $display("FAIL: BIST register 0x%02h before the start, expected 0x00", captured[7:0]);
      failures++;
    end

    // start, taken at the rising edge that leaves Update-DR, half a TCK cycle before the end
    tap_scan(1'b0, 8, 72'h1, captured);
    started = $realtime - TCK_HALF;

    // poll until done, and no longer than the limit allows
    finished = 1'b0;
    while (!finished && $realtime - started < 2.0 * CYCLE_LIMIT * 2.0 * LINK_HALF) begin
      tap_scan(1'b0, 8, 72'h0, captured);
      if (captured[0]) begin
        finished = 1'b1;
        done = $realtime;
      end
    end
    if (!finished) begin
      $display("FAIL: BIST not done after %0d link cycles", 2 * CYCLE_LIMIT);
      $display("bist_sim: 1 failures");
      $finish;
    end
    cycles = int'((done - started) / (2.0 * LINK_HALF));
    $display("BIST done within %0d link cycles of its start, BIST register 0x%02h", cycles, captured[7:0]);
    if (cycles >= CYCLE_LIMIT) begin
      $display("FAIL: BIST took %0d link cycles, the limit is %0d", cycles, CYCLE_LIMIT);
      failures++;
    end
    if (captured[7:2] != 0) begin
      $display("FAIL: BIST register bits 7:2 are %06b, expected zero", captured[7:2]);
      failures++;
    end

    // results per macro
    tap_scan(1'b1, 4, {68'h0, IR_BIST_RESULT}, result);
    tap_scan(1'b0, 72, 72'h0, result);
    failed = 1'b0;
    for (int macro = 0; macro < MACROS; macro++) begin
      first_fail[macro] = result[7 + 9 * macro +: 9];
      if (result[macro]) begin
        failed = 1'b1;
        failures++;
        $display("FAIL: macro %0d fails, first failing address 0x%03h", macro, first_fail[macro]);
      end else if (first_fail[macro] != 0) begin
        failures++;
        $display("FAIL: macro %0d passes with first failing address 0x%03h, expected 0", macro,
                 first_fail[macro]);
      end else begin
        $display("macro %0d passes", macro);
      end
    end
    if (result[71:70] != 0) begin
      $display("FAIL: BIST_RESULT bits 71:70 set");
      failures++;
    end
    if (captured[1] == failed) begin
      $display("FAIL: BIST register pass bit %0b with fail bits %07b", captured[1], result[6:0]);
      failures++;
    end
    if (edpb_tb_pkg::errors != 0) begin
      $display("FAIL: the SRAM models reported %0d errors", edpb_tb_pkg::errors);
      failures++;
    end
    if (failures == 0) $display("bist_sim: seven macros pass in %0d link cycles", cycles);
    else $display("bist_sim: %0d failures", failures);
    $finish;
  end

endmodule
