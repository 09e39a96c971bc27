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

**Status: release 1.2, SIGNOFF OPEN on both levels, not signed off.**
Release 1.2 is commit 1586c89: release 1.1's chip with the panel timing
ECO below. Its `make signoff` from a clean checkout ended with exit 0
(runs/release_1_2.rst). It rebuilt release 1.1 byte for byte from the
frozen RTL (commit ac40b4c), built the ECO on its final database with the
same DEF and GDS as the development build, and gave SIGNOFF OPEN on both
levels with only the rows of signoff/pending open, and every project check
passed. Two earlier commits were also named release 1.2. The clean
`make signoff` of 25edf2a stopped the ECO at once, since nothing made the
patched sources before the ECO's synthesis. That of 75e411b ended with exit
2: its Makefile passed `-O line` to a sub-make, which GNU make reads as a
target `line` with no rule, a third sign-off beside it cost one of its own
to the kernel, and its BIST-mode IR row came only after it. The
hand-off views from `make handoff` are the ECO's.

Release 1.1's panel timing generator corrected its phase once a frame, and
at the input's 0.1% line-period bound it sent lines twice, skipped them,
announced active lines that did not come, or sent black frames. Release
1.2's generator follows the input line by line: every active input line
sets an anchor for its panel line, the counted blanking lines last
LINE_CYCLES exactly, and the last one takes up the drift of the vertical
blanking (doc/integration.rst, Panel timing). The change is a patch in eco/
to the specification, bench, model and RTL, applied to a copy, and a
scripted ECO on release 1.1's final database that takes out the cones of
the 79 changed and 28 removed registers (800 cells), puts in the new ones
(2,514 cells with 196 new registers) with no other cell moved, and routes
them incrementally (runs/eco_cells.png shows where). `make` still rebuilds
release 1.1 byte for byte.

What stays open, each a row of signoff/pending:

- TDO's output budget, -3.544 ns at slow on both levels, which the design
  review expected: the 30 mA output pad into 10 pF alone misses by 1.5 ns.
- The density rules over the PHY's empty black box (Activ over the die and
  the 800 um windows that overlap the quadrant) on both levels. No other
  DRC rule fails.
- The ECO's nets_rerouted, 3,737 against the goal of 1,600 that was set
  before its first run, because sign-off also counts the nets of the
  removed and added cells.
- IR drop while BIST runs on all seven macros, an estimate for the grid:
  2.49% on VDD and 2.70% on VSS at 113.8 mW on release 1.1, and 2.51%
  and 2.72% at 115.3 mW on the ECO, against 1.6%, on both levels. The
  BIST-mode runs now take power over the bench's first BIST run alone.
  Over the whole bench run, as before, they read 1.56% and 1.65% on VSS,
  since BIST runs for only a third of it. The grid was planned for BIST
  but not checked at BIST's own power (runs/bist_span_ir.rst).
- The ECO's mutant score, 25 of 30 (83.3%) against 85%. Of the five
  survivors four are the release's, listed in the verification plan with
  their reasons, and one is in the new generator and is used only outside
  the specification's bounds or with V_ACTIVE written from 0.

`signoff run --release` on the ECO's configuration, on the build of
1586c89's run, gave SIGNOFF FAIL, and only the groups of the ECO's rows
above fail (mutants, drc, slack, goals).

## Targets and results

Release 1.1's figures come from the final run, `make signoff` at commit
d5c557d, whose DEF and GDS release 1.2's run rebuilt byte for byte. Release
1.2's come from its `make signoff` at commit 1586c89 and the project's own
checks in it (runs/release_1_2.rst).

