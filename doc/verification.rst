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

The SRAM macros are simulated by ``tb/sram_model.sv``, which the sign-off configuration names as the model of
RM_IHPSG13_1P_512x64_c2_bm_bist. It behaves exactly like the kit's behavioural model (the port select by
A_BIST_EN, masked writes, write-through and registered reads) and adds faults that the bench switches on through
``edpb_tb_pkg``: a stuck-at-0 or stuck-at-1 bit, and an idempotent coupling fault, in which writing a 0 to 1
change into an aggressor bit forces a victim bit of another word. Each instance takes its macro number from its
instance name, line_ram[k] being macro k and crc_ram macro 6 as in the floorplan, and a model without a number
fails the run. With no fault switched on it is the kit's model.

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
identifies its picture and line. Two kinds of picture are derived from these:

- raw pictures, sent as characters chosen directly instead of through the encoder and expected as their DVI 1.0
  decoding. Each channel maps the pixel index one to one onto the 1024 codes (the four control codes replaced), so
  four 64 x 8 pictures carry every data character on every channel at both even and odd pixels, that is as the
  earlier and as the later character of a TMDS_CLK cycle;
- changed pictures, equal to a base picture except for an XOR pattern in the last pixel of each line. The pattern
  is chosen so that the line CRC changes in exactly one chosen bit (see the readings below). The CRC is linear, so
  a change of the last two bytes changes it by the CRC of that change from zero, a one-to-one map of 16 bits that
  the bench inverts once by table.

The package also holds a March C- model that runs the switched-on faults over one macro and gives its first
failing address. The bench notes whether each input frame arrived whole, that is with RX_LOCK and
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
says otherwise. All runs together take 19 to 23 s of wall time on the RTL in sign-off's bench group, workload4
alone 6 to 7 s, tall 5 to 7 s with the load on the machine, and no other run more than 2 s. MVID and NVID are 0xFFFF in workload4, 0x0000 in
workload2, 0xD5A3 and 0x8ACE in bist, random in content and 0x2A5C and 0x7531 elsewhere, so that every bit of both is
seen as 0 and as 1 in Mvid7:0 and in the MSA.

