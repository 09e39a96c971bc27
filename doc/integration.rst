Integration notes
=================

The bridge is handed over as one flat chip, ``edpb_chip``. Our pad ring holds
six of the eight half-sides, the PHY sits as a black box in the south-west
quadrant with its own pads, and the core with its seven SRAMs fills the L
around it. These notes give what chip integration, the board and production
test need from us. The pins and registers are in the interface
specification, the reasons behind the design in the design plan, and the
layout in the floorplan description.

Figures that change from build to build are kept in tables with the run they
come from. They come from release 1.4's run, the ``make signoff`` of commit
ee09e02 from a clean checkout on the 2716 um die (runs/release_1_4.rst),
unless a table names another run.

Hand-off views
--------------

``make handoff`` writes these files from the final database into
``build/flow/handoff``.

=========================== ===================================================== ==========================
File                        Content                                               Written by
=========================== ===================================================== ==========================
edpb_chip.gds               The layout, with the kit's seal ring and TopMetal     GDS stage, from the final
                            fill and our own fill on Activ, GatPoly and Metal1    DEF
                            to Metal5. The PHY is a black box.
edpb_chip.v                 The routed netlist with the six scan chains. Pads,    final stage
                            bond pads, corner and fill cells, the SRAMs and the
                            PHY are instances in it.
scan_chains.txt             The chain definitions: for each chain its scan-in     scan stitching stage
                            and scan-out pin, its length and its flops in shift
                            order with their clock tree and lockup latch, then
                            the 98 TCK flops that stay out.
edpb_chip_<mode>.sdc        The constraints of one mode (func, shift, capture,    hand-off rules, one
                            mbist, jtag) as read on the final netlist, with       session for each mode
                            propagated clocks.
edpb_chip.lef               The abstract: outline, the 42 ports and obstructions  hand-off rules, in the
                            over every occupied layer.                            slow corner's session
edpb_chip_<corner>.lib      A timing model of the chip in functional mode at one  hand-off rules, one
                            corner (slow, typ, fast), from that corner's          session for each corner
                            parasitics.
edpb_chip_<corner>.spef     The nominal extraction with the kit's rules, as       final stage, scaled by
                            sign-off extracts, with its capacitance scaled by     the hand-off rules
                            1.12, 1.0 and 0.88 for slow, typ and fast.
=========================== ===================================================== ==========================

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. Each
corner's session also logs that corner's worst slacks and its link clock
insertion. Note that the Liberty views describe functional mode only. Timing
in the scan, BIST and JTAG modes is read from the netlist, a SPEF and the
mode's SDC.

The functional SDC gives phy_refclk and hdmi_clk_p an sg13g2_buf_8 as
driving cell, standing for the board's clock buffers. The Liberty views are
written without it, so that the integrator's own model of those buffers
drives the pins' 1.5 pF. OpenSTA's write_timing_model counts a clock port's
driving cell into every arc timed from that clock. Release 1.0's slow view,
written with the buffer, gave hdmi_clk_p clock-tree arcs of 0.828 ns (rise)
against 0.001 ns without it, and phy_refclk a latest clock-tree arc of
3.245 ns against 2.417 ns, so each clock's arcs carried about 0.83 ns of the
board's buffer (runs/final.rst).

The PHY
-------

The PHY is a hard macro of 1284.08 x 1284.08 um, placed in R0 at
(73.92, 73.92), so that its north-east corner is the die's centre and its
outer edges lie 3.92 um inside the seal ring. In our GDS it is the cell
``edpb_phy`` with nothing in it but its pins, on the drawing and pin
datatypes: 62 Metal2 pins along its north face, 86 Metal3 pins along its east
face, 18 Metal5 pins at its outer edges, and the VDD and VSS bars (TopMetal2
along the north face, TopMetal1 along the east face). Our top cell carries
no-fill markers over its outline on Metal1 to Metal5, TopMetal1 and
TopMetal2, and no fill of ours lies inside it, on any layer. In the abstract
LEF the PHY does not appear as a cell. Its quadrant is covered by the same
obstructions as the rest of the die, and only its 18 chip ports show, as
1 x 10 um Metal5 pins 1 um inside its pad-side pins.

Merging its layout
~~~~~~~~~~~~~~~~~~

The PHY's own layout replaces the black box in place, under the same cell
name. It must bring or keep the following.

============== ==================================================================
Item           Requirement
============== ==================================================================
outline        1284.08 um square, origin at its lower left corner, every pin
               exactly on a pin shape of the black box