| Target | Specification | Release 1.1 | Release 1.2 (panel timing ECO) |
|---|---|---|---|
| Link clock setup, slow corner | 8.230 ns, 3% uncertainty, 5% OCV | +0.204 ns worst in every mode | +0.230 ns |
| Hold, slow and fast | 50 ps uncertainty | passes in every mode and corner; worst +0.044 ns (fast) | worst +0.044 ns (fast) |
| Link clock insertion | at most 2.7 ns | 2.062 / 1.388 / 0.999 ns slow / typical / fast (`make check-insertion`) | 2.062 / 1.388 / 0.999 ns |
| Starting utilization of the L | 52% | 52.03% (`make check-floorplan-targets`) | the release's floorplan, frozen |
| Die area | at most 7,376,656 um2 | 7,376,656 um2 (2716 um square) | the same |
| Cells | about 32,000 planned, 64,000 ceiling | 28,889 after synthesis (23,660 buffers and ties aside) | 30,171 after synthesis |
| SRAMs | seven | seven (LINES = 4, run lines_study) | seven |
| Throughput, four and two lanes | 2.0 pixels per TMDS cycle | 2.000 on both (bench runs workload4, workload2) | 2.000 on both, at +0.1% and -0.1% |
| Input line period at the 0.1% bound | every frame whole, in order, with a true VB-ID | fails (ECO bench runs workload4 and tall, `make eco-bad-case`) | 12 of 12 ECO bench runs pass |
| BIST | under 8,000 link cycles | 5,310 in the bench and on the routed netlist (`make check-bist-cycles`, `make bist-sim`) | 5,310 |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.5% of branches | 98.6% of lines, 97.6% of branches |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | 25 of 30 (83.3%, below the bar, listed), 19 of 20 |
| Scan chains | six within 2%, a lockup at every crossing, stitching under 5% | 925 to 926 flops, two lockups, 3.66% of routed signal wire (4.68% as HPWL) (`make check-scan`) | 949 to 954 flops, four lockups, 3.89% (4.95% as HPWL) |
| Scan shift, BIST and reset on the routed netlist | pass | six chains shift through the hand-off chain definitions; seven macros pass (`make scan-sim-routed`, `make bist-sim`) | the same, and the four-state reset simulation on the routed netlist (`make eco-checks`) |
| Routing | no violation, signals on Metal1 to Metal5 | 0 router violations; routing and antenna groups pass; 2.33 m of wire | 0 violations; 2.41 m |
| TDO | 16 ns output delay into 10 pF | -3.544 / -1.219 / -0.103 ns slow / typical / fast (listed) | the same (listed) |
| Hold buffers | under 8% of cell area | 2.38% (913 buffers, 14,938 um2) (`make check-hold-buffers`) | 2.29% |
| Static IR drop | 1.6% per rail at the workload | 1.28% VDD, 1.49% VSS at 57.6 mW on four lanes at 1080p60 | 1.33% VDD, 1.53% VSS at 60.6 mW |
| IR drop while BIST runs (estimate) | 1.6% per rail, grid planned for BIST | 2.49% VDD, 2.70% VSS at 113.8 mW over the first BIST run (`make signoff-bist`), listed | 2.51% VDD, 2.72% VSS at 115.3 mW (`make eco-signoff-bist`), listed |
| Slew, capacitance, fanout | Liberty's and the SDC's limits | no pin over at any corner (the output pads into 10 pF judged against their tables) | no pin over |
| Clock-pin slew | 150 ps at typical | 91.37 ps worst | 91.36 ps |
| Equivalence, RTL match, structure, crossings | pass | pass | pass (equivalence against the resynthesized patched RTL) |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | 24 of 24, with the patched bench (12 runs on both netlists) |
| LVS | clean | 26 of 26 items pass | 26 of 26 items pass |
| DRC | clean, with density | only the density rules over the PHY's quadrant fail (listed); Metal1 to Metal5 reach 42.5, 39.3, 43.5, 47.9 and 48.7% over the die | only the density rules over the PHY's quadrant fail (listed): Activ 34.76% over the die, and Metal2 gains one window, at (800, 1200), which overlaps the quadrant by 84 um |
| ECO's frozen figures | goals set before the first run | | cells removed 800 (goal 800), added 2,514 (2,850), moved 0 (20), nets rerouted 3,737 (1,600, missed) |

## Closed and open

Closed:
- Interface specification, design plan with the RTL freeze, floorplan,
  design review table, integration notes, verification and test plans
  (doc/).
- Every RTL unit, with unit testbenches under tests/unit; the RTL is frozen
  at commit ac40b4c.
- The top-level testbench with its reference model, PHY model, panel model
  and a fault-injecting SRAM model; all runs pass on the RTL and on the
  synthesized and routed netlists.
- Constraints for the five modes; early sign-off passes in all of them.
- The flow from synthesis through scan, clock trees, routing, the repair
  stage, the GDS with seal ring and fill, and the hand-off views with chain
  definitions traced on the routed netlist, all from one `make signoff`.
