#!/usr/bin/env python3
"""Checks the PHY's abstract and timing views against its RTL ports and timing figures."""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import tempfile

CORNERS = ("slow", "typ", "fast")
TOLERANCE = 1e-6

# interface figures at the PHY's pins
TMDS_VALID_NS = 4.2
TMDS_HELD_NS = 0.0
LANE_SETUP_NS = 2.9
LANE_HOLD_NS = 0.0

CORE_PIN_LAYERS = {"Metal2", "Metal3", "Metal4"}
SUPPLY_PIN_LAYERS = {"TopMetal1", "TopMetal2"}
SUPPLY_PINS = {"VDD": "power", "VSS": "ground"}
PAD_PIN_LAYERS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
PAD_SIDE_PINS = {
    "REFCLK", "HDMI_CLK_P", "HDMI_CLK_N", "HDMI_D0_P", "HDMI_D0_N", "HDMI_D1_P",
    "HDMI_D1_N", "HDMI_D2_P", "HDMI_D2_N", "EDP_L0_P", "EDP_L0_N", "EDP_L1_P",
    "EDP_L1_N", "EDP_L2_P", "EDP_L2_N", "EDP_L3_P", "EDP_L3_N", "REXT",
}


class CannotRun(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error}")


def rtl_ports(path):
    text = read_text(path)
    match = re.search(r"module\s+edpb_phy\s*\((.*?)\);", text, re.S)
    if not match:
        raise CannotRun(f"no module edpb_phy in {path}")
    ports = {}
    buses = {}
    declaration = re.compile(
        r"(input|output|inout)\s+(?:wire|logic)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)")
    for direction, high, low, name in declaration.findall(match.group(1)):
        if high:
            bits = range(min(int(high), int(low)), max(int(high), int(low)) + 1)
            buses[name] = (direction, int(high), int(low))
            for bit in bits:
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
            buses[name] = (direction, None, None)
    if not ports:
        raise CannotRun(f"no ports found for edpb_phy in {path}")
    return ports, buses


def lef_pins(path):
    text = read_text(path)
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", body)
        use = re.search(r"USE\s+(\w+)", body)
        layers = set(re.findall(r"LAYER\s+(\w+)\s*;", body.split("PORT", 1)[-1]))
        pins[name] = (direction.group(1).lower() if direction else None,
                      use.group(1).lower() if use else "signal", layers)
    if not pins:
        raise CannotRun(f"no pins in {path}")
    return (float(size.group(1)), float(size.group(2))) if size else None, pins


def run_sta(script, workdir):
    sta = shutil.which("sta")
    if not sta:
        raise CannotRun("sta is not on PATH")
    path = os.path.join(workdir, "run.tcl")
    with open(path, "w") as handle:
        handle.write(script)
    try:
        result = subprocess.run([sta, "-no_init", "-no_splash", "-exit", path], cwd=workdir,
                                capture_output=True, text=True, timeout=120)
    except subprocess.TimeoutExpired:
        raise CannotRun("sta timed out")
    output = result.stdout + result.stderr
    if result.returncode != 0 or "\nError" in "\n" + output or "DONE" not in output:
        raise CannotRun(f"sta failed:\n{output[-3000:]}")
    return output


def liberty_pins(lib, workdir):
    script = f"""read_liberty {{{os.path.abspath(lib)}}}
foreach pin [get_lib_pins edpb_phy/*] {{
  puts "PIN [get_name $pin] [get_property $pin direction]"
}}
puts DONE
"""
    output = run_sta(script, workdir)
    names = {}
    for line in output.splitlines():
        if line.startswith("PIN "):
            _, name, direction = line.split()
            names[name] = "inout" if direction == "bidirect" else direction
    # keep bus bits and single pins, not the bus names themselves
    bits = {name: direction for name, direction in names.items()
            if "[" in name or not any(other.startswith(name + "[") for other in names)}
    return bits


def wrapper(buses, present):
    ports = []
    lines = []
    connections = []
    for name, (direction, high, low) in buses.items():
        bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(low, high + 1)]
        if not all(bit in present for bit in bits):
            continue
        width = "" if high is None else f"[{high}:{low}] "
        ports.append(name)
        lines.append(f"  {direction} {width}{name};")
        connections.append(f".{name}({name})")
    return ("module phy_view_check (" + ", ".join(ports) + ");\n" + "\n".join(lines)
            + "\n  edpb_phy u_phy (" + ", ".join(connections) + ");\nendmodule\n")


