Floorplan
=========

The die is a square of 2716 um. The PHY, a hard macro that brings its own 24
pads, holds the south-west quadrant, and our logic and the seven SRAMs fill
the L-shaped core that is left. The logic gathers around the inner corner of
the L, where the PHY's pins are, and the SRAMs line the arms, each with its
pins facing the logic. This page derives the sizes and explains the choices,
so that a new run can be judged against them.

Die size
--------

The die is sized so that the L starts at 52% utilization: standard-cell area
after synthesis plus the SRAMs' area, over the L's area. Scan flops, repair
buffers and the clock tree come later and take part of the other 48%.

From the die edge inward there are the seal ring (70 um), the bond pads
(70 um) and the pad cells (180 um), 320 um in all. The core starts 96 rows
(362.88 um) in, which leaves room for the core ring between the pads and the
core, and puts the core edge on the grid of both the site width (0.48 um)
and the row height (3.78 um).

With D the die side, m the core margin (362.88 um) and k the PHY's keep-out
margin (20 um), the core runs from m to about D - m on each axis. The notch
that the PHY and its margin cut from it reaches from the core's corner to k
past the die's centre, so it is D/2 + k - m on a side, and the L's area is
the core's area less the notch. The floorplan stage puts the core's far
edges on the site and row grid, so the core is not quite square. It reports
the L for the die side in the settings, and beside it the die side that
brings the L closest to 52% in steps of 10 um.

The die grew from 2670 um to 2716 um when the two input register stages of
the line macros brought the synthesized area to 471,993 um2, which put the
L of the 2670 um die at 54.52%. The search in steps of 10 um gives 2720 um,
where the same formula gives 51.84%. At 2716 um the L lands closer, at
52.03%, and sign-off's limits now hold the die area to at most that
square (7,376,656 um2). The figures of the floorplan report of the 2716 um build
(run second_route, commit 26a2b77), whose floorplan run third_route kept:

====================================== =========================================
Item                                   Value
====================================== =========================================
die side                               2716 um (2720 um from the search)
standard-cell area after synthesis     471,993 um2 (28,869 cells)
SRAM area, 7 x 784.48 x 191.34 um      1,050,717 um2
core box                               (362.88, 362.88) to (2352.96, 2351.16) um
notch, PHY and margin                  1015.12 x 1015.12 um
L area                                 2,926,368 um2
utilization                            52.03%
====================================== =========================================

The PHY's abstract is written for this die side, so a change of die size
means new views (make views) before the floorplan is rerun. The utilization
is held to 52% +-1 by the floorplan check. At 2716 um that leaves the
synthesized standard-cell area room to grow by about 28,300 um2 (6.0%) or
shrink by about 30,300 um2 (6.4%), which is about 2% of the cells and SRAMs
together.

The PHY quadrant
----------------

The PHY is 1284.08 x 1284.08 um, placed in R0 at (73.92, 73.92) so that it
reaches the die's centre (1358, 1358) and stays inside the seal ring, which
runs round the whole die. The origin is a point of both the site grid and
the track grid, so its core-side pins lie on tracks, and it puts each
pad-side pin and its port in one global-routing cell (below). In the first
route on the 2670 um die the PHY sat at the die's corner, where its outline
lay over the seal ring's Activ, and LVS took that for a device over a cell
at (683.6, 683.6), the middle of the overlap. Its own pad ring and corner
lie inside it, so the south-west corner cell and the I/O fill along its two
half-sides are left out of our ring. Its 18 pad-side pins are 10 x 3 um
Metal5 pins at its outer edges, centred on its pad slots of 86.5 um (eight
HDMI pads and four supply pads on the west, eight eDP pads, the bias
resistor, the reference clock and two supply pads on the south).

The chip port of each pad-side pin is a 10 x 1 um Metal5 pin 1 um inside it,
in a 6 um strip along the PHY's outer edges that it keeps free on Metal5. The
router joins the two with a Metal5 stub, which gives the net a wire for
extraction to see. A port drawn on the pin itself leaves the net with no
wire and no parasitics. The stub crosses the edge rather than running along
it, because the global router takes the whole PHY as blocked. With both pins
in one routing cell (7.2 um, here the cell from 72 to 79.2 um) the net needs
no track. Stubs along the edge overflowed on all 18 nets in a trial route,
and so did these stubs with the PHY at 70.56 um, where its pins straddled
the cell edge at 72 um.

