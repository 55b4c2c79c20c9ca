#!/usr/bin/env python3
# ============================================================================
# congestion_map.py : global-route overflow by die region
# ============================================================================
"""Sum the overflow of a global-route congestion report over square bins.

usage: congestion_map.py REPORT [BIN_UM] [DIE_X_UM DIE_Y_UM]
"""

import collections
import re
import sys

RECORD = re.compile(
    r"violation type: (\w+) congestion\n\tsrcs: (.*)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) congestion:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\)")


def main():
    report = sys.argv[1]
    size = float(sys.argv[2]) if len(sys.argv) > 2 else 30.0
    die_x = float(sys.argv[3]) if len(sys.argv) > 3 else 364.66
    die_y = float(sys.argv[4]) if len(sys.argv) > 4 else 244.56
    with open(report) as handle:
        text = handle.read()
    records = RECORD.findall(text)
    if "violation type" in text and not records:
        sys.exit(f"{report}: no record could be read")

    # overflow by bin, by direction and by unit of the nets
    bins = collections.Counter()
    direction = collections.Counter()
    units = collections.Counter()
    for kind, sources, _capacity, _usage, overflow, x, y in records:
        bins[(int(float(x) // size), int(float(y) // size))] += int(overflow)
        direction[kind.lower()] += int(overflow)
        for net in sources.split():
            match = re.match(r"net:(u_\w+)/", net)
            units[match.group(1) if match else "top"] += 1

    columns = int(die_x // size) + 1
    rows = int(die_y // size) + 1
    print(f"overflow {sum(bins.values())} tracks, {len(records)} edges, "
          + ", ".join(f"{k} {v}" for k, v in sorted(direction.items())))
    print("nets on overflowing edges by unit: "
          + ", ".join(f"{k} {v}" for k, v in units.most_common()))
    print(f"tracks over capacity per {size:.0f} um bin, north up, x from 0 to {die_x:.0f} um")
    for row in range(rows - 1, -1, -1):
        cells = " ".join(f"{bins.get((column, row), 0):4d}" for column in range(columns))
        print(f"y {row * size:5.0f}  {cells}")


if __name__ == "__main__":
    main()