def liberty_figures(lib, buses, present, workdir):
    with open(os.path.join(workdir, "wrapper.v"), "w") as handle:
        handle.write(wrapper(buses, present))
    period = 10.0
    script = f"""read_liberty {{{os.path.abspath(lib)}}}
read_verilog wrapper.v
link_design phy_view_check
create_clock -name link_clk -period {period} [get_ports REFCLK]
create_clock -name hdmi_clk -period {period} [get_ports HDMI_CLK_P]
create_generated_clock -name tmds_clk -source [get_ports HDMI_CLK_P] -divide_by 2 \\
  [get_pins u_phy/TMDS_CLK]
set_input_delay 0 -clock link_clk [get_ports {{LANE_D* LANE_EIDLE*}}]
# timing must be up to date before arrivals are read as properties
report_worst_slack -max
foreach pin [get_pins {{u_phy/TMDS_D[*] u_phy/RX_LOCK}}] {{
  set values {{}}
  foreach property {{arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall}} {{
    lappend values [get_property $pin $property]
  }}
  puts "ARRIVAL [get_full_name $pin] $values"
}}
foreach pin [get_pins {{u_phy/LANE_D[*] u_phy/LANE_EIDLE[*]}}] {{
  foreach delay {{max min}} {{
    set ends [find_timing_paths -to $pin -path_delay $delay]
    if {{[llength $ends] == 0}} {{
      puts "CHECK [get_full_name $pin] $delay none none"
    }} else {{
      set end [lindex $ends 0]
      puts "CHECK [get_full_name $pin] $delay [get_property $end slack] [get_name [get_property $end endpoint_clock]]"
    }}
  }}
}}
set_propagated_clock [all_clocks]
report_worst_slack -max
puts "LINK_DELAY [get_property [get_pins u_phy/LINK_CLK] arrival_max_rise]"
puts DONE
"""
    output = run_sta(script, workdir)
    arrivals, checks, link_delay = {}, {}, None
    for line in output.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "ARRIVAL":
            arrivals[fields[1]] = [to_float(value) for value in fields[2:6]]
        elif fields[0] == "CHECK":
            slack = to_float(fields[3])
            if fields[2] == "max":
                figure = period - slack if slack is not None else None
            else:
                figure = 0.0 - slack if slack is not None else None
            checks.setdefault(fields[1], {})[fields[2]] = (figure, fields[4])
        elif fields[0] == "LINK_DELAY":
            link_delay = to_float(fields[1])
    return arrivals, checks, link_delay


