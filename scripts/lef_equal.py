#!/usr/bin/env python3
# ------------------------------------------------------------------
# lef_equal.py
# ECO partition abstract against the 1.1 abstract
# ------------------------------------------------------------------

import sys


def main():
    if len(sys.argv) != 3:
        print("usage: lef_equal.py START_LEF ECO_LEF")
        return 2
    start_path, eco_path = sys.argv[1:]
    try:
        with open(start_path, "rb") as start_file, open(eco_path, "rb") as eco_file:
            start, eco = start_file.read(), eco_file.read()
    except OSError as error:
        print(f"FAIL  lef_equal: {error}")
        return 1
    if not start:
        print(f"FAIL  lef_equal: {start_path} is empty")
        return 1

    if start == eco:
        print(f"PASS  lef_equal: {eco_path} equals {start_path}, {len(eco)} bytes")
        return 0

    # The first differing line, for the log
    start_lines, eco_lines = start.splitlines(), eco.splitlines()
    line = next((index for index, (old, new) in enumerate(zip(start_lines, eco_lines)) if old != new),
                min(len(start_lines), len(eco_lines)))
    old = start_lines[line].decode(errors="replace").strip() if line < len(start_lines) else "end of file"
    new = eco_lines[line].decode(errors="replace").strip() if line < len(eco_lines) else "end of file"
    print(f"FAIL  lef_equal: {eco_path} differs at line {line + 1}: {new!r}, 1.1 has {old!r}")
    return 1


if __name__ == "__main__":
    sys.exit(main())
