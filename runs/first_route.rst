First route
===========

This is the first run of edpb_chip from the placed and stitched database to a
routed, filled GDS with its seal ring, and the first sign-off on it. The
back-end stages follow the flow up to placement: one OpenROAD script a stage,
a content hash per stage, and a database saved after each. They run on 8
threads, and the corners for repair are the slow and the fast one.

============== ====================== =============================================
Stage          Result                 Work
============== ====================== =============================================
4_2 detail     4_2_detail.odb         repair_design, legalization, mirroring
5 cts          5_cts.odb              trees for link_clk, the lane gate, tmds_clk
                                      and tck; SDC read again; setup then hold
                                      repair; legalization
6 grt          6_grt.odb              PHY antenna diodes, global route, setup and
                                      hold repair on its parasitics, antennas
7 route        7_route.odb            filler cells, detailed route, antenna rounds
final          final.odb, .def, .v,   database, DEF and netlist, nominal
               final.spef             extraction with sign-off's rules
gds            final.gds              stream, seal ring, metal fill
handoff        build/handoff          GDS, LEF, Liberty and SPEF a corner, netlist,
                                      SDC a mode
============== ====================== =============================================

The targets are cts, grt, route, final, gds, handoff and signoff, and
clock-report prints the link clock's insertion delay of a stage at each corner
in a session of its own (make clock-report REPORT_DB=6_grt.odb).

Results
-------

Figures at the slow corner unless a corner is named. Setup and hold are on
the implementation constraints up to the global route, from placement
parasitics before it, and from the extraction after routing. The tdo output
is left out of the setup figures and has a section of its own below.

================================ ============ ============ ============ ============
Figure                           4_2 detail   5 cts        6 grt        routed
================================ ============ ============ ============ ============
cells (no fill)                  28,532       30,190       30,530       30,563
cell area (um2)                  495,101      548,012      550,141      550,320
link_clk setup WNS (ns)          +0.20        +0.50        +0.11        -0.66
link_clk setup, sign-off (ns)                                           -1.33, 19
                                                                        endpoints
hold WNS (ns)                                 -0.008       +0.055       -0.032 fast
global-route overflow                                      0            
router violations                                                       0
link clock insertion, slow (ns)               2.21         2.58         2.18
link clock insertion, typ (ns)                1.59         1.88         1.46
link clock insertion, fast (ns)               1.23         1.48         1.05
run time                         23 s         101 s        173 s        27 min
================================ ============ ============ ============ ============

The tree added 860 buffers and hold repair 456 at the tree stage, 9 more at
global route. The global route used 13.7% of the routing resources with no
overflow (Metal2 25%, Metal3 22%, Metal4 11%, Metal5 7%) and 2.64 m of wire.
The router ended at 2.04 m (Metal2 0.49, Metal3 0.71, Metal4 0.47, Metal5
0.38 m) with no violation after its first pass, in 14 minutes. The L is at
57.3% of its area with the SRAMs, against 51.8% at the floorplan, and 95,747
filler cells close the rows. The GDS took 8 minutes, of which 4 for the metal
fill.

The insertion delays are from the PHY's LINK_CLK pin to the latest link clock
sink, each corner in a session of its own: from placement parasitics after
the tree, global-route parasitics, and the extraction (the hand-off
sessions, in functional mode). They stay within the 2.7 ns of the PHY's
capture window at every corner.

Constraints
-----------

The implementation reads constraints/flow.sdc, with the test mode free, so
TCK reaches every scan flop through the clock muxes. Its first version put
the placement at -22 ns: with both TCK and a functional clock on the same
flops, every path between the two that the mode files never see was timed.
Four such groups were bounded or removed, each with its reason in the file:

* TCK to the TMDS clock, bounded at 8 ns like the other crossings;
* paths through the scan enable gate to flops on the link or TMDS clock,
  which run on TCK whenever the gate is open;
* the shared board pins, whose tester delays against TCK counted into the
  functional 8 ns bounds (now 18 + 8 ns in and 16 + 8 ns out);
* the test mode itself, which is static in every mode. Without this, hold
  repair put 2.5 ns of delay cells on the scan enable and broke setup.

Timing-driven placement removed u_core.u_test_mode_root, the buffer that
carries every mode's case analysis, so sign-off would have read SDCs that
name a missing pin. The flow now sets dont_touch on it when it reads the
constraints (constraint_cells in the settings).

Clock trees
-----------

The tree builder found six roots: the TMDS mux output (1,246 sinks), the
link mux output with a register tree (2,198) and a macro tree (15), the lane
clock gate's output (1,053), and TCK after its pad, split into the TAP's
registers (98) and the two clock muxes. All 860 tree buffers are
sg13g2_buf_16, with clusters of 8 and 250 um between buffers.

================ ======= ======= ======= ==========================
Corner           min     max     skew    insertion from LINK_CLK
================ ======= ======= ======= ==========================
slow, after tree 2.95    4.41    1.46    2.21
fast, after tree 1.35    2.21    0.86    1.23
================ ======= ======= ======= ==========================

