Scan test
=========

Every flip-flop of the core outside the TAP is a scan flop (sg13g2_sdfrbpq),
and all of them sit on six chains that share the chip's functional pins. The
chains are stitched after global placement, so each one runs through a
compact region of the die in placement order. In test mode every core clock
is TCK, so the chains shift together on its rising edge. The chain
definitions (``scan_chains.txt``) come with the hand-off views and are the
reference for the tester, since the order changes with every placement.
They are traced on the routed database, not copied from stitching.

Chains
------

Chain k starts at the p2c output of its scan-in pad and ends on input A1 of
the scan-out mux ``u_core.g_scan_out[k].u_scan_out_mux``, which the test mode
switches onto the pad. Scan enable is the scan_en pad gated by the test mode
(``u_core.u_scan_enable_gate``), so it can never shift in functional mode.

===== ========== ============ ====== ================ =======
Chain Scan in    Scan out     Length Clock trees      Lockups
===== ========== ============ ====== ================ =======
0     spi_sclk   spi_miso     925    link             0
1     spi_cs_n   hdmi_hpd     925    link, TMDS       1
2     spi_mosi   panel_vdd_en 925    link             0
3     edp_hpd    panel_bl_en  925    link             0
4     hdmi_5v    sr_active    925    lane, TMDS       1
5     sr_inhibit link_ready   926    lane             0
===== ========== ============ ====== ================ =======

The figures are those of the routed database of run third_route, with 5,551
flops in chains, and the same as at stitching. Lengths differ by at most one,
and the check allows 2%.

The 98 TCK flops stay out: the TAP with its instruction and data registers,
the test-mode bit and the BIST start toggle (held by the TAP), and tdo, which
changes on the falling edge. Each of them keeps its own output on SCD, so it
holds its value while scan_en is high. The definitions list them at the end.

Stitching
---------

The stitching stage sorts the flops of each clock tree along a Hilbert curve
over their placement, joins the three trees end to end in the order that
gives the shortest jumps, and cuts the result into six equal pieces. A piece
therefore holds one tree, or the tail of one and the head of the next. Pieces
are given to the chains so that each starts near its scan-in pad and ends
near its scan-out mux. Within a piece each tree is one path, built by nearest
neighbour and then improved with 2-opt and or-opt moves, whose ends are fixed
at the pad, at the handover to the next tree and at the mux. A synchronizer's
first stage (an instance ``*_sync.stage[0]`` or ``*_alive.stage[0]``) may sit
inside a chain but is never chosen as its last flop.

After the edits the stage runs global_connect and a detailed placement of
the new cells alone, with every other cell locked where global placement put
it.

Lockup latches
--------------

The three clock trees are the link tree (after ``u_core.u_link_clock_mux``),
the lane subtree (after ``u_core.u_lane_clock_gate``) and the TMDS tree (after
``u_core.u_tmds_clock_mux``). They carry the same TCK in test mode but are
built and balanced apart, so their skew can exceed a shift path's hold
margin. Wherever a chain passes from one tree to the next, a lockup latch
(sg13g2_dllrq_1, RESET_B tied high by its own sg13g2_tiehi) follows the
launching flop. Its GATE_N is that flop's clock, so it opens while the clock
is low and holds the launched bit through the high phase. The capturing flop
then sees the bit half a cycle late, whatever the skew, and the latch adds
no shift cycle. Because each piece holds at most two trees, a chain changes
tree at most once, and the design has two lockups.

Chain definitions
-----------------

The stitching stage writes ``scan_chains.txt`` into the build folder, and
``make handoff`` writes the hand-off copy from the routed database
(``final.odb``) with ``scripts/scan_chains.tcl``. The script traces each chain
from its scan-in pad through buffers and inverters, SCD pins and lockup
latches to its scan-out mux, and from the mux through buffers to the output
pad. It stops with status 1 and writes nothing when a chain forks, inverts,
loops, ends short of its own mux, or passes a flop whose clock is none of the
three trees, and with status 2 when the database cannot be read. It does not
judge lengths, lockups or wirelength, which is the job of the check below.
Traced on the stitched database it gives the stitching stage's list again.

The file is plain text, one item a line, chains in order from 0 to 5:

========================================= ==========================================
Line                                      Meaning
========================================= ==========================================
``chains 6``                              number of chains
``chain K``                               start of chain K
``scan_in PORT PAD``                      chip input and its pad instance
``scan_out PORT PAD``                     chip output and its pad instance
``length N``                              flops in the chain, the shift length
``segment I TREE FIRST LAST``             flops FIRST to LAST (positions) sit on
                                          clock tree TREE (link, lane or tmds)
