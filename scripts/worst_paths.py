#!/usr/bin/env python3
"""Excerpt of the worst timing paths of a sign-off run.

Reads the path reports that sign-off's timing check writes for each mode and
corner (timing/MODE/CORNER/setup.rpt and hold.rpt under the run's output
folder; each holds the worst paths of every path group) and prints, for the
five worst setup paths of one mode and corner and the five worst hold paths
of the other choice, the start, the end, the clocks, the largest stage
delays of the data path and the slack.

    worst_paths.py --run RUN_DIR --setup func/slow_1p08V_125C \
        --hold func/fast_1p32V_m40C shift/fast_1p32V_m40C [--count 5]

A report that is missing, or a path that cannot be read, stops the script
with an error: an excerpt is never made from part of a report.
"""

import argparse
import pathlib
import re
import sys

STAGE = re.compile(
    r"^\s+(?:\d+\s+[-\d.]+\s+)?[-\d.]+\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)\s*$")
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)")


def fail(message):
    print(f"worst_paths: {message}", file=sys.stderr)
    sys.exit(1)


def parse_report(path):
    """Paths of one report: start, end, clocks, data stages and slack."""
    if not path.is_file():
        fail(f"{path} is missing")
    text = path.read_text()
    blocks = [b for b in re.split(r"\n(?=Startpoint: )", text) if b.startswith("Startpoint: ")]
    if not blocks and text.strip():
        fail(f"{path}: no path could be read")
    paths = []
    for block in blocks:
        lines = block.splitlines()
        start = re.match(r"Startpoint: (\S+)", lines[0])
        start_clock = re.search(r"\((.*?)\)", lines[0][len(start.group(0)):]) if start else None
        if not start_clock and len(lines) > 1 and not lines[1].startswith("Endpoint: "):
            start_clock = re.search(r"\((.*?)\)", lines[1])
        end_index = next((i for i, l in enumerate(lines) if l.startswith("Endpoint: ")), None)
        if not start or end_index is None:
            fail(f"{path}: a path without start or end")
        end = re.match(r"Endpoint: (\S+)", lines[end_index]).group(1)
        end_clock = re.search(r"\((.*?)\)", lines[end_index][len("Endpoint: " + end):]) \
            or re.search(r"\((.*?)\)", lines[end_index + 1])
        group = next((l.split(":", 1)[1].strip() for l in lines if l.startswith("Path Group:")), "")
        slack = None
        for line in lines:
            match = SLACK.match(line)
            if match:
                slack = float(match.group(1))
        arrival_index = next((i for i, l in enumerate(lines) if "data arrival time" in l), None)
        if slack is None or arrival_index is None:
            fail(f"{path}: the path to {end} has no slack or no arrival")
        stages = []
        for line in lines[:arrival_index]:
            match = STAGE.match(line)
            if match:
                stages.append((float(match.group(1)), match.group(3), match.group(4)))
        # The data path begins at the start point: its output pin, or the
        # input port
        start_name = start.group(1)
        first = next((i for i, s in enumerate(stages)
                      if s[1] == start_name or s[1].rsplit("/", 1)[0] == start_name
                      and not s[1].endswith("/CLK")), None)
        if first is None:
            fail(f"{path}: the data path of {start_name} to {end} was not found")
        paths.append({
            "start": start_name,
            "end": end,
            "start_clock": start_clock.group(1) if start_clock else "",
            "end_clock": end_clock.group(1) if end_clock else "",
            "group": group,
            "slack": slack,
            "stages": stages[first:],
        })
    return paths


def describe(paths, count, title, out):
    """The worst paths; a path read in several modes is given once, with
    each view that read it at its worst slack"""
    print(title, file=out)
    print("-" * len(title), file=out)
    merged = {}
    for item in sorted(paths, key=lambda p: (p["slack"], p["view"])):
        key = (item["start"], item["end"])
        if key in merged:
            if abs(merged[key]["slack"] - item["slack"]) < 5e-5:
                merged[key]["view"] += ", " + item["view"]
            continue
        merged[key] = dict(item)
    for rank, item in enumerate(sorted(merged.values(), key=lambda p: p["slack"])[:count], 1):
        stages = sorted(item["stages"], key=lambda s: -s[0])[:3]
        print(f"{rank}. slack {item['slack']:+.4f} ns  [{item['view']}, group {item['group']}]", file=out)
        print(f"   from {item['start']}  ({item['start_clock']})", file=out)
        print(f"   to   {item['end']}  ({item['end_clock']})", file=out)
        print(f"   {len(item['stages'])} data stages; largest: " +
              "; ".join(f"{pin} {cell} {delay:.3f}" for delay, pin, cell in stages), file=out)
    print("", file=out)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", dest="run_dir", type=pathlib.Path, required=True,
                        help="output folder of a sign-off run")
    parser.add_argument("--setup", nargs="+", required=True, help="MODE/CORNER views for setup")
    parser.add_argument("--hold", nargs="+", required=True, help="MODE/CORNER views for hold")
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--label", default="")
    args = parser.parse_args()

    out = sys.stdout
    print(f"Worst paths of {args.label or args.run_dir}", file=out)
    print(f"(generated by scripts/worst_paths.py from sign-off's path reports, "
          f"timing/MODE/CORNER/setup.rpt and hold.rpt)", file=out)
    print("", file=out)
    for side, views in (("setup", args.setup), ("hold", args.hold)):
        paths = []
        for view in views:
            for item in parse_report(args.run_dir / "timing" / view / f"{side}.rpt"):
                item["view"] = view
                paths.append(item)
        if not paths:
            fail(f"no {side} path in {', '.join(views)}")
        describe(paths, args.count, f"{args.count} worst {side} paths, {', '.join(views)}", out)


if __name__ == "__main__":
    main()
