Panel timing ECO
================

The ECO replaces the panel timing generator, which corrected once a frame,
by one that follows the input line by line (interface specification, Panel
timing and lag, in eco/panel_timing.patch). It was built on release 1.1's
routed database with the ECO's own stages (flow/eco_panel_timing.mk) and
signed off with signoff/edpb_chip_eco_panel_timing.toml. Every figure here
comes from the development build in /var/cache/edpb/b6, made by ``make
eco-gds`` from the scripts of commit e4ac7a5 on the release database that a
clean ``make gds`` of release 1.1 gives (byte-identical to runs/final.rst's).
The one later change is the comment beside the TX_LOCK hold cut in
constraints/edpb_crossings.sdc, which changes no constraint. The clean
``make signoff`` of release 1.2 (runs/release_1_2.rst) later rebuilt this
build's DEF and GDS byte for byte.

Bad case on release 1.1
-----------------------

The ECO's bench (in the patch) on the frozen RTL, ``make eco-bad-case``,
fails 10 of its 12 runs. The runs at the input's bounds fail as they must:

.. code-block:: text

   fail run/test=workload4: BENCH FAIL, after: ERROR 376.802 us: idle pattern line, panel line 2 starts
     1828.64 link cycles after input line 2 of input frame 5 plus LAG x LINE_CYCLES, expected D of 20 to 90
     (also: panel frame of 11 lines in normal operation, expected V_TOTAL 10 and no move;
      workload: 2 moves of the panel timing with the input within its bounds, expected none)
   fail run/test=tall: BENCH FAIL, after: ERROR 2143.775 us: idle pattern line, panel line 7 starts -79.88
     link cycles after input line 7 of input frame 5 plus LAG x LINE_CYCLES, expected D of 20 to 90
     summary tall: 3 panel frames, 1 trainings, ..., 3 tears, 2608 failures
   fail run/test=workload2: D runs from 37.64 to 41.24 link cycles in the panel frame of input frame 5
   fail run/test=reset_sweep: VB-ID bit 0 is 0 in panel line 11, but a blanking line follows
   fail run/test=selfrefresh, resets, content, testmode: idle pattern line, panel line 10 lasted 131 link
     cycles, expected LINE_CYCLES 130 exactly

The release renames or cuts a line at every input frame start, so at 93 ppm
its 130-cycle lines already come out one cycle long or short, and the exact
checks fail. registers and bist pass on the release: registers sends no
video, and bist's 12-line frames drift under 2 cycles a frame at +0.1%, so
its move stays inside one blanking line. On the patched RTL all 12 runs pass
(17.7 s of simulation, sign-off's bench).

What the ECO script does
------------------------

1. ``eco-synth``: the patched RTL through the release's synthesis script
   (30,171 cells against 28,889).
2. ``eco-cones`` (scripts/eco_cones.py with scripts/eco_compare.tcl): the
   two synthesized netlists are matched by register name and each register's
   next-state function is compared. 79 registers change, 28 go (panel
   timing's pending flag and shadow counters) and 196 are new (the anchor
   queue, the stamp counter, the lag, window and wait line, lock and
   acquisition state). Their fan-in cones are cut out of both netlists.
3. ``eco_1_cones``: in release 1.1's final database the 28 removed
   registers leave their scan chains, every cell that then drives nothing
   goes (800 cells with their buffers, hold buffers and diodes), and the
   2,277 cells of the new cones are created and placed at the mean of what
   they connect to, then legalized into the free rows round them with every
   other cell locked. New registers take free places on leaves of the link
   clock tree under the fanout limit of 8, and 19 new leaf buffers take the
   rest. They are spliced into the nearest chains, with 4 new lockup
   latches.
4. ``eco_2_repair``: setup, hold, slew and capacitance repair of the new
   cones on placement estimates (setup +0.330 ns, hold +0.006 ns).
5. ``eco_3_route``: incremental global route and detailed route of the
   2,767 nets whose pins changed, antenna repair (one round, 0 violations).
6. The release's own rules on the ECO's folder: one repair round on the
   extracted database (clean, no net changed), the final database, and the
   GDS with seal ring and fill.

=========================== ======
Stage                       Time
=========================== ======
synthesis                   45 s
cones compared              41 s
eco_1_cones                 81 s
eco_2_repair                81 s
eco_3_route (7_route.odb)   909 s
repair round                83 s
final database              50 s
GDS, seal ring and fill     about 80 s
=========================== ======

Sign-off against release 1.1
----------------------------

Sign-off of the ECO's configuration, groups timing, layout, bench, size and
power with ``--record`` (runs/signoff.csv now holds its rows), and the
whole configuration, both on the development build. The release column is
runs/final.rst's.

============================== ========================== ==========================
Figure                         Release 1.1                ECO
============================== ========================== ==========================
setup, slow, worst (tdo aside) +0.204 ns                  +0.230 ns
hold, worst                    +0.044 ns (fast)           +0.044 ns (fast)
tdo, slow / typ / fast         -3.544 / -1.219 / -0.103   -3.544 / -1.219 / -0.103
electrical                     pass                       pass (46 of 46)
clock-pin slew, typical        91.37 ps                   91.36 ps
link insertion, slow/typ/fast  2.062 / 1.388 / 0.999 ns   2.062 / 1.388 / 0.999 ns
power, workload4               57.6 mW                    60.6 mW
IR drop VDD / VSS              1.28 / 1.49%               1.33 / 1.53%
cell area                      665,531 um2                690,383 um2
wire length                    2.334 m                    2.409 m
hold buffers                   2.38% (913)                2.29% (913)
scan chains                    925 to 926, two lockups    949 to 954, four lockups
stitching, routed              3.66%                      3.89%
routing, antenna               pass                       pass
============================== ========================== ==========================

The power is that of the ECO's own workload4 run, whose input is now 0.1%
slow, so the two figures come from different activity.

The whole configuration on the same build gave SIGNOFF FAIL with these
groups failing:

.. code-block:: text

   FAIL  mutants   all 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   FAIL  drc       rule/AFil.g 1, AFil.g2 9, M1Fil.h 9, M2Fil.h 10, M3Fil.h 9, M4Fil.h 8, M5Fil.h 8
   FAIL  slack     output_setup/*: tdo_core$_DFF_NN0_/Q to tdo, -3.544 ns at slow
   FAIL  exceptions, record   (the SDC edited during the run, see below)
   PASS  lock design bench coverage gatesim size equiv rtl structure crossings frozen placement
         macros grid routing antenna power ir lvs corners parasitics clocks electrical sdc
         constrained rebuilt goals

Coverage is 98.6% of lines and 97.6% of branches, gate-level simulation 24
of 24 items (12 runs on both netlists from three random starts and all
ones), LVS 26 of 26, equivalence and the RTL match proved with nothing left
in points.txt. The DRC deck fails only the density rules over the PHY's
black box, as on release 1.1, with Activ at 34.76% over the die. Metal2
gains one window, with its lower left corner at (800, 1200), at 24.5%; it
overlaps the quadrant by 84 um and passes on release 1.1, since the ECO
takes the fill out and puts it back round its new cells. The goals passed
here against a nets_rerouted goal that had been raised to 4,100 after the
measurement; the goal is back at the 1,600 set before the first run, and
the miss is listed.

The comment beside the TX_LOCK hold cut was added to the SDC while this run
was reading it, so its exceptions check counted 26 exceptions and read one
without its reason, and its record check compared 26 with 22. The record
run, which started after the edit, passes the exceptions check (3 of 3) and
recorded 22. Mutants, gate-level simulation and coverage ran with the
content run before its last change (LAG now written just after a panel frame
start); sign-off's bench passes all 12 runs with the final patch (217 s).

Frozen figures
--------------

=============== ========== ======= ====================================================
Figure          Goal       ECO     Note
=============== ========== ======= ====================================================
cells_removed   800        800     the old cones and the 28 removed registers
cells_added     2,850      2,514   new cones, leaf buffers, lockups, repair buffers
cells_moved     20         0       no start cell outside the cones moved
nets_rerouted   1,600      3,737   missed: see below
=============== ========== ======= ====================================================

The goals were set from the size of the change before the first layout run.
nets_rerouted misses its goal. The goal counted the old nets whose pins
change (1,077 before routing) and half as many again for neighbours, but
sign-off counts every net whose wires differ from the start, so the nets of
the 800 removed cells and of the 2,514 new ones count as well. The goal is
kept as it was set, and the miss is a row of signoff/pending.

Own checks on the ECO's build
-----------------------------

``make eco-checks``: hold buffers 2.29% of the standard-cell area; link
insertion 2.062 ns at slow; the four-state reset simulation passes on the
patched RTL and on the ECO's routed netlist (4,337 samples, none at X or Z);
BIST on the routed netlist passes all seven macros in 5,310 link cycles;
the six chains traced on the routed database (954, 954, 954, 949, 954 and
954 flops) are written to build/handoff/scan_chains.txt, and the shift
simulation shifts 3,896 bits through each of them. The chain check gives
four lockup latches and stitching of 3.89% of the routed signal wire. The
BIST length check reads the bench's bist run: 5,310 link cycles at most.

Unchecked
---------

- On this build, no clean ``make signoff``, no ``signoff run --release`` on
  the ECO and no IR drop with BIST running were run. All three are in
  runs/release_1_2.rst, on the clean build of release 1.2.
- ``make eco-handoff`` and ``make eco-checks`` ran as the make rules give
  them, except that the BIST length was read from the record run's bench log,
  since the ECO's sign-off had not written its own where the rule looks.
