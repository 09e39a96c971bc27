Verification plan
=================

The chip is verified by one self-checking testbench, ``edpb_tb``, which Verilator builds with timing support. It
drives the chip's ports and a behavioural model of the PHY, and judges everything that leaves the chip against a
reference model written from the interface specification alone. The bench sees only the chip's ports and the PHY
model's variables. Each run is chosen by a plusarg (``+test=NAME``) and ends with ``BENCH PASS`` only if every check
passed. A failed check prints one line with the expected and the actual value, and the run then ends with
``BENCH FAIL``. A watchdog ends every run.

Testbench
---------

The bench instantiates ``edpb_chip`` once, as ``dut``. In simulation the PHY macro is the behavioural ``edpb_phy``
of ``tb/edpb_phy_model.sv``, which has the macro's exact ports. It passes phy_refclk through as LINK_CLK, divides
hdmi_clk_p by two into TMDS_CLK, launches TMDS_D 1 ns after each TMDS_CLK rising edge and drives RX_LOCK and TX_LOCK.
It shares variables with the bench through the package ``edpb_tb_pkg``: characters and lock levels go in, and
LANE_D, LANE_EIDLE and both clocks come out. The analog pads are left open.

========== ============================= ================================================
Clock      Period                        Note
========== ============================= ================================================
phy_refclk 8.230 ns                      from ``+period_ns``, which is added to every run
hdmi_clk_p 6.734, 6.060, 10.0 or 40.0 ns the character rate that the run needs
tck        40 ns                         free-running
========== ============================= ================================================

Every run starts with all four resets asserted from a random start state and judges no output before the resets
have acted. ``$urandom`` is seeded from the run's name, so a run repeats exactly.

Reference model
---------------

The package ``edpb_tb_pkg`` holds the reference model:

- a DVI 1.0 encoder for each channel with the four control characters, a skew of up to two characters per channel
  and VSYNC of either polarity;
- an 8b/10b decoder that checks every symbol against its lane's running disparity, which starts negative after
  electrical idle;
- the scrambler, coded as the pseudo-code of the specification;
- a lane parser that rebuilds lines and frames from the symbols and checks their structure: BE, transfer units with
  FS, fill and FE, the blanking sequence with BS or SR (SR in every 512th), VB-ID, Mvid, Maud, the MSA between SS and
  SE, dummy bytes, the idle pattern, TPS1 and TPS2 with their lengths, the entry line, electrical idle and the line
  period;
- a scoreboard that maps the symbols back to pixels for two or four lanes, compares every pixel with the input frame
  that the panel frame belongs to (the last one started before the panel frame start), and classifies each frame as
  video, black, or video cut to black;
- a panel model that keeps a frame memory and shows received frames. In self-refresh it refreshes itself from memory
  on its own timing, at a random phase and with a drift of 100 ppm, and after an exit it keeps refreshing from memory
  until it has received a frame start. It fails the run on a torn frame (lines from two different input frames, or
  lines out of order).

The video source sends pictures made of a hash of picture, line and pixel that is never black, so every pixel
identifies its picture and line. The bench notes whether each input frame arrived whole, that is with RX_LOCK and
hdmi_5v high from its first to its last active line.

Checks in every run
-------------------

============================================================= =================================
Check                                                         Specification section
============================================================= =================================
8b/10b codes and running disparity on every used lane         Link output (8b/10b)
descrambled data, one LFSR for all lanes, reset by SR         Link output (Scrambler)
the same control symbols at the same times on every used lane Link output (Line structure)
unused lanes idle with LANE_D zero                            Link output
line structure, VB-ID, Mvid, Maud, MSA bytes, dummy bytes     Link output (Line structure)
active lines LINE_CYCLES apart, V_TOTAL lines to a frame      Link output, Panel timing and lag
TPS1 of 16 x TPS1_CYCLES, TPS2 up to the next line start      Link output (Training)
video at the next panel frame start after the idle pattern    Self-refresh (Normal operation)
every pixel of every video frame, a lag of LAG lines          Panel timing and lag
no video frame from an input frame that did not arrive whole  Panel timing and lag
link_ready in video and black frames, sr_active in each line  Registers
panel_vdd_en, panel_bl_en and hdmi_hpd follow CTRL            Registers
spi_miso low outside a read's data phase                      SPI
tdo low outside Shift-IR and Shift-DR                         JTAG
no torn frame at the panel                                    Panel requirements
============================================================= =================================

Runs
----

