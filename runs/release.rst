Release 1.0
===========

This is the ``make signoff`` of the release commit, 0b81f96, from a clean
checkout with an empty build folder, started at 23:55 and ended at 02:49 (10,414 s). It
rebuilt the chip from the frozen RTL (commit ac40b4c) through synthesis,
scan, the clock trees, routing, the repair stage and the GDS, wrote the
hand-off views, ran the whole sign-off, the BIST-mode power run and the
project's own checks. Every OpenROAD stage of the back end used 8 threads.
``signoff run --release`` ran on the same build, side by side with the
sign-off of ``make signoff``.

Two changes against run fourth_route
------------------------------------

Capacitance. Run fourth_route left one pin over its limit,
u_core.u_line_buffer.ram_data[302] Q at 376.2 fF against 300 (sign-off, slow
corner). The register sits in the channel below u_line_ram[3] and its loads
above it, so its net has 1,702 um of wire round the macro. The repair stage
does not buffer on the extraction, since a buffer on a new net sees only a
placement estimate and repair_design also buffers every net over the
fanout limit. It now gives a driver over its capacitance limit the next
drive of its own cell. The net and its wire stay, so the extracted load
that the round read still holds after the reroute. In this run:

.. code-block:: text

   capacitance driver u_core.u_line_buffer.ram_data[302]$_DFF_P_: sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2
   before slow  slew violations 0, capacitance violations 1
   after  slow  slew violations 0, capacitance violations 0

sg13g2_sdfrbpq_2 has a limit of 600 fF on Q. The round also added the hold
buffers for the 23 fast-corner endpoints at -0.020 ns, and ended clean after
one round, with setup unchanged at +0.204 ns.

Off-grid fill. The DRC deck on run fourth_route's GDS failed the Offgrid
rules of our own Metal1, 3, 4 and 5 fill (runs/fourth_route.rst). The fill
now leaves out the arrays that its multi_origin mode places off the 5 nm
grid. In this run:

.. code-block:: text

   left out, off the 5 nm grid: 519 arrays, 3214 shapes     (Metal1)
   left out, off the 5 nm grid: 0 arrays, 0 shapes          (Metal2)
   left out, off the 5 nm grid: 323 arrays, 3386 shapes     (Metal3)
   left out, off the 5 nm grid: 347 arrays, 6269 shapes     (Metal4)
   left out, off the 5 nm grid: 323 arrays, 3386 shapes     (Metal5)

Flow
----

============================== ============
Stage                          Time
============================== ============
synthesis                      38 s
floorplan, pads, macros, grid  16 s
placement and scan stitching   298 s
clock trees                    114 s
global route and repair        1,178 s
detailed route                 1,664 s
repair stage, one round        665 s
final stage and GDS with fill  about 6 min
============================== ============

The stages gave the same figures as run fourth_route up to the repair
stage, whose one round now also upsized the one driver above.

Sign-off
--------

Sign-off's own run inside ``make signoff`` ended in SIGNOFF OPEN, with the
DRC deck taking 5,160 s. Every group passed except two, whose failures are
the rows of signoff/pending:

.. code-block:: text

   OPEN  slack        90 of 105 items passed
     fail output_setup/func/slow_1p08V_125C: -3.5437 ns (at least 0), tdo_core$_DFF_NN0_/Q to tdo
   OPEN  drc          3 of 10 items passed
     fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.' at (1358.00, 1358.00)
     fail rule/AFil.g2: 9 of ... at (400.00, 400.00), (400.00, 800.00), (400.00, 1200.00) and 6 more
     fail rule/M1Fil.h to M5Fil.h: 9, 9, 9, 8 and 8 windows, all overlapping the PHY's quadrant
   PASS  record       16 of 16 items passed
   SIGNOFF OPEN edpb_chip (not signed off): 29 passed; open: drc, slack

The Offgrid rules of run fourth_route are gone, and no other of the deck's
863 rules fails.

``signoff run --release`` on the same build started once ``make signoff``
reached its sign-off, ran 2,724 s and ended in SIGNOFF FAIL on slack, drc
and record:

.. code-block:: text

   FAIL  record       13 of 14 items passed
     fail listed: 2 figures are not in runs/signoff.csv (--record writes them):
       bench_pixels_per_tmds_cycle, synth_cells

The release bars turn an open row into a failure, so slack and drc fail
there while TDO and the density rows stand. The record check failed because
the release commit's runs/signoff.csv had been written by a run of the
timing and layout groups only, which leaves out the bench's and synthesis's
figures. The 12 figures that it held all lay within 2% of this build's.

A run of the timing, layout, bench, size and power groups with ``--record``
then wrote all 14 figures into runs/signoff.csv of the same checkout, at
02:11, while the DRC deck of ``make signoff`` was still running. Sign-off
checks the record last, so the OPEN verdict above was read against that
file and not against the release commit's. That file is committed after the
release. The verdict therefore holds for the release commit with the new
record, which a ``make signoff`` from a clean checkout has still to show.

Since the sign-off run exited without error, ``make signoff`` went on to the
BIST-mode power run, the view check, the scan check and the project's own
target checks, and they pass. The same steps had been run on the build by
hand earlier, while the DRC deck ran, with the same results.

Figures
-------

Sign-off and the project's checks on the release build. Every figure equals
run fourth_route's to the digits shown, except where that column says
otherwise.

========================================= ================================ ==================
Figure                                    release                          fourth_route
========================================= ================================ ==================
setup, every mode, slow (tdo aside)       +0.204 ns                        same
hold, every mode and corner               +0.044 ns (fast)                 same
output_setup tdo, slow / typical / fast   -3.544 / -1.219 / -0.103 ns      same
slew, capacitance and fanout misses       0 at every corner                1 capacitance pin
clock-pin slew, typical (limit 150 ps)    91.37 ps                         same
port skew in shift, slow (limit 1.2 ns)   0.635 ns                         not quoted
link clock insertion                      2.062 / 1.388 / 0.999 ns         0.999 read 1.000
power at the 1080p60 workload             57.6 mW                          same
static IR drop, VDD / VSS                 1.28% / 1.49%                    same
BIST-mode power and IR (estimate)         61.6 mW, 1.37% / 1.56%           same
cell area                                 665,531 um2                      665,529 (record)
wire                                      2.334 m, 0 router violations     same
LVS                                       26 of 26                         same
gate-level simulation                     22 of 22                         same
coverage, lines / branches                98.6% / 97.5%                    same
mutants, all / control                    26 of 30 / 18 of 20              same
hold buffers                              2.38% (913)                      same
stitching, routed / HPWL                  3.66% / 4.68%                    same
BIST, bench and routed netlist            5,310 link cycles                same
scan shift on the routed netlist          six chains shift                 same
DRC                                       density over the PHY only        density and Offgrid
Metal1 to Metal5 over the die             42.53 / 39.31 / 43.48 /          42.64 / 39.31 /
                                          47.93 / 48.65%                   43.59 / 48.14 /
                                                                           48.77%
========================================= ================================ ==================

Dropping the off-grid fill cost about 0.1 to 0.2 points of metal density
over the die and no window.

What went unchecked
-------------------

- A ``make signoff`` from a clean checkout of a commit whose
  runs/signoff.csv holds every figure. It was run afterwards, at commit
  70b787e, and is recorded in runs/final.rst.
- The sign-off of ``make signoff`` and the release run shared the machine's
  15 cores, and the record run overlapped both, so the times above are not
  those of a run alone.
