#!/usr/bin/env python3
#==============================================================================
# congestion_table.py : worst gcells of a global-route congestion report
#==============================================================================
"""Print the overflowing gcell edges of a congestion report by direction,
by 200 um region and by how many lie under a TopMetal1 supply strap."""

import argparse
import collections
import math
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion.*?"
    r"comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s*\n\s*"
    r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", re.S)


def under_strap(x0, x1, first, pitch, width):
    index = math.floor((x0 - first - width) / pitch)
    while first + index * pitch - width / 2 <= x1:
        centre = first + index * pitch
        if centre + width / 2 >= x0 and centre - width / 2 <= x1:
            return True
        index += 1
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--strap-first", type=float, default=1.88)
    parser.add_argument("--strap-pitch", type=float, default=16.4)
    parser.add_argument("--strap-width", type=float, default=4.0)
    parser.add_argument("--worst", type=int, default=10)
    args = parser.parse_args()

    with open(args.report) as handle:
        text = handle.read()
    entries = ENTRY.findall(text)
    if "violation type" in text and not entries:
        sys.exit("congestion_table: no entry of the report could be read")

    by_direction = collections.Counter()
    by_region = collections.Counter()
    by_strap = collections.Counter()
    rows = []
    for direction, capacity, usage, over, x0, y0, x1, y1 in entries:
        x0, y0, x1, y1 = map(float, (x0, y0, x1, y1))
        over = int(over)
        by_direction[direction] += over
        by_region[(direction, int(x0 // 200) * 200, int(y0 // 200) * 200)] += over
        strap = under_strap(x0, x1, args.strap_first, args.strap_pitch, args.strap_width)
        by_strap[(direction, strap)] += over
        rows.append((over, direction, int(capacity), int(usage), x0, y0, x1, y1, strap))

    print(f"{len(entries)} gcell edges, {sum(by_direction.values())} tracks over")
    for direction, over in sorted(by_direction.items()):
        under = by_strap[(direction, True)]
        print(f"  {direction:<10} {over:5d} tracks, {under} in gcell columns under a strap")
    print("regions (200 um, lower left corner)")
    for (direction, x, y), over in by_region.most_common(8):
        print(f"  {direction:<10} x {x:5d} y {y:5d}  {over:4d}")
    print("worst gcell edges")
    for over, direction, capacity, usage, x0, y0, x1, y1, strap in sorted(rows, reverse=True)[:args.worst]:
        print(f"  {direction:<10} ({x0:7.1f}, {y0:7.1f})-({x1:7.1f}, {y1:7.1f})"
              f"  capacity {capacity:2d} usage {usage:2d}{'  strap' if strap else ''}")


if __name__ == "__main__":
    main()
