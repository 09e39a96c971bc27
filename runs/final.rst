Final run
=========

Two ``make signoff`` runs started side by side from clean clones, each with
an empty build folder, at 03:14 and 03:48 on the 15 cores of one machine.
The first built commit 70b787e, which is the release 1.0 design with the
complete runs/signoff.csv. The second built commit d5c557d, which also
writes the Liberty views without the board's clock buffer and lets
``make signoff`` run every step when one fails. The second is the final run
that the README, the run table and signoff/pending quote.

Record check
------------

The release run read a runs/signoff.csv that a ``--record`` run had
rewritten in its checkout during its DRC deck (runs/release.rst). Both runs
here read the committed file and nothing else wrote it:

.. code-block:: text

   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN edpb_chip (not signed off): 29 passed; open: drc, slack; not applicable: frozen, levels, faults

So the OPEN verdict of release 1.0 stands from a clean checkout without the
caveat. Run 70b787e exited 0 after 10,538 s.

Board buffer in the Liberty views
---------------------------------

The functional SDC puts a sg13g2_buf_8 in front of phy_refclk and
hdmi_clk_p to stand for the board's clock buffers, which drive the pads'
1.5 pF. OpenSTA's write_timing_model counts that driving cell into every arc
that starts at those clocks, so the release views told an integrator that
the chip itself adds the buffer's delay. An integrator models the board
buffer from the pin capacitance and would then count it twice. We wrote the
slow view from the release build with and without the driving cell, and
``set_drive 0`` after the SDC did not remove it. The SDC now sets the
driving cell only where the view writer has not asked it not to, so sign-off
and the per-mode SDCs of the hand-off keep it (the written func SDC is the
same file as before).

Clock-tree arcs of the views, rise, in ns (rel. = release 1.0, fin. = this
run):

=========== ============= ======== ======== ======== ======== ======== ========
Pin         Arc           slow rel slow fin typ rel  typ fin  fast rel fast fin
=========== ============= ======== ======== ======== ======== ======== ========
hdmi_clk_p  min and max   0.828    0.001    0.531    0.001    0.340    0.001
phy_refclk  min           2.122    1.294    1.442    0.912    0.981    0.641
phy_refclk  max           3.245    2.417    2.205    1.675    1.545    1.205
=========== ============= ======== ======== ======== ======== ======== ========

The setup and hold arcs of the inputs and the delays of the outputs timed
from these clocks move by the same amount at each corner (for example
edp_hpd's arcs at slow by 0.828 ns). Nothing else in the hand-off changed.
The link clock insertion that the view writer reports (2.062 ns at slow) is
measured from the PHY's LINK_CLK pin and is the same.

Same layout
-----------

The three clean builds of the release design (release 1.0 and the two runs
here) wrote byte-identical synthesized and hand-off netlists, DEF and GDS:

.. code-block:: text

   build (md5sum)         final.def                         final.gds
   release 1.0, 0b81f96   3ecfe7519b62e71e0bdffde488bf680d  dc4b041bc0af7f0a7e456b3ba841777a
   run 70b787e            3ecfe7519b62e71e0bdffde488bf680d  dc4b041bc0af7f0a7e456b3ba841777a
   final run, d5c557d     3ecfe7519b62e71e0bdffde488bf680d  dc4b041bc0af7f0a7e456b3ba841777a

Every sign-off figure of the two runs equals the release run's except the
RTL simulation time. runs/final.png, drawn from the release build, is
therefore also this run's layout.

Sign-off
--------

Final run d5c557d, sign-off inside ``make signoff``:

.. code-block:: text

   OPEN  slack        90 of 105 items passed, 219 s
     fail output_setup/func/slow_1p08V_125C: -3.5437 ns (at least 0), tdo_core$_DFF_NN0_/Q to tdo
   OPEN  drc          3 of 10 items passed, 4054 s
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1358.00, 1358.00)
     fail rule/AFil.g2: 9 of ... at (400.00, 400.00), (400.00, 800.00), (400.00, 1200.00) and 6 more
     fail rule/M1Fil.h to M5Fil.h: 9, 9, 9, 8 and 8 windows, all overlapping the PHY's quadrant
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN edpb_chip (not signed off): 29 passed; open: drc, slack; not applicable: frozen, levels, faults

Both open groups are the rows of signoff/pending: TDO's output budget, and
the densities over the PHY's empty quadrant. The BIST-mode power run, the
PHY view check, the scan check and the project's target checks followed.

.. code-block:: text

   check_scan: six chains pass
   stitching routed     85.35 mm, 3.66% of signal (limit 5%)
   hold buffer area 2.38% of 627762.4 um2 of standard cells (limit 8%)
   link clock insertion 2.062 ns at slow, within the 2.7 ns limit
   reset_sim: 4336 samples after reset, 0 with an output or PHY input at X or Z
   bist_sim: seven macros pass in 5310 link cycles
   scan_sim: six chains shift
   check-targets: all pass
   make signoff exit 0 after 10028 s

The DRC deck took 4,054 s of the 10,028.

``signoff run --release`` then ran on the final run's build alone, in
1,941 s. The release bars turn the open rows into failures, and nothing
else fails. The record check, which failed on release 1.0, passes:

.. code-block:: text

   FAIL  slack        90 of 105 items passed, 177 s
   FAIL  drc          3 of 10 items passed, 1930 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL edpb_chip (not signed off): 29 passed; failed: drc, slack; not applicable: frozen, levels, faults

Figures
-------

=========================================== ==============================
Figure                                      final run, d5c557d
=========================================== ==============================
setup, every mode, slow (tdo aside)         +0.204 ns
hold, every mode and corner                 +0.044 ns (fast)
output_setup tdo, slow / typical / fast     -3.544 / -1.219 / -0.103 ns
slew, capacitance and fanout misses         0 at every corner
clock-pin slew, typical (limit 150 ps)      91.37 ps
link clock insertion                        2.062 / 1.388 / 0.999 ns
power at the 1080p60 workload               57.6 mW
static IR drop, VDD / VSS                   1.28% / 1.49%
BIST-mode power and IR (estimate)           61.6 mW, 1.37% / 1.56%
cell area                                   665,531 um2
wire                                        2.334 m, 0 router violations
LVS                                         26 of 26
gate-level simulation                       22 of 22
coverage, lines / branches                  98.6% / 97.5%
mutants, all / control                      26 of 30 / 18 of 20
hold buffers                                2.38% (913)
stitching, routed / HPWL                    3.66% / 4.68%
BIST, bench and routed netlist              5,310 link cycles
scan shift on the routed netlist            six chains shift
DRC                                         density over the PHY only
=========================================== ==============================

What went unchecked
-------------------

- ``signoff run --release`` on run 70b787e's build was stopped after
  12 minutes to free cores for the two flows, so only the final run's build
  has its result.
- The new Liberty views were read only for their arcs. No timing run of a
  board or package was made with them.
- The two runs and, for 13 minutes, the landing check shared the machine,
  and so their stage times are not those of a run alone.