Latencies count from phy_refclk, which includes the 1.73 ns of the board's
buffer into the PHY's 1.5 pF REFCLK pin and the PHY's 0.47 ns to LINK_CLK.
The earliest sink is an SRAM's A_CLK, the latest a line buffer capture flop.

The macro tree clocks the SRAMs 1.4 to 1.8 ns before the registers at the
slow corner. That helps the read paths (6.4 ns from clock to A_DOUT) and
costs the write and address paths as much.

Timing at global route
----------------------

The tree's placement estimate read +0.50 ns on link_clk. The global route
read -2.07 ns, at A_ADDR of u_line_ram[4], the middle SRAM of the south
stack, with A_DIN of u_line_ram[5] close behind:

.. code-block:: text

   2    0.153    1.423    1.149   10.751 v _23397_/Y (sg13g2_nand2_1)
   5    0.307    0.788    0.948   11.698 v place8232/X (sg13g2_buf_2)
   1    0.009    0.247    0.688   12.386 ^ _23450_/Y (sg13g2_a21oi_1)
   1    0.232    0.735    0.619   13.005 ^ place8193/X (sg13g2_buf_2)
                 1.095    0.202   13.207 ^ u_line_ram[4].u_macro/A_ADDR[5]
                         -0.144   11.070   library setup time
                                  -2.137   slack (VIOLATED)

The last driver of the address sits above u_line_ram[3] (at x 1923, y 1062),
while the pin faces the channel between u_line_ram[4] and u_line_ram[3]
below it. The SRAM blocks Metal1 to Metal4, so the wire has to go round the
west end of u_line_ram[3]: 0.23 pF where placement estimated 0.055 pF. Its
slew then costs another 0.73 ns of the SRAM's setup time. Weak gates drive
the long wires before it too (a nand2_1 into 0.15 pF).

Timing repair on the global-route parasitics resized 28 gates and added 7
buffers, which brought link_clk to +0.108 ns in two minutes. repair_design on
the same parasitics was stopped after 20 minutes at a third of the nets, and
is left out: slew and capacitance are repaired at placement.

So repair does fix it, but with little left. A register per macro on the write
port, placed in each macro's channel, would take the long wire out of these
paths. The address paths need the same, or the address drivers kept in the
channel that their macro faces (a region per channel at placement).

Routing
-------

Filler cells (sg13g2_fill_1 to fill_8, no decap) go in before the router.
147 antenna diodes sit beside the PHY's core-side pins and the gates that
its outputs drive, and antenna repair at global route added more (358 diodes
in all). The router's first pass ended clean in 14 minutes, and check_antennas
then found 11 nets. Two rounds of repair, with the fill taken out and put
back, each rerouted in 5 minutes and left 2 nets, then none.

The first complete run stopped after routing, on a figure computed from the
wires, before the database was written. The stage now writes its database
first, and the run was repeated with the same result.

Sign-off
--------

Run piecewise on the routed database and its GDS.

============ ======== ===================================================================
Group        Result   Failing items
============ ======== ===================================================================
placement    pass     3 of 3
antenna      pass     the output pads and bond pads have no antenna values to check
grid         pass     11 of 11
routing      pass     6 of 6 (no violation, open or short); 2.04 m of wire
macros       fail     supply/edpb_phy: the PHY's LEF has no power or ground pin
timing       fail     see below
lvs          fail     25 of 26; devices: a shape on a device layer over the PHY
drc          running  started with LVS; not finished when this was written
============ ======== ===================================================================

Timing, per check:

* slack: setup in func, mbist and jtag at slow, -1.33 ns on 19 endpoints
  (-7.59 ns in all), A_ADDR and A_DIN of u_line_ram[4] and [5]. The paths
  are those of the global route, but the routed wires are longer: a nand2_1
  now drives 279 fF with 2.6 ns of slew, and the last buf_2 259 fF into the
  SRAM pin. Hold at fast misses by 0.032 ns once, at A_BIST_MEN of
  u_line_ram[3]. The tdo output misses in every mode (-4.13, -1.65 and
  -0.42 ns at slow, typical and fast).
* electrical: 206 pins over their slew limit at slow (99 at typical, 59 at
  fast), nearly all SRAM inputs at the end of the long south-stack wires
  (A_BIST_EN of u_line_ram[4] 2.2 ns against 1 ns). 27 pins over
  capacitance, the worst phy_refclk and hdmi_clk_p: the PHY's 1.5 pF clock
  pins load the board's buf_4, whose limit is 1.2 pF.
* clocks: slew at typical of 242 ps against 150 ps at 10 clock pins (the
  BIST flops of u_line_ram[1]). Clock skew 2.14 ns at slow, between the SRAMs'
  tree and the registers'.
