#!/usr/bin/env python3
"""Changed registers and their new fan-in cones, from two synthesized netlists of edpb_chip."""
import argparse
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

REGISTER = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
BLACK_BOX = re.compile(r"^(sg13g2_IOPad|RM_IHPSG13_|edpb_phy$|sg13g2_slgcp_|sg13g2_lgcp_)")
SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")


def liberty_outputs(paths):
    """Output pins of every cell in the Liberty files, bus members by name."""
    outputs = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
            if match:
                pin = match.group(2)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


def liberty_functions(path):
    """Python expressions of each cell output's Liberty function, on integers as bit vectors."""
    functions = defaultdict(dict)
    cell = None
    pin = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*cell\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            text = re.sub(r"\b1\b", "-1", text)
            functions[cell][pin] = compile(text, cell + "/" + pin, "eval")
    return functions


def parse_netlist(path):
    """Instances of a flat netlist written by write_verilog -noattr: name -> (master, {pin: net})."""
    text = open(path).read()
    body = text[text.index(";") + 1:]
    instances = {}
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(\S+)\s*;", body, re.M):
        ports[unescape(match.group(2))] = match.group(1)
    pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);\s*$", re.M | re.S)
    for match in pattern.finditer(body):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "inout", "module", "endmodule", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\((.*?)\)\s*(?:,|$)", connections, re.S):
            value = pin.group(2).strip()
            if value.startswith("{"):
                bits = [unescape(bit) for bit in split_concat(value[1:-1])]
                width = len(bits)
                for index, net in enumerate(bits):
                    pins["%s[%d]" % (pin.group(1), width - 1 - index)] = net
            elif value:
                pins[pin.group(1)] = unescape(value)
        instances[unescape(name)] = (master, pins)
    return instances, ports


def split_concat(text):
    return re.findall(r"\\\S+|[^,\s]+", text)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def base_name(register):
    return SUFFIX.sub("", register)


