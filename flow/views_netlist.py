#!/usr/bin/env python3
#==============================================================================
# views_netlist.py : netlist without tie cells, constants in their place
#==============================================================================
# views_netlist.py NETLIST TIES OUTPUT

import re
import sys

TOKEN = re.compile(r"\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bBhHdD][0-9a-fA-FxzXZ_]+")
PIN = re.compile(r"\.\w+\(([^()]*)\)", re.S)


def name_of(token):
    return token[1:].rstrip() if token.startswith("\\") else token


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: views_netlist.py NETLIST TIES OUTPUT")
    netlist, ties_path, out_path = sys.argv[1:]

    # Tie nets: name, constant, pins that it drives
    ties = {}
    cells = set()
    with open(ties_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "cell":
                cells.add(words[1])
            elif len(words) == 3:
                ties[words[0]] = [words[1], int(words[2]), 0]

    text = open(netlist).read()
    statements = re.split(r"(?<=;)", text)
    kept = []
    removed = 0
    for statement in statements:
        words = statement.split()
        if words and words[0] in cells:
            removed += 1
            continue
        if words[:1] == ["wire"]:
            declared = TOKEN.findall(statement[statement.index("wire") + 4:])
            if len(declared) == 1 and name_of(declared[0]) in ties:
                continue

        def constant(match):
            inner = match.group(1)

            def swap(token_match):
                token = token_match.group(0)
                tie = ties.get(name_of(token))
                if tie is None:
                    return token
                tie[2] += 1
                return tie[0] + (" " if token.startswith("\\") else "")

            start, end = match.span(1)
            whole = match.group(0)
            offset = start - match.start(0)
            return whole[:offset] + TOKEN.sub(swap, inner) + whole[offset + len(inner):]

        kept.append(PIN.sub(constant, statement))

    faults = ["%s drives %d pins, %d made constant" % (name, loads, done)
              for name, (value, loads, done) in sorted(ties.items()) if loads != done]
    for fault in faults[:10]:
        print("views_netlist: FAIL %s" % fault)
    if faults:
        raise SystemExit(1)

    with open(out_path, "w") as out:
        out.write("".join(kept))
    print("views_netlist: %d instances of %s left out, %d tie nets made constant" % (
        removed, " ".join(sorted(cells)), len(ties)))


if __name__ == "__main__":
    main()