.. list-table::
   :header-rows: 1
   :widths: 12 34 38 16

   * - Run
     - Drives
     - Checks
     - Section
   * - workload4
     - 1080p60 lines (hdmi_clk_p 6.734 ns, 2,200 characters, 1,920 active) in frames of 96 active lines of 100 (1080p60's share), four lanes, TU_VALID 30, LINE_CYCLES 1800, a new picture every frame
     - every pixel of three frames, STATUS, TMDS_RATE, FRAME_COUNT against the frames seen, SR_COUNT zero, the figure; it prints the span of its second whole panel frame of video, over which sign-off takes the power
     - Video input, Link output, Registers
   * - workload2
     - the same lines in frames of 6 active lines of 10, on two lanes, TU_VALID 59
     - the same
     - the same
   * - selfrefresh
     - a still picture, SR_FRAMES 3; one changed line (line 5, its CRC differing in bit 5 alone); a late change (line 7, CRC bit 12 alone) with TPS1 and TPS2 of 1,024 cycles each; a TX_LOCK pulse in self-refresh; about 30 panel frames of self-refresh
     - entry after SR_FRAMES identical frames, the entry line, idle lanes, sr_active, STATUS.state SELF, IRQ; exit within a line of the changed line, training lengths, resume at the next panel frame start with the changed picture, CHANGED_LINE, the count starting again, no tear at the panel
     - Self-refresh, Panel requirements
   * - sourceloss
     - LAG 3, V_TOTAL 13, SR_FRAMES 2; exits by sr_inhibit, by CTRL.sr_enable, by hdmi_5v low and by RX_LOCK low; four exits placed so that the shortest TPS2 ends 3 to 0 cycles before a panel line start. Then frames of 96-character lines at LINE_CYCLES 100: 6 active lines of 11 at LAG 3 whose data stops after input line 1 for four frames; 4 of 9 at LAG 3 with TMDS_CLK stopped for 0.6 of a frame from the start of blanking line 5; 3 of 10 at LAG 2 with hdmi_5v low from character 72 of input line 0 to character 8 of line 5 and no sync sent meanwhile, so that the VSYNC of that frame is lost
     - exit and training; video (sr_inhibit, sr_enable) or black frames until a whole input frame (source loss); STATUS and IRQ; no entry while inhibited; TPS2 ending at a line start. In the short frames, black from panel line 2 in the frame whose data stopped, and every panel frame black from the cut (or the loss) until the first input frame that starts after it has arrived whole, then video, so that no line of an earlier input frame is ever sent as video
     - Self-refresh
   * - registers
     - SPI at 10 MHz with the link off; JTAG
     - reset values, read and write of every register, read-only and unlisted addresses, 23- and 32-bit transfers, STATUS pin bits, irq_n, write-one-to-clear, a clear swept across a TX_LOCK event, IDCODE after trst_n, after Test-Logic-Reset and by its instruction, shifts through Pause-DR and Pause-IR, BYPASS for every other code, SCAN_MODE kept by rst_n and cleared by trst_n
     - Registers, SPI, JTAG, Requests that meet
   * - bist
     - two lanes, TU_VALID 62, LAG 1; BIST started in mid-video, started twice, and with a trst_n pulse; a run with faults in macros 1 to 6 (stuck-at 1 in 1, 3 and 6, stuck-at 0 in 5, two coupling faults each in 2 and 4), switched on only while the BIST holds the macros; a clean run after it. Then a run over 6.6 panel frames of 800 link cycles with whole input frames all through, and a run whose TCK stops in Run-Test/Idle after its start and which rst_n ends 66 link cycles in
     - done within 8,000 link cycles, pass, BIST_RESULT zero, black frames during the run, video from the next whole input frame, the same duration when started twice or after trst_n; with faults: pass clear, the fail bit of every macro and the first failing address of each failing one against the March C- model. STATUS.source_lost clear all through the long run and IRQ.source_lost clear after it; done still clear 8,000 link cycles after the rst_n, and a whole run at the next start
     - JTAG (BIST), Requests that meet
   * - resets
     - TX_LOCK low for 100 ns in mid-line with an SPI read across it; RX_LOCK low for 1 us in mid-line, then a frame from the first TMDS cycle after the release time; trst_n low for 100 ns in Shift-DR; rst_n low for 1 us during an SPI write; the source stopping at line 4; all resets together
     - HOLD and a retrain to video with IRQ set and registers, SPI and pads untouched; black from the missing pixel, then video; IDCODE at the first cycle after release; reset levels, reset values, an SPI write at the first cycle after release, the TAP kept; the cut at line 4, source lost, black frames, video
     - Resets
   * - reset_sweep
     - rst_n at six points around the end of an SPI write; RX_LOCK at four TMDS_CLK phases in different lines; TX_LOCK at link clock phases and placed so that the shortest TPS2 ends 3 to -1 cycles before a line start; rst_n at two phases. Four SPI transfers whose spi_cs_n low period begins 50 ns before rst_n falls, with rst_n rising between SCLK edges after 11 to 30 bits: three writes of MVID after the release, and a 24-bit write whose last 14 bits begin with a read command
     - no half write and no lock-up; the checks of the resets run at each phase. After the transfers begun in rst_n, every register at its reset value and spi_miso low throughout
     - Resets
   * - tmds
     - 12.5 MHz TMDS_CLK with a skew of 0, 2 and 1 characters, VSYNC idling high and odd lines of 99 characters (481 cycles), lines of 56 and 72 pixels; 82.5 MHz (6.060 ns) on four lanes; the same on two lanes, then with RATE_LIMIT 0x3FF. Then 5 active lines of 10 in 96-character lines at LINE_CYCLES 100, with VSYNC from the first control character after the last active line, then with VSYNC in every control character of the last blanking line, up to the first data character of line 0. Then 1 active line of 6 and 2 of 7, each case after its own RX_LOCK pulse of 1.5 us that rises in the second blanking line, with VSYNC high and low over the last blanking line, from the end of line 0 to the end of the second blanking line and (2 lines) over the whole vertical blanking, and low from the end of line 0 to the end of the first blanking line
     - every pixel, TMDS_RATE, black after a short line, pixels past H_ACTIVE dropped; video at 82.5 MHz; STATUS.refused, IRQ.refused and black frames on two lanes; video on two lanes once RATE_LIMIT is raised above TMDS_RATE. With every VSYNC, every panel frame video with panel line 0 from input line 0, after an RX_LOCK pulse from the input frame after the first whole one on and for eight frames at least
     - Video input, PHY pins, Self-refresh (Two-lane rate limit), Resets
   * - content
     - control periods with all four control codes on every channel (CTL bits on channels 1 and 2 changing through the blanking); four raw pictures; 16 changes of lines 6 and 7 in turn, each one frame long and differing from the line before in the last pixel so that the line CRC differs in bit k alone, for k = 0 to 15; one input frame two lines short; one input frame 5 lines long, so that the next input frame start comes in the panel's active lines, and then no video until the panel has run three frames
     - every pixel, every data character sent on every channel at both pixel parities; CHANGED_LINE after every change, IRQ.changed_line set, and clear after three unchanged frames; after the short frame, IRQ.changed_line set and CHANGED_LINE V_ACTIVE - 1; the panel frame starts after the late input frame start LAG lines after it give or take whole frames, at least two of them within three frames; video once the source is back
     - Video input, Self-refresh (Counting), Registers, Panel timing and lag
   * - testmode
     - video, SR_FRAMES written; SCAN_MODE set, rst_n low for 1 us, 2,100 TCK cycles, SCAN_MODE cleared; the link started again
     - TMDS_RATE read at once after test mode between 1024 less the link cycles since the exit and 1024; SR_FRAMES, CTRL and the state at their reset values; TMDS_RATE back at the rate of the TMDS_CLK; video
     - JTAG (Test mode), Registers, Resets

Figure
------

The workload runs print ``FIGURE pixels_per_tmds_cycle N``, where N is the number of pixels delivered intact at the
lanes in three whole video frames divided by the TMDS_CLK cycles of their active lines (H_ACTIVE / 2 for each line).
It is 2.0 when every pixel arrives.

The bist run prints ``FIGURE bist_window_start_ns N`` and ``FIGURE bist_window_end_ns N`` once each, the times just
after the Update-DR that starts its first BIST run and at the start of the JTAG poll that finds that run done, so that
a power analysis can average over March C- alone.

Timing exceptions inside one clock
----------------------------------

The hold check from the PHY's TX_LOCK pin is cut (constraints/edpb_crossings.sdc). TX_LOCK has no clock in the
PHY's view and ends only at link-clock flops, so sign-off counts the cut inside the link clock. It is safe
because only the two-flop synchronizer reads the pin, and a change may be taken one link cycle early or late.
The bench shows that either capture works. Runs resets and reset_sweep drop TX_LOCK for 100 ns and fail if the
lanes are not in electrical idle within 8 link cycles of its rise, if no retrain follows, or if
IRQ.tx_lock_lost is not set. reset_sweep also drops and raises it at five phases of the link clock and fails if
any of those drops is missed. Sign-off's crossings item checks that the synchronizer is the pin's only reader.

Readings of the specification
-----------------------------

Where the specification leaves room, the bench reads it as follows.

- A register listed without a bit field holds all 16 bits. H_ACTIVE, V_ACTIVE and V_TOTAL hold bits 10 to 0.
- The entry line is the frame's first blanking line and carries the MSA.
- After black frames, video comes back with the input frame after the first one that arrived whole, as the panel
  timing section says. After RX_LOCK low the front end knows no VSYNC level. A release in a control period makes
  the first line after it start no frame, so the frame after that may be the first one seen whole. After a
  release inside an active line the control period after that line is used, so the next frame can be taken
  whole. A loss of hdmi_5v leaves the front end running, so an input frame that started during the loss may
  count as whole.
- Line settings are taken in every cycle while CTRL.enable is clear. The bench still sends one long input frame
  after it changes LINE_CYCLES or LAG with the link enabled.
- spi_miso is sampled 45 ns after the falling edge, 5 ns before the rising edge, as a mode 0 master does.
- The self-refresh entry may come in the frame in which the count reaches SR_FRAMES or in the next one, but the
  choice must be the same at every entry of a run.
- The line CRC is the one the specification defines. Only under it do the changed lines of the content run
  differ from the old ones in a single CRC bit, while every changed line must be found whatever the CRC.
- A line that the input frame before did not have (after a frame with fewer active lines) is a changed line,
  since the line CRC cannot find it equal.
- TMDS_RATE counts over a window of 1024 link cycles that ended no more than 1024 link cycles before the read.
  Right after test mode the window may already hold a few functional link cycles, so the bench accepts anything
  down to 1024 less those cycles at the TMDS_CLK rate.
- An input frame start that comes while the panel sends active lines cannot move the panel at once. The bench
  asks that the panel frame starts after it keep LAG lines after it, give or take whole panel frames, and that two
  of them come within three panel frames.
- The first and last March C- elements (w0 and r0) may run either way, so the model accepts both orders there.
  The faults are placed so that the other four elements, whose directions are fixed, decide the first failing
  address. The address field of a macro that passes is not checked when another macro fails.
- In test mode spi_miso is a scan output, so registers are read after test mode is left.

Mutants the bench does not catch
--------------------------------

The sign-off mutant check plants one fault at a time in the RTL and runs every run of the bench. On the RTL
of release 1.4 it catches 25 of the 30 mutants drawn over all modules (83.3%, below the bar of 85%, a row of
signoff/pending) and 18 of the 20 drawn in control logic (90%). The mutants below survive it, and for each we give
the reason no test written from the specification sees it. The draw follows the RTL, so the list changes with it.
Whether a proof of equivalence finishes in time depends on the load on the machine, so the control figure can
differ between runs of the same sources.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why it survives
   * - panel_timing: write_pointer[0] stuck at 1 where a frame start or a lost lock empties the anchor queue
       without a push
     - The read pointer set there is used only if a later push comes at a line start that is not a frame start,
       with the queue still empty and the generator still locked. Pushes stop when the lock is lost, and every
       input frame start is also an input line start, which pushes unless V_ACTIVE is 0 or four anchors are
       still queued. An anchor is due LAG x LINE_CYCLES after its line starts, so with the vertical blanking at
       LAG + 2 lines or more the queue is empty at every input frame start. This leaves a locked generator whose
       V_ACTIVE goes from 0 to more while the link runs, which the bench never does.
   * - rate_monitor: bit 5 of the window counter inverted at its flop output
     - The counter then steps from x to (x xor 32) + 1. From reset this still reaches all ones exactly every 1024
       cycles, at the same cycles as the true counter, so TMDS_RATE never changes. The mutant is equivalent, but
       the proof does not finish within the tool's time.
   * - line_buffer: read_macro not reset
     - Every read of a panel line follows that line's start, which loads the read position. No read request comes
       between a reset and the first line start, so the reset value is never used.
   * - line_write_queue: write_second stuck at 0 in the data select
     - The queue writes its second word first only when a read holds the macro of the oldest word while the
       second word waits in another macro and the read skipped the cycle before. We counted such cycles with a
       probe in every run, in the two workloads with the input line period 0.09 % off LINE_CYCLES either way, and
       in two-lane video at 82.5 MHz. Held words are common (50 to 1,300 per run), but the queue never wrote its
       second word first, and we know no input within the specification's bounds that reaches this select.
   * - reset_sync of the TMDS domain: the test-mode reset input stuck high
     - In test mode the TMDS logic takes its reset straight from rst_n through the bypass, so only the
       synchronizer's own two stages lose their clear. That matters only when test mode is left within two TCK
       edges of the release of rst_n, and then releases the TMDS domain one or two TMDS_CLK cycles early. The
       front end waits for the next change from control to data in either case, so no pin shows it.
   * - spi_port: reg_write not reset
     - The flop has no reset but keeps its clock, and its input comes from the SPI state, which is held in reset.
       It is 0 one link cycle after rst_n falls, long before the release.
   * - lane_tx: the line kind loaded in every cycle instead of at each line start
     - The controller changes the line kind only at a panel line tick, and in normal mode every tick is a line
       start, so both load the same value at the same edge. In training and electrical idle the kind is not
       used, and the next line start loads it again.

Panel timing checks
-------------------

The bench holds the panel timing to the specification line by line:

- Every line is checked exactly. Lines V_ACTIVE - 1 to V_TOTAL - 2 last LINE_CYCLES. Every anchored line starts
  D link cycles after its input line's arrival plus LAG x LINE_CYCLES, with D between 20 and 90 and within 2
  cycles over each frame, so active lines follow their input lines and line V_TOTAL - 1 ends on the next frame's
  anchor. A locked frame has V_TOTAL lines, and every VB-ID bit 0 is held to the line that follows it.
- With the input within its bounds and a fixed skew no move is allowed at all. Elsewhere only the moves that
  the specification names pass: a blanking line cut to 17 cycles or more and followed by LAG lines, or line
  V_TOTAL - LAG - 1 repeated at most V_TOTAL - 1 times.
- The TMDS clock is set from LINE_CYCLES x 8.23 ns x (1 + offset) / H_TOTAL on an exact time grid: workload4 runs
  at +0.1%, workload2 at -0.1%, bist at +0.1% with LAG 1, sourceloss at -0.1% with LAG 3, and the runs with
  small frames at 93 ppm slow.
- The run tall sends 1,125-line frames (1,080 active) of 113-cycle lines on two lanes, H_ACTIVE 120 and
  H_TOTAL 136, at LAG 3 and -0.1%, with TU_VALID 60, the smallest that the TU_VALID rule allows there, so that a
  line's data ends at 0.84 of the line as at 1080p60 and the input drifts 1.1 lines a frame.
- content sends four moves (a frame start 5 lines late in the active lines, 1.5 lines early in line V_ACTIVE, in
  the first cycles of line V_ACTIVE, and a late one with CTRL.enable clear) and writes LAG down and up with the
  link enabled, each giving exactly one move. Then it writes LAG down again and up once more, this time while
  the input frame in progress runs short, so that the next input frame start comes early in line
  V_TOTAL - LAG of the new LAG, inside the panel frame of the write. That frame still runs with the old LAG, for
  which the frame start is out of step in a blanking line: the run requires two moves, the first a cut of line
  V_TOTAL - LAG - 1 of the old LAG in the frame of the write (line 10 cut to 27 cycles), the second at the next
  input frame start. The bench's parser takes the new LAG at the next panel frame start for this write.
- A short input frame keeps a blanking line after VSYNC, so that it does not also test a VSYNC that ends at the
  first active line. The tmds run sends that VSYNC on its own.

The check of D is stricter than the specification for frames with lines of both kinds, where D may differ by one
TMDS_CLK cycle: lines of an odd number of characters with the earliest and the latest channel one character
apart, or a skew that changes within a frame. No run has either.

Not checked: an anchor that comes earlier than LINE_CYCLES - W (it needs an input line shorter than its own
active part and blanking), the read times inside the line buffer (shown only by every pixel arriving right), D
from frame to frame other than through line V_TOTAL - 1, and a source that changes its timing with the link
enabled one input frame after CTRL.enable was set (the runs wait for two frame starts).

Known weaknesses
----------------

- Every run passes on the synthesized and the routed netlist of release 1.4 (sign-off's gatesim, from three
  random starts and from all ones), but without delays: the netlist runs show function, not timing.
- No run releases RX_LOCK or rst_n inside an active line, so the rule that the rest of that line starts no
  frame and the control period after it is used is not driven, at chip level or in the front end's unit bench.
- The cases of VSYNC at the edges of the vertical blanking with five active lines (tmds run) use an active-high
  VSYNC only. Those with one and two active lines use both polarities, as does the front end's unit bench.
- The short-frame cases of the sourceloss run stop the source's data at V_ACTIVE 6 and stop TMDS_CLK at
  V_ACTIVE 4, the latter outside the TMDS_CLK bound. They do not use V_ACTIVE 1 to 3.
- The source loss during a long BIST run is driven at LAG 1 on two lanes only, and the hdmi_5v loss across a
  VSYNC at LAG 2 only.
- An rst_n after a BIST run that has finished, with TCK stopped since its start, is driven only in the BIST
  sequencer's unit bench. The bist run drives rst_n inside a run.