pads           its 24 pads with their bond pads, its south-west corner cell and
               the I/O fill along its two half-sides, between its outer edges
               and 320 um from the die edge, where our ring leaves the room
supplies       its six supply pads for its own analog supplies, and its digital
               interface on our VDD and VSS through the two pairs of bars
fill           its own fill on Activ, GatPoly, Metal1 to Metal5, TopMetal1 and
               TopMetal2 over the whole quadrant
Metal5         free within 6 um of its outer edges, apart from its own pins,
               since our ports and the router's stubs to its pins lie there
TopMetal1/2    free over the 15 um supply strips along its north and east faces,
               apart from its bars, since our stripes come in there
Metal2/3       free in the 2 um deep slots in front of its two pin rows, apart
               from its pins
============== ==================================================================

Its pad slots are 86.5 um wide, twelve on each of its half-sides, counted
from the die's south-west corner. Slot n is centred 363.25 + 86.5 n um from
that corner along the edge, and its pin is a 10 x 3 um Metal5 rectangle at
the PHY's outer edge. The supply slots carry no pin of ours.

==== ============ =============== ===============
Slot Centre (um)  West edge       South edge
==== ============ =============== ===============
0    363.25       supply          supply
1    449.75       HDMI_D2_N       EDP_L3_N
2    536.25       HDMI_D2_P       EDP_L3_P
3    622.75       supply          EDP_L2_N
4    709.25       HDMI_D1_N       EDP_L2_P
5    795.75       HDMI_D1_P       supply
6    882.25       supply          EDP_L1_N
7    968.75       HDMI_D0_N       EDP_L1_P
8    1055.25      HDMI_D0_P       EDP_L0_N
9    1141.75      supply          EDP_L0_P
10   1228.25      HDMI_CLK_N      REXT
11   1314.75      HDMI_CLK_P      REFCLK
==== ============ =============== ===============

Our grid meets the bars with 14 VDD and 14 VSS vias on each face, those of
the core ring included (power grid stage of the 2716 um build). The bars'
positions are given in the floorplan description.

Density
~~~~~~~

The kit's density rules are judged over the whole die and over every window
of 800 um. A window fits inside the quadrant, so the PHY's layout must meet
the window rules on its own. It must also lift the die-wide Activ figure,
which falls short while the quadrant is empty. The table gives the density rules
of the DRC deck on release 1.4's GDS, whose Metal1 to Metal5 fill is
our own. Only Activ over the die and the windows that overlap the quadrant
fail.

=========================== ============= ==================================== =====================
Rule                        Limit         With the quadrant empty              Run
=========================== ============= ==================================== =====================
Activ, die                  35 to 55%     34.76%                               release_1_4
Activ, 800 um window        25 to 65%     9 windows under 25%                  release_1_4
GatPoly, die                at least 15%  20.13%                               release_1_4
Metal1 to 5, die            35 to 60%     42.43, 39.18, 43.27, 47.73, 48.67%   release_1_4
Metal1 to 5, 800 um window  25 to 75%     8 or 9 windows a layer under 25%     release_1_4
=========================== ============= ==================================== =====================

TopMetal1 and TopMetal2 (25 to 70% over the die) are not among the misses.

Timing at its pins
~~~~~~~~~~~~~~~~~~

Our timing views of the PHY assume the figures below at its pins, and the
PHY's own design must meet them. Delays do not grow with the load in these
views, so the PHY must hold them at the loads that our netlist puts on its
outputs, up to the limits in the second table.

=================================== ============== ============== ==============
Figure                              slow           typical        fast
=================================== ============== ============== ==============
REFCLK to LINK_CLK                  0.45 ns        0.35 ns        0.25 ns
HDMI_CLK_P rising to TMDS_CLK       0.60 ns        0.45 ns        0.30 ns
TMDS_CLK rising to TMDS_D, RX_LOCK  4.2 ns         2.6 ns         0.0 ns
  earliest change (held arc)        0.0 ns         0.0 ns         0.0 ns
LANE_D, LANE_EIDLE setup / hold     2.9 / 0 ns     2.9 / 0 ns     2.9 / 0 ns
output transition (C in pF)         0.05 + 0.9 C   0.04 + 0.7 C   0.03 + 0.5 C
=================================== ============== ============== ==============

