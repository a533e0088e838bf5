#!/usr/bin/env python3
# ------------------------------------------------------------------
# ir_total.py
# Static IR drop of both levels added per rail
# ------------------------------------------------------------------

import argparse
import json
import re
import sys

# The specification's drop limit and its share by level, in percent
TOTAL_LIMIT_PCT = 3.0
SHARE_PCT = {"mcs_top": 2.0, "mcs_chan": 1.0}

DROP_ITEM = re.compile(r"^drop/(\S+)$")
DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def rail_drops(path):
    """Worst drop of each rail of one sign-off report, in percent."""
    with open(path) as report_file:
        report = json.load(report_file)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise ValueError(f"{path} has no figure ir_drop_pct")

    # Each rail stands as an item drop/NET of the check ir, whose text
    # starts with its drop in percent
    rails = {}
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = DROP_TEXT.match(item.get("text", ""))
        if not value:
            raise ValueError(f"{path}: unread drop in item {item.get('name')}: {item.get('text')!r}")
        rails[name.group(1)] = float(value.group(1))
    if rails and abs(max(rails.values()) - figure) > 0.01:
        raise ValueError(f"{path}: worst rail {max(rails.values()):.3f}% differs from ir_drop_pct {figure:.3f}%")
    return figure, rails


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="build/signoff/mcs_top/report.json")
    parser.add_argument("--partition", default="build/signoff/mcs_chan/report.json")
    args = parser.parse_args()

    try:
        top_figure, top_rails = rail_drops(args.top)
        chan_figure, chan_rails = rail_drops(args.partition)
    except (OSError, ValueError) as error:
        print(f"FAIL  ir_total: {error}")
        return 1

    # Without per-rail items, a level's worst rail stands for each rail
    rails = sorted(set(top_rails) | set(chan_rails)) or ["worst"]
    failed = []
    print(f"{'rail':8s} {'mcs_top':>8s} {'mcs_chan':>9s} {'total':>7s}")
    for rail in rails:
        top = top_rails.get(rail, top_figure)
        chan = chan_rails.get(rail, chan_figure)
        total = top + chan
        print(f"{rail:8s} {top:7.3f}% {chan:8.3f}% {total:6.3f}%")
        if top > SHARE_PCT["mcs_top"]:
            failed.append(f"{rail} top {top:.3f}% over {SHARE_PCT['mcs_top']:.0f}%")
        if chan > SHARE_PCT["mcs_chan"]:
            failed.append(f"{rail} partition {chan:.3f}% over {SHARE_PCT['mcs_chan']:.0f}%")
        if total > TOTAL_LIMIT_PCT:
            failed.append(f"{rail} total {total:.3f}% over {TOTAL_LIMIT_PCT:.0f}%")

    worst = max(top_rails.get(rail, top_figure) + chan_rails.get(rail, chan_figure) for rail in rails)
    verdict = "FAIL" if failed else "PASS"
    detail = f", {'; '.join(failed)}" if failed else ""
    print(f"{verdict}  ir_total: worst rail {worst:.3f}% of the supply (limit {TOTAL_LIMIT_PCT:.0f}%, "
          f"top {top_figure:.3f}% of {SHARE_PCT['mcs_top']:.0f}, partition {chan_figure:.3f}% of "
          f"{SHARE_PCT['mcs_chan']:.0f}){detail}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
