# HEADWATER-EDPB

HEADWATER-EDPB is an HDMI-to-eDP panel self-refresh bridge in IHP SG13G2. It
receives DVI-mode TMDS video from a hard HDMI/eDP PHY, keeps four lines of it
in six SRAMs, and sends it to an eDP panel on two or four DisplayPort lanes at
2.43 Gbit/s, with a 121.5 MHz link clock. When the picture has been still for
a programmed number of frames, it lets the panel refresh itself and stops the
lanes. One flat chip, `edpb_chip`: a pad ring, the PHY in the south-west
corner, seven 512x64 SRAMs, a JTAG TAP with memory BIST and full scan.

![routed die](runs/final.png)

The picture is the routed die at 2716 um (`make build/flow/final.png`),
with the power grid hidden. The PHY is the empty quadrant at the lower left;
the SRAMs line the arms of the L.

**Status: SIGNOFF OPEN, not signed off.** Commit 082b6bb is release 1.4
(commit ee09e02) with the core ring's two nets 5 um apart on TopMetal2,
where they lay 3 um apart beside 10 um lines against the kit's rule TM2.bR.
Sign-off's DRC runs that rule with the kit's deck, which finds nothing
there, so the project's `make check-tm2-space` stands in for it and passes.
The new DEF differs from release 1.4's only in the supply nets' TopMetal1
and TopMetal2 wiring, and every sign-off figure is release 1.4's. Its `make
signoff` from a clean clone ended with exit 0 after 6,496 s and gave
SIGNOFF OPEN (runs/ring_spacing.rst). Only the rows of signoff/pending are
open, and every project check passed. The commits after 082b6bb change
only documents and run records. Release 1.4's front end takes
VSYNC's idle level from a horizontal blanking, so that frames of one or two
active lines start also when the VSYNC pulse touches their lines
(runs/release_1_4.rst).

Release 1.2 was a functional ECO on release 1.1's routed database. Its
patch (eco/panel_timing.patch), ECO stages (flow/eco_*.tcl, flow/eco_*.mk)
and scripts (scripts/eco_*) stay in the tree outside the build and CI, and
run at commit 1586c89, where `make signoff` builds both release 1.1 and the
ECO (runs/release_1_2.rst). The panel timing generator is now part of the
RTL.

What stays open, each a row of signoff/pending:

- TDO's output budget, -3.505 ns at slow, which the design review
  expected: the 30 mA output pad into 10 pF alone misses by 1.5 ns.
- The density rules over the PHY's empty black box (Activ over the die and
  the 800 um windows that overlap the quadrant). No other DRC rule fails.
- The mutant score, 25 of 30 (83.3%) against 85%. The five survivors are
  listed in the verification plan with the reason that no test written
  from the specification reaches them.

`signoff run --release` on release 1.4's layout, with the files of commit
ee09e02, gave SIGNOFF FAIL, and only the groups of these rows fail
(slack, mutants, drc). It was not run again on 082b6bb.

## Targets and results

The figures come from the `make signoff` of commit 082b6bb from a clean
clone and the project's own checks in it (runs/ring_spacing.rst). Each
equals the figure of release 1.4's `make signoff` at commit ee09e02
(runs/release_1_4.rst).

| Target | Specification | 082b6bb |
|---|---|---|
| Link clock setup, slow corner | 8.230 ns, 3% uncertainty, 5% OCV | +0.168 ns worst in every mode |
| Hold, slow and fast | 50 ps uncertainty | passes in every mode and corner; worst +0.062 ns (fast) |
| Link clock insertion | at most 2.7 ns | 2.070 / 1.377 / 0.984 ns slow / typical / fast (`make check-insertion`) |
| Starting utilization of the L | 52% | 52.79% (`make check-floorplan-targets`) |
| Die area | at most 7,376,656 um2 | 7,376,656 um2 (2716 um square) |
| Cells | about 32,000 planned, 64,000 ceiling | 30,567 after synthesis |
| SRAMs | seven | seven (LINES = 4, run lines_study) |
| Throughput, four and two lanes | 2.0 pixels per TMDS cycle | 2.000 on both (bench runs workload4 at +0.1%, workload2 at -0.1%) |
| Input line period at the 0.1% bound | every frame whole, in order, with a true VB-ID | 12 of 12 bench runs pass, among them workload4 (+0.1%) and tall (1,125 lines, -0.1%) |
| BIST | under 8,000 link cycles | 5,310 in the bench and on the routed netlist (`make check-bist-cycles`, `make bist-sim`) |
| Coverage | 90% of lines and branches | 98.96% of lines, 98.03% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 25 of 30 (83.3%, below the bar, listed), 18 of 20 |
| Scan chains | six within 2%, a lockup at every crossing, stitching under 5% | 959 to 960 flops, two lockups, 3.71% of routed signal wire (4.79% as HPWL) (`make check-scan`) |
| Scan shift, BIST and reset on the routed netlist | pass | six chains shift through the hand-off chain definitions; seven macros pass; no control output unknown after reset (`make scan-sim-routed`, `make bist-sim`, `make reset-sim-routed`) |
| Routing | no violation, signals on Metal1 to Metal5 | 0 router violations; routing and antenna groups pass; 2.41 m of wire |
| TDO | 16 ns output delay into 10 pF | -3.505 / -1.207 / -0.100 ns slow / typical / fast (listed) |
| Hold buffers | under 8% of cell area | 2.26% (906 buffers, 14,795 um2) (`make check-hold-buffers`) |
| Static IR drop | 1.6% per rail at the workload, full-motion 1080p60 on four lanes | 0.50% VDD, 0.47% VSS at 71.3 mW, over one frame of 96 active lines in 100 with a new picture |
| IR drop while BIST runs (estimate) | 1.6% per rail, grid planned for BIST | 0.67% VDD, 0.60% VSS at 116.3 mW over the first BIST run (`make signoff-bist`) |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over at any corner (the output pads into 10 pF judged against their tables) |
| Clock-pin slew | 150 ps at typical | 80.0 ps worst |
| Equivalence, RTL match, structure, crossings | pass | pass |
| Gate-level simulation | every bench run on both netlists | 24 of 24 |
| LVS | clean | 26 of 26 items pass |
| DRC | clean, with density | only the density rules over the PHY's quadrant fail (listed); Activ 34.76% over the die; Metal1 to Metal5 reach 42.4, 39.2, 43.3, 47.7 and 48.7%; TopMetal2 5 um beside every line over 5 um wide, rule TM2.bR, which the kit's deck does not find (`make check-tm2-space`) |

## Closed and open

Closed:
- Interface specification, design plan with the RTL freeze, floorplan,
  design review table, integration notes, verification and test plans
  (doc/).
- Every RTL unit, with unit testbenches under tests/unit.
- The top-level testbench with its reference model, PHY model, panel model
  and a fault-injecting SRAM model; all runs pass on the RTL and on the
  synthesized and routed netlists.
- Constraints for the five modes; early sign-off passes in all of them.
- The flow from synthesis through scan, clock trees, routing, the repair
  stage, the GDS with seal ring and fill, and the hand-off views with chain
  definitions traced on the routed netlist, all from one `make signoff`.
- Setup, hold, slew, capacitance and clock-pin slew in every mode and
  corner, static IR drop at full motion and while BIST runs, and every DRC
  rule away from the PHY's quadrant.
- The project's own checks of the targets that sign-off does not measure,
  each shown failing on a bad input (`make check-targets`, `make
  check-targets-bad`, doc/test.rst); all pass on the build of 082b6bb.
- The kit's rule TM2.bR on the core ring, measured by the project's own
  check, since the kit's deck shields each wide line with itself and finds
  nothing (doc/test.rst).
- Release 1.3's six mends (a VSYNC that ends at line 0, a BIST run started
  again by the release of rst_n, stale lines in frames of under 8 active
  lines, a source loss reported during long BIST runs, a frame taken as the
  rest of one cut by an hdmi_5v loss, and an SPI transfer cut by rst_n),
  each with a bench case that fails on release 1.2's RTL, and release 1.4's
  frame start for frames of one or two active lines, with seven bench cases
  that fail on release 1.3's RTL.

Open (TDO, the densities and the mutant score are rows of
signoff/pending):
- TDO misses its budget, as the design review expected. The launch flop
  sits beside its pad on the TCK pad's own net, and the 30 mA output pad
  into 10 pF alone misses by 1.5 ns at slow.
- Density over the PHY quadrant, which is an empty black box until the PHY's
  own layout is merged: Activ over the die (34.76%) and the 800 um windows
  that overlap the quadrant.
- The mutant score, 25 of 30 against 85%.

runs/signoff.csv is sign-off's record of figures, written by `signoff run
--only timing,layout,bench,size,power --record` on the development build of
commit 75f41d8, and committed as it came.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

- `signoff run signoff/edpb_chip.toml` on the groups lock, design, bench and
  coverage, and in a second run on mutants (`make ci-function`)
- the unit testbenches (`make unit`)
- the four-state reset simulation of the RTL and its bad case (`make ci-reset`)
- synthesis through global placement with the view and floorplan checks,
  each also shown failing on a bad input (`make ci-flow`)
- scan stitching with the chain check and the shift simulation, each also
  shown failing on a broken chain (`make ci-dft`)
- `signoff run --early` on the placed database (`make ci-early`)
- the TopMetal2 space check on its bad case (`make check-tm2-space-bad`)

CI uses eight threads at most and runs whatever does not wait on something
else side by side. The two function runs of sign-off take four threads
between them. The flow stages up to scan stitching take the other four, one
stage at a time and with the thread counts they have when run alone, so
their results are the same. Every check after them runs on one thread, and
the checks share the job slots, which grow as the function runs end. Each
target in the list also runs on its own.
`make signoff` builds the chip to the GDS, then runs its sign-off, the
BIST-mode power run (`make signoff-bist`) and the project's own checks.
Each step runs even when one before it fails, and the target then fails at
the end. It takes hours and needs memory: each sign-off run holds up to
7.5 GB. The run of 082b6bb reached its GDS in 46 minutes and took
1 h 48 min on 15 cores, with the sign-off of a development build and a
second flow beside it.
`make handoff` writes the hand-off views into build/flow/handoff. `make
place`, `make image` and the stage targets in flow/flow.mk and
flow/backend.mk build the parts on their own.

Tools, all installed on the build machine: the `signoff` command (the
project's sign-off, required; only its SIGNOFF PASS counts as signed off),
Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3, and the IHP SG13G2 kit with the OpenROAD flow scripts'
ihp-sg13g2 platform. `make image` also needs xvfb.

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog, one module per file; `edpb_chip` is the top |
| tb/ | top-level testbench, reference model, PHY model |
| tests/unit/ | unit testbenches |
| tests/cases/ | bad inputs that the project's own checks must reject |
| constraints/ | SDC by mode, and flow.sdc for implementation |
| views/ | PHY abstract and Liberty views, generated by flow/phy_views.tcl |
| flow/ | Yosys and OpenROAD stages, driven by the Makefile |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, the locked limits, pending items |
| doc/ | specification, plan, floorplan, review, verification, integration |
| runs/ | run table and run records |
| eco/ | release 1.2's panel timing patch on release 1.1, with flow/eco_*, scripts/eco_* and signoff/edpb_chip_eco_*; outside the build, they run at commit 1586c89 |
