# HEADWATER-EDPB

HEADWATER-EDPB is an HDMI-to-eDP panel self-refresh bridge in IHP SG13G2. It
receives DVI-mode TMDS video from a hard HDMI/eDP PHY, keeps four lines of it
in six SRAMs, and sends it to an eDP panel on two or four DisplayPort lanes at
2.43 Gbit/s, with a 121.5 MHz link clock. When the picture has been still for
a programmed number of frames, it lets the panel refresh itself and stops the
lanes. One flat chip, `edpb_chip`: a pad ring, the PHY in the south-west
corner, seven 512x64 SRAMs, a JTAG TAP with memory BIST and full scan.

![routed die](runs/final.png)

The picture is the routed die of run fourth_route at 2716 um (`make
build/flow/final.png`), with the power grid hidden. The PHY is the empty
quadrant at the lower left; the SRAMs line the arms of the L.

**Status: not signed off.** Run fourth_route (runs/fourth_route.rst) built
the chip from the frozen RTL (commit ac40b4c) with the flow of commit
a443508, through scan, clock trees, routing and the repair stage to a GDS
with seal ring and fill, and ran the sign-off groups on it one at a time.
Setup and hold now pass in every mode and corner, clock-pin slew and slew
pass everywhere, and logic, gate-level simulation, layout, LVS, power and IR
pass. It still misses TDO's output budget (-3.544 ns at slow, as the design
review expects) and the capacitance limit at one pin (ram_data[302], 376 fF
against 300), and the density rules over the PHY's empty black box (Activ
over the die and the windows that overlap the quadrant). The rest of the DRC
deck, which took 104 minutes on run third_route's GDS and failed only
density there, was still running on this GDS when these figures were
committed. The figures are not yet those of one `make signoff`
from a clean checkout. Each miss is listed in signoff/pending.

## Targets and results

Every figure comes from run fourth_route unless the Run column names
another: the flow of commit a443508 on the RTL of commit ac40b4c, and
sign-off's groups run on its build.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock setup, slow corner | 8.230 ns, 3% uncertainty, 5% OCV | +0.204 ns worst in every mode (-0.029 in run third_route) | fourth_route |
| Hold, slow and fast | 50 ps uncertainty | passes in every mode and corner; worst +0.044 ns | fourth_route |
| Link clock insertion | at most 2.7 ns | 2.062 / 1.388 / 1.000 ns slow / typical / fast (`make check-insertion`) | fourth_route |
| Starting utilization of the L | 52% | 52.03% | fourth_route (`make check-floorplan-targets`) |
| Die area | at most 7,376,656 um2 | 7,376,656 um2 (2716 um square) | fourth_route |
| Cells | about 32,000 planned, 64,000 ceiling | 28,889 after synthesis (sign-off's count) | fourth_route |
| SRAMs | seven | seven (LINES = 4) | lines_study |
| Throughput, four and two lanes | 2.0 pixels per TMDS cycle | 2.000 on both | bench runs workload4, workload2 |
| BIST | under 8,000 link cycles | 5,310 in the bench and on the routed netlist | fourth_route (`make check-bist-cycles`, `make bist-sim`) |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.5% of branches | CI run of commit 663695e |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | CI run of commit 663695e |
| Scan chains | six within 2%, a lockup at every crossing, stitching under 5% | 925 to 926 flops, two lockups, 3.66% of routed signal wire (4.68% as HPWL) | fourth_route (`make check-scan`) |
| Scan shift and BIST on the routed netlist | pass | six chains shift through the hand-off chain definitions; seven macros pass | fourth_route (`make scan-sim-routed`, `make bist-sim`) |
| Routing | no violation, signals on Metal1 to Metal5 | 0 router violations; routing and antenna groups pass; 2.33 m of wire | fourth_route |
| TDO | 16 ns output delay into 10 pF | -3.544 / -1.219 / -0.103 ns slow / typical / fast | fourth_route |
| Hold buffers | under 8% of cell area | 2.38% (913 buffers, 14,938 um2) | fourth_route (`make check-hold-buffers`) |
| Static IR drop | 1.6% per rail at the workload | 1.28% VDD, 1.49% VSS at 57.6 mW on four lanes at 1080p60 | fourth_route |
| IR drop in BIST (estimate) | straps sized for BIST | 1.37% VDD, 1.56% VSS at 61.6 mW | fourth_route (`make signoff-bist`) |
| Slew, capacitance | Liberty's and the SDC's limits | no slew miss; one pin over capacitance (376 fF at slow) | fourth_route |
| Clock-pin slew | 150 ps at typical | 91.37 ps worst | fourth_route |
| Equivalence, RTL match, structure, crossings | pass | pass | fourth_route |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | fourth_route |
| LVS | clean | 26 of 26 items pass | fourth_route |
| DRC | clean, with density | density rules: Metal1 to Metal5 pass over the die (39.3 to 48.8%), and only Activ over the die (34.72%) and the 800 um windows that overlap the PHY's quadrant fail; the rest of the deck was still running at this commit (on run third_route's GDS only density failed) | fourth_route |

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
- The flow from synthesis through scan, clock trees, routing, timing repair,
  GDS with seal ring and fill, and the hand-off views with chain definitions
  traced on the routed netlist.
- Link-clock setup, hold, slew and clock-pin slew, closed in run
  fourth_route.
- The project's own checks of the targets that sign-off does not measure,
  each shown failing on a bad input (`make check-targets`, `make
  check-targets-bad`, doc/test.rst); all pass on run fourth_route.

Open (TDO and the densities are rows of signoff/pending):
- TDO misses its budget, as the design review expected. The launch flop
  already sits beside its pad on the TCK pad's own net, and the 30 mA output
  pad into 10 pF alone misses by 1.5 ns at slow.
- Capacitance at u_core.u_line_buffer.ram_data[302] (376 fF against 300 at
  slow in run fourth_route), a net that runs round u_line_ram[3] further
  than global route estimated. The repair stage now gives a driver over its
  limit the next drive of its own cell; a repair round with that step on
  fourth_route's repaired database ended clean (sg13g2_sdfrbpq_1 to _2,
  whose limit is 600 fF), and the row is no longer in signoff/pending. The
  release run measures it again.
- Density over the PHY quadrant, which is an empty black box until the PHY's
  own layout is merged: Activ over the die (34.72%) and the 800 um windows
  that overlap the quadrant. The project's own metal fill closed every
  other window and the die-wide Metal1 to Metal5 rules.
- One `make signoff` from a clean checkout at one commit has not yet been
  run. Run fourth_route ran the sign-off groups one at a time on one build,
  and the DRC deck had not finished on it.
- Release 1.0 has not been made.

runs/signoff.csv is sign-off's record of figures from the timing and layout
groups of run fourth_route, written by `signoff run --only timing,layout
--record` and committed as it came. That run ended with slack and
electrical open, both on their pending rows, and every other group it ran
passing.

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

CI uses eight threads at most and runs whatever does not wait on something
else side by side. The two function runs of sign-off take four threads
between them. The flow stages up to scan stitching take the other four, one
stage at a time and with the thread counts they have when run alone, so
their results are the same. Every check after them runs on one thread, and
the checks share the job slots, which grow as the function runs end. It
takes about 15 minutes, and each target in the list also runs on its own.
`make signoff` builds the whole chip to the GDS with the hand-off views,
runs the whole sign-off, the BIST-mode power run and the project's own
checks, which takes hours (the DRC deck alone took 104 minutes on run
third_route's GDS).
`make handoff` writes the hand-off views into build/handoff. `make place`,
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
