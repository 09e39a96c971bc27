Release 1.3 runs
================

Release 1.3 is commit 8f080a3: a new layout run from RTL that holds
release 1.2's panel timing generator and mends six defects. This record
covers its ``make signoff`` from a clean clone, the development build of
commit ed8ff6f that came before it, with the same RTL and flow, and the
studies that led to the two changes of the power grid.

The six mends
-------------

Each mend has a bench case, folded into the run whose subject it shares,
since the bench already had the twelve runs that sign-off allows. Every
case fails on release 1.2's RTL and passes on release 1.3's (bench-only
sign-off runs on the two trees):

=============== ================================== ================================================================
Run             Case                               On release 1.2's RTL
=============== ================================== ================================================================
tmds            VSYNC ending at the first data     ``panel frame 24 is black with 0 of 5 lines video``, 0 of 4
                character of line 0                frames video
sourceloss      data stopped after line 1 with     ``panel frame 36 of input frame 72 has 2 video lines, 2 black
                V_ACTIVE 6                         and 2 stale or wrong``
sourceloss      TMDS_CLK stopped in the vertical   ``panel frame 47 carries 0 video and 4 stale or wrong lines
                blanking with V_ACTIVE 4           before input frame 86 arrived whole, expected black``
bist            rst_n in a BIST run with TCK       ``BIST register 0x03 8,000 link cycles after the release,
                stopped                            expected done clear``
bist            BIST over six panel frames with    ``STATUS.source_lost read 1 in 12 of 17 reads during the run``
                the source present
sourceloss      hdmi_5v low across a VSYNC         ``panel frame 53 carries 0 video and 3 stale or wrong lines
                                                   before input frame 101 arrived whole, expected black``
reset_sweep     SPI transfers begun in rst_n       ``register 0x0f reads 0xa5c3 after the transfer``, and
                                                   ``spi_miso high at bit 18, 7 bits after the release``
=============== ================================== ================================================================

The causes and mends are in the commit messages. In short: the front end
takes VSYNC's level only from a line whose two sides agree; rst_n no longer
clears the link side's copy of the TAP's start level; the line buffer
empties its slot tags as the panel enters line V_ACTIVE; the source-loss
count follows the source's own frame starts, also while BIST holds the
line buffer; a source loss drops the line packer's and line CRC's framing
until the next frame start; and the SPI port opens only once chip select
has been seen high after the reset.

Sign-off's mutant check on the mended RTL drew a new mutant in the front
end (the idle level taken in every cycle but an agreeing line end), which
the bench missed: 24 of 30. A tmds case with VSYNC in every control
character of the vertical blanking catches it (0 of 3 panel frames video
with the mutant written into a copy of the RTL, 3 of 3 without), and the
draw is then 25 of 30 (83.3%, a row of signoff/pending) and 18 of 20 in
control, the same five survivors as release 1.2's.

Full-motion power and the grid
------------------------------

Release 1.2 took power from the whole workload4 run, frames of 6 active
lines in 10, mostly power-up, configuration and training. The four-lane
workload now sends frames of 96 active lines in 100, 1080p60's share, and
sign-off averages over its second whole panel frame of video. A first
development build with that window (commit 8e494f1, with the BIST start mend alone) read:

.. code-block:: text

   Net              : VDD
   Total power      : 7.12e-02 W
   Average IR drop  : 1.59e-02 V
   Worstcase IR drop: 1.87e-02 V
   Percentage drop  : 1.56 %

The average drop was within 3 mV of the worst, so the resistance lay at
the feed, not in the core's grid. The voltage file showed VDD at 0 mV of
drop on bond pad vdd_5 alone and 10 to 17 mV on the other five. The pads
stage moves each port pin from TopMetal2 down to Metal5 on its bond pad,
replacing the port's pins each time, so each supply net ended with one pin,
on its last bond pad, and sign-off fed it there. The supplies now keep a
TopMetal2 pin on every bond pad. A study on that build with sign-off's
instance powers gave 0.93% fed from vdd_5 alone and 0.42% from all six
pads.

Before that, a study on the placed database with area-shared power (114 mW,
seven macros at 7.9 mW) put the worst drop, 93.5 mV against 5 to 7 mV
elsewhere, on the row of line_ram[5]'s capture flops, at y = 559.4 um. The
rail of that row had via stacks only at x = 1433 and 1508 um, west of the
SRAM, and none along its 785 um: the row lies 5 um above the SRAM, the
rows' keep-out, and its rail's edge sat on the edge of the SRAM grid's
halo, also 5 um, in which the core grid drops its stacks. Release 1.1's
BIST-mode misses were at the same places (hold12837 at (2344.5, 559.6),
hold12850 at (1997.0, 813.0) above line_ram[4]). With the grid's halo at
4 um the same study read 7.1 mV worst. On the first development build,
which had this change and still one pad a supply, the BIST-mode run read
2.12% and 1.86%.

