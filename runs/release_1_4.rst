Release 1.4 runs
================

Release 1.4 is commit ee09e02: a new layout run from RTL whose front end
starts frames of one or two active lines. This record covers its ``make
signoff`` from a clean clone and the development build of commit 75f41d8
before it, with the same RTL and flow.

The mend
--------

Release 1.3 took VSYNC's idle level only from a line whose two sides
agree. A frame of one active line whose VSYNC pulse touches the line, or
of two lines with VSYNC over the whole vertical blanking, has no such
line, so after a reset no frame started and the panel stayed black for as
long as the source ran. The front end now counts the length of every
control period in TMDS cycles. Of two control periods in a row, the
shorter one, when VSYNC has one level all through it, is a horizontal
blanking, since the vertical blanking is at least three lines long, and
its level becomes the idle level. A control period that shows both
levels is a vertical sync even while no level is known. The control
period or line in which reset ends counts for nothing, so the rest of a
line cut by the release can no longer set a wrong level.

The tmds run gains seven cases, each after its own RX_LOCK pulse of
1.5 us that rises in the second blanking line. On release 1.3's RTL every
one fails (bench-only sign-off on the two trees); on release 1.4's every
panel frame checked is video:

=========================================================== ================================== ==========================
Case                                                        On release 1.3's RTL               On release 1.4's RTL
=========================================================== ================================== ==========================
one active line of 6, VSYNC high over the last blanking     9 of 9 panel frames not video,     9 of 9 video
line                                                        black with 0 of 1 lines video
the same, VSYNC low                                         9 of 9 not video                   9 of 9 video
one line, VSYNC low from the end of line 0 to the end of    9 of 9 not video                   9 of 9 video
blanking line 0
one line, VSYNC high from the end of line 0 to the end of   9 of 9 not video                   9 of 9 video
blanking line 1
the same, VSYNC low                                         9 of 9 not video                   9 of 9 video
two active lines of 7, VSYNC high over the whole vertical   9 of 9 not video, black with 0 of  9 of 9 video
blanking                                                    2 lines video
the same, VSYNC low                                         9 of 9 not video                   9 of 9 video
=========================================================== ================================== ==========================

One of the failing lines on release 1.3:

.. code-block:: text

   ERROR 1215.266 us: two active lines, VSYNC high over the vertical blanking: 9 of 9 panel frames from input
   frame 146 on are not video, the first being panel frame 102, black with 0 of 2 lines video (first black line 0),
   expected every frame video with panel line 0 from input line 0

The front end's unit bench gains frames of one and two lines with VSYNC
at either edge of the vertical blanking or over all of it, in both
polarities, from reset: 10 of its 157 cases fail on release 1.3's front
end, and all pass on release 1.4's. The tmds run now simulates 1,290 us
(699 us before), and the twelve runs take 19.0 s of Verilator wall time
together in the bench-only run on the merged tree.

Sign-off's mutant draw on the mended RTL placed one mutant in the new
code (``level_known`` stuck at 1 behind ``period_whole``), which the tmds
run catches. The draw is 25 of 30 (83.3%), with the same five survivors
as release 1.3, and 18 of 20 in control.

Development build, commit 75f41d8
---------------------------------

``make signoff`` in a clean clone of 75f41d8 started at 19:50, beside a
mutant run and the landing check, reached its GDS after 33 minutes and
ended with exit 0 after 5,286 s. Its sign-off gave SIGNOFF OPEN with
slack, mutants and drc open on their rows. While its DRC ran, ``signoff
run --only timing,layout,bench,size,power --record`` on that build wrote
runs/signoff.csv into the same clone, so its record group, which ran last,
compared against the new figures and passed. The landing check
(``.ci/run``, empty HOME) on a clean clone of 86d6ea0 passed in 24 min
38 s.

The table sets its figures against release 1.3's, from the same flow and
settings. Synthesis gives 385 cells more. Link clock setup moves from
+0.316 to +0.168 ns on another path, since placement differs everywhere,
and stays met.

