# HEADWATER-EDPB

HEADWATER-EDPB is an HDMI-to-eDP panel self-refresh bridge in IHP SG13G2. It
receives DVI-mode TMDS video from a hard HDMI/eDP PHY, keeps four lines of it
in six SRAMs, and sends it to an eDP panel on two or four DisplayPort lanes at
2.43 Gbit/s, with a 121.5 MHz link clock. When the picture has been still for
a programmed number of frames, it lets the panel refresh itself and stops the
lanes. One flat chip, `edpb_chip`: a pad ring, the PHY in the south-west
corner, seven 512x64 SRAMs, a JTAG TAP with memory BIST and full scan.

![routed die](runs/final.png)

The picture is the routed die at 2716 um (`make build/flow/final.png`), with
the power grid hidden. The PHY is the empty quadrant at the lower left; the
SRAMs line the arms of the L.

**Status: not signed off.** The chip has been taken from the frozen RTL
(commit ac40b4c) through scan, clock trees, routing and a timing repair stage
to a filled GDS with seal ring, and every group of the sign-off has been run
on it. After run third_route it still misses link-clock setup by 0.029 ns at
five SRAM input registers, TDO's output budget (as the design review
expects), slew and capacitance on 19 and 27 wires round the SRAMs, the
clock-pin slew at one pin (164.59 ps), and the density rules over the PHY's
empty black box. Each miss is listed in signoff/pending.

## Targets and results

Figures come from three builds of the RTL of commit ac40b4c. Run
third_route (runs/third_route.rst) reran the 2716 um build from the clock
tree on, with the flow of commit e45166c, and gives the timing, electrical,
clock and hold-buffer figures; only sign-off's timing and layout groups ran
on it. Run second_route (runs/second_route.rst) gives the rest: its 2716 um
build (flow of commit 26a2b77) the layout, power, LVS and own-check figures,
and its 2670 um build (flow of commit cef23cf) the DRC, logic, gate-level
and BIST-mode figures. The DRC deck, which takes 75 minutes, has not run on
a 2716 um GDS.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock setup, slow corner | 8.230 ns, 3% uncertainty, 5% OCV | -0.029 ns on 5 endpoints, the first input register stage of u_line_ram[3] to [5]; the BIST compare miss of second_route (-0.540 ns) is gone | third_route |
| Hold, slow and fast | 50 ps uncertainty | passes in every mode and corner; worst +0.050 ns | third_route |
| Link clock insertion | at most 2.7 ns | 2.248 / 1.547 / 1.107 ns slow / typical / fast (`make check-insertion`) | third_route |
| Starting utilization of the L | 52% | 52.03% (54.52% on the 2670 um die) | second_route 2716 um |
| Cells | about 32,000 planned, 64,000 ceiling | 28,889 after synthesis, 35,554 routed (no fill) | second_route 2716 um |
| SRAMs | seven | seven (LINES = 4) | lines_study |
| Throughput, four and two lanes | 2.0 pixels per TMDS cycle | 2.000 on both | bench runs workload4, workload2 |
| BIST | under 8,000 link cycles | 5,310 in the bench and on the routed netlist | second_route 2716 um (`make check-bist-cycles`, `make bist-sim`) |
| Coverage | 90% of lines and branches | 98.6% of lines, 97.5% of branches | sign-off coverage, commit 304e42b |
| Mutants | 85% of 30, 70% of 20 in control | 26 of 30, 18 of 20 | sign-off mutants, commit 304e42b |
| Scan chains | six within 2%, a lockup at every crossing, stitching under 5% | 925 to 926 flops, two lockups, 4.61% of signal HPWL on the routed database | second_route 2716 um (`make check-scan`) |
| Scan shift and BIST on the routed netlist | pass | six chains shift; seven macros pass | second_route 2716 um (`make scan-sim-routed`, `make bist-sim`) |
| Routing | no violation, signals on Metal1 to Metal5 | 0 router violations, 0 antennas, 2.33 m of wire | second_route 2716 um |
| TDO | 16 ns output delay into 10 pF | -4.438 / -1.850 / -0.570 ns slow / typical / fast | third_route |
| Hold buffers | under 8% of cell area | 2.14% (818 buffers, 13,358 um2) | third_route (`make check-hold-buffers`) |
| Static IR drop | 1.6% per rail at the workload | 1.51% (18.1 mV) at 57.6 mW on four lanes at 1080p60 | second_route 2716 um |
| IR drop in BIST (estimate) | straps sized for BIST | 1.50% (18.0 mV) at 61.6 mW | second_route 2670 um (`make signoff-bist`) |
| Slew, capacitance | Liberty's and the SDC's limits | 19 pins over slew and 27 over capacitance at slow (72 and 35 in second_route) | third_route |
| Clock-pin slew | 150 ps at typical | 164.59 ps at one pin, u_line_ram[1].pin_data[63] (206 ps at 14 TAP pins in second_route) | third_route |
| Equivalence, RTL match, structure, crossings | pass | pass | second_route 2670 um |
| Gate-level simulation | every bench run on both netlists | 22 of 22 | second_route 2670 um |
| LVS | clean | 26 of 26 items pass | second_route 2716 um |
| DRC | clean, with density | density fails over the PHY's empty quadrant (Activ 34.70%, Metal1 to Metal5 28.0 to 33.6% of the die, against 35%); every other rule passes | second_route 2670 um |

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
  GDS with seal ring and metal, Activ and poly fill, and the hand-off views.
- The project's own checks of the targets that sign-off does not measure,
  each shown failing on a bad input (`make check-targets`, `make
  check-targets-bad`, doc/test.rst).

Open, each listed in signoff/pending:
- Link-clock setup at the first input register stage of the south SRAMs
  (-0.029 ns on five endpoints). The repair stage sizes only.
- TDO misses its budget, as the design review expected: even a launch flop
  on the TCK pad with no buffer would miss by about 3.0 ns at slow.
- Slew and capacitance on 19 and 27 wires that the router took further round
  the SRAMs than global route did, and clock-pin slew at one register of
  u_line_ram[1] (164.59 ps).
- Density over the PHY quadrant, which is an empty black box until the PHY's
  own layout is merged.
- The DRC deck, LVS, power, the logic group and gate-level simulation have
  not been run on the third_route build, and the DRC deck on no 2716 um GDS.

runs/signoff.csv is sign-off's record of figures, written by `signoff run
--record` from the timing and layout groups of run third_route and
committed as it came.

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
checks, which takes hours (the DRC deck alone took 75 minutes on this die).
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