``buffers N``                             buffers and inverters that the chain
                                          passes, which are not listed
``flop POSITION NAME TREE``               the flop at POSITION, counted from 1 at
                                          the scan-in end
``lockup NAME FROM TO``                   lockup latch between the segments on
                                          trees FROM and TO
``end``                                   end of the chain
``outside NAME REASON``                   scan flop on no chain, with its clock
========================================= ==========================================

Lines that begin with ``#`` are comments. On the routed database of run
third_route the chains pass 46 buffers in all (3 to 19 a chain), most of
them hold buffers that repair put in, and the definitions are otherwise
those of stitching. ``make scan-chains-bad`` cuts chain 0 after its 100th
flop in a copy of the routed database and passes only if the script fails
there and writes no file.

Production test
---------------

1. Hold trst_n low, then release it with TMS high, so the TAP is in
   Test-Logic-Reset.
2. Load instruction SCAN_MODE (0b1000) and shift a 1 into its data register.
   Return to Run-Test/Idle and keep TMS low from then on.
3. Hold rst_n high during shift, since in test mode every asynchronous reset
   comes from it.
4. Shift with scan_en high: apply each chain's bits at its scan-in pin and
   read its scan-out pin, one bit per TCK cycle. The bit applied before
   rising edge n appears at the scan-out pin after rising edge n + L - 1,
   where L is the chain's length, and the first bit to come out is the last
   flop's.
5. Capture with scan_en low for one or more TCK cycles, then shift again.

The tester timing of scan_en and the scan pins is given in the integration
notes (Production test).

Checks
------

``make check-scan`` reads the stitched database (or any later one, given as
SCAN_DB) and traces each chain from its pad through the netlist, following
SCD pins through buffers and inverters, not the chain definitions. It fails
with the figure that missed on:

- a chain that forks, inverts, loops, or does not reach its own scan-out mux;
- a flop twice, a TAP flop, a flop whose clock is not one of the three trees,
  or a tree flop in no chain;
- lengths that differ by more than 2%;
- a change of tree without exactly one lockup latch, a lockup that is not
  clocked from the launching flop's tree or whose RESET_B is not tied high,
  and a lockup with no change of tree;
- a chain that ends on a synchronizer's first stage;
- an SCE that does not come from the scan enable gate;
- stitching wirelength of 5% of the signal wirelength or more.

Before routing, the stitching wirelength is what the scan pins add to their
nets: for each net on a chain, its HPWL less the HPWL of its other pins,
with the lockups' clock and tie nets counted too, against the HPWL of all
signal nets.

On a routed database the check judges routed wire instead and prints the
HPWL figure beside it. A net whose loads are all scan pins (a lockup's
output, a tie net, or the output of a buffer that repair put in front of an
SCD) counts with its whole routed length. A net that also carries function,
such as a flop's Q that feeds its own logic and the next SCD, counts with
the wire that only its scan pins need. We build its routed tree from the
wire segments and vias, place each pin on the nodes that fall inside its box
on one of its layers, and cut back every branch that leads to no pin. The
share is the length of that tree less the length of the tree cut back once
more with the scan pins left out, that is, the wire that would go with the
scan connection. Stubs that reach no pin drop out of both. The reference is
the routed length of every signal and clock net. Lengths are wire
centrelines, without the line-end extensions, which are under 1% of the
total. The check stops with status 2 when a pin is not on its net's wire or
the wire cannot be decoded.

``make check-scan-bad`` runs the check on a copy of the stitched database in
which one chain is cut after its 100th flop and one lockup is taken out, and
passes only if the check fails and names both.

Figures of run third_route:

=================================== ================== ==================
Figure                              Stitched database  Routed database
=================================== ================== ==================
signal HPWL                         1,665.6 mm         1,932.6 mm
stitching, HPWL added               57.7 mm (3.47%)    87.4 mm (4.52%)
stitching, pin to pin               130.9 mm (7.86%)
signal routed wire                                     2,328.5 mm
stitching, routed wire                                 79.6 mm (3.42%)
of which nets with scan loads only                     18.0 mm, 457 nets
of which scan part of shared nets                      61.6 mm, 5,163 nets
=================================== ================== ==================

The scan part of the shared nets (61.6 mm) is close to what a split of each
net's routed length in the proportion of its HPWL gives (62.3 mm).

The pin-to-pin sum adds up every new connection from driver pin to scan pin
as if it were a wire of its own. It overstates the real routing, since most
scan pins sit close to the functional loads of the flop before them, but it
shows that the order is built on cell positions rather than on the Q and SCD
pins.