class Netlist:
    def __init__(self, path, outputs):
        self.instances, self.ports = parse_netlist(path)
        self.outputs = outputs
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.registers = {base_name(name): name for name, (master, _) in self.instances.items()
                          if REGISTER.match(master)}

    def is_output(self, master, pin):
        bare = pin.split("[")[0]
        return pin in self.outputs[master] or bare in self.outputs[master]

    def kind(self, name):
        master = self.instances[name][0]
        if REGISTER.match(master):
            return "register"
        if BLACK_BOX.match(master):
            return "black_box"
        return "logic"

    def simulate(self, inputs, values_of_point, functions):
        """Values of the cut outputs for the cut inputs' values (integers as bit vectors)."""
        if not hasattr(self, "order"):
            self.order = self.logic_order()
        value = {net: values_of_point[point] for point, net in inputs.items()}
        for name in self.order:
            master, pins = self.instances[name]
            arguments = {pin: value.get(net, 0) for pin, net in pins.items()
                         if not self.is_output(master, pin)}
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    value[net] = eval(functions[master][pin], {}, arguments)
        return value

    def logic_order(self):
        waiting = {}
        ready = []
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            if self.kind(name) != "logic":
                continue
            count = 0
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    continue
                source = self.driver.get(net)
                if source and self.kind(source[0]) == "logic":
                    users[source[0]].append(name)
                    count += 1
            waiting[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for user in users[name]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(waiting):
            sys.exit("FAIL: the netlist has a combinational loop")
        return order

    def cone(self, roots):
        """Logic cells behind the given nets, up to registers, black boxes and ports."""
        cells = set()
        leaves = set()
        stack = list(roots)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                leaves.add(net)
                continue
            name, _ = self.driver[net]
            if self.kind(name) != "logic":
                leaves.add(net)
                continue
            if name in cells:
                continue
            cells.add(name)
            master, pins = self.instances[name]
            for pin, input_net in pins.items():
                if not self.is_output(master, pin):
                    stack.append(input_net)
        return cells, leaves


def cut_point(netlist, net, renamed):
    """Name of a cone's leaf that both netlists share: a register, a black-box pin or a port."""
    if net not in netlist.driver:
        return "port:" + net
    name, pin = netlist.driver[net]
    if netlist.kind(name) == "register":
        return "q:" + renamed.get(base_name(name), base_name(name))
    return "bb:%s/%s" % (name, pin)


def cut_ports(netlist, renamed):
    """Cut points of a netlist: registers and black boxes become inputs and outputs."""
    inputs = {}
    outputs = {}
    for name, (master, pins) in netlist.instances.items():
        kind = netlist.kind(name)
        if kind == "logic":
            continue
        for pin, net in pins.items():
            if netlist.is_output(master, pin):
                inputs[cut_point(netlist, net, renamed)] = net
            elif kind == "register":
                register = renamed.get(base_name(name), base_name(name))
                outputs["%s:%s" % (pin, register)] = net
            elif net not in netlist.ports:
                outputs["in:%s/%s" % (name, pin)] = net
    return inputs, outputs


def write_cut_model(netlist, path, inputs, outputs, all_inputs, all_outputs):
    """Combinational model with every cut point of both netlists as a port."""
    nets = set(inputs.values()) | set(outputs.values())
    for name, (master, pins) in netlist.instances.items():
        if netlist.kind(name) == "logic":
            nets.update(pins.values())
    with open(path, "w") as out:
        names = ["\\%s " % port for port in sorted(all_inputs) + sorted(all_outputs)]
        out.write("module cut(%s);\n" % ", ".join(names))
        for net in sorted(nets):
            out.write("  wire \\%s ;\n" % net)
        for port in sorted(all_inputs):
            out.write("  input \\%s ;\n" % port)
            if port in inputs:
                out.write("  assign \\%s = \\%s ;\n" % (inputs[port], port))
        for port in sorted(all_outputs):
            out.write("  output \\%s ;\n" % port)
            if port in outputs:
                out.write("  assign \\%s = \\%s ;\n" % (port, outputs[port]))
        for name, (master, pins) in netlist.instances.items():
            if netlist.kind(name) != "logic":
                continue
            connections = ", ".join(".%s(\\%s )" % (pin, net) for pin, net in sorted(pins.items()))
            out.write("  %s \\%s  (%s);\n" % (master, name, connections))
        out.write("endmodule\n")


def find_renames(old, new):
    """Registers that only changed their name: same cell, clock, reset and cone leaves."""
    gone = [base for base in old.registers if base not in new.registers]
    added = [base for base in new.registers if base not in old.registers]

    def signature(netlist, base):
        master, pins = netlist.instances[netlist.registers[base]]
        _, leaves = netlist.cone([pins["D"]])
        points = sorted(cut_point(netlist, leaf, {}) for leaf in leaves)
        return (master, pins.get("CLK"), pins.get("RESET_B"), tuple(points))

    old_signatures = defaultdict(list)
    for base in gone:
        old_signatures[signature(old, base)].append(base)
    renamed = {}
    for base in added:
        match = old_signatures.get(signature(new, base), [])
        if len(match) == 1:
            renamed[base] = match[0]
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=16384)
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--abc", default="yosys-abc")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    outputs = liberty_outputs(args.liberty)
    old = Netlist(args.old, outputs)
    new = Netlist(args.new, outputs)

    renamed = find_renames(old, new)
    old_inputs, old_outputs = cut_ports(old, {})
    new_inputs, new_outputs = cut_ports(new, renamed)
    all_inputs = set(old_inputs) | set(new_inputs)
    shared = set(old_outputs) & set(new_outputs)

    # Random patterns find the cut outputs that differ.
    functions = liberty_functions(args.liberty[0])
    generator = random.Random(1)
    width = 4096
    mask = (1 << width) - 1
    different = set()
    for _ in range(args.patterns // width):
        values = {point: generator.getrandbits(width) for point in sorted(all_inputs)}
        old_values = old.simulate(old_inputs, values, functions)
        new_values = new.simulate(new_inputs, values, functions)
        for point in shared - different:
            if (old_values.get(old_outputs[point], 0) ^ new_values.get(new_outputs[point], 0)) & mask:
                different.add(point)

    # ABC proves the rest equal.
    same = shared - different
    write_cut_model(old, os.path.join(args.out, "cut_old.v"), old_inputs,
                    {point: old_outputs[point] for point in same}, all_inputs, same)
    write_cut_model(new, os.path.join(args.out, "cut_new.v"), new_inputs,
                    {point: new_outputs[point] for point in same}, all_inputs, same)
    environment = dict(os.environ, ECO_COMPARE=args.out)
    with open(os.path.join(args.out, "compare.log"), "w") as log:
        result = subprocess.run([args.yosys, "-c", "scripts/eco_compare.tcl"], env=environment,
                                stdout=log, stderr=subprocess.STDOUT)
        if result.returncode == 0:
            log.flush()
            result = subprocess.run([args.abc, "-c", "cec %s/cut_old.blif %s/cut_new.blif" % (args.out, args.out)],
                                    stdout=log, stderr=subprocess.STDOUT)
    proof = open(os.path.join(args.out, "compare.log")).read()
    if result.returncode != 0 or "Networks are equivalent" not in proof:
        sys.exit("FAIL: the %d outputs that agree on %d patterns are not proved equal, see %s/compare.log"
                 % (len(same), args.patterns, args.out))

    # changed endpoints: shared outputs that differ, and every new register
    new_base = {renamed.get(base, base): base for base in new.registers}
    changed = sorted(set(point.split(":", 1)[1] for point in different
                         if point.startswith(("D:", "RESET_B:", "CLK:"))))
    removed = sorted(base for base in old.registers if base not in new_base)
    added = sorted(base for base in new.registers if base not in old.registers and base not in renamed)
    pins_changed = sorted(point[3:] for point in different if point.startswith("in:"))
    if any(point.startswith("CLK:") for point in different):
        sys.exit("FAIL: the change moves registers to another clock, which this flow does not handle")
    endpoint_pins = {}
    for register in changed:
        endpoint_pins[register] = [pin for pin in ("D", "RESET_B") if "%s:%s" % (pin, register) in different]
    for register in added:
        endpoint_pins[register] = ["D", "RESET_B", "CLK"]

    # A new register's reset and clock come from the nets that a kept register
    # has on the same pin, so that they join the existing reset and clock trees.
    kept = [base for base in new.registers if base not in added and renamed.get(base, base) not in changed]
    references = {}
    for pin in ("RESET_B", "CLK"):
        for base in kept:
            net = new.instances[new.registers[base]][1].get(pin)
            if net and net not in references:
                references[net] = (old.registers[renamed.get(base, base)], pin)

    # new cones
    roots = []
    for register in changed + added:
        master, pins = new.instances[new.registers[new_base.get(register, register)]]
        roots.extend(pins[pin] for pin in endpoint_pins[register] if pins[pin] not in references)
        if pins["CLK"] not in references:
            sys.exit("FAIL: new register %s has a clock that no kept register has" % register)
    for point in pins_changed:
        name, pin = point.split("/", 1)
        roots.append(new.instances[name][1][pin])
    cells, leaves = new.cone(roots)

    def leaf_source(net):
        if net not in new.driver:
            return ["port", net]
        name, pin = new.driver[net]
        if new.kind(name) == "register":
            base = base_name(name)
            if base in added:
                return ["new_register", name]
            return ["register", old.registers[renamed.get(base, base)]]
        return ["pin", name, pin]

    # Tcl data for the layout stage
    with open(os.path.join(args.out, "eco_cones.tcl"), "w") as out:
        def tcl_list(items):
            return " ".join("{%s}" % item for item in items)

        out.write("set eco_changed_registers {%s}\n" % tcl_list(old.registers[r] for r in changed))
        out.write("set eco_removed_registers {%s}\n" % tcl_list(old.registers[r] for r in removed))
        out.write("set eco_added_registers {\n")
        for register in added:
            name = new.registers[register]
            out.write("  {%s} {%s}\n" % (name, new.instances[name][0]))
        out.write("}\n")
        out.write("set eco_changed_pins {%s}\n" % tcl_list(pins_changed))
        out.write("set eco_references {\n")
        used = sorted(set(new.instances[new.registers[register]][1][pin] for register in added
                          for pin in ("RESET_B", "CLK")) & set(references))
        for net in used:
            out.write("  {%s} {{%s} %s}\n" % (net, *references[net]))
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in sorted(cells):
            master, pins = new.instances[name]
            out.write("  {%s} %s {%s}\n" % (name, master,
                                          " ".join("%s {%s}" % (pin, net) for pin, net in sorted(pins.items()))))
        out.write("}\n")
        out.write("set eco_leaves {\n")
        for net in sorted(leaves):
            out.write("  {%s} {%s}\n" % (net, " ".join("{%s}" % part for part in leaf_source(net))))
        out.write("}\n")
        # endpoints: the new net on each changed register's and new register's pins
        out.write("set eco_endpoints {\n")
        for register in changed + added:
            name = new.registers[new_base.get(register, register)]
            target = old.registers[renamed.get(register, register)] if register in changed else name
            pins = new.instances[name][1]
            out.write("  {%s} {%s}\n" % (target, " ".join("%s {%s}" % (pin, pins[pin])
                                                          for pin in endpoint_pins[register])))
        for point in pins_changed:
            name, pin = point.split("/", 1)
            out.write("  {%s} %s {%s}\n" % (name, pin, new.instances[name][1][pin]))
        out.write("}\n")

    # report
    masters = defaultdict(int)
    for name in cells:
        masters[new.instances[name][0]] += 1
    with open(os.path.join(args.out, "eco_cones.rpt"), "w") as out:
        lines = [
            "registers old / new          %d / %d" % (len(old.registers), len(new.registers)),
            "registers renamed            %d %s" % (len(renamed), " ".join(
                "%s=%s" % (new_name, old_name) for new_name, old_name in sorted(renamed.items()))),
            "cut outputs compared         %d" % len(shared),
            "cut outputs that differ      %d" % len(different),
            "cut outputs proved equal     %d" % len(same),
            "registers changed            %d" % len(changed),
            "registers removed            %d" % len(removed),
            "registers added              %d" % len(added),
            "macro and pad pins changed   %d %s" % (len(pins_changed), " ".join(pins_changed)),
            "new cone cells               %d" % len(cells),
            "new cone leaves              %d" % len(leaves),
        ]
        lines += ["  %-26s %d" % (master, count) for master, count in sorted(masters.items())]
        lines.append("changed registers:")
        lines += ["  " + register for register in changed]
        lines.append("removed registers:")
        lines += ["  " + register for register in removed]
        for line in lines:
            print(line)
            out.write(line + "\n")


if __name__ == "__main__":
    main()
