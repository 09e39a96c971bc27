Design plan
===========

HEADWATER-EDPB sits between a laptop's HDMI output and its eDP panel. It
receives TMDS video, keeps a few lines of it, and sends it on two or four
DisplayPort lanes. When the picture has been still for a programmed number of
frames, it hands the panel over to its own self-refresh and stops the lanes.
The chip is built in IHP SG13G2 as one flat level, ``edpb_chip``, with a pad
ring, the hard HDMI/eDP PHY in the south-west corner and seven 512x64 SRAMs.
What is seen at its pins and registers is in the interface specification.
This page explains how it is built and why.

Data flow
---------

The PHY delivers two 10-bit characters per channel per TMDS_CLK cycle. The
TMDS front end decodes them, aligns the three channels at each line start and
hands out a pair of 24-bit pixels per cycle with start-of-frame, start-of-line
and end-of-line marks. A 16-entry asynchronous FIFO with Gray pointers moves
the pairs into the link clock domain, where the rest of the chip runs.

In the link domain two units watch the same pixel stream. The line CRC unit
computes a CRC-16 of every line and compares it with the same line of the
previous frame, which it keeps four to a word in ``u_crc_ram``. The line
buffer packs the pixels into 64-bit words in lane order and writes them into
``u_line_ram[0..5]``. The lane datapath reads a word whenever the transfer
units need one, adds the blanking, fill and stream attributes, scrambles,
and encodes two symbols per lane per cycle for the PHY.

The self-refresh controller owns the panel timing generator and decides, at
every panel line, what the lanes carry. It counts identical frames, enters
self-refresh, gates the lane clock and brings the link back when a line
changes.

Rates and sizes
---------------

============================================ ===============================
Figure                                       Value
============================================ ===============================
link symbol rate per lane                    2 x 121.5 MHz = 243 Msymbol/s
1080p60 pixel rate                           148.5 Mpixel/s
data symbols per lane, four lanes            148.5 x 3 / 4 = 111.4 M/s, 46%
data symbols per lane, two lanes             222.8 M/s, 92%
two-lane ceiling                             243 x 2 / 3 = 162 Mpixel/s
panel line period at 1080p60                 2200 / 148.5 MHz = 14.81 us
                                             = 1800 link cycles
words per 1920-pixel line                    1920 x 3 / 8 = 720
line slots in six macros                     6 x 512 / 720 = 4.27, so 4
highest write rate                           2 x 82.5 x 3 / 8 = 61.9 Mword/s
                                             = 0.51 words per link cycle
transfer units per line, four lanes          1440 / 30 = 48, 1536 cycles
============================================ ===============================

``LINES`` (3 to 5) sets the buffered lines and the line macros,
ceil(LINES x 720 / 512), which gives 5, 6 or 8. With four lines the chip has
six line macros and the CRC macro, seven in all. Each buffered line covers
about 15 us of drift between the input and the panel timing, and the panel
lags the input by one to LINES-1 lines, two by default.

Clocks
------

================ ============================ ========= ====================
SDC clock        Source                       Period    Reaches
================ ============================ ========= ====================
link_clk         phy_refclk, through the PHY  8.230 ns  link logic, SRAMs,
                 to its LINK_CLK pin                    lane datapath (gated)
hdmi_clk         hdmi_clk_p                   6.060 ns  the PHY only
tmds_clk         hdmi_clk / 2 at TMDS_CLK     12.121 ns TMDS front end, FIFO
                                                        write side
tck              tck pad                      40.0 ns   TAP; every scan flop
                                                        in test mode
================ ============================ ========= ====================

The three sources are asynchronous. Every crossing goes through a two-flop
synchronizer (``sync_cell``), a Gray pointer, or a value that is held steady
while a synchronized flag qualifies it. The constraints bound each crossing
to 8 ns and leave its hold unchecked.

Two clock muxes (``u_link_clock_mux``, ``u_tmds_clock_mux``) put TCK on the
link and TMDS trees in test mode. The lane datapath hangs below the clock
gate ``u_lane_clock_gate``, which the controller closes in self-refresh and
in OFF. Its test pin is driven by the test mode, so scan sees it open.

The link clock's insertion delay from the PHY's LINK_CLK pin to any sink may
be at most 2.7 ns, which the PHY's capture window sets. The clock roots are
at the inner corner of the L, where both PHY clocks leave the PHY.

Timing budget of a link cycle at the slow corner: 8.230 ns less 0.247 ns of
uncertainty leaves 7.98 ns, and 5% late derate is taken on every cell and
net. The SRAM read path is the tightest: the macro's clock-to-DOUT is 6.4 ns,
so each DOUT bit goes straight into a capture flop placed at the macro's pin
edge, with about 1 ns left for wire and setup. The BIST compare and the line
buffer's word select use the captured word one cycle later.

The write side of the line macros has the opposite problem. Three of them
are stacked in the south arm with their pins in 60 um channels, so the
address and data wires from the buffer logic run up to 1.3 mm round the
other macros. The first routed run missed setup there by 1.33 ns (run
first_route). Each line macro therefore has an input register on its
address, data and enables, placed in the macro's channel at its pins, and a
line buffer read takes four cycles from request to data. The lane
transmitter's prefetch holds seven words, since a word's credit now takes seven
cycles from pop to refill. The CRC macro keeps its direct inputs, since its
read-compare-write runs on a fixed schedule and its paths met timing.