- Setup, hold, slew, capacitance and clock-pin slew in every mode and
  corner, and every DRC rule away from the PHY's quadrant.
- The project's own checks of the targets that sign-off does not measure,
  each shown failing on a bad input (`make check-targets`, `make
  check-targets-bad`, doc/test.rst); all pass on the final run's build.
- The panel timing ECO: its specification, bench, model and RTL patch, the
  design review of the change, the ECO stages on release 1.1's database,
  its sign-off configuration with a frozen table and goals, and the
  project's own checks on its routed netlist (`make eco-checks`), built
  and signed off as release 1.2 in one `make signoff` from a clean
  checkout that ended with exit 0 (commit 1586c89, runs/release_1_2.rst),
  with the same DEF and GDS as the development build.

Open (TDO, the densities, the BIST-mode IR drop, and the ECO's
nets_rerouted and mutant score are rows of signoff/pending):
- TDO misses its budget, as the design review expected. The launch flop
  sits beside its pad on the TCK pad's own net, and the 30 mA output pad
  into 10 pF alone misses by 1.5 ns at slow.
- Density over the PHY quadrant, which is an empty black box until the PHY's
  own layout is merged: Activ over the die (34.72%) and the 800 um windows
  that overlap the quadrant.
- IR drop while BIST runs, 2.7% on VSS on both levels against 1.6%.
- The ECO's nets_rerouted goal and mutant score, missed as above.

runs/signoff.csv is sign-off's record of figures, written by `signoff run
--only timing,layout,bench,size,power --record`, for edpb_chip on the
release 1.0 build and for the ECO on its development build, and committed as
it came. The final run's record check passes against edpb_chip's rows, and
release 1.2's against the ECO's.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

- `signoff run signoff/edpb_chip.toml` on the groups lock, design, bench and
  coverage, in a second run on mutants, and
  `signoff run signoff/edpb_chip_eco_panel_timing.toml` on lock, design,
  bench and coverage of the ECO's patched sources (`make ci-function`)
- the unit testbenches (`make unit`)
- the four-state reset simulation of the RTL and its bad case (`make ci-reset`)
- synthesis through global placement with the view and floorplan checks,
  each also shown failing on a bad input (`make ci-flow`)
- scan stitching with the chain check and the shift simulation, each also
  shown failing on a broken chain (`make ci-dft`)
- `signoff run --early` on the placed database (`make ci-early`)

CI uses eight threads at most and runs whatever does not wait on something
else side by side. The three function runs of sign-off take five threads
between them. The flow stages up to scan stitching take the other four, one
stage at a time and with the thread counts they have when run alone, so
their results are the same. Every check after them runs on one thread, and
the checks share the job slots, which grow as the function runs end. It
takes about 14 minutes, and each target in the list also runs on its own.
`make signoff` builds release 1.1 to the GDS, then runs its sign-off, the
BIST-mode power run and its own checks beside the ECO, which starts from the
release's final database (`make eco-gds`, 23 minutes in release 1.2's
run), and then the ECO's sign-off, its BIST-mode power run (`make
eco-signoff-bist`), its own checks (`make eco-checks`) and the ECO bench's
bad case on the frozen RTL (`make eco-bad-case`). It takes hours and needs
memory: each sign-off run holds up to 7.5 GB, and three at once on a
47 GB machine lost one to the kernel. Release 1.2's run took 2 h 48 min on
15 cores, with the landing check beside it for its first 10 minutes and the
ECO's `--release` run for its last 42, and reached release 1.1's GDS after
57 minutes. Release 1.1's final run took
2 h 47 min, of which the DRC deck took 68 minutes, with a second `make
signoff` sharing the machine; a clean `make signoff` of commit af7d6d7, the
same design, alone on an idle machine of 15 cores took 3,979 s and gave the
same DEF and GDS. `make eco-picture` draws the ECO's cells on the die
(runs/eco_cells.png).
Each step runs even when one before it fails, and the target then fails at
the end.
`make handoff` writes the ECO's hand-off views into build/handoff and
release 1.1's beside its database in build/flow/handoff. `make
eco-sources` applies eco/panel_timing.patch to a copy in build/eco/src. `make place`,
`make image` and the stage targets in flow/flow.mk and flow/backend.mk build
the parts on their own.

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
