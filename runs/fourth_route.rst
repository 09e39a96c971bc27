Fourth route
============

This pass rebuilds the 2716 um chip from scan stitching on, with the RTL of
the freeze (commit ac40b4c) and the flow of commit a443508. It takes
each class of miss that run third_route left to its cause. Every OpenROAD
stage used 8 threads.

Setup and slew at the south SRAMs
---------------------------------

Cause. The setup miss of run third_route (line_start to the first input
register stage of u_line_ram[3] to [5]) and most slew and capacitance misses
sat on nets that run round the SRAMs on Metal5. Fitting the extraction of
that build net by net (scripts/fit_layer_rc.py, 4,820 nets of 100 um or
more) gave these wire capacitances, against the platform's values that the
flow's estimates used:

======== ============== ==============
Layer    platform       extraction
======== ============== ==============
Metal2   0.169 fF/um    0.133 fF/um
Metal3   0.183 fF/um    0.158 fF/um
Metal4   0.166 fF/um    0.156 fF/um
Metal5   0.086 fF/um    0.190 fF/um
======== ============== ==============

Nets of over 1 mm read 0.76 of their extracted capacitance at the typical
corner, and nets mostly on Metal5 0.65, before the slow corner's factor of
1.12. The repair at global route therefore saw neither the slew nor the
delay of the detours. In run third_route the buffer place8543 (sg13g2_buf_2)
drove 357 fF over 1,642 um of wire from the channel above u_line_ram[3] to
the registers of u_line_ram[4] and [5], with 1.06 ns of delay.

Fix. The stages after placement set the fitted capacitances, scaled by
corner as the extraction is (flow/layer_rc.tcl, written by the fit). The
timing repair at global route keeps 0.15 ns of setup margin for what the
detailed router adds. The repair stage on the extraction now sizes and adds
hold buffers only, in rounds until its report is clean: repair_design there
also buffers every net over the fanout limit, which sign-off does not judge,
and those buffers took routed setup from +0.204 to -0.935 ns in a first try
of this run.

Clock-pin slew
--------------

Cause. The pin at 164.59 ps, u_line_ram[1].pin_data[63], hung on a branch
net (clknet_7_115) whose buffer sat below u_line_ram[2] while the register
sat above it, so the net had 1,280 um of wire round the macro. The same
reading found the macro tree's leaves driving SRAMs in other rows (one leaf
drove u_line_ram[4] and [5] over 1,819 um) and the CRC SRAM driven from a
branch 660 um away, at 0.42 ns of slew against its 0.38 ns limit.

Fix, in the clock-tree stage (flow/cts.tcl): a register across a macro from
its clock driver moves to the nearest leaf on its side with room under the
fanout limit (two registers moved); each SRAM gets its own leaf (clusters of
two pins within 20 um); an SRAM whose driver is more than 100 um from its
clock pins gets a buffer beside them (the CRC SRAM).

Link-clock insertion fell from 2.309 to 1.999 ns at the clock-tree stage.

TDO
---

The launch flop of TDO and the inverter on its clock leave the TCK tree for
the pad's own net and sit beside the TDO pad, east of u_line_ram[1]. That
saves the tree's 1.19 ns. The 30 mA pad is already the strongest output pad
of the kit. Sign-off reads TDO at -3.544, -1.219 and
-0.103 ns at slow, typical and fast, against -4.438, -1.850 and -0.570 in
run third_route. At slow what is left is the TCK input pad (1.239 ns), the
clock inverter, the flop and the pad driver (0.768 ns) and the output pad
into 10 pF (4.337 ns), against 2.8 ns from TCK's falling edge to the
required time. The output pad alone misses by 1.537 ns, so the row stays
open with this figure.

.. code-block:: text

     3  333.3754    0.8277    1.2388   21.2388 v u_pad_tck/p2c (sg13g2_IOPadIn)
     1    3.8151    0.1318    0.1800   21.4188 ^ _40701__12337/Y (sg13g2_inv_1)
     1   11.6129    0.1009    0.4064   21.8253 ^ tdo_core$_DFF_NN0_/Q (sg13g2_sdfrbpq_1)
     2   83.0365    0.0850    0.1817   22.0071 ^ place12300/X (sg13g2_buf_8)
     2 10000.0000    2.4391    4.3366   26.3437 ^ u_pad_tdo/pad (sg13g2_IOPadOut30mA)
                                      -3.5437   slack (VIOLATED)

Scan crossing
-------------

The rebuilt 2716 um build failed sign-off's crossing check: chain 1 handed
over from the link tree to the TMDS tree at u_tx_lock_sync.stage[0], so the
synchronizer's first stage fed the lockup latch u_scan_lockup_1_0 as well as
its second stage. Stitching now never hands over from a first stage.

Metal density
-------------

