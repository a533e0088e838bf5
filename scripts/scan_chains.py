#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_chains.py
# Scan chains traced through a routed netlist
# ------------------------------------------------------------------

import argparse
import re
import sys

# Cells that a chain passes through, with their input and output pin.
# Buffers, inverters and hold buffers pass the bit on, lockup latches
# hold it for half a cycle, and scan flip-flops count as one stage.
PASS_CELLS = (("BUF", "A", "Y"), ("HB", "A", "Y"), ("INV", "A", "Y"), ("DLL", "D", "Q"))
SCAN_FLOP = re.compile(r"^SDF")
PARTITION = "mcs_chan"

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?)"
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(" + NAME + r")\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*;", re.M)
PORT_BUS = re.compile(r"^\s*(input|output)\s+\[(\d+):(\d+)\]\s+(\w+)\s*;", re.M)


def clean(name):
    return name.strip().rstrip()


def read_netlist(path):
    """Loads of each net, as (instance, master, pin), and net aliases."""
    with open(path) as netlist:
        text = netlist.read()
    buses = {match.group(4): (int(match.group(2)), int(match.group(3)))
             for match in PORT_BUS.finditer(text)}
    loads = {}
    drives = {}
    masters = {}
    for match in INSTANCE.finditer(text):
        master, instance, body = match.group(1), clean(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters[instance] = master
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                bits = [clean(bit) for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    loads.setdefault(bit, []).append((instance, master, f"{pin}[{index}]"))
                    drives.setdefault((instance, f"{pin}[{index}]"), bit)
            elif net:
                loads.setdefault(clean(net), []).append((instance, master, pin))
                drives.setdefault((instance, pin), clean(net))
    for match in ASSIGN.finditer(text):
        target, source = clean(match.group(1)), clean(match.group(2))
        loads.setdefault(source, []).append(("assign", "assign", target))
    if not masters:
        raise ValueError(f"{path}: no instances found")
    return buses, loads, drives, masters


def next_stage(net, loads, drives):
    """The chain's next stop after a net: a scan flip-flop, a partition
    pin or a scan output, with the pass cells on the way."""
    found = []
    passed = []
    frontier = [net]
    seen = set()
    while frontier:
        current = frontier.pop()
        if current in seen:
            continue
        seen.add(current)
        if re.match(r"^scan_out\[\d+\]$", current):
            found.append(("out", current, None))
        for instance, master, pin in loads.get(current, []):
            if master == "assign":
                frontier.append(pin)
            elif SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, drives.get((instance, "QN")) or drives.get((instance, "Q"))))
            elif master == PARTITION and pin.startswith("scan_in["):
                index = pin[len("scan_in"):]
                found.append(("partition", f"{instance}/{pin}", drives.get((instance, f"scan_out{index}"))))
            else:
                for prefix, input_pin, output_pin in PASS_CELLS:
                    if master.startswith(prefix) and pin == input_pin:
                        output = drives.get((instance, output_pin))
                        if output:
                            frontier.append(output)
                            if prefix == "DLL":
                                passed.append(instance)
    if len(found) != 1:
        stops = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
        raise ValueError(f"net {net} leads to {stops}, expected one chain stop")
    return found[0], passed


def trace(path):
    buses, loads, drives, masters = read_netlist(path)
    if "scan_in" not in buses:
        raise ValueError(f"{path}: no scan_in bus")
    high, low = buses["scan_in"]
    chains = []
    for index in range(low, high + 1):
        net = f"scan_in[{index}]"
        flops = []
        lockups = []
        partition = None
        while True:
            (kind, name, output), passed = next_stage(net, loads, drives)
            lockups += passed
            if kind == "out":
                if name != f"scan_out[{index}]":
                    raise ValueError(f"chain {index} ends on {name}")
                break
            if kind == "partition":
                if flops or partition:
                    raise ValueError(f"chain {index} enters {name} after other stages")
                partition = name
            else:
                flops.append(name)
            if not output:
                raise ValueError(f"chain {index}: {name} drives no net")
            net = output
            if len(flops) > len(masters):
                raise ValueError(f"chain {index} loops")
        chains.append((index, flops, lockups, partition))
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("report", help="stitch report in the flow's format")
    args = parser.parse_args()
    try:
        chains = trace(args.netlist)
    except (OSError, ValueError) as error:
        print(f"FAIL  scan_chains {args.netlist}: {error}")
        return 1

    # Chains through a partition are listed apart and carry no length,
    # as in the top's own stitch report
    with open(args.report, "w") as report:
        for index, flops, lockups, partition in chains:
            if partition:
                continue
            report.write(f"chain {index}: {len(flops)} flip-flops\n")
            report.writelines(f"  {name}\n" for name in flops)
        report.write("\nlockup latches\n")
        for index, flops, lockups, partition in chains:
            report.writelines(f"  {name}\n" for name in lockups)
        report.write("\npartition chains\n")
        for index, flops, lockups, partition in chains:
            if partition:
                report.write(f"  scan_in[{index}] to scan_out[{index}] through {partition}\n")
    own = [chain for chain in chains if not chain[3]]
    lengths = " ".join(str(len(flops)) for _, flops, _, _ in own)
    print(f"PASS  scan_chains {args.netlist}: {len(own)} chains of {lengths} flip-flops, "
          f"{sum(len(lockups) for _, _, lockups, _ in chains)} lockups, "
          f"{len(chains) - len(own)} through partitions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
