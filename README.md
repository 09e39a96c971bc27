# HEADWATER-EDPB

HEADWATER-EDPB is an HDMI-to-eDP panel self-refresh bridge in IHP SG13G2. It
receives DVI-mode TMDS video from a hard HDMI/eDP PHY, keeps four lines of it
in six SRAMs, and sends it to an eDP panel on two or four DisplayPort lanes at
2.43 Gbit/s, with a 121.5 MHz link clock. When the picture has been still for
a programmed number of frames, it lets the panel refresh itself and stops the
lanes. One flat chip, `edpb_chip`: a pad ring, the PHY in the south-west
corner, seven 512x64 SRAMs, a JTAG TAP with memory BIST and full scan.

![placed die](runs/place.png)

The picture is the globally placed die (`make place`). The PHY is the empty
quadrant at the lower left; the SRAMs line the arms of the L.

**Status: not signed off.** The chip has been taken from RTL through scan
stitching, clock trees and routing to a filled GDS with seal ring, and the
sign-off has been run on it piece by piece. It fails at link-clock setup on
the south SRAM stack, TDO, slew at SRAM inputs, the PHY view's missing supply
pins and one LVS item. What is closed and what is open is listed
below.

## Targets and results

Each figure names its run. Runs at commit e2f27b4 are recorded in
runs/first_route.rst, the bench and RTL checks in runs/first_mutants.rst,
the floorplan in runs/trial_placement.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Link clock setup, slow corner | 8.230 ns, 3% uncertainty, 5% OCV | -1.33 ns on 19 endpoints at sign-off (+0.11 ns at global route) | first_route |
| Hold, slow and fast | 50 ps uncertainty | -0.032 ns at one endpoint at fast | first_route |
| Link clock insertion | at most 2.7 ns | 2.18 / 1.46 / 1.05 ns slow / typical / fast | first_route |
| Starting utilization of the L | 52% | 51.79% on a 2670 um die | trial_placement |
| Cells | about 32,000 planned, 64,000 ceiling | 24,602 after synthesis, 30,563 routed (no fill) | trial_placement, first_route |
| SRAMs | seven | seven (LINES = 4) | lines_study |
| Throughput, four and two lanes | 2.0 pixels per TMDS cycle | 2.000 on both | bench runs workload4, workload2 |
| BIST | under 8,000 link cycles | about 5,200 | bench run bist |
| Coverage | 90% of lines and branches | passes | `make ci` at commit e9fc744 |
| Mutants | 26 of 30, 14 of 20 in control | 25 of 30, 18 of 20 | `make ci` at commit e9fc744 |
| Scan chains | six within 2%, lockups, stitching under 5% | 749 to 750 flops, two lockups, 3.1% of signal HPWL added (7.3% summed pin to pin) | `make ci-dft` at commit bf4c11c |
| Routing | no violation, Metal1 to Metal5 | 0 router violations, 0 antennas, 2.04 m | first_route |
| TDO | 16 ns output delay into 10 pF | -4.13 / -1.65 / -0.42 ns slow / typical / fast | first_route |
| Hold buffers | under 8% of cell area | not measured yet | |
| Static IR drop | 1.6% per rail at the workload | not run | |
| DRC, LVS | clean | LVS fails on one item (devices, inside the PHY quadrant, cause not found); DRC not finished | first_route |

## Closed and open

Closed:
- Interface specification, design plan, floorplan, design review table,
  integration notes, test plan, scan description (doc/).
- Every RTL unit, with unit testbenches under tests/unit.
- The top-level testbench with its reference model, PHY model, panel model
  and a fault-injecting SRAM model; all runs pass on the RTL, and coverage is
  above 90% of lines and branches.
- Constraints for the five modes; early sign-off passes in all of them.
- The flow from synthesis through placement, scan stitching, clock trees,
  routing, GDS and hand-off views, with the view, floorplan and scan checks
  and the scan shift simulation.

Open, each listed in signoff/pending where sign-off or CI reports it:
- The mutant check catches 25 of 30 mutants against a bar of 26; the five
  survivors are explained in doc/verification.rst.
- Link-clock setup into the south SRAM stack after routing, and slew at the
  SRAM inputs there: an ECO round, and a register per macro on the line
  buffer's write port.
- TDO misses its budget, as the design review expected.
- The PHY abstract needs supply pins; its clock pins load the board's buffer
  beyond its limit.
- LVS of the regenerated GDS, DRC with density, IR drop, power, gate-level
  simulation, equivalence, the scan and BIST simulations on the routed
  netlist.
- RTL is not frozen yet.

## Running it

The test command is `make ci`. It runs, from a clean checkout:

- `signoff run signoff/edpb_chip.toml --only lock,design,bench,coverage,mutants`
- the unit testbenches (`make unit`)
- synthesis through global placement with the view and floorplan checks,
  each also shown failing on a bad input (`make ci-flow`)
- scan stitching with the chain check and the shift simulation, each also
  shown failing on a broken chain (`make ci-dft`)
- `signoff run --early` on the placed database (`make ci-early`)

It takes about 25 minutes. `make signoff` builds the whole chip to the GDS
and runs the whole sign-off, which takes hours; `make handoff` writes the
hand-off views into build/handoff. `make place`, `make image` and the stage targets
in flow/flow.mk build the parts on their own.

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
