Second route
============

This pass takes the chip from the RTL freeze to a routed, filled GDS and
runs the whole sign-off on it, group by group. It starts from the misses of
the first route (runs/first_route.rst): link-clock setup into the south SRAM
stack, the PHY abstract's missing supply pins, the PHY port nets without
wire, and the LVS devices item. Every run used 8 threads in OpenROAD. The
frozen RTL was built twice: on the 2670 um die of the first route, which the
sections below describe up to the DRC, and again on a 2716 um die, which
restores the starting utilization (section At 2716 um).

Write path into the south stack
-------------------------------

The first route missed link-clock setup by 1.33 ns at A_ADDR and A_DIN of
u_line_ram[4] and [5], whose wires run up to 1.3 mm round the other macros
into the 60 um channels. Four runs to global route decided the fix.

================================ ============================================ ============================
Run                              Change                                       link_clk setup at global
                                                                              route, after repair
================================ ============================================ ============================
one stage, pins and capture      input register per line macro; every cell    -3.75 ns before repair,
flops moved                      on a single SRAM pin moved beside it         11 endpoints left after
one stage, inputs moved          only the cells that drive SRAM inputs moved  met (tdo aside); stopped,
                                 (71, since synthesis had merged the six      see below
                                 macros' data registers into one set)
one stage, enabled data          data register loads on its macro's writes    -1.248 ns, routed -2.04 ns
registers                        (1,101 cells moved)                          (flow, nominal extraction)
two stages                       a second register stage by the logic         met (tdo aside)
================================ ============================================ ============================

Moving the capture flops to the macro's output pins spread them along its
784 um edge, and the BIST compare, a 64-bit reduction into the fail address,
then crossed the channel twice:

.. code-block:: text

   u_core.line_bist_fail_address[50]$_DFFE_PN0P_/D   10.76   14.51   -3.75 (VIOLATED)

The second run met timing at global route, but 64 data flops drove all six
macros, because flat synthesis merges registers with the same input. The
third run gave each macro's data register its own write enable, and the hold
gate of that enable then sat on the address path, with lane_reset, the read
request, the address select and the wire to the lowest macro before it:

.. code-block:: text

   u_core.u_line_buffer.u_line_ram[5].pin_address[5]$_DFFE_PP_/D   10.74   11.99   -1.25 (VIOLATED)

With two stages, the first register (loaded only on its macro's accesses)
sits by the logic and the second at the pins, so the wire between them has a
cycle of its own. A line buffer read now takes five cycles, the lane
prefetch holds eight words, and the lane clock drains for 14 cycles before it
stops, since the lane datapath's mode latency grew to eleven cycles. The
bench found that last one: with the old ten-cycle drain, the lanes stopped
outside electrical idle in OFF.

PHY quadrant
------------

The PHY abstract got VDD and VSS bars on its north and east faces, which the
grid's TopMetal1 and TopMetal2 stripes cross. The 18 ports on its pad-side
pins moved 1 um inside the pins, so that the router draws a stub and
extraction sees a wire. LVS had taken the kit's seal ring, which lay under
the PHY's outline at the die corner, for a device over a cell; the PHY now
starts at (73.92, 73.92), inside the ring. At 70.56 um the pad-side pins
straddled a global-routing cell edge, and the global route overflowed by 28
on the stubs (GRT-0116); at 73.92 um each pin and its port share one cell.

On the third run's layout, sign-off passed macros (the PHY's supply item
included), parasitics (every loaded net annotated) and LVS (26 of 26 less
the pending row).

Routing and repair
------------------

======================================= =============== =============== ===============
Figure (two-stage run)                  5 cts           6 grt           routed
======================================= =============== =============== ===============
cells (no fill)                         35,108          35,498          35,588
cell area (um2)                         657,228         659,663         660,830
link_clk setup, flow (ns)               +0.454          +0.060          +0.147 nominal
hold, flow (ns)                         +0.042          -0.177          -0.207 nominal
global-route overflow                                   0
router violations                                                       0
link clock insertion, slow (ns)         2.294 worst     2.344 worst     2.163
======================================= =============== =============== ===============

The routed column gives the flow's own figures before the repair stage, and
the cell count and area after it, as sign-off's placement check read them.

Hold repair at global route took 28 buffers in about 20 minutes, one
legalization per pass. Antenna repair after it left hold misses at A_DIN of
u_line_ram[5] and A_BIST_MEN of u_line_ram[3], which routing kept.

The timing repair stage (8_eco) now runs on the routed database. It reads
an extraction made in a session of its own, since extracting in the same
session left wires that the router rejected (DRT-1010 on 34 nets at the CRC
macro's pins). It repairs setup by sizing and pin swaps only, because a
buffer that it adds sees no wire until it is routed (EST-0027), and hold by
buffers beside their loads.

======================================= =============== ===============
Figure, corner parasitics (8_eco)       before          after
======================================= =============== ===============
link_clk setup, slow (ns)               -0.444, 21      -0.519, 10
link_clk setup TNS, slow (ns)           -5.03           -4.22
hold, slow (ns)                         -0.230, 52      +0.095
hold, fast (ns)                         -0.130, 53      +0.062
slew / capacitance violations, slow     100 / 38        100 / 38
======================================= =============== ===============

It resized 9 cells, swapped 6 pin pairs and added 57 hold buffers, touched
141 nets, and the router ended clean after four passes (353 s). One antenna
round added two diodes.

The setup misses left are the BIST compare of the south macros, from their
capture flops through the 64-bit mismatch reduction to the fail address
(u_core.u_line_buffer.ram_data[365] to u_core.line_bist_fail_address[46]).
They are timed in every mode, since the compare logic is clocked by the link
clock in all of them.

Sign-off
--------

Run group by group on the final database and GDS, each group in a process of
its own (`signoff run signoff/edpb_chip.toml --only GROUP`).

============ ======== =====================================================================
Group        Result   Failing items
============ ======== =====================================================================
function     pass     gatesim 22 of 22 (every bench run on both netlists); bench, coverage
                      and mutants pass on this RTL (commit 304e42b)
logic        pass     size, structure, equiv, crossings and rtl; 28,889 cells after synthesis
layout       pass     placement, macros, grid, routing, antenna; 2.33 m of wire, 0 violations
power, ir    pass     57.6 mW on run workload4, 1.42% (17.1 mV) static drop
timing       fail     setup -0.519 ns (10 endpoints) and tdo in every mode; electrical;
                      the hold row of the pending list, under which nothing failed any
                      more (removed since, so the group is now open)
clocks       open     clock-pin slew 150.23 ps at one pin; port skew passes, see below
lvs          pass     26 of 26 items (the PHY inside the seal ring)
drc          fail     density, see below
============ ======== =====================================================================

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.51859 ns (at least 0), u_core.u_line_buffer.ram_data[362]$_DFF_P_/Q
        to u_core.line_bist_fail_address[46]$_DFFE_PN0P_/D; 10 of 12526 endpoints miss, by 4.218 ns in all
   fail output_setup/func/slow_1p08V_125C: -4.3753 ns (at least 0), tdo_core$_DFF_NN0_/Q to tdo
   fail slew/func/typ_1p20V_25C: 150.23 ps (at most 150), u_core.u_line_buffer.u_line_ram[1].pin_data[63]$_DFF_P_/CLK
   fail slew/func/slow_1p08V_125C: 92 pins over; worst place9867/A 5.585 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 27 pins over; worst u_core.u_line_buffer.ram_data[355]$_DFF_P_/Q 376.3 fF

Hold passes in every mode and corner (worst +0.062 ns at fast). Port skew in
shift and capture first failed by 27 ps: the TAP's registers on their own
TCK tree sat 1.227 ns from the mean of the scan port registers, whose clock
passes the test muxes. Design review finding 11 allows them as a listed
offset. Each rerun of the clocks check named one more register of that tree
(the scan-mode register, the TDO flop, then the BIST start register at
1.2117 ns), and all four are now in the offset, with their reason in the
configuration. With them, port skew passes in every mode and corner, and the
clocks check fails only on the one clock-pin slew.

The DRC deck ran with density, on the GDS with the kit's metal fill and our
Activ and GatPoly fill (19,397 tiles on the first route's GDS, where every
fill rule passed). Its density table for the whole die:

======== ========= =============
Layer    Density   Rule
======== ========= =============
Activ    34.70%    35% to 55%
GatPoly  19.93%    at least 15%
Metal1   31.28%    35% to 60%
Metal2   28.01%    35% to 60%
Metal3   32.93%    35% to 60%
Metal4   33.64%    35% to 60%
Metal5   32.43%    35% to 60%
======== ========= =============

The PHY is a black box with nothing in it, a quarter of the die, so the
global figures fall short, and so do the 800 um windows over it (AFil.g2 9,
M1Fil.h to M5Fil.h 11 to 17). The PHY's own layout brings its fill and must be
merged before density can be judged. Three Metal2 windows away from the PHY
also fell short in the first route's GDS (21.9 to 23.5%), where the free
space between routes is broken up.

The BIST-mode run (signoff/edpb_chip_bist.toml, run bist of the bench on the
routed netlist) drew 61.6 mW, 9.3 mW of it in the macros, and dropped 1.50%
(18.0 mV). That is an estimate for the SRAM straps, as the design review
asks, and lies within the 1.6% that the workload must meet.

Own checks
----------

============================== ============================================ =======
Check                          Figure                                       Result
============================== ============================================ =======
hold buffers                   850 buffers, 13,880 um2, 2.23% of cell area   pass
link clock insertion           2.227 / 1.454 / 1.029 ns                      pass
starting utilization           54.52% on the 2670 um die                    fail
pad counts                     64 sites: PHY 24, VDD 6, VSS 6, I/O 8,       pass
                               signal 20, 12 shared with scan
BIST length                    5,310 link cycles at most                    pass
four-state reset simulation    no control output X or Z after reset         pass
BIST on the routed netlist     seven macros pass                            pass
scan shift on the routed       six chains shift                             pass
netlist
chains                         925 to 926 flops, two lockups, stitching     pass
                               4.81% of signal HPWL
============================== ============================================ =======

The utilization check failed because the two input stages brought the
synthesized area to 471,993 um2. The die is now 2716 um, where the same
netlist starts at 52.03%; CI places that floorplan and checks it, but it has
not been routed. The chain check's stitching figure is 4.81% on the routed
database, against 3.3% at placement in the first route, close to the 5%
limit. Its cause was not analysed.

TDO
---

TDO launches on TCK's falling edge at 20 ns and must reach the pad by
22.8 ns. The routed path takes 1.13 ns through the TCK pad, 0.96 ns of clock
tree, 0.35 ns from clock to Q, a buffer of 0.17 ns and 4.33 ns through the
30 mA pad into 10 pF. The kit's Liberty gives 4.1 ns into 10 pF for the 30 mA
pad and 4.2 ns for the 16 mA pad, so no other pad helps. A launch flop
clocked straight from the TCK pad with no buffer would still arrive at about
25.8 ns, 3.0 ns late. These attempts were computed from the routed path, not
built, since even their bound misses. Only a change of launch edge or budget
closes it.

At 2716 um
----------

The two input stages brought the synthesized area to 471,993 um2, and the L
of the 2670 um die started at 54.52%, over the 52% +-1 that the floorplan
check allows. At 2716 um it starts at 52.03%. The whole flow ran again at
commit 26a2b77 and went through the same stages without a change of script.

======================================= =============== ===============
Figure                                  2670 um         2716 um
======================================= =============== ===============
L utilization at the floorplan          54.52%          52.03%
link_clk setup at global route (flow)   +0.060          +0.090
hold at global route (flow)             -0.177          +0.035
cells routed (no fill)                  35,588          35,554
cell area (um2)                         660,830         659,836
link_clk setup, sign-off, slow (ns)     -0.519, 10      -0.540, 10
hold, sign-off, fast (ns)               +0.062          +0.057
tdo, sign-off, slow (ns)                -4.375          -4.322
slew / capacitance misses, slow         92 / 27         72 / 35
clock-pin slew at typical (ps)          150.23, 1 pin   206.45, 14 pins
link clock insertion, slow (ns)         2.227           2.314
hold buffers (share of cell area)       2.23%           2.18%
stitching (share of signal HPWL)        4.81%           4.61%
power, workload4 (mW)                   57.6            57.6
static IR drop                          1.42%           1.51%
LVS                                     26 of 26        26 of 26
DRC                                     density only    not run
======================================= =============== ===============

On the 2716 um build, sign-off's timing group is open (only pending rows
fail), layout, power and IR pass, and every own check passes, the
utilization included. The clock-pin slew now misses at 14 clock pins of the
TAP's shift register, at 206 ps; its cause was not analysed. The DRC deck,
gatesim, the logic group and the BIST-mode power run were not repeated on
this build.

What is open
------------

* The BIST compare setup miss (-0.540 ns at 2716 um). A register on each collar's
  mismatch, with one more cycle of compare latency, takes the reduction out
  of the path. It is an RTL change after the freeze, asked for by the slack
  item above.
* Slew and capacitance on the long channel wires. The repair stage sizes
  only; buffering there needs a repair on routed parasitics that also sees
  the new wires, or shorter wires from placement.
* Density over the PHY quadrant (see the DRC row).
* DRC on the 2716 um GDS, and the clock-pin slew at the TAP's shift register.
* The record of figures, runs/signoff.csv, is written by sign-off itself
  (--record) from the timing and layout groups of the 2716 um build.
