// Unit testbench of mbist_ctrl and mbist_collar on seven SRAM wrappers with
// the kit's SRAM model, self-checking.
`timescale 1ns / 1ps

package mbist_tb_pkg;
  int handovers = 0;
  int bist_accesses = 0;
  int bist_reads = 0;
  int pin_errors = 0;
  bit armed = 1'b0;
endpackage

// Handover rule at the macro pins, bound into every macro: no access in the
// cycle before and the cycle after A_BIST_EN changes.
module macro_pin_check (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic A_BIST_REN
);

  logic en_last = 1'b0;
  logic access_last = 1'b0;
  logic access;

  assign access = A_MEN || A_BIST_MEN;

  always @(posedge A_CLK) begin
    if (mbist_tb_pkg::armed && A_BIST_EN !== en_last) begin
      mbist_tb_pkg::handovers++;
      handover_quiet : assert (!access_last && !access)
      else begin
        mbist_tb_pkg::pin_errors++;
        $error("access next to an A_BIST_EN change");
      end
    end
    functional_blocked : assert (!mbist_tb_pkg::armed || !(A_BIST_EN && A_MEN))
    else begin
      mbist_tb_pkg::pin_errors++;
      $error("functional access while A_BIST_EN is high");
    end
    if (A_BIST_EN && A_BIST_MEN) begin
      mbist_tb_pkg::bist_accesses++;
      if (A_BIST_REN) begin
        mbist_tb_pkg::bist_reads++;
      end
    end
    en_last <= A_BIST_EN;
    access_last <= access;
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist macro_pin_check u_pin_check (
  .A_CLK     (A_CLK),
  .A_MEN     (A_MEN),
  .A_BIST_EN (A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_REN(A_BIST_REN)
);

module mbist_tb;

  localparam int MACROS = 7;
  localparam realtime CLOCK_HALF = 4.115ns;
  localparam int RUN_LIMIT = 8000;

  logic clock = 1'b0;
  logic reset_n = 1'b0;
  logic start_toggle = 1'b0;

  logic bist_active;
  logic bist_done;
  logic bist_mode;
  logic bist_op_valid;
  logic bist_op_write;
  logic bist_op_read;
  logic [8:0] bist_address;
  logic bist_data;

  // the line buffer adds one stage in front of its macros
  logic staged_mode;
  logic staged_valid;
  logic staged_write;
  logic staged_read;
  logic [8:0] staged_address;
  logic staged_data;

  logic [MACROS-1:0] fail;
  logic [8:0] fail_address [MACROS];

  int errors = 0;
  int checks = 0;
  int cycle = 0;
  int arrival = -1;
  int finish = -1;
  int mode_rises = 0;
  bit done_dropped = 1'b0;

  always #(CLOCK_HALF) clock = ~clock;

  mbist_ctrl u_ctrl (
    .clock        (clock),
    .reset_n      (reset_n),
    .start_toggle (start_toggle),
    .bist_active  (bist_active),
    .bist_done    (bist_done),
    .bist_mode    (bist_mode),
    .bist_op_valid(bist_op_valid),
    .bist_op_write(bist_op_write),
    .bist_op_read (bist_op_read),
    .bist_address (bist_address),
    .bist_data    (bist_data)
  );

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      staged_mode <= 1'b0;
      staged_valid <= 1'b0;
    end else begin
      staged_mode <= bist_mode;
      staged_valid <= bist_op_valid;
    end
  end

  always_ff @(posedge clock) begin
    staged_write <= bist_op_write;
    staged_read <= bist_op_read;
    staged_address <= bist_address;
    staged_data <= bist_data;
  end

  // macros 0 to 5 behind the extra stage, macro 6 straight from the sequencer
  for (genvar m = 0; m < MACROS; m++) begin : gen_sram
    localparam bit STAGED = m < 6;

    logic request;
    logic write;
    logic [8:0] address;
    logic [63:0] write_data;
    logic [63:0] read_data;

    // functional traffic, stopped by bist_active as the clients do
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        request <= 1'b0;
      end else begin
        request <= !bist_active && ($urandom_range(3) == 0);
      end
    end

    always_ff @(posedge clock) begin
      write <= $urandom_range(1) == 1;
      address <= 9'($urandom);
      write_data <= {$urandom, $urandom};
    end

    sram_512x64 u_sram (
      .clock            (clock),
      .reset_n          (reset_n),
      .test_mode        (1'b0),
      .request          (request),
      .write            (write),
      .address          (address),
      .write_data       (write_data),
      .bit_mask         ({64{1'b1}}),
      .read_data        (read_data),
      .bist_mode        (STAGED ? staged_mode : bist_mode),
      .bist_op_valid    (STAGED ? staged_valid : bist_op_valid),
      .bist_op_write    (STAGED ? staged_write : bist_op_write),
      .bist_op_read     (STAGED ? staged_read : bist_op_read),
      .bist_address     (STAGED ? staged_address : bist_address),
      .bist_data        (STAGED ? staged_data : bist_data),
      .bist_fail        (fail[m]),
      .bist_fail_address(fail_address[m])
    );
  end

  // One more wrapper whose bus toggles bist_mode at random while operations
  // and functional requests never stop, so that the collar alone has to keep
  // the handover rule.
  logic stress_mode = 1'b0;
  logic stress_request;
  logic stress_write;
  logic [8:0] stress_address;
  logic [63:0] stress_read_data;
  logic stress_fail;
  logic [8:0] stress_fail_address;

  always_ff @(posedge clock) begin
    stress_request <= $urandom_range(1) == 1;
    stress_write <= $urandom_range(1) == 1;
    stress_address <= 9'($urandom);
  end

  sram_512x64 u_stress (
    .clock            (clock),
    .reset_n          (reset_n),
    .test_mode        (1'b0),
    .request          (stress_request),
    .write            (stress_write),
    .address          (stress_address),
    .write_data       ({$urandom, $urandom}),
    .bit_mask         ({64{1'b1}}),
    .read_data        (stress_read_data),
    .bist_mode        (stress_mode),
    .bist_op_valid    (1'b1),
    .bist_op_write    (stress_write),
    .bist_op_read     (!stress_write),
    .bist_address     (stress_address),
    .bist_data        (stress_address[0]),
    .bist_fail        (stress_fail),
    .bist_fail_address(stress_fail_address)
  );

  // stuck-at faults, put back into the model's array after every edge
  typedef struct {
    int macro_number;
    int word;
    int bit_number;
    logic value;
  } fault_t;

  fault_t faults [4] = '{
    '{3, 'h1A5, 17, 1'b1},
    '{3, 'h0C3, 40, 1'b0},
    '{6, 'h1FF, 63, 1'b0},
    '{0, 'h100, 5, 1'b1}
  };
  bit faults_on = 1'b0;

  `define MEMORY(m) gen_sram[m].u_sram.`MACRO_INSTANCE.i_SRAM_1P_behavioral_bm_bist.memory

  always @(negedge clock) begin
    if (faults_on) begin
      foreach (faults[f]) begin
        case (faults[f].macro_number)
          0: `MEMORY(0)[faults[f].word][faults[f].bit_number] = faults[f].value;
          3: `MEMORY(3)[faults[f].word][faults[f].bit_number] = faults[f].value;
          6: `MEMORY(6)[faults[f].word][faults[f].bit_number] = faults[f].value;
          default: ;
        endcase
      end
    end
  end

  // cycle count from the start's arrival at the link clock to done
  always @(posedge clock) begin
    cycle++;
    if (start_toggle && arrival < 0) begin
      arrival = cycle;
    end
    if (!bist_done && arrival >= 0) begin
      done_dropped = 1'b1;
    end
    if (bist_done && done_dropped && finish < 0) begin
      finish = cycle - 1;
    end
  end

  always @(posedge bist_mode) mode_rises++;

  // results must hold while done is set
  logic [MACROS-1:0] fail_held;
  logic [8:0] address_held [MACROS];
  logic done_last = 1'b0;

  always @(posedge clock) begin
    if (done_last && bist_done) begin
      if (fail !== fail_held || address_held != fail_address) begin
        errors++;
        $display("FAIL at %0t: results moved while done", $time);
      end
    end
    done_last <= bist_done;
    fail_held <= fail;
    address_held <= fail_address;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic pulse_start();
    #13.7ns;
    start_toggle = 1'b1;
    #40ns;
    start_toggle = 1'b0;
  endtask

  task automatic run(input string name, input logic [MACROS-1:0] fail_expected,
                     input int address_expected [MACROS], input bit second_start);
    int accesses;
    int reads;
    int handover_count;
    int rises;
    accesses = mbist_tb_pkg::bist_accesses;
    reads = mbist_tb_pkg::bist_reads;
    handover_count = mbist_tb_pkg::handovers;
    rises = mode_rises;
    arrival = -1;
    finish = -1;
    done_dropped = 1'b0;
    pulse_start();
    @(posedge clock);
    @(posedge clock);
    #1ns;
    check(bist_active && !bist_done, {name, ": active at once, done cleared"});
    if (second_start) begin
      repeat (1000) @(posedge clock);
      pulse_start();
    end
    fork
      wait (bist_done);
      begin
        repeat (RUN_LIMIT + 100) @(posedge clock);
      end
    join_any
    disable fork;
    @(posedge clock);
    #1ns;
    check(bist_done && !bist_active, {name, ": done and inactive"});
    $display("%s: %0d link cycles from the start's arrival to done", name, finish - arrival);
    check(finish - arrival > 5120 && finish - arrival < RUN_LIMIT, {name, ": cycle count"});
    check(mode_rises == rises + 1, {name, ": one run"});
    check(mbist_tb_pkg::bist_accesses - accesses == MACROS * 5120, $sformatf("%s: %0d accesses", name,
          mbist_tb_pkg::bist_accesses - accesses));
    check(mbist_tb_pkg::bist_reads - reads == MACROS * 2560, {name, ": reads"});
    check(mbist_tb_pkg::handovers - handover_count == 2 * MACROS, {name, ": handovers"});
    check(fail == fail_expected, $sformatf("%s: fail %b, expected %b", name, fail, fail_expected));
    for (int m = 0; m < MACROS; m++) begin
      if (fail_expected[m]) begin
        check(fail_address[m] == 9'(address_expected[m]), $sformatf("%s: macro %0d first fail %h, expected %h",
              name, m, fail_address[m], address_expected[m]));
      end
    end
    repeat (200) @(posedge clock);
    check(bist_done, {name, ": done holds"});
  endtask

  // The start level stays high, as it does when TCK stops after Update-DR,
  // while rst_n ends the run or follows a finished one. The macro pin rules
  // are not checked across the reset, since it cuts off accesses at once.
  task automatic reset_with_start_held(input string name, input int run_cycles);
    int rises;
    bit restarted;
    #13.7ns;
    start_toggle = 1'b1;
    repeat (run_cycles) @(posedge clock);
    #1ns;
    if (run_cycles > RUN_LIMIT) begin
      check(bist_done && !bist_active, {name, ": done before the reset"});
    end else begin
      check(bist_active && !bist_done, {name, ": running before the reset"});
    end

    mbist_tb_pkg::armed = 1'b0;
    reset_n = 1'b0;
    #1us;
    reset_n = 1'b1;
    rises = mode_rises;
    restarted = 1'b0;
    repeat (10) @(posedge clock);
    mbist_tb_pkg::armed = 1'b1;

    repeat (RUN_LIMIT) begin
      @(posedge clock);
      if (bist_active || bist_done) begin
        restarted = 1'b1;
      end
    end
    check(!restarted && mode_rises == rises, {name, ": nothing starts after the reset"});
    check(!bist_done && !bist_active && !bist_mode, {name, ": idle with done clear"});
    start_toggle = 1'b0;
  endtask

  int none [MACROS] = '{0, 0, 0, 0, 0, 0, 0};
  int first [MACROS] = '{'h100, 0, 0, 'h1A5, 0, 0, 'h1FF};

  initial begin
    #50ns;
    reset_n = 1'b1;
    mbist_tb_pkg::armed = 1'b1;
    repeat (300) @(posedge clock);
    check(!bist_done && !bist_active && !bist_mode, "idle after reset");
    check(fail == '0, "no fail after reset");

    run("clean", 7'b0000000, none, 1'b0);
    repeat (300) @(posedge clock);

    faults_on = 1'b1;
    run("faults", 7'b1001001, first, 1'b1);
    faults_on = 1'b0;
    repeat (300) @(posedge clock);

    run("clean again", 7'b0000000, none, 1'b0);
    repeat (300) @(posedge clock);

    reset_with_start_held("reset in a run", 66);
    reset_with_start_held("reset after a run", RUN_LIMIT + 100);
    repeat (300) @(posedge clock);
    run("start after the resets", 7'b0000000, none, 1'b0);

    begin
      int handover_count;
      handover_count = mbist_tb_pkg::handovers;
      repeat (200) begin
        @(negedge clock);
        stress_mode = !stress_mode;
        repeat ($urandom_range(6)) @(negedge clock);
      end
      stress_mode = 1'b0;
      repeat (10) @(negedge clock);
      $display("stress: %0d handovers", mbist_tb_pkg::handovers - handover_count);
      check(mbist_tb_pkg::handovers - handover_count > 100, "stress handovers");
    end

    check(mbist_tb_pkg::pin_errors == 0, "macro pin rules");
    if (errors == 0) begin
      $display("PASS mbist_tb: %0d checks, %0d handovers checked", checks, mbist_tb_pkg::handovers);
      $finish;
    end else begin
      $display("FAIL mbist_tb: %0d of %0d checks failed", errors, checks);
      $fatal(1);
    end
  end

  initial begin
    #1ms;
    $display("FAIL mbist_tb: time-out");
    $fatal(1);
  end

endmodule
