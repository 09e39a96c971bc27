#!/usr/bin/env python3
"""BIST length in the top-level bench's bist run, against 8,000 link cycles.

Builds the bench in Verilator and runs +test=bist, or reads the log of such a
run (--log). Exit status 1 on a miss, 2 when the figure cannot be had.
"""
import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

LIMIT = 8000
DONE = re.compile(r"^NOTE [0-9.]+ us: (.*): BIST done ([0-9]+) link cycles after its start")
LATE = re.compile(r"BIST not done after")


def give_up(message):
    print(f"FAIL: {message}")
    sys.exit(2)


def run_bench(out, threads):
    design = json.loads(Path("design.json").read_text())
    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    # the bench's PHY model replaces the RTL's black box of the same name
    files = [name for name in design["files"] if name != "rtl/edpb_phy.sv"]
    files += ["tb/sram_model.sv", "tb/edpb_phy_model.sv"] + bench["files"]
    for name in files:
        if not Path(name).is_file():
            give_up(f"{name} is missing")
    out.mkdir(parents=True, exist_ok=True)

    # The kit cells of the RTL from their Liberty functions, with the clock
    # gate and the latch written by hand, as in the netlist simulations.
    lib = Path(os.environ.get("PLATFORM_DIR", "")) / "lib"
    script = (f"read_liberty -ignore_miss_func {lib}/sg13g2_stdcell_typ_1p20V_25C.lib; "
              f"read_liberty -ignore_miss_func {lib}/sg13g2_io_typ_1p2V_3p3V_25C.lib; "
              f"delete sg13g2_dllrq_1; write_verilog -noattr {out}/cells.v")
    try:
        status = subprocess.run(["yosys", "-q", "-l", str(out / "cells.log"), "-p", script],
                                stdout=subprocess.DEVNULL, timeout=300).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        give_up(f"no cell models: {error}")
    if status != 0:
        give_up(f"no cell models (see {out / 'cells.log'})")
    files += ["scripts/netlist_cells.sv", str(out / "cells.v")]

    # The bench's main process is one very large function, which the C++
    # compiler takes over half an hour to optimize, so it is compiled at -O0.
    build = ["verilator", "--binary", "--timing", "-j", str(threads), "-CFLAGS", "-O0", "-Wno-fatal", "-Wno-lint",
             "-Wno-style", "--timescale", bench.get("timescale", "1ns/1ps"), "--top-module", bench["top"],
             "-Mdir", str(out / "obj")] + files
    with open(out / "build.log", "w") as log:
        try:
            status = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
        except (OSError, subprocess.TimeoutExpired) as error:
            give_up(f"the bench was not built: {error}")
    if status != 0:
        give_up(f"verilator failed (see {out / 'build.log'})")
    log_path = out / "bench_bist.log"
    with open(log_path, "w") as log:
        try:
            subprocess.run([str(out / "obj" / f"V{bench['top']}"), "+test=bist", f"+period_ns={period}"],
                           stdout=log, stderr=subprocess.STDOUT, timeout=600)
        except (OSError, subprocess.TimeoutExpired) as error:
            give_up(f"the bist run did not finish: {error}")
    return log_path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--log", type=Path, help="log of a bist run to read instead of running the bench")
    parser.add_argument("--out", type=Path, default=Path("build/checks/bench"), help="build folder of the bench")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    log_path = args.log if args.log else run_bench(args.out, args.threads)
    try:
        lines = log_path.read_text(errors="replace").splitlines()
    except OSError as error:
        give_up(f"cannot read {log_path}: {error}")

    runs = []
    late = 0
    for line in lines:
        match = DONE.match(line)
        if match:
            runs.append((match.group(1), int(match.group(2))))
        elif LATE.search(line):
            late += 1
            print(line)
    if not any(line.startswith("summary bist:") for line in lines):
        give_up(f"{log_path} has no summary line of the bist run")
    if not runs and not late:
        give_up(f"{log_path} gives no BIST length")

    misses = late
    for name, cycles in runs:
        verdict = "within" if cycles < LIMIT else "over"
        print(f"{name}: {cycles} link cycles, {verdict} the limit of {LIMIT}")
        if cycles >= LIMIT:
            misses += 1
    print(f"check_bist_cycles: {len(runs)} runs, longest {max((c for _, c in runs), default=0)} link cycles, "
          f"{misses} over the limit")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
