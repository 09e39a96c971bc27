// Scan shift testbench on the chip's gate-level netlist
`timescale 1ns / 1ps

module scan_sim;

  localparam int CHAINS = 6;
  localparam real HALF_PERIOD = 20.0;

  logic rst_n;
  logic tck;
  logic tms;
  logic tdi;
  logic trst_n;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  wire  tdo;
  wire  irq_n;

  edpb_chip u_chip (
    .rst_n       (rst_n),
    .tck         (tck),
    .tms         (tms),
    .tdi         (tdi),
    .trst_n      (trst_n),
    .scan_en     (scan_en),
    .spi_sclk    (scan_in[0]),
    .spi_cs_n    (scan_in[1]),
    .spi_mosi    (scan_in[2]),
    .edp_hpd     (scan_in[3]),
    .hdmi_5v     (scan_in[4]),
    .sr_inhibit  (scan_in[5]),
    .tdo         (tdo),
    .irq_n       (irq_n),
    .spi_miso    (scan_out[0]),
    .hdmi_hpd    (scan_out[1]),
    .panel_vdd_en(scan_out[2]),
    .panel_bl_en (scan_out[3]),
    .sr_active   (scan_out[4]),
    .link_ready  (scan_out[5]),
    .phy_refclk  (1'b0),
    .hdmi_clk_p  (1'b0)
  );

  int length [CHAINS];
  int longest;
  int cycles;
  localparam int MOST_SAMPLES = 16384;
  bit stream_in [CHAINS][MOST_SAMPLES];
  bit stream_out [CHAINS][MOST_SAMPLES];
  int samples = 0;

  // one TCK cycle: inputs change on the falling edge, outputs are read before it
  task automatic tap_cycle(input logic mode_select, input logic data);
    tms = mode_select;
    tdi = data;
    #HALF_PERIOD tck = 1'b1;
    #HALF_PERIOD tck = 1'b0;
  endtask

  task automatic shift_cycle(input bit [CHAINS-1:0] bits);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream_out[chain][samples] = scan_out[chain];
      stream_in[chain][samples] = bits[chain];
    end
    samples++;
    scan_in = bits;
    #HALF_PERIOD tck = 1'b1;
    #HALF_PERIOD tck = 1'b0;
  endtask

  // bits that went in d cycles before each sample and came out differently
  function automatic int misses(int chain, int delay);
    int count = 0;
    for (int sample = delay; sample < samples; sample++) begin
      if (stream_out[chain][sample] != stream_in[chain][sample - delay]) count++;
    end
    return count;
  endfunction

  initial begin
    int failures = 0;
    int seed = 1;
    bit [CHAINS-1:0] bits;
    longint start_time;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("FAIL: no length for chain %0d", chain);
        $finish;
      end
    end
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    foreach (length[chain]) longest = (length[chain] > longest) ? length[chain] : longest;
    if (longest < 1 || 5 * (longest + 16) > MOST_SAMPLES) begin
      $display("FAIL: chain lengths out of range, longest %0d", longest);
      $finish;
    end

    // TAP reset, then SCAN_MODE = 1 (IR 0b1000, DR 1), back to Run-Test/Idle
    rst_n = 1'b1;
    tck = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    trst_n = 1'b0;
    #100 trst_n = 1'b1;
    repeat (5) tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b1);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tap_cycle(1'b1, 1'b1);
    tap_cycle(1'b1, 1'b0);
    tap_cycle(1'b0, 1'b0);
    tms = 1'b0;

    // shift: 0011 repeated, random bits, a flush of zeros, a flush of ones
    scan_en = 1'b1;
    cycles = longest + 16;
    for (int cycle = 0; cycle < cycles; cycle++) shift_cycle({CHAINS{cycle[1]}});
    void'($urandom(seed));
    for (int cycle = 0; cycle < 2 * cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) bits[chain] = $urandom_range(1);
      shift_cycle(bits);
    end
    for (int cycle = 0; cycle < cycles; cycle++) shift_cycle('0);
    for (int cycle = 0; cycle < cycles; cycle++) shift_cycle('1);

    // A chain of length L returns each bit L cycles later, since a bit
    // applied before edge n is first read after edge n + L - 1.
    // Declarations in a loop body are static, so their values are assigned
    // apart, once for each chain.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int missed;
      int found;
      missed = misses(chain, length[chain]);
      found = -1;
      if (missed == 0) begin
        $display("chain %0d: length %0d, %0d bits shifted out as shifted in", chain, length[chain],
                 samples - length[chain]);
      end else begin
        for (int delay = 1; delay < samples / 2; delay++) begin
          if (found < 0 && misses(chain, delay) == 0) found = delay;
        end
        failures++;
        if (found > 0) begin
          $display("FAIL: chain %0d shifts through %0d cells, not %0d", chain, found, length[chain]);
        end else begin
          $display("FAIL: chain %0d: %0d of %0d bits out differ from the bits in at length %0d",
                   chain, missed, samples - length[chain], length[chain]);
        end
      end
    end
    if (failures == 0) $display("scan_sim: six chains shift");
    else $display("scan_sim: %0d of %0d chains fail", failures, CHAINS);
    $finish;
  end

endmodule