=============================== ==================================================
Pins                            Load figure
=============================== ==================================================
the 18 pad-side pins            1.5 pF each, pad and receiver
LANE_D, LANE_EIDLE              0.004 pF each
TMDS_CLK, LINK_CLK              at most 0.5 pF
TMDS_D, RX_LOCK, TX_LOCK        at most 0.3 pF
every pin                       at most 1.0 ns of transition
=============================== ==================================================

TMDS_CLK is the HDMI clock divided by two and rises with it. LINK_CLK is
phy_refclk passed through. The LANE_D and LANE_EIDLE checks are made at the
LINK_CLK pin itself. TX_LOCK has no timing arc and enters through a
synchronizer. RX_LOCK is synchronized too, although the views time it like
TMDS_D.

The link clock reaches our registers some time after LINK_CLK, and lane data
leaves those registers for the PHY's 2.9 ns setup. The insertion limit keeps
room for that path.

====================================== ================================ ===========
Figure                                 Value                            Run
====================================== ================================ ===========
link clock insertion, limit 2.7 ns     2.070 / 1.377 / 0.984 ns at      release_1_4
                                       slow / typical / fast
setup at LANE_D and LANE_EIDLE         met                              release_1_4
====================================== ================================ ===========

Board
-----

Supplies
~~~~~~~~

========= ========== ===== =================================================
Net       Voltage    Pads  Half-sides
========= ========== ===== =================================================
VDD       1.2 V      6     one on each of our six half-sides
VSS       ground     6     one on each of our six half-sides
IOVDD     3.3 V      4     north west, north east, east south, west north
IOVSS     ground     4     north west, north east, east north, south east
PHY       data sheet 6     the PHY's supply slots, for its analog supplies
========= ========== ===== =================================================

Our bond pads are 70 x 70 um, centred 105 um from the die edge. Their
centres along the edge, from the pads stage of the 2716 um build:

=========== ======== ====================================================================
Half-side   Edge     Pads, centre along the edge (um)
=========== ======== ====================================================================
north west  y 2611   iovss_0 378, spi_sclk 493, spi_cs_n 608, vdd_0 724, spi_mosi 839,
                     spi_miso 954, vss_0 1070, irq_n 1185, iovdd_0 1300
north east  y 2611   tck 1410, tms 1514, tdi 1618, vdd_1 1721, tdo 1825, trst_n 1929,
                     vss_1 2033, scan_en 2137, iovdd_1 2240, iovss_1 2344
east north  x 2611   sr_inhibit 1445, vdd_2 1618, sr_active 1791, link_ready 1964,
                     vss_2 2137, iovss_2 2310
east south  x 2611   iovdd_2 407, vss_3 580, edp_hpd 753, panel_vdd_en 926, vdd_3 1099,
                     panel_bl_en 1272
south east  y 105    vdd_4 1531, iovss_3 1877, vss_4 2223
west north  x 105    hdmi_5v 1445, vdd_5 1618, hdmi_hpd 1791, rst_n 1964, vss_5 2137,
                     iovdd_3 2310
=========== ======== ====================================================================

The static IR drop limit is 1.6% for each rail at the workload's power, which
stands for 2% at 1.25 times that power. The drop is taken with each core
supply fed at its six bond pads. The full-motion figure is the power of one
whole frame of steady four-lane video with 96 active lines in 100 (1080p60's
share) and a new picture in every frame. The PHY's views carry no power, so
its own consumption is in none of these figures. While March C- runs on all
seven macros the core draws about 1.6 times the full-motion power. That
figure is an estimate, taken over the bench's first BIST run alone.

======================================== ========= ================== ======================
Workload                                 Power     Static IR drop     Run
======================================== ========= ================== ======================
four lanes at 1080p60, full motion       71.3 mW   VDD 0.50%, VSS     release_1_4
(bench workload4, one frame)                       0.47% (6.0 mV)
BIST on all seven macros (estimate)      116.3 mW  VDD 0.67%, VSS     release_1_4
                                                   0.60% (8.0 mV)
======================================== ========= ================== ======================

Clocks, inputs and loads
~~~~~~~~~~~~~~~~~~~~~~~~

phy_refclk (121.5 MHz) and hdmi_clk_p (up to 165 MHz) each need a clock
buffer on the board. The pad with the PHY's receiver is 1.5 pF, more than
the 1.2 pF that a sg13g2_buf_4 may drive, so the timing takes a sg13g2_buf_8
as the driver of both. The constraints allow 3% of each period as setup
uncertainty (0.247 ns on phy_refclk, 0.182 ns on hdmi_clk_p) for jitter and
skew. The PHY passes phy_refclk to the core as the link clock, so the
registers, SPI and BIST run only while it is present. The other inputs are
timed with a 0.5 ns transition at the pin.

