#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cells.py
# Cells the ECO added, removed, resized and moved
# ------------------------------------------------------------------

import argparse
import re
import sys

# The ECO's cell targets: no start cell moved, and at most 1% of the
# partition's 26,315 placed cells added other than fill
ADDED_LIMIT = 263

FILL = re.compile(r"^(FILLER|DECAP)")
COMPONENT = re.compile(
    r"^-\s+(\S+)\s+(\S+)(?:\s+\+\s+SOURCE\s+\S+)?(?:\s+\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    r"|\s+\+\s+(UNPLACED))?(?:\s+\+\s+\S+.*)?$")


def read_components(path):
    """Master, status, location and orientation of every component."""
    cells = {}
    units = None
    declared = None
    inside = False
    statement = ""
    with open(path) as layout:
        for line in layout:
            if not inside:
                match = re.match(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
                if match:
                    units = int(match.group(1))
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            text = statement.strip()[:-1].strip()
            statement = ""
            match = COMPONENT.match(text)
            if not match:
                raise ValueError(f"{path}: unread component {text[:80]!r}")
            name, master, status, x, y, orient, unplaced = match.groups()
            if name in cells:
                raise ValueError(f"{path}: component {name} given twice")
            place = (int(x), int(y), orient) if status else None
            cells[name] = (master, status or unplaced, place)
    if declared is None or units is None:
        raise ValueError(f"{path}: no {'COMPONENTS section' if units else 'UNITS line'}")
    if len(cells) != declared:
        raise ValueError(f"{path}: {len(cells)} components read, {declared} declared")
    return cells, units


def is_fill(master):
    return bool(FILL.match(master))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the 1.1 partition")
    parser.add_argument("eco", help="DEF of the ECO partition")
    parser.add_argument("--report", help="file for the list of every change")
    args = parser.parse_args()

    try:
        start, units = read_components(args.start)
        eco, eco_units = read_components(args.eco)
        if eco_units != units:
            raise ValueError(f"{args.eco} has {eco_units} units a micron, {args.start} {units}")
    except (OSError, ValueError) as error:
        print(f"FAIL  eco_cells: {error}")
        return 1

    # A status change alone (PLACED to FIXED) is listed, not counted as a move
    changes = {kind: {"cells": [], "fill": []} for kind in ("added", "removed", "resized", "moved", "status")}
    for name, (master, status, place) in eco.items():
        group = "fill" if is_fill(master) else "cells"
        if name not in start:
            changes["added"][group].append(f"{name} {master} {status} {place}")
            continue
        old_master, old_status, old_place = start[name]
        group = "fill" if is_fill(master) and is_fill(old_master) else "cells"
        if master != old_master:
            changes["resized"][group].append(f"{name} {old_master} -> {master}")
        if place != old_place:
            changes["moved"][group].append(f"{name} {master} {old_place} -> {place}")
        elif status != old_status:
            changes["status"][group].append(f"{name} {master} {old_status} -> {status}")
    for name, (master, status, place) in start.items():
        if name not in eco:
            group = "fill" if is_fill(master) else "cells"
            changes["removed"][group].append(f"{name} {master} {status} {place}")

    counts = {kind: {group: len(names) for group, names in groups.items()} for kind, groups in changes.items()}
    start_cells = sum(1 for master, _, _ in start.values() if not is_fill(master))
    eco_cells = sum(1 for master, _, _ in eco.values() if not is_fill(master))

    print(f"{'change':<8} {'cells':>7} {'fill':>7}")
    for kind in changes:
        print(f"{kind:<8} {counts[kind]['cells']:7d} {counts[kind]['fill']:7d}")
    print(f"cells other than fill, taps included: {start_cells} in 1.1, {eco_cells} in the ECO")

    # Where the layout changed, for comparison with the ECO's stated window
    places = [place for name, (_, _, place) in eco.items() if place and (name not in start or start[name] != eco[name])]
    places += [place for name, (_, _, place) in start.items() if place and name not in eco]
    if places:
        print(f"changes within x {min(p[0] for p in places) / units:.3f} to {max(p[0] for p in places) / units:.3f} um, "
              f"y {min(p[1] for p in places) / units:.3f} to {max(p[1] for p in places) / units:.3f} um (cell origins)")

    if args.report:
        with open(args.report, "w") as report:
            report.write(f"Cells of {args.eco} against {args.start}\n")
            for kind, groups in changes.items():
                for group, names in groups.items():
                    report.write(f"\n{kind} {group}: {len(names)}\n")
                    report.writelines(f"  {line}\n" for line in sorted(names))

    failed = []
    if counts["moved"]["cells"]:
        failed.append(f"first moved {sorted(changes['moved']['cells'])[0].split()[0]}")
    if counts["added"]["cells"] > ADDED_LIMIT:
        failed.append("too many added")
    verdict = "FAIL" if failed else "PASS"
    detail = f", {', '.join(failed)}" if failed else ""
    print(f"{verdict}  eco_cells: cells {counts['added']['cells']} added (limit {ADDED_LIMIT}), "
          f"{counts['removed']['cells']} removed, {counts['resized']['cells']} resized, "
          f"{counts['moved']['cells']} moved (limit 0), {counts['status']['cells']} with a new status; "
          f"fill {counts['added']['fill']} added, {counts['removed']['fill']} removed, "
          f"{counts['moved']['fill']} moved{detail}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
