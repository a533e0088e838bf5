#!/usr/bin/env python3
# ------------------------------------------------------------------
# cell_count.py
# Synthesized cells of each level against the plan
# ------------------------------------------------------------------

import re
import sys

# Planned cells of each level's own logic, and the share by which a
# level may exceed it before the check fails.
PLAN = {"mcs_chan": 24000, "mcs_top": 12000}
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
    if len(sys.argv) < 2:
        print("FAIL  cell_count: no netlist given")
        sys.exit(1)
    sys.exit(main(sys.argv[1:]))