PHY interface budget: TMDS data is valid 4.2 ns after the TMDS_CLK edge at
the PHY pins, which leaves 12.121 - 0.364 - 4.2 = 7.6 ns, less the TMDS tree,
for the first flop. Lane data must be at the PHY pins 2.9 ns before the
LINK_CLK edge, which leaves 8.230 - 0.247 - 2.9 = 5.1 ns for the tree, the
output flop and the wire, so the lane output flops sit next to the PHY's east
face.

Modes
-----

======= ============================================= =========================
Mode    What runs                                     Case analysis
======= ============================================= =========================
func    link_clk, tmds_clk, tck                       test mode 0
shift   tck on every scan flop                        test mode 1
capture tck on every scan flop                        test mode 1, scan_en 0
mbist   link_clk on the SRAMs and BIST logic, tck on  test mode 0
        the TAP
jtag    tck on the TAP, the rest as func              test mode 0
======= ============================================= =========================

Scan enable is left free in shift, with the tester's 0 to 18 ns window against
TCK, so that its switching at the last shift edge is timed at every scan flop.
The test mode is held at the buffer ``u_test_mode_root`` after the TAP's
scan-mode register. BIST needs no timing of its own: its paths are link-clock
paths that functional mode times too.

Resets
------

``rst_n`` resets the TMDS and link domains, the registers, the SPI port and
the pad outputs. The TAP and its scan-mode register are reset only by
``trst_n`` and Test-Logic-Reset, so that a reset pulse during scan capture
cannot drop test mode. RX_LOCK low holds the TMDS domain in reset. TX_LOCK is
synchronized to the link clock and resets only the lane datapath, as a
synchronous reset with its clock gate open, so that nothing in the link
domain sees an asynchronous reset edge from it. Each domain's reset is
asserted asynchronously and released by a ``reset_sync``, which in test mode
passes ``rst_n`` straight through.

The pixel FIFO clears both pointers when either side is reset. Each side's
reset reaches the other through a synchronizer and clears its pointer there
as a synchronous clear. The writer then drops pixels up to the next frame
start, so the reader never sees a stale entry.

Test
----

Six full-scan chains are stitched in placement order after global placement,
balanced within 2% in length, with a lockup latch wherever a chain passes
from one clock tree to another. The TAP and its scan-mode register stay out
of the chains. Scan enable is the ``scan_en`` pad gated by the test mode. The
six scan inputs and six scan outputs share functional pads, and the outputs
pass through muxes that the test mode switches.

The BIST runs March C- (10 operations per address, 5,120 cycles for 512
words) on all seven macros at once through their BIST ports. The TAP's start
reaches the link domain through a synchronizer. The sequencer sits near the
inner corner and broadcasts through registered stages to one collar per
macro. Each collar changes A_BIST_EN only with both enables low and an idle
cycle on either side, as the macro's datasheet asks. It keeps a fail flag
and the first failing address, which the TAP reads once the synchronized
done flag is set.

Floorplan
---------

The die is square, about 2.8 mm on a side. The PHY with its 24 pads fills the
south-west quadrant and the core is an L of the other three quadrants. The
quadrant above the PHY is the west arm, the one to its right the south arm,
and the north-east quadrant the corner block. The PHY's north-east corner is
the L's inner corner, where the TMDS bus leaves the PHY's north face and the
lane bus its east face, each with its clock.

The TMDS front end sits just above the PHY's north face and the lane datapath
just right of its east face. The FIFO, CRC, buffer control, controller,
registers, TAP and BIST sequencer sit around the inner corner. The macros
fill the arms with their pins facing the logic channels. Every macro is
placed R0 or MX, since its supply pins are upright Metal4 stripes that the
horizontal Metal5 straps can cross only in these orientations. The die size,
macro rows and pad order are derived in the floorplan description.

Our 40 pads are spread over the six half-sides that the PHY does not hold.
Each half-side has one core VDD and one core VSS pad, and the eight I/O
supply pads are shared out between them. The core grid has Metal1 rails,
Metal5 stripes, and TopMetal1 and TopMetal2 stripes on a core ring. Metal5
straps cross the SRAMs' supply pins. They were planned for BIST, when all
seven macros run at once, but with BIST running the chip draws about twice
the workload's power and the drop reaches 2.7% on VSS (an estimate, listed
as open). Signals route on Metal1 to Metal5.

Static IR drop is held to 2% per rail at 1.25 times the 1080p60 full-motion
power on four lanes, which is 1.6% at the workload's own power.

RTL freeze
----------

The RTL is frozen at commit ac40b4c. Its last changes were asked for by the
routed runs: the input registers of the line macros (link_clk setup -1.33 ns
into the south SRAM stack in run first_route, then -1.25 ns at global route
with one stage), and with them the longer lane prefetch and clock drain that
the bench asked for. At that commit the bench passes, coverage is 98.6% of
lines and 97.5% of branches, and mutants are caught at 26 of 30 and 18 of 20
in control logic. Coverage and mutants run in CI. A later change to the RTL
names the report line, review finding or failing test that needs it.
Release 1.3's RTL adds the line-by-line panel timing generator of release
1.2 and six mends, each with the bench case that fails without it
(runs/release_1_3.rst). Release 1.4's front end takes VSYNC's idle level
from a horizontal blanking, so that frames of one or two active lines
start, with seven bench cases that fail without it (runs/release_1_4.rst).
On release 1.4's RTL coverage is 98.96% of lines and 98.03% of branches,
and mutants are caught at 25 of 30 and 18 of 20.
