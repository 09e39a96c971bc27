Third route
===========

This pass (flow of commit e45166c) reruns the 2716 um build of the second route
(runs/second_route.rst) from the clock tree on, with two flow changes and no
change of RTL. Every stage used 8 threads in OpenROAD.

Cause
-----

Both the link-clock setup miss and most slew and capacitance misses of the
second route sat on wires that went round the SRAMs. The macros block Metal1
to Metal4, so a net that crosses the south stack runs out to the stack's
side and back. Placement estimates see a straight line. The setup miss, the
BIST compare of u_line_ram[5], had one gate driving such a wire:

.. code-block:: text

     4  331.3629    1.0601    1.0150    4.4757 ^ u_core.u_line_buffer.ram_data[349]$_DFF_P_/Q (sg13g2_sdfrbpq_2)
     1  265.7885    4.7018    4.1689    8.6445 v _28633_/Y (sg13g2_nand4_1)

Its net, from the channel under u_line_ram[4] to the logic above
u_line_ram[3], spans 473 um, and the router laid 1,285 um of wire on it
(455 um on Metal2, 412 on Metal3, 397 on Metal5). Global route had read
3.43 ns of slew on it, extraction 4.70 ns. Slew and capacitance were
repaired only at placement, so nothing buffered it.

The clock-pin slew at the TAP's shift register had the same cause. The tree
builder put the leaf buffer clkbuf_4_11__f_tck_core_regs at (1601, 2056),
above u_line_ram[2], while its six registers lay below the macro at y = 1663
to 1765, so the leaf net went round it.

Fix
---

* Clock tree stage (flow/cts.tcl): a leaf buffer that lies more than 50 um
  outside its sinks' box is moved to their centroid before legalization.
  22 buffers moved, six of them on the TCK tree, the rest TMDS leaves that
  sat on the PHY's edge.
* Global route stage (flow/grt.tcl): repair_design on the global routes,
  with 25% margins on slew and capacitance, before timing repair. It took
  46 s and inserted 82 buffers. The PHY's pad nets are left out of it with
  set_dont_touch, since the repair stopped on them (RSZ-0074).

An ECO round of repair_design on the extraction was also tried in the
repair stage. Its 18 buffers saw no wire until routed, left the same misses,
and took link-clock setup to -1.560 ns on 37 endpoints, so it was dropped.

Figures
-------

Flow figures are at the slow corner (hold at fast) on the flow's own
extraction, before and after the repair stage.

======================================== ================ ================
Figure                                   second route     third route
======================================== ================ ================
link_clk setup at global route           +0.090           +0.092
slew / cap misses at global route        38 / 2           1 / 0
link_clk setup, routed                   -0.735, 61       -0.673, 23
link_clk setup after repair              -0.540, 10       -0.029, 5
hold after repair, slow / fast           +0.146 / +0.057  +0.056 / +0.050
slew / cap misses after repair, slow     80 / 44          27 / 35
router violations                        0                0
global-route overflow                    0                0
======================================== ================ ================

The global-route counts leave out the eight output pads; the routed counts
include them, and sign-off does not judge them (they face the board's
10 pF).

Sign-off's timing and layout groups ran on the result (signoff run --only
timing,layout --record). Placement, macros, grid, routing and antennas pass,
and so do corners, parasitics, sdc, constrained and exceptions. Hold passes
in every mode and corner (worst +0.050 ns). What fails:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.02906 ns (at least 0), u_core.line_start$_DFF_PN0_/Q to u_core.u_line_buffer.u_line_ram[3].g_input_register.stage_data[27]$_DFFE_PP_/D; 5 of 12530 endpoints miss, by 0.07612 ns in all
   fail output_setup/func/slow_1p08V_125C: -4.4378 ns (at least 0), tdo_core$_DFF_NN0_/Q to tdo
   fail slew/func/slow_1p08V_125C: 19 pins over; worst _36162_/B 3.277 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 27 pins over; worst place11251/X 450.4 fF (at most 300)
   fail slew/func/typ_1p20V_25C: 164.59 ps (at most 150), u_core.u_line_buffer.u_line_ram[1].pin_data[63]$_DFF_P_/CLK; 1 of 5651 pins over

The own checks run on this build: hold buffers 818 (13,358 um2, 2.14% of
cell area) and link clock insertion 2.248 / 1.547 / 1.107 ns at slow,
typical and fast, both pass. The DRC deck, LVS, power and IR, the logic
group, gate-level simulation, the BIST-mode power run and the scan and BIST
simulations on this routed netlist were not run.

What is open
------------

* Setup at the south SRAMs' first input register stage, 29 ps. The repair
  stage sizes only; a setup margin at global route, or sizing these drivers,
  is the next step.
* The slew and capacitance misses are on wires that the detailed router took
  further round the macros than global route had, past the 25% margins. The
  capture flops of u_line_ram[5] drive up to 401 fF.
* The one clock pin at 164.59 ps was not analysed.
* Density over the PHY quadrant, as in the second route.
