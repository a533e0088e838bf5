#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py
# Synthesized cells of each level against the plan
# ------------------------------------------------------------------

import re
import sys

# Planned cells of each level's own logic, and the share by which a
# level may exceed it before the check fails.
PLAN = {"mcs_chan": 24000, "mcs_top": 36000}
MARGIN = 0.25

CELL = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.M)


def count_cells(path):
    with open(path) as netlist:
        text = netlist.read()
    cells = CELL.findall(text)
    if not cells:
        raise ValueError(f"{path}: no kit cell found")
    logic = [cell for cell in cells if not re.match(r"(BUF|HB|TIE)", cell)]
    return len(cells), len(logic)


# Units of the top, how often each is placed, and the units inside it
UNITS = {
    "mcs_link":        ("Link buffer", 2, []),
    "mcs_intake":      ("Dispatch", 1, [("mcs_link", 2)]),
    "mcs_top_regs":    ("Registers", 1, []),
    "mcs_slice":       ("Slice pipeline and charge queue", 8,
                        [("mcs_stamp", 1), ("mcs_queue", 1), ("mcs_return_fifo", 1), ("mcs_fifo_reset", 1)]),
    "mcs_stamp":       ("Stamp", 8, []),
    "mcs_queue":       ("Command queue pointers", 8, []),
    "mcs_return_fifo": ("Return FIFO", 8, []),
    "mcs_fifo_reset":  ("FIFO joint reset", 8, []),
}


def units_table(pairs):
    paths = dict(pair.split("=", 1) for pair in pairs)
    for unit in list(UNITS) + ["mcs_top"]:
        if unit not in paths:
            print(f"FAIL  unit_cells: no netlist for {unit}")
            return 1
    counts = {}
    for unit, path in paths.items():
        try:
            counts[unit] = count_cells(path)[1]
        except (OSError, ValueError) as error:
            print(f"FAIL  unit_cells {unit}: {error}")
            return 1
    print(f"{'Unit':<34} {'Copies':>6} {'Own cells':>10} {'In all':>8}")
    placed = 0
    for unit, (title, copies, inner) in UNITS.items():
        own = counts[unit] - sum(counts[name] * number for name, number in inner)
        placed += own * copies
        print(f"{title:<34} {copies:>6} {own:>10} {own * copies:>8}")
    rest = counts["mcs_top"] - placed
    print(f"{'Clock muxes, resets and the rest':<34} {1:>6} {rest:>10} {rest:>8}")
    print(f"{'Top, synthesized whole':<34} {'':>6} {'':>10} {counts['mcs_top']:>8}")
    return 0


def main(pairs):
    failed = False
    for pair in pairs:
        level, path = pair.split("=", 1)
        try:
            total, logic = count_cells(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  cell_count {level}: {error}")
            failed = True
            continue
        limit = PLAN[level] * (1 + MARGIN)
        verdict = "PASS" if logic <= limit else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict}  cell_count {level}: {logic} cells without buffers and ties "
              f"({total} in all), plan {PLAN[level]}, limit {limit:.0f}")
    return 1 if failed else 0


if __name__ == "__main__":
    if len(sys.argv) > 1 and sys.argv[1] == "--units":
        sys.exit(units_table(sys.argv[2:]))
    if len(sys.argv) < 2:
        print("FAIL  cell_count: no netlist given")
        sys.exit(1)
    sys.exit(main(sys.argv[1:]))
