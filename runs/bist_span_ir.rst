IR drop while BIST runs
=======================

The BIST-mode power runs (signoff/edpb_chip_bist.toml and
signoff/edpb_chip_eco_bist.toml) are the estimate of the drop with March C-
running on all seven macros at once, which the design review's tenth finding
asked for. Until commit a3230ee they took the activity of the bench's whole
bist run. That run sends video for two frames, then runs BIST five times with
video in between, so BIST ran for only part of it: its bist_active register
was high for 30.2% of release 1.1's run (705 us) and 34.8% of the ECO's
(613 us, since the ECO bench reaches its first BIST sooner). The figures were
therefore averages, and the ECO's higher share of BIST time gave much of its
higher figure.

We ran the two configurations again with a window of ``from_ns`` and ``to_ns``
over the first BIST run alone, taken from the bench's own lines on the routed
netlist (``BIST done 5310 link cycles after its start`` at 243.58 us for
release 1.1 and at 150.54 us for the ECO), both on the build of the
``make signoff`` of commit 75e411b (runs/release_1_2.rst), whose GDS are
release 1.1's and the ECO's. The windows are 43.6 us long, inside the
43.70 us of the BIST run. These first runs used copies of the two
configurations with the window added, outside the repository; commit a3230ee
puts the windows into the configurations themselves.

.. code-block:: text

   release 1.1, BIST window
     FAIL  ir           0 of 2 items passed
             fail drop/VDD: 2.488 % (at most 1.6), 29.9 mV at hold12850 (1997, 813.015)
             fail drop/VSS: 2.7026 % (at most 1.6), 32.4 mV at hold12837 (2344.52, 559.647)
     figures: power_mw=113.78
   ECO, BIST window
     FAIL  ir           0 of 2 items passed
             fail drop/VDD: 2.5079 % (at most 1.6), 30.1 mV at hold12850 (1997, 813.015)
             fail drop/VSS: 2.7168 % (at most 1.6), 32.6 mV at hold12837 (2344.52, 559.647)
     figures: power_mw=115.34

=============================== ============== ============== ============== ==============
Figure                          release 1.1,   release 1.1,   ECO,           ECO,
                                whole run      BIST window    whole run      BIST window
=============================== ============== ============== ============== ==============
power                           61.57 mW       113.78 mW      66.96 mW       115.34 mW
in the seven macros             9.35 mW        55.63 mW       11.49 mW       55.63 mW
IR drop, VDD                    1.373%         2.488%         1.478%         2.508%
IR drop, VSS                    1.559%         2.703%         1.647%         2.717%
=============================== ============== ============== ============== ==============

While BIST runs, the macros draw 7.9 mW each, close to the design review's
9 mW, and the chip draws nearly twice the 1080p60 workload's 57.6 mW. The
drop is then 2.7% on VSS on both levels, against the 1.6% that the IR check
applies. Its worst points are hold buffers in the south arm, among the
stacked macros, on both rails. The ECO adds 1.56 mW and 0.02 points in the
window, so the miss is the grid's, not the ECO's.

Over the whole runs, the two runs' power reports by instance split the ECO's
5.39 mW more as 1.33 mW in the ECO's added cells less its removed ones
(mostly its 196 new registers and their 19 leaf buffers, 0.49 mW) and
4.06 mW in unchanged cells, 2.14 mW of it in the macros, which followed
the share of BIST time.

Fix
---

The windows are now in both configurations, so ``make signoff-bist`` and
``make eco-signoff-bist`` report the drop while BIST runs, and the misses on
both levels are rows of signoff/pending. Inside the ``make signoff`` of
release 1.2, commit 1586c89 (runs/release_1_2.rst), both runs gave the
figures above and ended open on those rows, with exit 0. A window in nanoseconds must move
with the bench: a bench change that shifts the first BIST run moves it, and
a window that misses BIST reads far less power.

What would close it was not done. A denser Metal5 and TopMetal grid over the
south arm changes release 1.1's layout, and running the macros in two groups
changes its RTL and BIST's cycle count (about 10,600, over the 8,000 limit,
unless the groups overlap). Neither belongs in the panel timing ECO. The
drop was not analysed at the macros' own supply pins, and no timing run was
made at the dropped voltage.