Every output is timed into 10 pF on the board. tdo and the six outputs that
double as scan outputs use the 30 mA pad, and irq_n uses the 16 mA pad.

trst_n must be low at power-up, or the TAP may come up in test mode with
every core clock switched to TCK. A pull-down on the board is enough.
sr_inhibit may be tied low when the system never needs to hold self-refresh
off.

Bring-up
~~~~~~~~

1. Hold rst_n low for at least 1 us and trst_n low for at least 100 ns, with
   phy_refclk running, then release both.
2. Read CHIP_ID (0xED9B) over SPI.
3. Set up the panel over AUX from the system: link rate 2.43 Gbit/s, lane
   count, self-refresh, and training with fixed TPS1 and TPS2 times. The
   bridge has no AUX channel.
4. With CTRL.enable clear, write H_ACTIVE, V_ACTIVE, H_TOTAL, V_TOTAL,
   LINE_CYCLES, TU_VALID, LAG, MVID, NVID, SR_FRAMES, TPS1_CYCLES and
   TPS2_CYCLES. LINE_CYCLES is the input line period in link cycles (1800 at
   1080p60). TU_VALID must satisfy the fit rule of the interface
   specification and carry the pixel rate, which at 1080p60 takes 30 on four
   lanes and 59 on two.
5. Set CTRL with enable, lanes4, sr_enable, the panel power bits and
   hdmi_hpd. The bridge trains the link and starts video at the next panel
   frame start. When the CTRL write that sets enable also changes lanes4,
   the first ACTIVE frame may be black.
6. Watch irq_n. IRQ.tx_lock_lost and IRQ.source_lost need no action, since
   the bridge retrains and sends black frames by itself, but they are worth
   logging.

Panel timing
~~~~~~~~~~~~

The panel timing generator follows the input line by line.
The source's clock is never exactly LINE_CYCLES link cycles per line, so the
panel sees its active lines at the input's own line period, up to 0.1% and
a link cycle or two away from LINE_CYCLES. With an odd number of characters
per line and a fixed skew the active lines are in turn half a TMDS_CLK cycle
longer and shorter than that period, and a change of skew between two lines
can move the line between them by up to one TMDS_CLK cycle more. The counted blanking lines last
LINE_CYCLES exactly, and the last blanking line of each frame takes up the
drift of the vertical blanking, about 83 cycles either way at 1080p60 with
CEA timing at the 0.1% bound. Every frame has V_TOTAL lines in order, and
VB-ID always announces the line that follows.

The panel sees a frame of another length only when the generator moves:
after a reset, a BIST run, the source's return, a change of the frame
settings with CTRL.enable set, an input outside its bounds, or a change of
skew in the vertical blanking. A move skips or repeats blanking lines and
never touches active lines, and the panel frames round it can be up to about
two frames long while the bridge waits for an input frame start in the right
place.

Choosing LAG and blanking:

- Any LAG of 1, 2 or 3 works at 1080p60 with CEA or CVT reduced blanking,
  on two or four lanes, with any TU_VALID that the fit rule allows. LAG 2
  has the widest margins (over 1,800 link cycles both ways). LAG 3 keeps
  only 44 to 103 cycles between a line's last read and its reuse at the
  smallest TU_VALID, so use it only with the TU_VALID that the pixel rate
  needs (30 on four lanes), which leaves over 1,000.
- The input's vertical blanking must be LAG + 2 to 240 lines, and its
  frame V_TOTAL lines.
- The fit rule keeps ceil(LINE_CYCLES / 200) + 4 cycles free at the end of
  each active line for lines that follow a fast input.

Production test
---------------

Every test runs through the TAP with TCK at 25 MHz (40 ns, even duty), the
rate at which every mode is timed.

JTAG TAP
~~~~~~~~

The instruction register has 4 bits and captures 0b0001. trst_n and
Test-Logic-Reset select IDCODE. Every data register shifts from TDI into its
top bit and out of bit 0 to TDO, which changes on the falling TCK edge.
Outside Shift-IR and Shift-DR, TDO is driven low rather than released. There
is no boundary scan register, so EXTEST, SAMPLE and PRELOAD are not offered.

