// Unit testbench of jtag_tap, self-checking.
`timescale 1ns / 1ps

module jtag_tap_tb;

  localparam time TCK_HALF = 20ns;

  logic tck = 1'b0;
  logic trst_n = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic test_mode;
  logic bist_start_toggle;
  logic bist_done = 1'b0;
  logic [6:0] bist_fail = '0;
  logic [62:0] bist_fail_address = '0;

  int errors = 0;
  int checks = 0;
  int starts = 0;
  int tdo_edges = 0;
  time last_fall = 0;

  jtag_tap dut (
    .tck              (tck),
    .trst_n           (trst_n),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .test_mode        (test_mode),
    .bist_start_toggle(bist_start_toggle),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .bist_fail_address(bist_fail_address)
  );

  always #(TCK_HALF) tck = ~tck;

  // reference state machine
  localparam int TLR = 0;
  localparam int RTI = 1;
  localparam int SEL_DR = 2;
  localparam int CAP_DR = 3;
  localparam int SH_DR = 4;
  localparam int EX1_DR = 5;
  localparam int PAU_DR = 6;
  localparam int EX2_DR = 7;
  localparam int UPD_DR = 8;
  localparam int SEL_IR = 9;
  localparam int CAP_IR = 10;
  localparam int SH_IR = 11;
  localparam int EX1_IR = 12;
  localparam int PAU_IR = 13;
  localparam int EX2_IR = 14;
  localparam int UPD_IR = 15;

  int ref_state = TLR;

  function automatic int next_state(int s, logic m);
    case (s)
      TLR: return m ? TLR : RTI;
      RTI: return m ? SEL_DR : RTI;
      SEL_DR: return m ? SEL_IR : CAP_DR;
      CAP_DR: return m ? EX1_DR : SH_DR;
      SH_DR: return m ? EX1_DR : SH_DR;
      EX1_DR: return m ? UPD_DR : PAU_DR;
      PAU_DR: return m ? EX2_DR : PAU_DR;
      EX2_DR: return m ? UPD_DR : SH_DR;
      UPD_DR: return m ? SEL_DR : RTI;
      SEL_IR: return m ? TLR : CAP_IR;
      CAP_IR: return m ? EX1_IR : SH_IR;
      SH_IR: return m ? EX1_IR : SH_IR;
      EX1_IR: return m ? UPD_IR : PAU_IR;
      PAU_IR: return m ? EX2_IR : PAU_IR;
      EX2_IR: return m ? UPD_IR : SH_IR;
      default: return m ? SEL_DR : RTI;
    endcase
  endfunction

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // TDO only outside the shift states is checked to be low, and it may only
  // move at a falling TCK edge.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ref_state <= TLR;
    end else begin
      if (ref_state != SH_DR && ref_state != SH_IR && tdo !== 1'b0) begin
        errors++;
        $display("FAIL at %0t: TDO %b outside a shift state", $time, tdo);
      end
      ref_state <= next_state(ref_state, tms);
    end
  end

  always @(negedge tck) last_fall = $time;

  always @(tdo) begin
    if (trst_n) begin
      tdo_edges++;
      if (tck !== 1'b0 || $time != last_fall) begin
        errors++;
        $display("FAIL at %0t: TDO changed away from a falling TCK edge", $time);
      end
    end
  end

  always @(posedge bist_start_toggle) starts++;

  // TAP access
  task automatic clock_tms(input logic m);
    @(negedge tck);
    tms = m;
    @(posedge tck);
    #1ns;
  endtask

  task automatic go_idle();
    clock_tms(1'b0);
  endtask

  task automatic reset_by_tms();
    repeat (5) clock_tms(1'b1);
  endtask

  // From Run-Test/Idle through one scan and back.
  task automatic scan(input bit ir, input int length, input logic [127:0] data_in,
                      output logic [127:0] data_out);
    data_out = '0;
    clock_tms(1'b1);
    if (ir) begin
      clock_tms(1'b1);
    end
    clock_tms(1'b0);
    clock_tms(1'b0);
    for (int i = 0; i < length; i++) begin
      @(negedge tck);
      tms = (i == length - 1);
      tdi = data_in[i];
      @(posedge tck);
      data_out[i] = tdo;
    end
    clock_tms(1'b1);
    clock_tms(1'b0);
    if (ref_state != RTI) begin
      errors++;
      $display("FAIL at %0t: scan did not end in Run-Test/Idle", $time);
    end
  endtask

  task automatic load_ir(input logic [3:0] code);
    logic [127:0] captured;
    scan(1'b1, 4, {124'b0, code}, captured);
    check(captured[3:0] == 4'b0001, $sformatf("IR capture %b", captured[3:0]));
  endtask

  logic [127:0] word;
  logic [127:0] pattern;
  logic [62:0] addresses;

  initial begin
    // after trst_n the IDCODE is selected
    #(3 * TCK_HALF);
    trst_n = 1'b1;
    go_idle();
    scan(1'b0, 64, {64'h0, 64'hA5A5_0F0F_3C3C_9696}, word);
    check(word[31:0] == edpb_pkg::IDCODE, $sformatf("IDCODE after trst_n %h", word[31:0]));
    check(word[63:32] == 32'h3C3C_9696, $sformatf("IDCODE length, got %h", word[63:32]));

    // BYPASS is a one-bit delay that captures 0
    load_ir(4'b1111);
    pattern = {64'h0, 64'hD1B5_4A32_7E01_9C6F};
    scan(1'b0, 65, pattern, word);
    check(word[0] == 1'b0, "BYPASS capture");
    check(word[64:1] == pattern[63:0], "BYPASS one-bit delay");

    // unlisted codes also select BYPASS
    for (int code = 0; code < 16; code++) begin
      if (code != 1 && code != 4 && code != 5 && code != 8) begin
        load_ir(code[3:0]);
        scan(1'b0, 9, {119'b0, 9'b1_0110_1101}, word);
        check(word[8:0] == 9'b0_1101_1010, $sformatf("BYPASS for code %b", code[3:0]));
      end
    end

    // five TMS = 1 from Shift-DR reach Test-Logic-Reset and select IDCODE
    load_ir(4'b1111);
    clock_tms(1'b1);
    clock_tms(1'b0);
    clock_tms(1'b0);
    clock_tms(1'b0);
    reset_by_tms();
    check(ref_state == TLR, "reference in Test-Logic-Reset");
    go_idle();
    scan(1'b0, 32, '0, word);
    check(word[31:0] == edpb_pkg::IDCODE, $sformatf("IDCODE after TMS reset %h", word[31:0]));

    // SCAN_MODE write and read back
    load_ir(4'b1000);
    check(test_mode == 1'b0, "test mode clear");
    scan(1'b0, 1, 128'h1, word);
    check(word[0] == 1'b0, "SCAN_MODE reads 0");
    check(test_mode == 1'b1, "SCAN_MODE write 1");
    scan(1'b0, 2, 128'h2, word);
    check(word[1:0] == 2'b01, $sformatf("SCAN_MODE reads 1 and is one bit, got %b", word[1:0]));
    check(test_mode == 1'b1, "SCAN_MODE holds through Update-DR of a 1");
    scan(1'b0, 1, 128'h0, word);
    check(test_mode == 1'b0, "SCAN_MODE write 0");
    scan(1'b0, 1, 128'h1, word);
    check(test_mode == 1'b1, "SCAN_MODE write 1 again");
    reset_by_tms();
    check(test_mode == 1'b0, "Test-Logic-Reset clears test mode");
    go_idle();
    load_ir(4'b1000);
    scan(1'b0, 1, 128'h1, word);
    check(test_mode == 1'b1, "SCAN_MODE set before trst_n");
    @(negedge tck);
    trst_n = 1'b0;
    #1ns;
    check(test_mode == 1'b0, "trst_n clears test mode");
    check(tdo == 1'b0, "trst_n clears TDO");
    @(negedge tck);
    trst_n = 1'b1;
    go_idle();
    scan(1'b0, 32, '0, word);
    check(word[31:0] == edpb_pkg::IDCODE, "IDCODE after trst_n in the middle");

    // BIST register: a start is one request pulse, done is qualified
    bist_done = 1'b1;
    bist_fail = 7'b0000000;
    repeat (4) @(posedge tck);
    load_ir(4'b0100);
    scan(1'b0, 8, 128'h00, word);
    check(word[7:0] == 8'b0000_0011, $sformatf("BIST idle done and pass, got %b", word[7:0]));
    check(starts == 0, "no start from a 0");
    scan(1'b0, 8, 128'h01, word);
    check(starts == 1, "start from a 1");
    // the link side has not dropped done yet, so it must not read as done
    scan(1'b0, 8, 128'h00, word);
    check(word[1:0] == 2'b00, $sformatf("BIST done hidden right after a start, got %b", word[1:0]));
    bist_done = 1'b0;
    repeat (4) @(posedge tck);
    scan(1'b0, 8, 128'h00, word);
    check(word[1:0] == 2'b00, "BIST running");
    load_ir(4'b0101);
    scan(1'b0, 72, '0, word);
    check(word[71:0] == '0, "BIST_RESULT hidden while running");

    // finish with failures on macros 2 and 6
    addresses = '0;
    addresses[2 * 9 +: 9] = 9'h1A5;
    addresses[6 * 9 +: 9] = 9'h0C3;
    bist_fail = 7'b1000100;
    bist_fail_address = addresses;
    bist_done = 1'b1;
    repeat (4) @(posedge tck);
    pattern = {56'h0, 72'hFF_0123_4567_89AB_CDEF};
    scan(1'b0, 72 + 8, pattern, word);
    check(word[6:0] == 7'b1000100, $sformatf("BIST_RESULT fail %b", word[6:0]));
    check(word[69:7] == addresses, "BIST_RESULT addresses");
    check(word[71:70] == 2'b00, "BIST_RESULT top bits");
    check(word[79:72] == pattern[7:0], "BIST_RESULT length");
    load_ir(4'b0100);
    scan(1'b0, 8, 128'h00, word);
    check(word[7:0] == 8'b0000_0001, $sformatf("BIST done without pass, got %b", word[7:0]));

    // a trst_n must not make a start
    @(negedge tck);
    trst_n = 1'b0;
    @(negedge tck);
    trst_n = 1'b1;
    go_idle();
    check(starts == 1, "no start from trst_n");
    check(bist_start_toggle == 1'b0, "start request low");

    check(tdo_edges > 100, $sformatf("TDO toggled %0d times", tdo_edges));
    if (errors == 0) begin
      $display("PASS jtag_tap_tb: %0d checks", checks);
      $finish;
    end else begin
      $display("FAIL jtag_tap_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #2ms;
    $display("FAIL jtag_tap_tb: time-out");
    $fatal(1);
  end

endmodule