The core-side pins sit 30 um short of the inner corner, so that the logic
that serves them can gather there:

============== ================= ============ =======================
Face           Pins              Layer        Span
============== ================= ============ =======================
north          RX_LOCK, TMDS_D,  Metal2,      x 1269.12 to 1327.68 um
               TMDS_CLK          0.96 um
east           LANE_D, LINK_CLK, Metal3,      y 1255.80 to 1327.20 um
               LANE_EIDLE,       0.84 um
               TX_LOCK
============== ================= ============ =======================

A placement blockage covers the quadrant and a 20 um margin around it, and
no rows run there. The blockage also keeps the placer's cells off the pin
faces, while the router can still reach every pin from outside.

The PHY's digital interface takes VDD and VSS from our grid. Each net is a
5 um bar along each pin face, on TopMetal2 along the north face and on
TopMetal1 along the east face. The core's TopMetal1 stripes come down
across the north bars and its TopMetal2 stripes come in across the east
bars, and the power grid stage drops vias where they cross a bar of their
own net. The abstract leaves TopMetal1 free over the north strip and
TopMetal2 over the east strip, and blocks the north-east corner, so the
stripes next to the corner stop outside the PHY.

===== ============================= =============================
Net   North face, TopMetal2 (um)    East face, TopMetal1 (um)
===== ============================= =============================
VDD   y 1353 to 1358, x 320 to 1343 x 1353 to 1358, y 320 to 1343
VSS   y 1345 to 1350, x 320 to 1343 x 1345 to 1350, y 320 to 1343
===== ============================= =============================

With the present stripes, 14 VDD and 14 VSS crossings land on each face,
those of the core ring included (power grid stage of the 2716 um build).

The timing views give the figures of the interface specification (PHY pins
section) at the pins. The TMDS_D and RX_LOCK arcs start at the output
TMDS_CLK, and the LANE_D and LANE_EIDLE checks are related to the output
LINK_CLK. OpenSTA accepts both with warnings 1212 and 1214 (timing group
from output port), and holds the checks at the LINK_CLK pin itself, after
the REFCLK to LINK_CLK delay, so no correction of the 2.9 ns setup is
needed. Delays do not grow with the load, so the figures hold at any load.

============================== ====== ====== ======
Arc                            slow   typ    fast
============================== ====== ====== ======
REFCLK to LINK_CLK             0.45   0.35   0.25
HDMI_CLK_P to TMDS_CLK         0.60   0.45   0.30
TMDS_CLK to TMDS_D, RX_LOCK    4.2    2.6    0.0
  earliest change (held arc)   0.0    0.0    0.0
LANE_D setup / hold            2.9/0  2.9/0  2.9/0
============================== ====== ====== ======

Pads
----

Our 40 pads take the six half-sides that the PHY leaves. Each half-side has
one VDD and one VSS pad, and the eight I/O supply pads are shared out so
that every half-side with output pads has an I/O supply pad of its own. The
pads of a half-side are spread evenly over it, so every pair of pads,
supply pads included, has I/O fill between them. The JTAG pins and the scan
enable share the north-east half-side, which makes one tester connector.
The SPI port, whose pins double as scan inputs 0 to 2 and scan output 0,
sits on the north-west half-side, close to the registers at the inner
corner. Panel signals go on the east, next to the eDP lanes, and the source
signals on the west, next to the HDMI pads.

============ ===================================================================
Half-side    Pads, in order along the row
============ ===================================================================
north west   iovss_0, spi_sclk, spi_cs_n, vdd_0, spi_mosi, spi_miso, vss_0,
             irq_n, iovdd_0
north east   tck, tms, tdi, vdd_1, tdo, trst_n, vss_1, scan_en, iovdd_1, iovss_1
east south   iovdd_2, vss_3, edp_hpd, panel_vdd_en, vdd_3, panel_bl_en
east north   sr_inhibit, vdd_2, sr_active, link_ready, vss_2, iovss_2
south east   vdd_4, iovss_3, vss_4
west north   hdmi_5v, vdd_5, hdmi_hpd, rst_n, vss_5, iovdd_3
============ ===================================================================

With the PHY's 24 that makes 64 pad sites. Corner cells go in the three
corners that are ours, and a filler that would touch the PHY is removed, so
that our ring rails stop short of its edge. The bond pads sit outside the
pads as in the platform's pad frame. The signal ports are moved from the
bond pads' TopMetal2 down to Metal5, the top signal layer. VDD, VSS, IOVDD
and IOVSS keep a TopMetal2 pin on each of their bond pads, so that each core
supply is fed from its six pads.