Shift simulation
----------------

``make scan-sim`` writes a Verilog netlist from the database, models the
kit's cells from their Liberty functions (Yosys read_liberty), with the
lockup latch and the clock gate written by hand and the SRAMs and the PHY as
empty shells, and runs it in Verilator. The testbench resets the TAP with
trst_n, loads SCAN_MODE = 1, holds TMS low and shifts, with scan_en high,
0011 repeated, random bits, and a flush of zeros and of ones through all six
chains at once. Every chain's output must equal its input delayed by exactly
the length that the definitions give. The script first checks that the
definitions name, for chain k, the ports of scan role k, to which the
testbench wires it. When a chain fails, the testbench looks for the delay
that would match and names it. Building the model takes about two minutes
and the run under a second. ``make scan-sim-bad`` runs the broken copy above
and passes only if the simulation fails. The routed netlist is simulated
with the hand-off definitions by:

.. code-block:: text

   make scan-sim SCAN_DB=build/flow/final.odb SCAN_CHAINS=build/handoff/scan_chains.txt

Target checks
-------------

Some targets of the specification are outside what sign-off measures, so we
check them with short scripts of our own. ``make check-targets`` runs them
all on the databases and netlists in the build folder (FLOW_BUILD). It builds
no stage, so a missing file fails a check instead of starting the flow. Each
check prints its figures and exits with status 1 on a miss and 2 when it
cannot run. Each has a ``-bad`` target that runs it on a broken input from
``tests/cases`` and passes only if the check fails for the expected reason,
and ``make check-targets-bad`` runs all of these.

================================ ======================= ========================== ================================
Target                           Make target             Reads                      Bad case
================================ ======================= ========================== ================================
hold buffers under 8% of the     check-hold-buffers      final.odb, 5_cts.log,      2,500 more hold buffers
standard-cell area                                       6_grt.log
link clock insertion at most     check-insertion         final.odb,                 slow parasitics with 5 times the
2.7 ns at every corner                                   final_<corner>.spef        wire resistance and 5 pF a unit
L at 52% +-1 at the floorplan,   check-floorplan-targets 2_1_floorplan.odb,         one cell in ten and the
64 pad sites, 12 shared with                             4_place.odb                link_ready pad taken out
scan
BIST under 8,000 link cycles     check-bist-cycles       the bench's bist run       a log with one run at 8,350
no control output X or Z after   reset-sim               the RTL                    CTRL without its reset value
reset
all seven macros pass BIST on    bist-sim                final.v                    bit 40 of macro 3 stuck at 1 at
the routed netlist                                                                  address 0x0F5
six chains shift on the routed   scan-sim-routed         final.odb,                 chain 0 cut after its 100th
netlist                                                  scan_chains.txt            flop
TopMetal2 5 um beside a line     check-tm2-space         final.gds                  five pairs of lines, one with
over 5 um wide (the kit's rule                                                      3 um beside 10 um over 1,000 um
TM2.bR)
================================ ======================= ========================== ================================

TopMetal2 space. Rule TM2.bR is one of the kit's layout rules, not a
target of the specification. Sign-off's DRC runs it with the kit's deck,
but the deck checks the parts wider than 5 um against the whole layer with
shielding, so each wide line shields itself and the deck finds nothing,
even between two 10 um lines 3 um apart over 1,000 um (``run_drc.py
--table topmetal2`` on the bad case, with the recommended rules on).
``scripts/check_tm2_space.py`` reads only TopMetal2's drawing layer from
the GDS and makes the same check without shielding. It prints one marker
for each merged gap, at the gap's centre. Its bad case
(``tests/cases/tm2_wide_space.py``) holds one pair that breaks the rule and
four that must pass: 10 um lines 5 um apart, a parallel run of 40 um, lines
exactly 5 um wide, and the grid's 4 um stripes 2 um apart. The bad case
takes a second, so CI runs it too.

Hold buffers. Repair names each buffer that it inserts for hold ``hold``
and a number, and keeps the name when it resizes the buffer, so the check
finds them by name. Their area is counted against every standard cell but
fill (sg13g2_fill and sg13g2_decap) and tie cells (sg13g2_tiehi and
sg13g2_tielo). Antenna diodes are counted, and the kit places no tap cells.
When the stage logs report hold buffers and no instance carries the name,
the check stops with status 2, since the naming has changed.