============================= ===================== =====================
Figure                        Release 1.2           Release 1.3
============================= ===================== =====================
power window                  whole workload4 run   one frame of full
                                                    motion
power, workload               60.6 mW               70.6 mW
IR drop, VDD / VSS            1.33% / 1.53%         0.48% / 0.45%
power, BIST (first run)       115.3 mW              115.7 mW
IR drop in BIST, VDD / VSS    2.51% / 2.72%         0.65% / 0.59%
============================= ===================== =====================

Both BIST-mode rows of signoff/pending are gone. The BIST-mode window is
now the span that the bist run prints for its first BIST run
(bist_window_start_ns to bist_window_end_ns, 106,860 to 150,020 ns), so it
follows the bench.

Development build, commit ed8ff6f
---------------------------------

``make signoff`` in a clean clone of ed8ff6f, the RTL and flow of the
release, reached its GDS in 26 minutes (synthesis 24 s, placement 116 s,
clock tree 57 s, global route 161 s, detailed route 716 s, repair round
222 s). Its sign-off gave SIGNOFF FAIL on mutants (24 of 30, the front-end
mutant above) and record (the figures of release 1.1), with slack and drc
open on their rows. ``signoff run --only timing,layout,bench,size,power
--record`` on that build wrote runs/signoff.csv.

=========================== =========================================
Figure                      Value
=========================== =========================================
link clock setup, slow      +0.316 ns (line_start to line_ram[0]'s
                            input register)
hold, worst                 +0.053 ns (fast)
TDO, slow / typ / fast      -3.557 / -1.230 / -0.113 ns
cells after synthesis       30,182
cell area                   688,013 um2
wire                        2.34 m, 0 router violations
coverage                    98.95% of lines, 98.02% of branches
clock-pin slew              73.2 ps worst at typical
=========================== =========================================

Commit 8f080a3
--------------

``make signoff`` in a clean clone of 8f080a3 with an empty build folder
started at 15:40 on the 15 cores of one machine. The development build's
follow-on checks, a ``signoff run --release`` on that build and the
landing check (``.ci/run`` on a clean clone of a later commit, 1,859 s,
exit 0) ran beside it. The flow reached the GDS after about 27 minutes
(detailed route 701 s, the repair round 316 s), and its DEF and GDS equal
the development build's:

=========================== ================================ ================================
build (md5sum)              final.def                        final.gds
=========================== ================================ ================================
development build, ed8ff6f  9dea7d34591bcfd0c2485ade0340df87 d123290e1df4dff72ffa4b122fbdad97
this run, 8f080a3           9dea7d34591bcfd0c2485ade0340df87 d123290e1df4dff72ffa4b122fbdad97
=========================== ================================ ================================

.. code-block:: text

   OPEN  slack        90 of 105 items passed, 215 s
     fail output_setup/func/slow_1p08V_125C: -3.557 ns (at least 0), tdo_core$_DFF_NN0_/Q to tdo
   OPEN  mutants      1 of 2 items passed, 843 s
     fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   PASS  ir           2 of 2 items passed, 907 s
   PASS  lvs          26 of 26 items passed, 1230 s
   OPEN  drc          3 of 10 items passed, 2897 s
     fail rule/AFil.g 1, AFil.g2 9, M1Fil.h 9, M2Fil.h 9, M3Fil.h 9, M4Fil.h 8, M5Fil.h 8
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN edpb_chip (not signed off): 28 passed; open: mutants, drc, slack; not applicable: frozen, levels, faults
   SIGNOFF PARTIAL edpb_chip-bist (not signed off): 2 passed; ...
   PHY views: PASS (0 findings)
   stitching routed     83.52 mm, 3.57% of signal (limit 5%)
   check_scan: six chains pass
   hold buffer area 2.14% of 649700.4 um2 of standard cells (limit 8%)
   check-targets: all pass
   reset_sim: no control output is X or Z after reset            (build/flow/final.v)
   make signoff exit 0 after 5298 s

Every open item is a row of signoff/pending, and every figure equals the
development build's, the mutant draw aside, which now catches the
front-end mutant. The bench (17 of 17), gate-level simulation (24 of 24),
coverage (98.95% of lines, 98.02% of branches), equivalence, crossings,
every timing, electrical, clock, power and IR group pass, and the record
check passes against runs/signoff.csv.

``signoff run --release`` on the development build, with the files of
8f080a3, turns the open rows into failures and nothing else fails:

.. code-block:: text

   FAIL  slack        90 of 105 items passed, 133 s
   FAIL  mutants      1 of 2 items passed, 759 s
   FAIL  drc          3 of 10 items passed, 1746 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF FAIL edpb_chip (not signed off): 28 passed; failed: mutants, drc, slack; not applicable: frozen, levels, faults

Not checked in these runs: the drop at the macros' own supply pins, timing
at the dropped voltage, and the power of the PHY, whose views carry none.