SRAMs
-----

Each SRAM is 784.48 x 191.34 um with all its signal pins on the bottom edge
in R0. Only R0 and MX are used, so that the horizontal Metal5 straps of the
SRAM grid cross its upright Metal4 supply columns. Channels between SRAMs
are 60 um, and the check asks for at least 40 um. The positions are those
of the macro stage of the 2716 um build.

============= ============== ====== ==================== =====================
SRAM          Slot           Orient Lower left (um)      Pins face
============= ============== ====== ==================== =====================
line_ram[0]   north edge     R0     (362.88, 2158.38)    north arm logic
line_ram[1]   north edge     R0     (1207.68, 2158.38)   channel above [2]
line_ram[2]   east edge      R0     (1568.16, 1848.42)   inner corner
crc_ram       PHY north face MX     (362.88, 1379.70)    north arm logic
line_ram[3]   south arm      MX     (1568.16, 865.62)    lane datapath
line_ram[4]   south arm      MX     (1568.16, 616.14)    channel above
line_ram[5]   south arm      MX     (1568.16, 362.88)    channel above
============= ============== ====== ==================== =====================

The north row and the east macro face the north arm and the inner corner,
where the line buffer and CRC logic sits. The CRC macro lies along the PHY's
north face west of its pins, next to the TMDS front end that feeds it. The
south stack lies along the east edge, each macro facing the channel above
it, and the channels open west into a 190 um strip between the PHY's
keep-out and the stack that leads up to the lane datapath. The channel under
line_ram[1] is 120 um, since its pins face it. The PHY's pin faces stay
clear: no macro comes within 50 um of either pin row or 100 um in front of
it.

Power grid
----------

The core ring on TopMetal1 and TopMetal2 runs round the core and is cut by
the PHY, so it forms a C that is connected to the supply rails of every pad
of our ring. Metal1 rails follow the rows, and TopMetal1 and TopMetal2
stripes carry the current across the core. Metal5 stripes run midway
between two rails: over a rail they would block that rail's via stacks up
to TopMetal1. The ring's two nets lie 5 um apart on TopMetal2, the space
that the kit's rule TM2.bR asks for beside a line over 5 um wide with a
parallel run of more than 50 um. TopMetal1 has no such rule, so its sides
keep 3 um.

============= ============ =========== ======== =====================================
Layer         Use          Width (um)  Pitch    Note
============= ============ =========== ======== =====================================
TopMetal1     core ring    10          3 apart  vertical sides, 4 um from the core
TopMetal2     core ring    10          5 apart  horizontal sides, 4 um from the core
TopMetal2     stripes      4           75.6     horizontal
TopMetal1     stripes      4           75.6     vertical, vias to Metal1
Metal5        stripes      2           75.6     VSS and VDD nine rows apart
Metal5        SRAM straps  1.8         15       across each SRAM
Metal1        rails        0.44        3.78     follow the rows
============= ============ =========== ======== =====================================

In BIST all seven SRAMs run at once, about 9 mW each, or 7.5 mA per SRAM at
1.2 V. Each SRAM gets 11 VDD and 13 VSS straps, which cross its 69 VDD!
columns (the periphery, the bottom 39 um in R0), 65 VDDARRAY! columns and 69
VSS! columns with about 1,000 vias a net, and the TopMetal1 stripes pick the
straps up above it. Two VDD straps cross the periphery in either
orientation. The SRAM grid's halo is 4 um, inside the rows' 5 um keep-out,
so that the row beside each SRAM, where its capture flops sit, keeps the via
stacks of its rails. With a halo as wide as the keep-out, those rails would
lie on its edge and lose every stack along the SRAM. A Metal5 strap of
1.8 um is rated at 3.6 mA, so one strap per
net could carry a whole SRAM, and the strap pitch was chosen for many short
current paths rather than for current. Rows shorter than the TopMetal1
pitch are removed (the slot between the two north macros), since such a row
need not meet a stripe of each net.

Tracks and layers
-----------------

Signals use Metal1 to Metal5, ports included. Metal1 to Metal5 get tracks of
0.48 um across and 0.42 um up, the cells' own grid, in place of the kit's
alternating pitches. TopMetal1 and TopMetal2 keep the platform's tracks and
carry only supplies.

Flow
----