=========================== ============================ ============================
Figure                      Release 1.3 (8f080a3)        Release 1.4 (75f41d8)
=========================== ============================ ============================
link clock setup, slow      +0.316 ns (line_start to     +0.168 ns (lane_reset to
                            line_ram[0]'s input          line_ram[0]'s input
                            register)                    register)
hold, worst                 +0.053 ns (fast)             +0.062 ns (fast)
TDO, slow / typ / fast      -3.557 / -1.230 / -0.113 ns  -3.505 / -1.207 / -0.100 ns
cells after synthesis       30,182                       30,567
cell area                   688,013 um2                  694,237 um2
wire                        2.34 m, 0 router violations  2.41 m, 0 router violations
power and IR, workload      70.6 mW, 0.48% / 0.45%       71.3 mW, 0.50% / 0.47%
power and IR, BIST          115.7 mW, 0.65% / 0.59%      116.3 mW, 0.67% / 0.60%
coverage, lines / branches  98.95% / 98.02%              98.96% / 98.03%
clock-pin slew, typical     73.2 ps                      80.0 ps
hold buffers                848, 2.14%                   906, 2.26%
scan chains                 953 to 954 flops, 3.57%      959 to 960 flops, 3.71%
Activ over the die          34.755%                      34.76%
=========================== ============================ ============================

Commit ee09e02
--------------

``make signoff`` in a clean clone of ee09e02 with an empty build folder
started at 20:54 on the 15 cores of one machine, with the development
build's sign-off and then a ``signoff run --release`` on that build beside
it. The flow reached the GDS after 29 minutes, and its DEF and GDS equal
the development build's:

=========================== ================================ ================================
build (md5sum)              final.def                        final.gds
=========================== ================================ ================================
development build, 75f41d8  23f29c895f104910f208fa82d2d9c328 db9d8c65a23a144d3e140d0b49e4399f
this run, ee09e02           23f29c895f104910f208fa82d2d9c328 db9d8c65a23a144d3e140d0b49e4399f
=========================== ================================ ================================

.. code-block:: text

   OPEN  slack        90 of 105 items passed, 123 s
     fail output_setup/func/slow_1p08V_125C: -3.5052 ns (at least 0), tdo_core$_DFF_NN0_/Q to tdo
   OPEN  mutants      1 of 2 items passed, 600 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed, 686 s
   PASS  lvs          26 of 26 items passed, 952 s
   OPEN  drc          3 of 10 items passed, 2742 s
     fail rule/AFil.g 1, AFil.g2 9, M1Fil.h 9, M2Fil.h 9, M3Fil.h 9, M4Fil.h 9, M5Fil.h 8
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN edpb_chip (not signed off): 28 passed; open: mutants, drc, slack; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL edpb_chip-bist (not signed off): 2 passed; ...
   PHY views: PASS (0 findings)
   stitching routed     89.41 mm, 3.71% of signal (limit 5%)
   check_scan: six chains pass
   hold buffer area 2.26% of 655923.7 um2 of standard cells (limit 8%)
   check-targets: all pass
   reset_sim: no control output is X or Z after reset
   make signoff exit 0 after 5298.56 s

Every open item is a row of signoff/pending, and every sign-off figure
equals the development build's, the bench's own run time aside. The bench
(17 of 17), gate-level simulation (24 of 24), coverage, equivalence,
crossings, every timing, electrical, clock, power and IR group pass, and
the record check passes against runs/signoff.csv.

``signoff run --release`` on the development build, with the files of
ee09e02, turns the open rows into failures and nothing else fails:

.. code-block:: text

   FAIL  slack        90 of 105 items passed, 1533 s
   FAIL  drc          3 of 10 items passed, 1801 s
   FAIL  mutants      1 of 2 items passed, 2218 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL edpb_chip (not signed off): 28 passed; failed: mutants, drc, slack; not applicable: frozen, levels, faults

Not checked in these runs: a release of RX_LOCK or rst_n inside an active
line (no run drives one), the drop at the macros' own supply pins, timing
at the dropped voltage, and the power of the PHY, whose views carry none.