=========== ====== ====== ============================================ ==========================
Instruction Code   Length Capture                                      Update-DR
=========== ====== ====== ============================================ ==========================
IDCODE      0b0001 32     0x1ED9B001                                   no action
BIST        0b0100 8      [0] done, [1] pass of all macros, [7:2] 0    [0] = 1 starts a run
BIST_RESULT 0b0101 72     [6:0] fail of each macro, [69:7] first       no action
                          failing addresses, [71:70] 0
SCAN_MODE   0b1000 1      [0] test mode                                [0] sets the test mode
BYPASS      0b1111 1      0                                            no action
=========== ====== ====== ============================================ ==========================

Every code not listed selects BYPASS. In IDCODE the version field [31:28]
is 0x1 and the part number [27:12] is 0xED9B. The manufacturer field [11:1]
is 0, which is no JEDEC code. Releases 1.1 to 1.4 share this IDCODE,
version field included, so a tester cannot tell them apart over JTAG.

Scan
~~~~

Entering test mode:

1. Hold trst_n low, then release it with TMS high, so that the TAP is in
   Test-Logic-Reset.
2. Load SCAN_MODE (0b1000) and shift a 1 into its one-bit register. The
   test mode is set in Update-DR.
3. Go to Run-Test/Idle and keep TMS low from then on. Test-Logic-Reset
   would clear the test mode.

The test mode switches every core clock to TCK, drives every asynchronous
reset straight from rst_n, opens the lane clock gate, turns the twelve scan
ports to their scan roles and lets scan_en through its gate. It also holds
every SRAM idle, since the macros' enables come from scan flops then. Shift
is one bit a TCK cycle on the rising edge, with scan_en high, and capture is
one or more cycles with scan_en low. The tester timing against each rising
TCK edge follows from the shift and capture constraints.

======================================== ==============================================
Pins                                     Against each rising TCK edge
======================================== ==============================================
scan inputs, scan_en, rst_n, tdi, tms    change from 0 to 18 ns after the edge
scan outputs, irq_n                      valid from 24 ns after the edge until the next
                                         edge, that is 16 ns before it
tdo                                      later at slow, see the TDO strobe window below
trst_n                                   held high
======================================== ==============================================

scan_en is left free in the shift mode, so its switching is timed at every
scan flop within that 0 to 18 ns window, and it is held low in the capture
mode.

=============== ======================================================================
Pin             During a pattern
=============== ======================================================================
trst_n          high throughout. Low resets the TAP and clears the test mode.
TMS             low throughout, so that the TAP stays in Run-Test/Idle.
rst_n           high while shifting, since it resets every core flop in test mode. It
                may be pulsed in capture as a controlled reset, and it never touches
                the TAP or the test mode.
tdo             stays low, as the TAP is not shifting.
=============== ======================================================================

The six chains, as traced on the routed database of release 1.4's run for
the hand-off's chain definitions:

===== ========== ============ ====== ========================== =================
Chain Scan in    Scan out     Length Flops by clock tree        Lockup latch
===== ========== ============ ====== ========================== =================
0     spi_sclk   spi_miso     959    link 959                   none
1     spi_cs_n   hdmi_hpd     959    link 408, then TMDS 551    u_scan_lockup_1_0
2     spi_mosi   panel_vdd_en 959    link 959                   none
3     edp_hpd    panel_bl_en  959    link 959                   none
4     hdmi_5v    sr_active    960    lane 231, then TMDS 729    u_scan_lockup_4_1
5     sr_inhibit link_ready   960    lane 960                   none
===== ========== ============ ====== ========================== =================

A load of the longest chain takes 960 TCK cycles, 38.4 us. The bit applied
before rising edge n shows at the scan-out pin after rising edge n + L - 1,
where L is the chain's length. Each lockup latch (sg13g2_dllrq_1) follows the
last flop of the first tree and is open while that flop's clock is low, so it
adds no shift cycle.

The 98 TCK flops stay out of the chains: the TAP with its registers, the test
mode bit, the BIST start register and the TDO flop. They hold their values
while scan_en is high. The SRAMs and the PHY are on no chain. The flops that
capture the SRAM outputs load whatever an idle macro drives, and the PHY's
outputs are not under the tester's control, so patterns must treat both as
unknown. Capture has not been simulated, and no patterns have been made.

Memory BIST
~~~~~~~~~~~

The BIST runs March C- on all seven macros at once, at the link clock, so
phy_refclk must run and the test mode must be off.

