#!/usr/bin/env python3
# ------------------------------------------------------------------
# patch_cones.py
# Changed and new registers and their fan-in cones
# ------------------------------------------------------------------

import argparse
import gzip
from fnmatch import fnmatchcase
import hashlib
import pathlib
import random
import re
import sys

# Vectors of the random simulation that compares register functions
VECTORS = 1 << 16
MASK = (1 << VECTORS) - 1

# Register names carry the synthesized flip-flop kind as a suffix, which
# changes when only its reset is mapped otherwise
SUFFIX = re.compile(r"^(.*)\$_[A-Z0-9_]+_$")

FLOP = re.compile(r"^DFFHQNx\d_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\d+\w*_ASAP7_75t_(R|L|SL)$")
LIBRARY_GROUPS = ["INVBUF", "SIMPLE", "AO", "OA", "SEQ"]


def base_name(name):
    match = SUFFIX.match(name)
    return match.group(1) if match else name


# ==================================================================
# Cell functions
# ==================================================================

def read_functions(lib_dir):
    """Output pin functions of every combinational cell, as Python expressions."""
    functions = {}
    for path in sorted(pathlib.Path(lib_dir).glob("asap7sc7p5t_*_SS_nldm_*.lib*")):
        if not any(f"_{group}_" in path.name for group in LIBRARY_GROUPS):
            continue
        opener = gzip.open if path.suffix == ".gz" else open
        cell = pin = None
        with opener(path, "rt") as library:
            for line in library:
                match = re.match(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"^\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"^\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    text = match.group(1)
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    expression = re.sub(r"\b([A-Za-z_][A-Za-z0-9_]*)\b", r"v['\1']", expression)
                    expression = re.sub(r"\b1\b", "MASK", expression)
                    functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


# ==================================================================
# Netlist
# ==================================================================

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs, self.outputs = set(), set()
        self.cells = {}
        self.driver = {}
        text = pathlib.Path(path).read_text()
        body = text[text.index(";") + 1:]
        for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\]\s+)?([^;]+);", body, re.M):
            for name in names.replace(",", " ").split():
                bits = [name]
                if width:
                    high, low = map(int, re.findall(r"\d+", width))
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if direction == "input" else self.outputs).update(bits)
        for master, name, pins in re.findall(
                r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", body, re.M | re.S):
            if master in ("input", "output", "wire", "module"):
                continue
            name = name[1:] if name.startswith("\\") else name
            connections = {}
            for pin, net in re.findall(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^)\s]*)\s*\)", pins):
                net = net.strip()
                net = net[1:] if net.startswith("\\") else net
                if net:
                    connections[pin] = net
            self.cells[name] = (master, connections)
        if not self.cells:
            raise ValueError(f"{path}: no cells read")

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if FLOP.match(master)}

    def clock_gates(self):
        return {name for name, (master, _) in self.cells.items() if CLOCK_GATE.match(master)}

    def drivers(self, functions):
        for name, (master, connections) in self.cells.items():
            outputs = ["QN"] if FLOP.match(master) else ["GCLK"] if CLOCK_GATE.match(master) \
                else list(functions[master])
            for pin in outputs:
                if pin in connections:
                    if connections[pin] in self.driver:
                        raise ValueError(f"{self.path}: net {connections[pin]} has two drivers")
                    self.driver[connections[pin]] = (name, pin)


# ==================================================================
# Random simulation
# ==================================================================

def leaf_value(leaf):
    seed = int.from_bytes(hashlib.sha256(leaf.encode()).digest()[:8], "big")
    return random.Random(seed).getrandbits(VECTORS)