Small frames are 64 x 8 active pixels in 12 lines of 130 link cycles (107 characters at 100 MHz), unless the table
says otherwise. All runs together take about 10 s of CPU time on the RTL.

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - Run
     - Drives
     - Checks
     - Section
   * - workload4
     - 1080p60 lines (hdmi_clk_p 6.734 ns, 2,200 characters, 1,920 active) in frames of 6 active lines of 10, four lanes, TU_VALID 30, LINE_CYCLES 1800, a new picture every frame
     - every pixel of three frames, STATUS, TMDS_RATE, FRAME_COUNT against the frames seen, SR_COUNT zero, the figure
     - Video input, Link output, Registers
   * - workload2
     - the same on two lanes, TU_VALID 59
     - the same
     - the same
   * - selfrefresh
     - a still picture, SR_FRAMES 3; one changed line (line 5); a late change (line 7) with TPS1 and TPS2 of 1,024 cycles each; a TX_LOCK pulse in self-refresh; about 30 panel frames of self-refresh
     - entry after SR_FRAMES identical frames, the entry line, idle lanes, sr_active, STATUS.state SELF, IRQ; exit within a line of the changed line, training lengths, resume at the next panel frame start with the changed picture, CHANGED_LINE, the count starting again, no tear at the panel
     - Self-refresh, Panel requirements
   * - sourceloss
     - LAG 3, V_TOTAL 13, SR_FRAMES 2; exits by sr_inhibit, by CTRL.sr_enable, by hdmi_5v low and by RX_LOCK low; four exits placed so that the shortest TPS2 ends 3 to 0 cycles before a panel line start
     - exit and training; video (sr_inhibit, sr_enable) or black frames until a whole input frame (source loss); STATUS and IRQ; no entry while inhibited; TPS2 ending at a line start
     - Self-refresh
   * - registers
     - SPI at 10 MHz with the link off; JTAG
     - reset values, read and write of every register, read-only and unlisted addresses, 23- and 32-bit transfers, STATUS pin bits, irq_n, write-one-to-clear, a clear swept across a TX_LOCK event, IDCODE after trst_n, after Test-Logic-Reset and by its instruction, shifts through Pause-DR and Pause-IR, BYPASS for every other code, SCAN_MODE kept by rst_n and cleared by trst_n
     - Registers, SPI, JTAG, Requests that meet
   * - bist
     - two lanes, TU_VALID 62, LAG 1; BIST started in mid-video, started twice, and with a trst_n pulse
     - done within 8,000 link cycles, pass, BIST_RESULT zero, black frames during the run, video from the next whole input frame, the same duration when started twice or after trst_n
     - JTAG (BIST), Requests that meet
   * - resets
     - TX_LOCK low for 100 ns in mid-line with an SPI read across it; RX_LOCK low for 1 us in mid-line, then a frame from the first TMDS cycle after the release time; trst_n low for 100 ns in Shift-DR; rst_n low for 1 us during an SPI write; the source stopping at line 4; all resets together
     - HOLD and a retrain to video with IRQ set and registers, SPI and pads untouched; black from the missing pixel, then video; IDCODE at the first cycle after release; reset levels, reset values, an SPI write at the first cycle after release, the TAP kept; the cut at line 4, source lost, black frames, video
     - Resets
   * - reset_sweep
     - rst_n at six points around the end of an SPI write; RX_LOCK at four TMDS_CLK phases in different lines; TX_LOCK at link clock phases and placed so that the shortest TPS2 ends 3 to -1 cycles before a line start; rst_n at two phases
     - no half write and no lock-up; the checks of the resets run at each phase
     - Resets
   * - tmds
     - 12.5 MHz TMDS_CLK with a skew of 0, 2 and 1 characters, VSYNC idling high and odd lines of 99 characters (481 cycles), lines of 56 and 72 pixels; 82.5 MHz (6.060 ns) on four lanes; the same on two lanes, then with RATE_LIMIT 0x3FF
     - every pixel, TMDS_RATE, black after a short line, pixels past H_ACTIVE dropped; video at 82.5 MHz; STATUS.refused, IRQ.refused and black frames on two lanes; video on two lanes once RATE_LIMIT is raised above TMDS_RATE
     - Video input, PHY pins, Self-refresh (Two-lane rate limit)

Figure
------

The workload runs print ``FIGURE pixels_per_tmds_cycle N``, where N is the number of pixels delivered intact at the
lanes in three whole video frames divided by the TMDS_CLK cycles of their active lines (H_ACTIVE / 2 for each line).
It is 2.0 when every pixel arrives.

Readings of the specification
-----------------------------

Where the specification leaves room, the bench reads it as follows.

- A register listed without a bit field holds all 16 bits. H_ACTIVE, V_ACTIVE and V_TOTAL hold bits 10 to 0.
- The entry line is the frame's first blanking line and carries the MSA.
- After black frames, video comes back with the input frame after the first one that arrived whole, as the panel
  timing section says. After RX_LOCK low the front end has no VSYNC level from a last active line, so the frame
  after that may be the first one seen whole. A loss of hdmi_5v leaves the front end running, so an input frame that
  started during the loss may count as whole.
- Line settings are taken in every cycle while CTRL.enable is clear. The bench still sends one long input frame
  after it changes LINE_CYCLES or LAG with the link enabled.
- spi_miso is sampled 45 ns after the falling edge, 5 ns before the rising edge, as a mode 0 master does.
- The self-refresh entry may come in the frame in which the count reaches SR_FRAMES or in the next one, but the
  choice must be the same at every entry of a run.