1. Load BIST (0b0100) and shift 8 bits whose first bit, bit 0, is 1. The run
   starts in Update-DR.
2. Wait at least 8,000 link cycles (66 us), or poll BIST until done is set.
   Shift a 0 into bit 0 while polling, or the next Update-DR starts a new
   run once the current one is done.
3. Read BIST_RESULT. It reads 0 until done is set.

The sequence takes 5,184 link cycles (16 to stop the functional requests,
16 to hand the macros over, 5,120 of March C-, 16 to drain and 16 to hand
back), plus a few cycles to bring the start and the done flag across
between TCK and the link clock. The results stay until the next start or
rst_n. A macro that passed reads 0 as its first failing address.

===== ============================================ ================== ======== ============
Macro Instance                                     Slot               Fail bit Address bits
===== ============================================ ================== ======== ============
0     u_core.u_line_buffer.u_line_ram[0].u_macro   north edge, west   0        15:7
1     u_core.u_line_buffer.u_line_ram[1].u_macro   north edge, middle 1        24:16
2     u_core.u_line_buffer.u_line_ram[2].u_macro   east edge          2        33:25
3     u_core.u_line_buffer.u_line_ram[3].u_macro   south arm, top     3        42:34
4     u_core.u_line_buffer.u_line_ram[4].u_macro   south arm, middle  4        51:43
5     u_core.u_line_buffer.u_line_ram[5].u_macro   south arm, bottom  5        60:52
6     u_core.u_line_crc.u_crc_ram.u_macro          PHY north face     6        69:61
===== ============================================ ================== ======== ============

While it runs, the line buffer and the CRC unit make no requests and the
panel receives black frames. The logic enforces this itself. The system must
keep rst_n high and phy_refclk running, since a reset ends the run and a
stopped clock stalls it, both with done clear. It must not write SCAN_MODE,
which leaves the result undefined. After a reset only a new Update-DR with
BIST[0] set starts a run, even when TCK has stopped since the start. Release
rst_n before step 1, since a start that reaches the link clock domain while
rst_n is still asserted is lost. A second start during a run is ignored.
Video resumes with the next whole input frame, and every line of that frame
counts as changed, so a BIST run with a source present ends self-refresh.

=========================== ============================================ ============
Figure                      Value                                        Run
=========================== ============================================ ============
BIST length, bench          5,266 to 5,310 link cycles from the start    release_1_4
                            to the poll that sees done (target under
                            8,000)
BIST on the routed netlist  5,310 link cycles, all seven macros pass     release_1_4
=========================== ============================================ ============

Known misses
------------

The chip is not signed off. These misses of the last build matter to
integration or test.

================================== ================================== ===================== ========================================
Miss                               Figure                             Run                   What it means
================================== ================================== ===================== ========================================
TDO output budget of 16 ns         -3.505 / -1.207 / -0.100 ns at     release_1_4           The tester must strobe TDO later than
                                   slow / typical / fast                                    the other pins, see below.
density over the PHY's quadrant    see the PHY's density table        release_1_4           The PHY's layout must bring its fill.
================================== ================================== ===================== ========================================

TDO strobe window
~~~~~~~~~~~~~~~~~

TDO launches on the falling TCK edge, 20 ns after a rising edge, and the
16 ns budget with 1.2 ns of uncertainty wants it at the pad 22.8 ns after the
rising edge. The 30 mA pad alone takes over 4 ns into 10 pF, so the budget
cannot be met with this launch edge. The slack gives the time at which TDO
settles, with the uncertainty and the 5% derate included:

======== ============ ===================================== ============================ ===========
Corner   tdo slack    TDO settles after the rising edge     Left before the next edge    Run
======== ============ ===================================== ============================ ===========
slow     -3.505 ns    26.31 ns                              13.69 ns                     release_1_4
typical  -1.207 ns    24.01 ns                              15.99 ns                     release_1_4
fast     -0.100 ns    22.90 ns                              17.10 ns                     release_1_4
======== ============ ===================================== ============================ ===========

At 25 MHz the tester must therefore strobe TDO in the last 13.6 ns before a
rising TCK edge. TDO then holds until after the next falling edge. The
other way out is a slower TCK for the JTAG scans, since the delay after the
falling edge does not depend on the period. At 20 MHz the budget is met at
the slow corner with about 1.4 ns to spare. That figure is derived from the
slack above and has not been timed.