The flow is a Yosys script and one OpenROAD script per stage, with make
deciding what to rerun from a hash of each stage's inputs, never from file
dates. Every tool runs with 4 threads, so that a run repeats exactly.

=============== ===================== ===============================================
Stage           Result                Work
=============== ===================== ===============================================
synthesis       1_synth.v             read_slang, flatten, flop names kept, slow corner
floorplan       2_1_floorplan.odb     die, core, tracks, PHY and its keep-out
pads            2_2_pads.odb          ring, corners, fill, bond pads, ports
macros          2_3_macros.odb        SRAM slots, halos, rows cut
scan            2_4_scan.odb          scan flops in place of plain ones
power grid      3_pdn.odb             ring, rails, stripes, SRAM straps
placement       4_place.odb           routability- and timing-driven
=============== ===================== ===============================================

Scan flops replace the plain ones before the grid is built, because
scan_replace crashes on a database that has one. Until the chains are
stitched, each scan flop shifts its own output and takes its scan enable
from the RTL's scan enable gate, so no scan pin floats.

The SRAM's timing view gives A_DOUT a max_capacitance of 6.4e-14 in a
library whose unit is 1 pF. The resizer reads that as zero and stops
(RSZ-0169), so the flow reads a copy in its build folder that states
0.064 pF.

The targets are synth, floorplan (through the grid), place, check-views,
check-floorplan and ci-flow, which runs all of them and both checks' own
tests (check-views-bad and check-floorplan-bad). The landing check runs it
as make ci. make congestion legalizes a copy of the placement and routes it
globally, and make image draws the placed die (place.png, and
place_grid.png with the grid).

Results
-------

The first column gives the trial placement on the 2670 um die, from the run
"make ci-flow" from an empty build folder on the RTL of commit 81dc721, with
the congestion figures from "make congestion" on the same placement. A
second run of that placement from the same grid gave a byte-identical
database. The second column gives the floorplan and placement reports of
the 2716 um build of the frozen RTL (run second_route, commit 26a2b77),
whose placement run third_route kept. Its congestion was not run apart, and
the routed runs have their own records.

========================================= ================================ ================================
Figure                                    2670 um, trial placement         2716 um, run second_route
========================================= ================================ ================================
cells after synthesis                     24,602 (1 buffer, 1,894          28,869 (1 buffer, 2,298
                                          inverters, 4,565 flops)          inverters, 5,649 flops)
tie cells among them                      4,180                            5,208
standard-cell area after synthesis        395,565 um2                      471,993 um2
L utilization at the floorplan            51.79%                           52.03%
cells after placement                     27,391 (2,790 buffers)           32,702 (3,834 buffers)
cell area after placement                 484,922 um2                      583,487 um2
HPWL after global placement               1.355 m                          1.617 m
final overflow of global placement        0.099                            0.099
placer's congestion estimate              1.12 weighted, 23% of tiles over 1.13 weighted
global route after legalization           0 overflow, 11.4% of capacity    not run
placement estimate, link_clk / tmds_clk   +0.46 / +6.67 ns                 +0.535 / +6.962 ns
same after legalization and global route  -0.50 / +6.13 ns                 not run
worst slack, tck (tdo pad at 10 pF)       -2.0 ns                          -2.010 ns
run time, synthesis / stages / placement  29 s / 10 s / 192 s              not recorded
========================================= ================================ ================================

Most tie cells hold the reset pins of flops that have no reset, since every
sg13g2 flop has one. The whole ci-flow of the trial took 4 min 5 s.

The placer's own congestion estimate looks poor, but in the trial a real
global route of the legalized placement had no overflow and used a ninth of
the routing capacity, so the density and the macro channels leave room.
Global placement left about 160 cells centred on SRAMs, which legalization
moved off (the largest move was 190 um, the average 2.7 um).

With routed wires the trial missed the link clock by 0.50 ns at A_DIN of the
two lowest SRAMs of the south stack. The write data left a flop, passed
about 15 gates of the line buffer's write path (5.5 ns), and was then driven
by an a22oi_1 over 1 mm of wire with three repair buffers. The line macros
now have two input register stages, one by the logic and one at the pins,
so that the long wire has a cycle of its own, and the placement estimate of
the 2716 um build meets the link clock by 0.535 ns.

The tck miss is at the tdo pad: the 30 mA output pad takes 4.3 ns into the
10 pF board load, against 20 - 16 - 1.2 = 2.8 ns left after the falling-edge
launch, the output delay and the uncertainty.
