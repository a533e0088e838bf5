#!/usr/bin/env python3
# ------------------------------------------------------------------
# patch_nets.py
# Nets the ECO added, removed and routed anew
# ------------------------------------------------------------------

import argparse
import re
import sys


def read_nets(path):
    """Pins and wire segments of every signal net of a DEF."""
    nets = {}
    declared = None
    inside = False
    statement = []
    with open(path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"^NETS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)[:-1].strip()
            statement = []
            match = re.match(r"^-\s+(\S+)\s+(.*)$", text)
            if not match:
                raise ValueError(f"{path}: unread net {text[:80]!r}")
            name, rest = match.groups()
            head, _, wiring = rest.partition("+ ROUTED")
            pins = tuple(sorted(re.findall(r"\(\s*(\S+\s+\S+)\s*\)", head.split("+")[0])))
            segments = tuple(sorted(" ".join(segment.split()) for segment in wiring.split(" NEW ") if segment.strip()))
            if name in nets:
                raise ValueError(f"{path}: net {name} given twice")
            nets[name] = (pins, segments)
    if declared is None:
        raise ValueError(f"{path}: no NETS section")
    if len(nets) != declared:
        raise ValueError(f"{path}: {len(nets)} nets read, {declared} declared")
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the 1.1 partition")
    parser.add_argument("eco", help="DEF of the ECO partition")
    parser.add_argument("--report", help="file for the list of every changed net")
    args = parser.parse_args()

    try:
        start = read_nets(args.start)
        eco = read_nets(args.eco)
    except (OSError, ValueError) as error:
        print(f"FAIL  patch_nets: {error}")
        return 1

    added = sorted(set(eco) - set(start))
    removed = sorted(set(start) - set(eco))
    rerouted = sorted(name for name in set(eco) & set(start) if eco[name][1] != start[name][1])
    repinned = sorted(name for name in set(eco) & set(start) if eco[name][0] != start[name][0])
    kept = sorted(name for name in repinned if name not in rerouted)

    print(f"{'nets':<22} {'count':>7}")
    for label, names in (("added", added), ("removed", removed), ("rerouted", rerouted),
                         ("with other pins", repinned), ("other pins, same wire", kept)):
        print(f"{label:<22} {len(names):7d}")

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"Nets of {args.eco} against {args.start}\n")
            for label, names in (("added", added), ("removed", removed), ("rerouted", rerouted),
                                 ("with other pins", repinned)):
                report.write(f"\n{label}: {len(names)}\n")
                report.writelines(f"  {name}\n" for name in names)

    # A net whose pins changed must have been routed again
    if kept:
        print(f"FAIL  patch_nets: {len(kept)} nets with other pins keep their old wire, first {kept[0]}")
        return 1
    print(f"PASS  patch_nets: {len(rerouted)} nets rerouted, {len(added)} added, {len(removed)} removed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
