#!/usr/bin/env python3
#==============================================================================
# eco_mutate.py : bad copies of the ECO netlist and DEF
#==============================================================================
# eco_mutate.py RECIPE ARGUMENT... --netlist V --def DEF --out ROOT

import argparse
import re
import sys

SITE = 480


def fail(message):
    print(f"eco_mutate: {message}")
    sys.exit(1)


def components(text, change):
    # Applies change(name, master, status, x, y, orient) to each placed
    # component; it returns the new fields or None
    head, rest = text.split("\nCOMPONENTS", 1)
    body, tail = rest.split("\nEND COMPONENTS", 1)
    pattern = re.compile(r"- (\S+) (\S+)(.*?)\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)")
    count = 0

    def replace(match):
        nonlocal count
        name, master, extra, status, x, y, orient = match.groups()
        fields = change(name, master, status, int(x), int(y), orient)
        if fields is None:
            return match.group(0)
        count += 1
        master, x, y, orient = fields
        return f"- {name} {master}{extra}+ {status} ( {x} {y} ) {orient}"

    body = pattern.sub(replace, body)
    if not count:
        fail("the recipe changed no component")
    return f"{head}\nCOMPONENTS{body}\nEND COMPONENTS{tail}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("recipe", nargs="+")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.netlist) as handle:
        netlist = handle.read()
    with open(args.def_file) as handle:
        layout = handle.read()

    # The first instance of one master becomes another
    kind, *values = args.recipe
    if kind == "banned":
        source, target = values
        match = re.search(rf"^(\s*){source}(\s+)(\S+)", netlist, re.M)
        if not match:
            fail(f"no {source} in {args.netlist}")
        netlist = netlist[:match.start()] + f"{match.group(1)}{target}{match.group(2)}{match.group(3)}" \
            + netlist[match.end():]
        done = False

        def first(name, master, status, x, y, orient):
            nonlocal done
            if done or master != source:
                return None
            done = True
            return (target, x, y, orient)

        layout = components(layout, first)
    # Every STEP-th placed cell one site to the right
    elif kind == "move":
        step = int(values[0])
        seen = 0

        def every(name, master, status, x, y, orient):
            nonlocal seen
            if status != "PLACED" or master.startswith("sg13g2_fill"):
                return None
            seen += 1
            return (master, x + SITE, y, orient) if seen % step == 0 else None

        layout = components(layout, every)
    # One SRAM moved or turned
    elif kind == "sram":
        target, offset = values[0], int(values[1])
        layout = components(layout, lambda name, master, status, x, y, orient:
                            (master, x + offset, y, orient) if name == target else None)
    elif kind == "orient":
        target, new = values
        layout = components(layout, lambda name, master, status, x, y, orient:
                            (master, x, y, new) if name == target else None)
    else:
        fail(f"recipe {kind} not known")

    with open(f"{args.out}.v", "w") as handle:
        handle.write(netlist)
    with open(f"{args.out}.def", "w") as handle:
        handle.write(layout)
    print(f"eco_mutate: {' '.join(args.recipe)} -> {args.out}.v, {args.out}.def")


if __name__ == "__main__":
    main()