def to_float(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if math.isfinite(value) and abs(value) < 1e20 else None


def span(values):
    known = [value for value in values if value is not None]
    if not known:
        return "none"
    low, high = show(min(known)), show(max(known))
    return low if low == high else f"{low} to {high}"


def grouped(failures):
    """Merges findings that differ only in the bit of a bus."""
    groups = {}
    for failure in failures:
        key = re.sub(r"(\w+)\[\d+\]", r"\1[*]", failure)
        groups.setdefault(key, []).append(failure)
    return [items[0] if len(items) == 1 else f"{key} ({len(items)} pins)"
            for key, items in groups.items()]


def same(value, expected):
    return value is not None and abs(value - expected) <= TOLERANCE


def show(value):
    return "none" if value is None else f"{value + 0.0:.3f}"


def check(arguments):
    failures = []
    ports, buses = rtl_ports(arguments.rtl)

    # abstract
    size, pins = lef_pins(arguments.lef)
    for name, direction in ports.items():
        if name not in pins:
            failures.append(f"LEF: pin {name} of the RTL is missing")
            continue
        lef_direction, use, layers = pins[name]
        if lef_direction != direction:
            failures.append(f"LEF: pin {name} is {lef_direction}, the RTL has {direction}")
        if use != "signal":
            failures.append(f"LEF: pin {name} has USE {use.upper()}, expected SIGNAL")
        allowed = PAD_PIN_LAYERS if name in PAD_SIDE_PINS else CORE_PIN_LAYERS
        if not layers or not layers <= allowed:
            failures.append(f"LEF: pin {name} on {sorted(layers)}, allowed {sorted(allowed)}")

    # The core's grid reaches the supply pins only on the top metals.
    for name, expected in SUPPLY_PINS.items():
        if name not in pins:
            failures.append(f"LEF: supply pin {name} is missing")
            continue
        _, use, layers = pins[name]
        if use != expected:
            failures.append(f"LEF: supply pin {name} has USE {use.upper()}, expected {expected.upper()}")
        if not layers or not layers <= SUPPLY_PIN_LAYERS:
            failures.append(f"LEF: supply pin {name} on {sorted(layers)}, "
                            f"allowed {sorted(SUPPLY_PIN_LAYERS)}")
    for name, (_, use, _) in pins.items():
        if name not in ports and name not in SUPPLY_PINS:
            failures.append(f"LEF: pin {name} ({use}) is neither in the RTL nor a supply pin")
    if arguments.settings:
        settings = read_text(arguments.settings)
        die = re.search(r"set\s+die_side\s+([\d.]+)", settings)
        origin = re.search(r"set\s+phy_origin\s+([\d.]+)", settings)
        side = float(die.group(1)) / 2 - float(origin.group(1)) if die and origin else None
        if side is None or size is None or not same(size[0], side) or not same(size[1], side):
            failures.append(f"LEF: size {size} does not reach from the PHY's origin to the die's "
                            f"centre in {arguments.settings}")
    supplies = len([name for name in pins if name in SUPPLY_PINS])
    print(f"LEF {arguments.lef}: {len(pins) - supplies} signal and {supplies} supply pins, "
          f"size {size[0]:.3f} x {size[1]:.3f} um" if size else f"LEF {arguments.lef}: no SIZE")

    # timing views
    for corner in CORNERS:
        lib = getattr(arguments, corner)
        if not os.path.isfile(lib):
            raise CannotRun(f"no {corner} view at {lib}")
        with tempfile.TemporaryDirectory() as workdir:
            present = liberty_pins(lib, workdir)
            for name, direction in ports.items():
                if name not in present:
                    failures.append(f"{corner}: pin {name} of the RTL is missing from {lib}")
                elif present[name] != direction:
                    failures.append(f"{corner}: pin {name} is {present[name]}, the RTL has {direction}")
            arrivals, checks, link_delay = liberty_figures(lib, buses, present, workdir)

        latest = max((value for values in arrivals.values() for value in values[:2]
                      if value is not None), default=None)
        earliest = min((value for values in arrivals.values() for value in values[2:]
                        if value is not None), default=None)
        setups = {pin: result["max"][0] for pin, result in checks.items()}
        holds = {pin: result["min"][0] for pin, result in checks.items()}
        print(f"{corner}: REFCLK to LINK_CLK {show(link_delay)} ns, TMDS_D valid {show(latest)} ns, "
              f"held {show(earliest)} ns, LANE setup {span(setups.values())} ns, "
              f"hold {span(holds.values())} ns")

        for pin in [name for name in ports if name.startswith("TMDS_D[")] + ["RX_LOCK"]:
            values = arrivals.get(f"u_phy/{pin}")
            if values is None or any(value is None for value in values):
                failures.append(f"{corner}: {pin} has no arc from TMDS_CLK")
                continue
            if max(values[:2]) > TMDS_VALID_NS + TOLERANCE or min(values[2:]) < TMDS_HELD_NS - TOLERANCE:
                failures.append(f"{corner}: {pin} changes {show(min(values[2:]))} to "
                                f"{show(max(values[:2]))} ns after TMDS_CLK, outside "
                                f"{TMDS_HELD_NS} to {TMDS_VALID_NS}")
            if corner == "slow" and not same(max(values[:2]), TMDS_VALID_NS):
                failures.append(f"slow: {pin} valid {show(max(values[:2]))} ns after TMDS_CLK, "
                                f"expected {TMDS_VALID_NS}")
            # Hold reads the earliest change at every corner, which only the held arc gives.
            if not same(min(values[2:]), TMDS_HELD_NS):
                failures.append(f"{corner}: {pin} held {show(min(values[2:]))} ns after TMDS_CLK, "
                                f"expected {TMDS_HELD_NS}")

        for pin in [name for name in ports if name.startswith(("LANE_D[", "LANE_EIDLE["))]:
            result = checks.get(f"u_phy/{pin}", {})
            setup, setup_clock = result.get("max", (None, "none"))
            hold, hold_clock = result.get("min", (None, "none"))
            if not same(setup, LANE_SETUP_NS) or setup_clock != "link_clk":
                failures.append(f"{corner}: {pin} setup {show(setup)} ns to {setup_clock}, "
                                f"expected {LANE_SETUP_NS} to link_clk")
            if not same(hold, LANE_HOLD_NS) or hold_clock != "link_clk":
                failures.append(f"{corner}: {pin} hold {show(hold)} ns to {hold_clock}, "
                                f"expected {LANE_HOLD_NS} to link_clk")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", default="rtl/edpb_phy.sv")
    parser.add_argument("--lef", default="views/edpb_phy.lef")
    parser.add_argument("--settings", default="flow/settings.tcl")
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", default=f"views/edpb_phy_{corner}.lib")
    arguments = parser.parse_args()
    try:
        failures = check(arguments)
    except CannotRun as error:
        print(f"ERROR: {error}")
        return 2
    for failure in grouped(failures):
        print(f"FAIL: {failure}")
    print(f"PHY views: {'FAIL' if failures else 'PASS'} ({len(failures)} findings)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