On run third_route's GDS the DRC deck failed M2Fil.h to M5Fil.h in 15 to 18
windows of 800 um each, many of them in the core well away from the PHY. The
kit's fill keeps 1.5 um between its squares, and between the core's routes it
placed almost nothing (Metal3 at the window with lower left corner
(1200, 1200): 15.6% drawn and 1.2% fill). Our own fill (flow/fill_metal.drc)
keeps the filler rules' 0.42 um and gave that window 14.5% fill and 30.1% in
all.

Figures
-------

Flow figures are at the slow corner (hold at fast), on the flow's own
extraction after routing.

======================================== ================ ================
Figure                                   third route      fourth route
======================================== ================ ================
link_clk setup at global route           +0.092           +0.299
link_clk setup, routed, before repair    -0.673, 23       +0.204, 0
hold, routed, before repair, fast        n/a              -0.020, 23
link_clk setup after repair              -0.029, 5        +0.204, 0
hold after repair, slow / fast           +0.056 / +0.050  +0.171 / +0.044
slew / cap misses after repair, slow     27 / 35          0 / 1
router violations                        0                0
global-route overflow                    0                0
link clock insertion, clock-tree stage   2.309 ns         1.999 ns
======================================== ================ ================

The routed counts leave out the eight output pads, which face the board's
10 pF. The repair stage ran one round: 70 hold buffers and no setup
change, after which the round's report held only the one capacitance pin.

Sign-off on the result, groups run one at a time (build/so4, not
committed):

======================================== ================ ================
Sign-off item                            third route      fourth route
======================================== ================ ================
setup, every mode, slow (tdo aside)      -0.029           +0.204
hold, every mode and corner              +0.050           +0.044
output_setup tdo, slow                   -4.438           -3.544
slew misses, slow / typical / fast       19 / 15 / 5      0 / 0 / 0
capacitance misses, slow                 27               1
clock-pin slew, typical (limit 150 ps)   164.59 ps        91.37 ps
static IR drop, VDD / VSS                1.51% (2nd run)  1.28% / 1.49%
power at the 1080p60 workload            57.6 mW          57.6 mW
logic (size, equiv, rtl, structure,      crossings not    all pass
crossings)                               run at 2716 um
gate-level simulation                    not run          22 of 22
placement, macros, grid, routing,        pass             pass
antenna
======================================== ================ ================

The own checks ran on the same build and pass: hold buffers 2.38% of
cell area (913), link-clock insertion 2.062 / 1.388 / 1.000 ns, the
floorplan targets, BIST in 5,310 cycles, the four-state reset simulation,
the BIST simulation of all seven macros and the shift simulation of all six
chains on the routed netlist, driven by the chain definitions that the
hand-off traces on it. Stitching is 3.66% of routed signal wire. Power and
IR drop with BIST running read 61.6 mW and 1.37% / 1.56%.

LVS passes on this GDS, 26 of 26 items. The DRC deck started on it at
20:56. Its density rules finished at 21:30, and the rest of the deck had not
finished when this record was written (on run third_route's GDS it took
104 minutes and failed only density). From the deck's density log:

.. code-block:: text

   Activ      Density % = 34.72%  [Min = 35.00%,  Max = 55.00%]
   Metal1     Density % = 42.64%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 39.31%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 43.59%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 48.14%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 48.77%  [Min = 35.00%,  Max = 60.00%]

With the kit's fill in run third_route these were 27.86 to 33.35%. The
windows under 25% are now only those that overlap the PHY's quadrant: nine
each for Activ and Metal1 to Metal3 (lower left corners from (0, 0) to
(800, 800)) and eight for Metal4 and Metal5.

Of the rest, five of the six parts of the extra rules had finished by 21:55
with no marker, among them the filler rules of width and spacing (M1Fil.a1
to M5Fil.d). The main deck's front-end and back-end parts and the first
extra part had not.


The whole deck was run again on the same GDS (4,604 s with three parts side
by side). Of 863 rules only density and four grid rules of our own metal
fill failed:

.. code-block:: text

   FAIL  drc          3 of 14 items passed, 4604 s
     fail rule/metal1_filler_Offgrid: 12856 of '3.1 metal1_filler_Offgrid: metal1_filler
       layer is Offgrid (All features are on a drawing grid of 5 nm)' at (2535.72, 2546.04)
     fail rule/metal3_filler_Offgrid: 13544 of ...
     fail rule/metal4_filler_Offgrid: 25076 of ...
     fail rule/metal5_filler_Offgrid: 13544 of ...

The fill's multi_origin mode had placed 519, 323, 347 and 323 arrays on
Metal1, 3, 4 and 5 at origins off the 5 nm grid (x = 315.132 um, for one),
in the pad ring along the north and east edges. Their 3,214, 3,386, 6,269
and 3,386 squares give four markers each, exactly the counts above. Snapping
the fill area to the grid left those origins where they were, so
flow/fill_metal.py now leaves such arrays out. On this build's layout that
drops under 3% of the squares of each of those layers, all in the pad ring.
The release run measures the deck again.