class Cones:
    """Values and supports of nets, with register outputs and ports as leaves."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.values = {}
        self.supports = {}

    def leaf(self, net):
        if net in self.netlist.inputs:
            return f"port {net}"
        source = self.netlist.driver.get(net)
        if source is None:
            raise ValueError(f"{self.netlist.path}: net {net} has no driver")
        name, _ = source
        master = self.netlist.cells[name][0]
        if FLOP.match(master):
            return f"register {base_name(name)}"
        if CLOCK_GATE.match(master):
            return f"clock {name}"
        return None

    def evaluate(self, net):
        # Walk with an explicit stack, because adder cones are deep
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                self.values[current] = leaf_value(leaf)
                self.supports[current] = frozenset([leaf])
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = [net for input_pin, net in connections.items() if input_pin not in self.functions[master]]
            waiting = [net for net in inputs if net not in self.values]
            if waiting:
                stack.extend(waiting)
                continue
            values = {input_pin: self.values[net] for input_pin, net in connections.items()
                      if input_pin not in self.functions[master]}
            self.values[current] = eval(self.functions[master][pin], {"MASK": MASK}, {"v": values}) & MASK
            self.supports[current] = frozenset().union(*[self.supports[net] for net in inputs]) \
                if inputs else frozenset()
            stack.pop()
        return self.values[net], self.supports[net]

    def cone(self, net):
        """Cells between a net and its leaves."""
        cells, stack, seen = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen or self.leaf(current):
                continue
            seen.add(current)
            name, _ = self.netlist.driver[current]
            cells.add(name)
            master, connections = self.netlist.cells[name]
            stack.extend(net for pin, net in connections.items() if pin not in self.functions[master])
        return cells


def endpoints(netlist):
    """Each register's data and clock, each clock gate's enable and clock, and each output."""
    points = {}
    for name in netlist.registers():
        connections = netlist.cells[name][1]
        points[f"register {base_name(name)}"] = (name, {"D": connections["D"], "CLK": connections["CLK"]})
    for name in netlist.clock_gates():
        connections = netlist.cells[name][1]
        points[f"clock {name}"] = (name, {pin: connections[pin] for pin in ("ENA", "SE", "CLK")})
    for port in netlist.outputs:
        points[f"port {port}"] = (port, {"": port})
    return points


# ==================================================================
# Patch
# ==================================================================

def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="synthesized netlist of release 1.1")
    parser.add_argument("patched", help="synthesized netlist of the patched RTL")
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    parser.add_argument("--report", required=True)
    parser.add_argument("--synchronizers", nargs="*", default=[], help="register name patterns kept plain")
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    start, patched = Netlist(args.start), Netlist(args.patched)
    start.drivers(functions)
    patched.drivers(functions)
    start_cones, patched_cones = Cones(start, functions), Cones(patched, functions)

    start_points, patched_points = endpoints(start), endpoints(patched)
    removed = sorted(set(start_points) - set(patched_points))
    if removed:
        print(f"FAIL  patch_cones: endpoints of 1.1 gone from the patched synthesis: {', '.join(removed[:10])}")
        return 1
    if start.inputs != patched.inputs or start.outputs != patched.outputs:
        print("FAIL  patch_cones: the patched synthesis has other ports")
        return 1

    # An endpoint is changed where any of its pins has another value in
    # some vector. Supports are not compared: synthesis leaves redundant
    # leaves in some cones that the patch does not touch.
    new, changed = [], []
    for point, (name, pins) in sorted(patched_points.items()):
        if point not in start_points:
            new.append(point)
            continue
        start_pins = start_points[point][1]
        for pin, net in pins.items():
            if patched_cones.evaluate(net)[0] != start_cones.evaluate(start_pins[pin])[0]:
                changed.append(point)
                break

    unsupported = [point for point in new + changed if not point.startswith("register ")]
    if unsupported:
        print(f"FAIL  patch_cones: the patch changes more than registers: {', '.join(unsupported)}")
        return 1

    # Cells to copy: the data cones of the changed and new registers,
    # with the new registers' outputs as leaves
    copied = set()
    registers = []
    for point in new + changed:
        name, pins = patched_points[point]
        copied |= patched_cones.cone(pins["D"])
        clock = pins["CLK"]
        if clock not in patched.inputs:
            print(f"FAIL  patch_cones: {name} is clocked by {clock}, not by a clock port")
            return 1
        registers.append((point, name))

    # Leaves of the copied cells: ports and register outputs
    leaves = {}
    for cell in copied:
        master, connections = patched.cells[cell]
        for pin, net in connections.items():
            if pin in functions[master]:
                continue
            leaf = patched_cones.leaf(net)
            if leaf:
                leaves[net] = leaf
    for point, name in registers:
        master, connections = patched.cells[name]
        leaf = patched_cones.leaf(connections["D"])
        if leaf:
            leaves[connections["D"]] = leaf

    lines = [f"# Generated by flow/patch_cones.py from {args.start} and {args.patched}"]
    lines.append("set cones(registers) {")
    for point, name in registers:
        master, connections = patched.cells[name]
        kind = "new" if point in new else "changed"
        synchronizer = any(fnmatchcase(name, pattern) for pattern in args.synchronizers)
        lines.append(f"    {{{kind} {tcl_word(base_name(name))} {tcl_word(name)} {master} "
                     f"{connections['CLK']} {tcl_word(connections['D'])} {int(synchronizer)}}}")
    lines.append("}")
    lines.append("set cones(cells) {")
    for cell in sorted(copied):
        master, connections = patched.cells[cell]
        pins = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(connections.items()))
        lines.append(f"    {{{tcl_word(cell)} {master} {{{pins}}}}}")
    lines.append("}")
    lines.append("set cones(leaves) {")
    for net, leaf in sorted(leaves.items()):
        kind, reference = leaf.split(" ", 1)
        lines.append(f"    {tcl_word(net)} {{{kind} {tcl_word(reference)}}}")
    lines.append("}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")

    report = [f"Registers of {args.patched} against {args.start}", ""]
    report.append(f"{'kind':<8} {'register':<56} {'clock':<9} {'cone'}")
    for point, name in registers:
        kind = "new" if point in new else "changed"
        connections = patched.cells[name][1]
        cone = len(patched_cones.cone(connections["D"]))
        report.append(f"{kind:<8} {name:<56} {connections['CLK']:<9} {cone}")
    report.append("")
    report.append(f"registers: {len(start.registers())} in 1.1, {len(patched.registers())} patched, "
                  f"{len(new)} new, {len(changed)} changed")
    report.append(f"cells copied: {len(copied)}, leaves: {len(leaves)} "
                  f"({sum(1 for leaf in leaves.values() if leaf.startswith('port'))} ports)")
    report.append(f"vectors: {VECTORS}")
    pathlib.Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
