#!/usr/bin/env python3
# ------------------------------------------------------------------
# slvt_share.py
# SLVT cells as a share of the whole block
# ------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

# The specification's ceiling, in percent of all cells
SLVT_LIMIT_PCT = 28.0

CELL = re.compile(r"^\s*([A-Za-z0-9_]+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(")
PARTITION = re.compile(r"^\s*mcs_chan\s+\S+\s*\(")

# Physical cells carry no logic and are left out
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")

THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def count_cells(path):
    counts = Counter()
    partitions = 0
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                if not match.group(1).startswith(PHYSICAL):
                    counts[THRESHOLDS[match.group(2)]] += 1
            elif PARTITION.match(line):
                partitions += 1
    return counts, partitions


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--top", help="top netlist; the partition alone when left out")
    parser.add_argument("--copies", type=int, default=8, help="partition copies the top must hold")
    args = parser.parse_args()

    try:
        partition, _ = count_cells(args.partition)
        if not sum(partition.values()):
            raise ValueError(f"no cells found in {args.partition}")
        total = Counter(partition)
        scope = "mcs_chan alone"
        if args.top:
            top, copies = count_cells(args.top)
            if copies != args.copies:
                raise ValueError(f"{args.top} holds {copies} partition copies, expected {args.copies}")
            total = Counter(top)
            for _ in range(copies):
                total.update(partition)
            scope = f"mcs_top with {copies} partitions"
            print(f"top          {sum(top.values()):8d} cells, {top['SLVT']:6d} SLVT")
        print(f"mcs_chan     {sum(partition.values()):8d} cells, {partition['SLVT']:6d} SLVT")
    except (OSError, ValueError) as error:
        print(f"FAIL  slvt_share: {error}")
        return 1

    cells = sum(total.values())
    for kind in ("RVT", "LVT", "SLVT"):
        print(f"{kind:12s} {total[kind]:8d} {100.0 * total[kind] / cells:6.1f}%")
    share = 100.0 * total["SLVT"] / cells
    verdict = "PASS" if share <= SLVT_LIMIT_PCT else "FAIL"
    print(f"{verdict}  slvt_share {scope}: {total['SLVT']} of {cells} cells, "
          f"{share:.1f}% (limit {SLVT_LIMIT_PCT:.0f}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
