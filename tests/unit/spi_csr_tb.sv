// Unit testbench for spi_port and csr, driven by a 10 MHz SPI master.
`timescale 1ns / 1ps

module spi_csr_tb;

  import edpb_pkg::*;

  localparam realtime HALF_BIT = 50ns;

  logic clock = 1'b0;
  logic reset_n = 1'b1;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;
  logic reg_write;
  logic reg_read;
  logic [6:0] reg_address;
  logic [15:0] reg_write_data;
  logic [15:0] reg_read_data;

  logic enable;
  logic lanes4;
  logic sr_enable;
  logic panel_vdd_en;
  logic panel_bl_en;
  logic hdmi_hpd;
  logic [7:0] sr_frames;
  logic [15:0] tps1_cycles;
  logic [15:0] tps2_cycles;
  logic [10:0] h_active;
  logic [10:0] v_active;
  logic [15:0] line_cycles;
  logic [10:0] v_total;
  logic [1:0] lag;
  logic [5:0] tu_valid;
  logic [15:0] h_total;
  logic [15:0] mvid;
  logic [15:0] nvid;
  logic [15:0] rate_limit;
  logic irq;

  logic [2:0] state = 3'd0;
  logic [6:0] status_bits = 7'd0;
  logic [15:0] tmds_rate = 16'd0;
  logic [15:0] frame_count = 16'd0;
  logic [10:0] changed_line = 11'd0;
  logic [7:0] sr_count = 8'd0;
  logic [5:0] event_drive = 6'd0;
  logic [5:0] tie_drive = 6'd0;
  logic [5:0] events;

  spi_port u_spi (
    .clock         (clock),
    .reset_n       (reset_n),
    .spi_sclk      (spi_sclk),
    .spi_cs_n      (spi_cs_n),
    .spi_mosi      (spi_mosi),
    .spi_miso      (spi_miso),
    .reg_write     (reg_write),
    .reg_read      (reg_read),
    .reg_address   (reg_address),
    .reg_write_data(reg_write_data),
    .reg_read_data (reg_read_data)
  );

  // A tie event fires in the very cycle of an IRQ write.
  assign events = event_drive | (tie_drive & {6{reg_write && (reg_address == REG_IRQ)}});

  csr u_csr (
    .clock             (clock),
    .reset_n           (reset_n),
    .reg_write         (reg_write),
    .reg_read          (reg_read),
    .reg_address       (reg_address),
    .reg_write_data    (reg_write_data),
    .reg_read_data     (reg_read_data),
    .enable            (enable),
    .lanes4            (lanes4),
    .sr_enable         (sr_enable),
    .panel_vdd_en      (panel_vdd_en),
    .panel_bl_en       (panel_bl_en),
    .hdmi_hpd          (hdmi_hpd),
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
    .rx_lock           (status_bits[0]),
    .tx_lock           (status_bits[1]),
    .source_present    (status_bits[2]),
    .panel_present     (status_bits[3]),
    .refused           (status_bits[4]),
    .source_lost       (status_bits[5]),
    .video_frame       (status_bits[6]),
    .tmds_rate         (tmds_rate),
    .frame_count       (frame_count),
    .changed_line      (changed_line),
    .sr_count          (sr_count),
    .event_tx_lock_lost(events[IRQ_TX_LOCK_LOST]),
    .event_source_lost (events[IRQ_SOURCE_LOST]),
    .event_sr_entered  (events[IRQ_SR_ENTERED]),
    .event_sr_exited   (events[IRQ_SR_EXITED]),
    .event_refused     (events[IRQ_REFUSED]),
    .event_changed_line(events[IRQ_CHANGED_LINE]),
    .irq               (irq)
  );

  always #4.115 clock = !clock;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $realtime, message);
  endtask

  // reference register model
  logic [15:0] mask [0:127];
  logic [15:0] model [0:127];
  bit writable [0:127];

  task automatic define(input logic [6:0] address, input logic [15:0] bits, input logic [15:0] reset_value);
    mask[address] = bits;
    model[address] = reset_value;
    writable[address] = 1'b1;
  endtask

  task automatic model_reset();
    for (int address = 0; address < 128; address++) begin
      mask[address] = 16'd0;
      model[address] = 16'd0;
      writable[address] = 1'b0;
    end
    define(REG_CTRL, 16'h003F, 16'h0002);
    define(REG_IRQ_ENABLE, 16'h003F, 16'h0000);
    define(REG_SR_FRAMES, 16'h00FF, 16'h0004);
    define(REG_TPS1_CYCLES, 16'hFFFF, 16'h0100);
    define(REG_TPS2_CYCLES, 16'hFFFF, 16'h0100);
    define(REG_H_ACTIVE, 16'h07FF, 16'h0780);
    define(REG_V_ACTIVE, 16'h07FF, 16'h0438);
    define(REG_LINE_CYCLES, 16'hFFFF, 16'h0708);
    define(REG_V_TOTAL, 16'h07FF, 16'h0465);
    define(REG_LAG, 16'h0003, 16'h0002);
    define(REG_TU_VALID, 16'h003F, 16'h001E);
    define(REG_H_TOTAL, 16'hFFFF, 16'h0898);
    define(REG_MVID, 16'hFFFF, 16'h0000);
    define(REG_NVID, 16'hFFFF, 16'h8000);
    define(REG_RATE_LIMIT, 16'hFFFF, 16'h02AB);
  endtask

  logic [5:0] irq_model = 6'd0;
  logic [10:0] changed_model = 11'd0;

  function automatic logic [15:0] expected(input logic [6:0] address);
    case (address)
      REG_CHIP_ID: return CHIP_ID;
      REG_STATUS: return {6'd0, status_bits, state};
      REG_IRQ: return {10'd0, irq_model};
      REG_TMDS_RATE: return tmds_rate;
      REG_FRAME_COUNT: return frame_count;
      REG_CHANGED_LINE: return {5'd0, changed_model};
      REG_SR_COUNT: return {8'd0, sr_count};
      default: return model[address];
    endcase
  endfunction

  // request counters
  int writes = 0;
  int reads = 0;

  always @(posedge clock) begin
    if (reset_n && ((^{spi_miso, irq, reg_write, reg_read}) === 1'bx)) fail("unknown output");
    if (reg_write) writes++;
    if (reg_read) reads++;
  end

  // MISO timing against the falling SCLK edge
  realtime last_fall = 0;
  realtime worst_delay = 0;

  always @(negedge spi_sclk) last_fall = $realtime;

  always @(spi_miso) begin
    if (!spi_cs_n && ($realtime - last_fall > worst_delay)) worst_delay = $realtime - last_fall;
  end

  // SPI master, mode 0
  logic [23:0] received;

  task automatic transfer(input logic [23:0] word, input int bits, input bit check_quiet);
    received = 24'd0;
    #($urandom_range(0, 8229) * 1ps);
    spi_cs_n = 1'b0;
    #(100ns + $urandom_range(0, 999) * 1ps);
    for (int index = 0; index < bits; index++) begin
      spi_mosi = (index < 24) ? word[23 - index] : 1'($urandom);
      #(HALF_BIT);
      spi_sclk = 1'b1;
      if (index < 24) received[23 - index] = spi_miso;
      if (check_quiet && spi_miso) fail("MISO high outside a read's data phase");
      #(HALF_BIT);
      spi_sclk = 1'b0;
    end
    #(HALF_BIT);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(150ns);
    if (spi_miso) fail("MISO high between transfers");
  endtask

  // MISO must stay low for a transfer that a reset cut
  bit miso_quiet = 1'b0;

  always @(posedge spi_miso) begin
    if (miso_quiet) fail("MISO high in a transfer begun before the reset");
  end

  // A transfer cut by reset_n after edges rising SCLK edges, released while
  // SCLK is high. With cut_word clear the master then sends a whole write of
  // 0xA5C3 to MVID, else the rest of one write word whose remaining bits form
  // a read of CHIP_ID. Extra bits follow either way.
  task automatic transfer_across_reset(input int edges, input int extra, input bit cut_word);
    logic [23:0] word;
    logic [23:0] after;
    int remaining;
    int writes_before;
    int reads_before;
    realtime release_delay;
    if (cut_word) begin
      word = {1'b0, REG_MVID, 16'($urandom)};
      word[23 - edges -: 8] = {1'b1, REG_CHIP_ID};
      after = word << edges;
      remaining = 24 - edges;
    end else begin
      word = 24'($urandom);
      after = {1'b0, REG_MVID, 16'hA5C3};
      remaining = 24;
    end
    release_delay = $urandom_range(5, 45) * 1ns;
    #($urandom_range(0, 8229) * 1ps);
    spi_cs_n = 1'b0;
    #(50ns);
    reset_n = 1'b0;
    #(50ns + $urandom_range(0, 999) * 1ps);
    for (int index = 0; index < edges; index++) begin
      spi_mosi = word[23 - index];
      #(HALF_BIT);
      spi_sclk = 1'b1;
      if (index == edges - 1) begin
        #(release_delay);
        reset_n = 1'b1;
        miso_quiet = 1'b1;
        writes_before = writes;
        reads_before = reads;
        #(HALF_BIT - release_delay);
      end else begin
        #(HALF_BIT);
      end
      spi_sclk = 1'b0;
    end
    for (int index = 0; index < remaining + extra; index++) begin
      spi_mosi = (index < remaining) ? after[23 - index] : 1'($urandom);
      #(HALF_BIT);
      spi_sclk = 1'b1;
      #(HALF_BIT);
      spi_sclk = 1'b0;
    end
    #(HALF_BIT);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(150ns);
    miso_quiet = 1'b0;
    if (writes != writes_before) fail($sformatf("transfer cut by the reset after %0d edges issued a write", edges));
    if (reads != reads_before) fail($sformatf("transfer cut by the reset after %0d edges issued a read", edges));
    model_reset();
    irq_model = 6'd0;
    changed_model = 11'd0;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [15:0] data);
    int count_before = writes;
    transfer({1'b0, address, data}, 24, 1'b1);
    if (writes != count_before + 1) fail($sformatf("write to 0x%02h not issued once", address));
    if (writable[address]) model[address] = data & mask[address];
    if (address == REG_IRQ) irq_model = irq_model & ~data[5:0];
  endtask

  task automatic check_register(input logic [6:0] address);
    int count_before = reads;
    int writes_before = writes;
    logic [15:0] value;
    transfer({1'b1, address, 16'd0}, 24, 1'b0);
    value = received[15:0];
    if ((reads != count_before + 1) || (writes != writes_before)) fail("read not issued once");
    if (received[23:16] !== 8'd0) fail("MISO high during the command");
    if (value !== expected(address)) begin
      fail($sformatf("register 0x%02h reads 0x%04h, expected 0x%04h", address, value, expected(address)));
    end
  endtask

  task automatic check_all();
    for (int address = 0; address < 128; address++) check_register(7'(address));
  endtask

  task automatic pulse_events(input logic [5:0] bits);
    @(negedge clock);
    event_drive = bits;
    @(negedge clock);
    event_drive = 6'd0;
    irq_model = irq_model | bits;
  endtask

  task automatic check_outputs();
    if ({hdmi_hpd, panel_bl_en, panel_vdd_en, sr_enable, lanes4, enable} !== model[REG_CTRL][5:0]) fail("CTRL outputs");
    if (sr_frames !== model[REG_SR_FRAMES][7:0]) fail("sr_frames output");
    if (tps1_cycles !== model[REG_TPS1_CYCLES]) fail("tps1_cycles output");
    if (tps2_cycles !== model[REG_TPS2_CYCLES]) fail("tps2_cycles output");
    if (h_active !== model[REG_H_ACTIVE][10:0]) fail("h_active output");
    if (v_active !== model[REG_V_ACTIVE][10:0]) fail("v_active output");
    if (line_cycles !== model[REG_LINE_CYCLES]) fail("line_cycles output");
    if (v_total !== model[REG_V_TOTAL][10:0]) fail("v_total output");
    if (lag !== model[REG_LAG][1:0]) fail("lag output");
    if (tu_valid !== model[REG_TU_VALID][5:0]) fail("tu_valid output");
    if (h_total !== model[REG_H_TOTAL]) fail("h_total output");
    if (mvid !== model[REG_MVID]) fail("mvid output");
    if (nvid !== model[REG_NVID]) fail("nvid output");
    if (rate_limit !== model[REG_RATE_LIMIT]) fail("rate_limit output");
  endtask

  int count_before;

  initial begin
    #1 reset_n = 1'b0;
    model_reset();
    #(100ns);
    reset_n = 1'b1;
    #(100ns);

    // reset values, with random status inputs
    state = 3'($urandom);
    status_bits = 7'($urandom);
    tmds_rate = 16'($urandom);
    frame_count = 16'($urandom);
    sr_count = 8'($urandom);
    check_outputs();
    if (irq) fail("irq after reset");
    check_all();

    // every writable register, twice with random data
    repeat (2) begin
      for (int address = 0; address < 128; address++) begin
        write_register(7'(address), 16'($urandom));
      end
      state = 3'($urandom);
      status_bits = 7'($urandom);
      tmds_rate = 16'($urandom);
      frame_count = 16'($urandom);
      sr_count = 8'($urandom);
      check_all();
      check_outputs();
    end

    // short transfers write nothing, long ones write the first 16 data bits
    count_before = writes;
    transfer({1'b0, REG_MVID, 16'h1234}, 23, 1'b1);
    transfer({1'b0, REG_MVID, 16'h5678}, 9, 1'b1);
    transfer({1'b0, REG_MVID, 16'h9ABC}, 3, 1'b1);
    if (writes != count_before) fail("short transfer issued a write");
    check_register(REG_MVID);
    transfer({1'b0, REG_MVID, 16'hBEEF}, 31, 1'b1);
    model[REG_MVID] = 16'hBEEF;
    check_register(REG_MVID);
    transfer({1'b1, REG_CHIP_ID, 16'd0}, 30, 1'b0);
    if (received[15:0] !== CHIP_ID) fail("long read");

    // interrupt flags, enables and the W1C tie
    write_register(REG_IRQ, 16'hFFFF);
    write_register(REG_IRQ_ENABLE, 16'h0000);
    pulse_events(6'b010101);
    check_register(REG_IRQ);
    if (irq) fail("irq with no enables");
    write_register(REG_IRQ_ENABLE, 16'h0002);
    if (irq) fail("irq from a clear bit");
    pulse_events(6'b000010);
    repeat (3) @(negedge clock);
    if (!irq) fail("no irq from an enabled bit");
    tie_drive = 6'b000011;
    write_register(REG_IRQ, 16'h0007);
    tie_drive = 6'd0;
    irq_model = irq_model | 6'b000011;
    check_register(REG_IRQ);
    if (!irq) fail("tie cleared the enabled bit");
    write_register(REG_IRQ, 16'h0002);
    repeat (3) @(negedge clock);
    if (irq) fail("irq after clearing");
    check_register(REG_IRQ);
    write_register(REG_IRQ, 16'h003F);
    check_register(REG_IRQ);

    // last changed line
    changed_line = 11'd1234;
    pulse_events(6'b100000);
    changed_line = 11'd77;
    changed_model = 11'd1234;
    check_register(REG_CHANGED_LINE);
    write_register(REG_IRQ_ENABLE, 16'h0020);
    repeat (3) @(negedge clock);
    if (!irq) fail("no irq for changed_line");
    write_register(REG_IRQ, 16'h0020);

    // reset while registers hold other values
    #1 reset_n = 1'b0;
    #(100ns);
    reset_n = 1'b1;
    #(100ns);
    model_reset();
    irq_model = 6'd0;
    changed_model = 11'd0;
    check_all();
    check_outputs();

    // transfers cut by the reset write nothing, and the port opens after them
    for (int attempt = 0; attempt < 24; attempt++) begin
      if (attempt < 16) transfer_across_reset($urandom_range(11, 30), $urandom_range(0, 8), 1'b0);
      else transfer_across_reset($urandom_range(11, 15), $urandom_range(0, 8), 1'b1);
      check_register(REG_MVID);
      check_outputs();
      write_register(REG_MVID, 16'($urandom));
      check_register(REG_MVID);
    end

    if (worst_delay > 60ns) fail($sformatf("MISO changed %0t after the falling edge", worst_delay));
    if (errors != 0) begin
      $fatal(1, "spi_csr_tb FAILED with %0d errors", errors);
    end
    $display("spi_csr_tb PASSED (%0d reads, %0d writes, MISO at most %0.1f ns after SCLK falls)", reads, writes,
             worst_delay);
    $finish;
  end

  initial begin
    #50ms;
    $fatal(1, "spi_csr_tb timed out");
  end

endmodule
