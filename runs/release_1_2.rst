Release 1.2 runs
================

Release 1.2 is commit 1586c89. Its ``make signoff``, from a clean clone
with an empty build folder, ended with exit 0: both levels gave SIGNOFF
OPEN with only rows of signoff/pending open, and every project check
passed. The record of the earlier release commit, 75e411b, follows it.

Commit 1586c89
--------------

Started at 22:29:56 on the 15 cores of one machine. The landing check
(``.ci/run`` on a clean clone of the next commit, 607 s, exit 0) ran beside
it in its first ten minutes, and the ECO's ``signoff run --release`` from
00:35, once release 1.1's sign-off had ended. No other sign-off shared the
machine.

Against 75e411b it changes three things. The sub-make of ``make signoff``
was given ``-O line``, which GNU make reads as ``-O`` and a second target
named ``line``. That target has no rule, so every ``make signoff`` ended
with exit 2 whatever its steps did (``make[1]: *** No rule to make target
'line'.`` in both runs' logs). It is now ``--output-sync=line``. The two
BIST-mode power runs take their activity over the bench's first BIST run
alone (runs/bist_span_ir.rst), and their misses are rows of
signoff/pending on both levels.

=========================== ================================ ================================
build (md5sum)              final.def                        final.gds
=========================== ================================ ================================
release 1.1, run final      3ecfe7519b62e71e0bdffde488bf680d dc4b041bc0af7f0a7e456b3ba841777a
this run, release level     3ecfe7519b62e71e0bdffde488bf680d dc4b041bc0af7f0a7e456b3ba841777a
ECO, commit 75e411b's run   f82c520294e402096d65d4ed52d5a904 cecc18f8ae05ae9a4ea96df8d16eff86
this run, ECO               f82c520294e402096d65d4ed52d5a904 cecc18f8ae05ae9a4ea96df8d16eff86
=========================== ================================ ================================

The release level reached its GDS at 23:26 (57 minutes) and the ECO its own
23 minutes later.

.. code-block:: text

   SIGNOFF OPEN edpb_chip (not signed off): 29 passed; open: drc, slack; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL edpb_chip-bist (not signed off): 1 passed; open: ir; ...
     fail drop/VDD: 2.488 % (at most 1.6), 29.9 mV at hold12850 (1997, 813.015)
     fail drop/VSS: 2.7026 % (at most 1.6), 32.4 mV at hold12837 (2344.52, 559.647)
     figures: power_mw=113.78
   PHY views: PASS (0 findings)
   check-targets: all pass
   reset_sim: no control output is X or Z after reset            (build/flow/final.v)

   OPEN  mutants      1 of 2 items passed, 793 s
   OPEN  drc          3 of 10 items passed, 4018 s
   OPEN  goals        5 of 6 items passed, 0 s
   SIGNOFF OPEN edpb_chip_eco_panel_timing (not signed off): 28 passed; open: mutants, drc, slack, goals; not applicable: levels, faults
   SIGNOFF PARTIAL edpb_chip_eco_panel_timing-bist (not signed off): 1 passed; open: ir; ...
     fail drop/VDD: 2.5079 % (at most 1.6), 30.1 mV at hold12850 (1997, 813.015)
     fail drop/VSS: 2.7168 % (at most 1.6), 32.6 mV at hold12837 (2344.52, 559.647)
     figures: power_mw=115.34
   eco-checks: all pass
   eco-bad-case: the ECO's bench rejected release 1.1's panel timing at the input's bounds, as it must
   make signoff exit 0 after 10061 s

Every figure of both sign-offs, of ``make eco-checks`` and of the bad case
equals that of 75e411b's run below (its table, BIST-mode rows aside), with
one exception. The control draw of
the ECO's mutants caught 19 of 20 (95%) against 18 of 20. In this run the
proof that spi_port's reg_write needs no reset finished, so that mutant
counts as equivalent, and sign-off drew another in its place
(sr_ctrl's keep_video with bist_active inverted), which the testmode run
caught. In 75e411b's run, with three sign-offs on the machine, that proof
did not finish and the mutant counted as a survivor. The draw over all
modules is 25 of 30 in both. Which run catches a mutant first also changes
between the two runs, since the runs go side by side.

``signoff run --release`` on the ECO's configuration, on this run's build,
took 2,071 s. The release bars turn the open rows into failures and nothing
else fails:

.. code-block:: text

   FAIL  slack        90 of 105 items passed, 187 s
   FAIL  mutants      1 of 2 items passed, 805 s
   FAIL  drc          3 of 10 items passed, 2060 s
   FAIL  goals        5 of 6 items passed, 0 s
   SIGNOFF FAIL edpb_chip_eco_panel_timing (not signed off): 28 passed; failed: mutants, drc, slack, goals; not applicable: levels, faults

The run took 2 h 48 min, against 3 h 5 min for 75e411b's, which had three
sign-offs on the machine at its end.

Not checked in this run: the drop at the macros' own supply pins while BIST
runs, and timing at the dropped voltage. The mutant check's result depends
on whether its equivalence proofs finish in time, so the control figure can
differ between runs of the same commit, as it did here.

Commit 75e411b
--------------

``make signoff`` from a clean clone of commit 75e411b, the release 1.2
commit, with an empty build folder, started at 16:59 on the 15 cores of one
machine. It builds release 1.1 from the frozen RTL to the GDS, then runs
release 1.1's sign-off and own checks beside the panel timing ECO, which
starts from release 1.1's final database, and then the ECO's sign-off, its
BIST-mode power run, its own checks and the ECO bench's bad case on the
frozen RTL.

Commit 25edf2a, the first commit named release 1.2, was started the same
way at 15:01. Its release level rebuilt release 1.1's DEF and GDS byte for
byte, but its ECO stopped at once with ``FAILED: build/eco/design.json is
missing, run make eco-sources``: nothing made the patched sources before
the ECO's synthesis, and the development build had them from an earlier
``make eco-sources``. Commit 75e411b makes them first. That run was stopped
while its release sign-off ran, to give the machine to 75e411b's.

Same layout
~~~~~~~~~~~

=========================== ================================ ================================
build (md5sum)              final.def                        final.gds
=========================== ================================ ================================
release 1.1, run final      3ecfe7519b62e71e0bdffde488bf680d dc4b041bc0af7f0a7e456b3ba841777a
this run, release level     3ecfe7519b62e71e0bdffde488bf680d dc4b041bc0af7f0a7e456b3ba841777a
ECO, development build      f82c520294e402096d65d4ed52d5a904 cecc18f8ae05ae9a4ea96df8d16eff86
this run, ECO               f82c520294e402096d65d4ed52d5a904 cecc18f8ae05ae9a4ea96df8d16eff86
=========================== ================================ ================================

So the release level is release 1.1 as it was, and the ECO's layout is the
development build's (runs/eco_panel_timing.rst), from committed files alone.
The release level reached its GDS at 18:05 (66 minutes), and the ECO's
stages took 1,301 s after it (synthesis 35 s, cones 57 s, eco_1_cones 96 s,
eco_2_repair 76 s, eco_3_route 821 s, the repair round 97 s, the final
database 45 s and the GDS 57 s).

runs/eco_cells.png (``make eco-picture``) shows the ECO's cells on the
die, drawn from the two final DEFs of this run: red cells are new, blue ones
were removed (they lie under the red), orange ones moved or were resized,
and grey ones are where release 1.1 has them. The new cones lie where the
removed ones were, in the north-west between the SRAMs above the PHY, and
the few red cells elsewhere are new leaf buffers and lockup latches. The picture counts 2,527 new
instances and 800 removed ones by name (fill left out); sign-off's frozen
check counts 2,514 added, with its own rules on what a cell is.

.. image:: eco_cells.png

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

Inside ``make signoff``:

.. code-block:: text

   OPEN  slack        90 of 105 items passed, 345 s
     fail output_setup/*: tdo_core$_DFF_NN0_/Q to tdo, -3.5437 / -1.2191 / -0.10325 ns at slow / typ / fast
   OPEN  mutants      1 of 2 items passed, 1231 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   OPEN  drc          3 of 10 items passed, 4604 s
     fail rule/AFil.g 1, AFil.g2 9, M1Fil.h 9, M2Fil.h 10, M3Fil.h 9, M4Fil.h 8, M5Fil.h 8
   OPEN  goals        5 of 6 items passed, 0 s
     fail nets_rerouted: 3737 (at most 1600)
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN edpb_chip_eco_panel_timing (not signed off): 28 passed; open: mutants, drc, slack, goals; not applicable: levels, faults

Every open item is a row of signoff/pending. The frozen check (5 of 5),
equivalence against the resynthesized patched RTL (6 of 6), the bench
(17 of 17), gate-level simulation (24 of 24: the 12 runs on both netlists),
coverage (98.6% of lines, 97.6% of branches), LVS (26 of 26), the
exceptions (3 of 3) and every timing, electrical, clock, power and IR group
pass. The control draw of the mutants now catches 18 of 20 (90%): the
survivor that took the move's line in every cycle is caught by the content
run's new LAG test (doc/verification.rst, Panel timing ECO). The record
check passes against the ECO's rows in runs/signoff.csv, which came from
the development build.

``signoff run --release`` on the ECO's configuration ran on the same build,
started outside make beside ``make signoff`` once the ECO's sign-off had begun,
and took 2,561 s. The release bars turn the open rows into failures and
nothing else fails:

.. code-block:: text

   FAIL  slack        90 of 105 items passed, 351 s
   FAIL  mutants      1 of 2 items passed, 1277 s
   FAIL  drc          3 of 10 items passed, 2544 s
   FAIL  goals        5 of 6 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL edpb_chip_eco_panel_timing (not signed off): 28 passed; failed: mutants, drc, slack, goals; not applicable: levels, faults

Own checks of the ECO
~~~~~~~~~~~~~~~~~~~~~

``make eco-checks`` inside ``make signoff``, on the ECO's routed database
and netlist:

.. code-block:: text

   hold buffer area 2.29% of 652077.2 um2 of standard cells (limit 8%)
   link clock insertion 2.062 / 1.388 / 0.999 ns at slow / typ / fast, within the 2.7 ns limit
   reset_sim: 4336 samples after reset, 0 with an output or PHY input at X or Z   (patched RTL)
   reset_sim: 4337 samples after reset, 0 with an output or PHY input at X or Z   (build/eco/flow/final.v)
   bist_sim: seven macros pass in 5310 link cycles
   scan_chains: six chains traced on build/eco/flow/final.odb (954, 954, 954, 949, 954, 954 flops)
   scan_sim: six chains shift (3,896 bits through each 954-flop chain, 3,901 through chain 3)
   lockup latches 4; stitching routed 93.69 mm, 3.89% of signal (limit 5%), 4.95% as HPWL
   check_bist_cycles: 5 runs, longest 5310 link cycles, 0 over the limit
   eco-checks: all pass

BIST-mode power of the ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-signoff-bist`` (signoff/edpb_chip_eco_bist.toml, power and IR
with March C- on all seven macros, on the ECO bench's bist run) ran for the
first time here:

.. code-block:: text

   PASS  power        5 of 5 items passed, 286 s
   FAIL  ir           1 of 2 items passed, 437 s
           fail drop/VSS: 1.6468 % (at most 1.6), 19.8 mV at hold12837 (2344.52, 559.647)
   figures: power_mw=66.96
   SIGNOFF FAIL edpb_chip_eco_panel_timing-bist (not signed off)

VDD drops 1.478%. Release 1.1's BIST-mode run in the same ``make signoff``
gave 61.57 mW, 1.373% on VDD and 1.559% on VSS, with the worst VSS point at
the same hold buffer. The grid is release 1.1's, so the ECO's BIST-mode
estimate misses the specification's 1.6% by 0.047 points on VSS. The 5.4 mW
more are not split yet between the ECO's logic and the activity of its
bist run, whose input runs 0.1% fast at LAG 1 (release 1.1's bench runs it
at 93 ppm slow). The miss is now a row of signoff/pending, added after this
run, so this step failed in it. With the row, the same command on the
development build (the same GDS) gave 66.96 mW and 1.6468% again, with ir
open and exit 0 (SIGNOFF PARTIAL).

Bad case
~~~~~~~~

``make eco-bad-case`` at the end of ``make signoff`` ran the ECO's bench on
release 1.1's RTL: 10 of its 12 runs fail (7 of 17 items pass), workload4
and tall among them, with the same first errors as in
runs/eco_panel_timing.rst, and the target passes because they fail:

.. code-block:: text

   fail run/test=workload4: ... panel line 2 starts 1828.64 link cycles after input line 2 of input frame 5
     plus LAG x LINE_CYCLES, expected D of 20 to 90
   fail run/test=tall: ... panel line 7 starts -79.88 link cycles after input line 7 of input frame 5
     plus LAG x LINE_CYCLES, expected D of 20 to 90
   eco-bad-case: the ECO's bench rejected release 1.1's panel timing at the input's bounds, as it must

The new LAG test in content changes none of these first errors, since
content fails on release 1.1 at 78 us, long before it.

How make signoff ended
~~~~~~~~~~~~~~~~~~~~~~

``make signoff exit 2 after 11124 s`` (3 h 5 min, with the ECO's
``--release`` run beside it from 18:40). Two steps failed, and the exit
code could not have been 0 in any case, since the sub-make was also given
a target ``line`` with no rule (see commit 1586c89 above):

- Release 1.1's sign-off had no verdict. The kernel killed its Python
  process (6.5 GB resident) for want of memory while three sign-offs ran at
  once: release 1.1's, the ECO's, and the ECO's ``--release`` run that was
  started outside make. Everything after it in the release's branch ran and
  passed: the BIST-mode power run (61.57 mW, IR 1.373% and 1.559%), the PHY
  view check, the scan check (six chains of 925 and 926 flops, two lockups,
  3.66% of routed signal wire), check-targets (all pass) and the reset
  simulation on the routed netlist (4,337 samples, none at X or Z).
- The ECO's BIST-mode IR run failed on VSS, as above; its row in
  signoff/pending was added after the run.

Release 1.1's sign-off was then run again outside make in the same checkout and
build, with the same command line (``signoff run signoff/edpb_chip.toml
--out build/signoff/edpb_chip``), from 19:12 with the ECO's runs still
going.

Release 1.1's sign-off, run again on this build:

.. code-block:: text

   OPEN  slack        90 of 105 items passed, 207 s
   OPEN  drc          3 of 10 items passed, 3842 s
     fail rule/AFil.g 1, AFil.g2 9, M1Fil.h 9, M2Fil.h 9, M3Fil.h 9, M4Fil.h 8, M5Fil.h 8
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF OPEN edpb_chip (not signed off): 29 passed; open: drc, slack; not applicable: frozen, levels, faults
   exit 0 after 3854 s

Its figures are those of runs/final.rst: setup +0.204 ns at slow (tdo
aside), hold +0.044 ns at fast, tdo -3.544 ns, clock-pin slew 91.37 ps,
57.6 mW, cell area 665,531 um2, 2.334 m of wire, LVS 26 of 26, gate-level
simulation 22 of 22, coverage 98.6% and 97.5%, and mutants 26 of 30 and
18 of 20.

Figures
~~~~~~~

=========================================== ==============================
Figure                                      release 1.2 (ECO), 75e411b
=========================================== ==============================
setup, every mode, slow (tdo aside)         +0.230 ns
hold, every mode and corner                 +0.044 ns (fast)
output_setup tdo, slow / typical / fast     -3.544 / -1.219 / -0.103 ns
slew, capacitance and fanout misses         0 at every corner
clock-pin slew, typical (limit 150 ps)      91.36 ps
link clock insertion                        2.062 / 1.388 / 0.999 ns
power at the 1080p60 workload               60.6 mW
static IR drop, VDD / VSS                   1.33% / 1.53%
BIST-mode power and IR (estimate)           67.0 mW, 1.48% / 1.65% (VSS over, listed)
cell area                                   690,383 um2
wire                                        2.409 m, 0 router violations
LVS                                         26 of 26
gate-level simulation                       24 of 24
coverage, lines / branches                  98.6% / 97.6%
mutants, all / control                      25 of 30 / 18 of 20
frozen: removed / added / moved / resized   800 / 2,514 / 0 / 2
nets rerouted                               3,737 (goal 1,600, listed)
hold buffers                                2.29% (913)
stitching, routed / HPWL                    3.89% / 4.95%
BIST, bench and routed netlist              5,310 link cycles
scan shift on the routed netlist            six chains shift
DRC                                         density over the PHY only
=========================================== ==============================

What went unchecked
~~~~~~~~~~~~~~~~~~~

- This run did not end with exit 0 (commit 1586c89's did): in it,
  release 1.1's sign-off was lost to the kernel and run again outside make, and
  the ECO's BIST-mode IR row was listed only after the run.
- The sign-off runs started outside make shared the machine with ``make
  signoff``, so its stage times after 18:40 are not those of a run alone.
- The split of the ECO's 5.4 mW of extra BIST-mode power between its new
  logic and its bist run's activity was not measured in this run. It was
  measured later from the power reports (runs/bist_span_ir.rst).
