Core ring spacing on TopMetal2
==============================

The core ring's VDD and VSS lines are 10 um wide. On TopMetal2, which
carries the ring's south and north sides, they lay 3 um apart. The kit's
rule TM2.bR asks for 5 um beside a line wider than 5 um where the parallel
run is over 50 um, and both sides broke it, over 1,022 um in the south arm
and 2,026 um along the north edge. Sign-off's DRC gave no TM2.bR marker
on that layout (release 1.4, runs/release_1_4.rst). Its log on this
change's build shows that it runs the rule:

.. code-block:: text

   RECOMMENDED enabled: true
   Executing rule TM2.bR

The kit's deck checks the parts wider than 5 um against the whole of
TopMetal2 with shielding on. Each wide line then shields the check from
itself, and nothing is found. ``run_drc.py --table topmetal2`` gave no
marker, either on the TopMetal2 of the 3 um ring's power grid stage or on
a case of two 10 um lines 3 um apart over 1,000 um. The same check in KLayout without
shielding finds both.

The fix and the check
---------------------

The ring now has its two nets 5 um apart on TopMetal2 (``ring_spacing``
in flow/settings.tcl, ``{3.0 5.0}`` for TopMetal1 and TopMetal2).
TopMetal1 has no such rule, so its sides keep 3 um. The core, the rows and
every stripe stay where they were.

``make check-tm2-space`` runs ``scripts/check_tm2_space.py`` on the GDS. It
reads only TopMetal2's drawing layer and makes the kit's check without
shielding. On the TopMetal2 shapes of the power grid stage, streamed from
the database, it gives:

.. code-block:: text

   3 um ring (flow/settings.tcl of d5357dd)
   TM2.bR marker at (1859.98, 347.38), 1021.96 x 3.00 um
   TM2.bR marker at (1357.92, 2366.66), 2026.08 x 3.00 um
   FAIL: TM2.bR: 2 markers, under 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um

   5 um ring (this change)
   TM2.bR: no marker, 5.0 um or more beside every line wider than 5.0 um

``make check-tm2-space-bad`` runs it on ``tests/cases/tm2_wide_space.py``,
five pairs of lines of which one breaks the rule, and passes only when
exactly that pair is reported. It runs in CI.

Development build
-----------------

``make signoff`` in the working checkout, with the flow's files of
ba124e5 and the check of 1661cc5, started from the synthesis and
floorplan built just before it, reached its GDS 36 minutes after the
power grid stage on 15 cores, and ended without a failed step. Sign-off
gave SIGNOFF OPEN with only slack, mutants and drc open on their rows, and
the record check passed against runs/signoff.csv. ``make check-tm2-space`` on its GDS:

.. code-block:: text

   TopMetal2: 233 shapes, 137 wider than 5.0 um
   TM2.bR: no marker, 5.0 um or more beside every line wider than 5.0 um
   check-targets: all pass

A build of release 1.4's commit ee09e02 to its DEF on the same machine
gave release 1.4's DEF again (md5 23f29c89...). Against it, the new DEF
differs only in 73 lines of the supply nets' special wiring: the ring's
TopMetal2 lines and the TopMetal1 ring and stripe ends that meet them. No
component, signal net, Metal1 to Metal5 shape or via below TopMetal1
changed. Every sign-off figure equals release 1.4's:

=========================== ============================ ============================
Figure                      Release 1.4 (ee09e02)        This build
=========================== ============================ ============================
link clock setup, slow      +0.168 ns                    +0.168 ns
hold, worst                 +0.062 ns (fast)             +0.062 ns (fast)
TDO, slow / typ / fast      -3.505 / -1.207 / -0.100 ns  -3.505 / -1.207 / -0.100 ns
cell area                   694,237 um2                  694,237 um2
wire                        2.41 m, 0 router violations  2.41 m, 0 router violations
power and IR, workload      71.3 mW, 0.50% / 0.47%       71.3 mW, 0.50% / 0.47%
power and IR, BIST          116.3 mW, 0.67% / 0.60%      116.3 mW, 0.67% / 0.60%
DRC                         density rows only            density rows only
Activ over the die          34.76%                       34.76%
TopMetal2 over the die      not read                     30.80%
TM2.bR (check-tm2-space)    2 markers (power grid stage) no marker (GDS)
=========================== ============================ ============================

Clean clone
-----------

``make signoff`` in a clean clone of 082b6bb with an empty build folder
started at 09:46 on the 15 cores of the same machine, beside the
development build's sign-off and the build of ee09e02. The flow reached the
GDS after 46 minutes, and the run ended with exit 0 after 6,496 s. Its DEF
and GDS equal the development build's:

=========================== ================================ ================================
build (md5sum)              final.def                        final.gds
=========================== ================================ ================================
development build           d4ac9505b940ff1d0547f79b7d37eb2e ca5d334b9190769eaf18dfaf2a798760
this run, 082b6bb           d4ac9505b940ff1d0547f79b7d37eb2e ca5d334b9190769eaf18dfaf2a798760
release 1.4, ee09e02        23f29c895f104910f208fa82d2d9c328 (not built)
=========================== ================================ ================================

.. code-block:: text

   OPEN  slack        90 of 105 items passed, 168 s
   OPEN  mutants      1 of 2 items passed, 664 s
   PASS  ir           2 of 2 items passed, 744 s
   PASS  lvs          26 of 26 items passed, 1139 s
   OPEN  drc          3 of 10 items passed, 2796 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN edpb_chip (not signed off): 27 passed; open: mutants, drc, slack; not applicable: lock, frozen, levels, faults
   TM2.bR: no marker, 5.0 um or more beside every line wider than 5.0 um
   check-targets: all pass
   reset_sim: no control output is X or Z after reset
   make signoff exit 0 after 6496 s

The clone lay outside the project's usual folder, where sign-off finds no
locked limits to compare, so its lock group gave N/A. The development
build's sign-off, in the usual folder, passed lock (2 of 2). Every other sign-off figure of the
two runs is equal, the bench's own run time aside. The open items are the
rows of signoff/pending: tdo's slack, the mutant score and the density
rules over the PHY's quadrant.

Not run: the kit's other recommended rules were not checked by anything
but sign-off's own run of the deck.