Insertion. ``flow/clock_report.tcl`` takes the latest rising arrival at any
clock pin of a link clock register, the SRAMs' A_CLK and A_BIST_CLK among
them, less the arrival at u_phy/LINK_CLK, with the test mode held at 0. Each
corner runs in an OpenROAD session of its own on the routed database with
that corner's parasitics, the nominal extraction with the corner's
capacitance scale (``final_slow.spef`` and so on, which the hand-off rules
make). ``make clock-report`` runs the same script on earlier stages with
estimated parasitics, and now fails too when the limit is missed.

Floorplan. The floorplan check measures the utilization on the floorplan
database, as standard cells and SRAMs over the area of the L (the core less
the PHY quadrant and its keep-out). On the placed database it counts the
pads, and it counts as shared with scan the six scan inputs, each an input
pad that drives logic, and the output pads that the six scan-out muxes reach
through buffers.

BIST length. ``scripts/check_bist_cycles.py`` builds the bench in Verilator
with the kit's cells from their Liberty functions, runs ``+test=bist`` and
reads the length of each of its six BIST runs from the bench's notes, or
reads them from the log of a run made elsewhere (BIST_LOG). The bench counts
from the start scan to the poll that first sees done, so the figure includes
up to one poll of TAP traffic, about 60 link cycles. The bench compiles at
-O0, since its main process is one function of 23 MB of C++ that takes the
compiler over half an hour to optimize. The build then takes about four
minutes and the run ten seconds.

Reset simulation. ``scripts/reset_sim.sh`` compiles the RTL in Icarus
(``iverilog -g2012``), with the kit's cell, I/O and SRAM models and a small
PHY model that gives the link clock, both locks and control characters.
Icarus 13 reads all of the RTL. Both resets are held for 1.2 us with the
clocks running. From 200 ns after their release, the eight output pads,
LANE_EIDLE and LANE_D are checked for X and Z at every link clock edge and
every change, over about 35 us. In that time the outputs must show their
reset levels, an IDCODE scan drives tdo, a CHIP_ID read drives spi_miso, and
the link is enabled on four lanes and must be in TPS1 20 us later.

BIST simulation. ``scripts/bist_sim.sh`` reads the routed netlist less its
fill, corner and bond pad cells, models the cells as the shift simulation
does, and uses the bench's SRAM and PHY models. Every flop and memory word
starts from a random value. The testbench resets the chip, starts BIST
through the TAP, polls the BIST register until done is set and reads
BIST_RESULT. It passes when done comes within 8,000 link cycles, every fail
bit is clear, every first failing address is 0 and the pass bit agrees. We
run it in Verilator rather than Icarus because the kit's flop models change
Q with no delay, so in Icarus a flop at the end of a longer branch of the
clock tree can take its neighbour's new value. The build takes about 75 s
and the run under a second. ``make scan-sim-routed`` runs the shift
simulation above on the routed database in the same way.

Figures on the routed database of release 1.4's ``make signoff``
(runs/release_1_4.rst):

=================================== ======================================
Figure                              Value
=================================== ======================================
hold buffers                        906 sg13g2_dlygate4sd3_1, 14,795 um2,
                                    2.26% of 655,924 um2
link clock insertion                2.070 ns slow, 1.377 ns typical,
                                    0.984 ns fast
L utilization at the floorplan      52.79%
pads                                64 sites: PHY 24, VDD 6, VSS 6, I/O
                                    supply 8, signal 20, 12 shared
chains on the routed database       959 to 960 flops, two lockups,
                                    stitching 3.71% of routed signal
                                    wire (4.79% as HPWL)
BIST length, bench                  5,266 to 5,310 link cycles in the
                                    six runs
BIST length, routed netlist         5,310 link cycles, all seven macros pass
scan shift, routed netlist          six chains shift through the hand-off chain definitions
reset simulation                    no output X or Z in 4,337 samples
=================================== ======================================

What is not covered
-------------------

- The simulation has no delays, so it shows the chains' connectivity and
  the test-mode setup, not shift timing. Hold across the lockups and along
  the shift paths is for static timing in the shift mode.
- Capture is not simulated, and no patterns are generated here.
- The shift simulation takes each chain's length and ports from the
  definitions, but not the order of its flops, which only the trace gives.
- The SRAMs and the PHY are not on any chain and are not observed.
- The checks judge the chains' structure and wirelength, not their timing.
- The reset and BIST simulations have no delays either. The BIST simulation
  runs no video around the test, so the hand-over of the macros between the
  BIST and the line buffer is left to the bench.
- The insertion check needs the corner parasitics of the hand-off, and does
  not make them.
