#!/usr/bin/env python3
"""Verdict of the stricter antenna deck on one GDS

The kit's antenna deck takes any diode area on a net as protection, even one that only a higher metal
joins, and sign-off's antenna item reads the router's own check, which sees no antenna values inside a
partition's abstract. The stricter deck (written by antenna.mk from the kit's) counts the ratio of every
gate whose net carries no diode of its own. Each marker is a gate area on a net whose cumulative metal
to gate ratio breaks the kit's limit. The deck reports one marker a gate and metal level; this script
gives each gate once, with its largest ratio (0 for a rule without one, such as a diode's size). Any
marker fails, and so does an unfinished run or a missing or unread report.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

RATIO = re.compile(r"float: ([-+0-9.eE]+)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="KLayout marker database (.lyrdb)")
    parser.add_argument("--log", required=True, help="log of the KLayout run")
    parser.add_argument("--name", required=True, help="level name for the verdict line")
    args = parser.parse_args()
    verdict = f"antenna-strict {args.name}"

    log = Path(args.log)
    if not log.is_file() or "deck finished: exit 0" not in log.read_text(errors="replace"):
        print(f"{verdict}: FAIL (the deck did not finish; see {log})")
        return 1
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"{verdict}: FAIL (report not read: {error})")
        return 1
    if root.find("items") is None:
        print(f"{verdict}: FAIL (report has no item list)")
        return 1

    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or "?"
        values = [value.text or "" for value in item.iter("value")]
        shapes = [value for value in values if value.startswith("polygon") or value.startswith("box")]
        ratios = [float(match.group(1)) for value in values if "sum_" in value
                  for match in [RATIO.search(value)] if match]
        if not shapes:
            print(f"{verdict}: FAIL (marker without a shape in {category})")
            return 1
        key = (cell, shapes[0])
        ratio, levels = gates.get(key, (0.0, []))
        gates[key] = (max([ratio] + ratios), levels + [category])

    for (cell, shape), (ratio, levels) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"  {cell}: gate shape {shape}, cumulative ratio {ratio:.2f}, rules {', '.join(levels)}")
    if gates:
        print(f"{verdict}: FAIL ({len(gates)} gate shapes over the kit's limit, worst ratio "
              f"{max(ratio for ratio, _ in gates.values()):.2f})")
        return 1
    print(f"{verdict}: PASS (no marker)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