* parasitics: the 18 nets from ports straight to the PHY's pad-side pins
  (edp_l*, hdmi_d*, phy_rext, phy_refclk, hdmi_clk_p) have no wire, since the
  port pin lies on the PHY pin, so the extraction gives them nothing.
* corners, sdc, constrained and exceptions pass.

What is open
------------

* An ECO round on the routed database: repair_design and repair_timing on
  the extracted parasitics, then incremental global and detailed routing.
  That should take the SRAM pin slews and the 19 setup misses; a routed ECO
  of this size costs about 10 minutes of routing here.
* The write and address paths into the south stack. A register per macro on
  the write port, and the address drivers kept in the channel that their
  macro faces, would take the detour round u_line_ram[3] out of them.
* The SRAMs' own tree runs 1.4 to 1.8 ns early. Delay cells in front of the
  south stack's A_CLK would trade read slack for write slack.
* tdo: the 30 mA pad into 10 pF takes about 4.3 ns, after a falling-edge
  launch behind the pad and the TCK tree, against 20 - 16 - 1.2 ns. It needs
  a change of launch edge, pad or budget, not of layout.
* A Metal5 stub on each port net that ends on a PHY pin, so that extraction
  sees a wire (the parasitics check).
* The PHY's LEF needs its supply pins, and its clock pins' 1.5 pF lies over
  the board buffer's limit; both are in the PHY views.
* Activ and GatPoly fill is left out (the kit's script is too slow on this
  die), so the Activ and poly density rules are expected to fail. Metal
  fill stops at the PHY, whose own layout will bring its fill, so the
  800 um windows over the PHY are empty.
* LVS failed on one item: the GDS put Activ and GatPoly no-fill markers over
  the PHY, which LVS reads as a device over a cell (at 683.6, 683.6). The
  stream script now marks metal only; the GDS and LVS have to be rerun.
* DRC with density was still running when this record was written.
* Not checked: the stricter antenna deck on the GDS, power and IR drop.

ECO round on the routed database
--------------------------------

The GDS was streamed again with metal-only no-fill markers over the PHY, and
LVS rerun on it. It still fails the same item, so the Activ and GatPoly
markers were not its cause. The new GDS has no shape on Activ or GatPoly at
that point, only the boundary layers and the metal no-fill markers:

.. code-block:: text

   FAIL  lvs          25 of 26 items passed, 1027 s
           fail devices: 1 devices or device layers are drawn outside the netlist's
           cells: diffusion or poly over a cell at (683.60, 683.60)

The ECO stage (make -f Makefile -f flow/eco.mk eco) reads final.odb with the
slow and fast corners and the flow's extraction scaled per corner, takes the
fill out, runs repair_design, then repair_timing for setup and hold, and
legalizes only new and resized cells with the rest locked. The wires of each
net whose pins changed or moved are destroyed, the global route is closed
incrementally and the detailed router runs with the route stage's antenna
rounds. The tdo output is left out of repair and figures, as above.

repair_design took 7 s (41 buffers, 7 resized) and repair_timing 21 s (11
resized, 1 hold buffer), and both reported every miss repaired. They saw no
parasitics on the nets that they built (EST-0027, wire load models), so the
new buffers were sized for no wire at all. Once routed and extracted, one of
them (a buf_1) drives 0.39 pF into A_DIN[31] of u_line_ram[4] with 2.4 ns of
slew, and link_clk setup is much worse than before:

======================================== =============== ===============
Figure (tdo left out)                    final           ECO
======================================== =============== ===============
link_clk setup WNS / TNS, slow (ns)      -1.331 / -7.59  -3.456 / -75.6
link_clk setup endpoints failing, slow   19              31
tck setup WNS, slow (ns)                 +0.552          +0.561
tmds_clk setup WNS, slow (ns)            +5.338          +5.338
link_clk hold WNS, fast (ns)             -0.032          +0.096
tck hold WNS, fast (ns)                  -0.032          +0.076
hold WNS, slow (ns)                      +0.286          +0.285
slew violations, slow / fast             214 / 67        171 / 72
capacitance violations, slow / fast      37 / 12         43 / 13
router violations                        0               0
antenna nets after routing               0               19, 5, then 0
======================================== =============== ===============

The route converged: 130 nets were touched (88 wires destroyed), the first
detailed route ended clean in 9.6 minutes on 4 threads, and two antenna rounds
(54 and 7 diodes) rerouted in about 9 minutes each. The whole stage ran 34
minutes. So the stage works as a mechanism, but this database must not
replace final.odb.

What is open:

* repair on real parasitics. The next round should estimate the new nets
  after an incremental global route (estimate_parasitics -global_routing
  before repair, or a second repair pass on the global route), or set a
  max_wire_length, so that the resizer sees the wires that it creates.
* the LVS devices item, whose cause is still unknown.
* sign-off on the ECO GDS (make -f Makefile -f flow/eco.mk eco-gds, 6
  minutes), which was streamed but not checked.
