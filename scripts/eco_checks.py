#!/usr/bin/env python3
#==============================================================================
# eco_checks.py : ECO limits against the frozen design
#==============================================================================
# Bad inputs: the recipes of tests/cases/eco_mutations.txt, applied to
# copies of the ECO's netlist and DEF by scripts/eco_mutate.py (make
# eco-checks-selftest). Each must fail its own item.

import argparse
import os
import re
import sys
from collections import Counter

CHANGED_LIMIT = 0.10

failures = 0


def verdict(item, ok, detail):
    global failures
    if not ok:
        failures += 1
    print(f"eco_checks: {'ok  ' if ok else 'FAIL'} {item}: {detail}")


def stop(message):
    print(f"eco_checks: FAIL not run, {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        stop(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


#------------------------------------------------------------------------------
# Inputs
#------------------------------------------------------------------------------
def read_banned(path):
    names = [line.strip() for line in read(path).splitlines() if line.strip() and not line.startswith("#")]
    if not names:
        stop(f"{path} names no cell")
    return set(names)


def read_cell_classes(path):
    # LEF class of every standard cell: CORE, CORE SPACER, CORE WELLTAP ...
    classes = {}
    for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", read(path), re.M | re.S):
        found = re.search(r"^\s*CLASS\s+([^;]*);", match.group(2), re.M)
        classes[match.group(1)] = " ".join(found.group(1).split()) if found else ""
    if not classes:
        stop(f"{path} holds no cell")
    return classes


def read_components(path):
    # Instance -> (master, status, x, y, orientation)
    text = read(path)
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        stop(f"{path} has no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        tokens = statement.split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 3:
            stop(f"{path}: component '{statement.strip()[:60]}' not understood")
        place = (None, None, None, None)
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "FIRM", "COVER") and tokens[index + 1] == "(":
                place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
        components[tokens[1]] = (tokens[2],) + place
    if len(components) != int(section.group(1)):
        stop(f"{path} states {section.group(1)} components and holds {len(components)}")
    return components


def read_netlist_cells(path):
    # Master of every instance of the top module
    cells = Counter()
    keywords = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
    for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", read(path), re.M):
        if match.group(1) not in keywords:
            cells[match.group(1)] += 1
    if not cells:
        stop(f"{path} holds no cell instance")
    return cells


def family(master):
    return re.sub(r"_\d+$", "", master)


#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------
def check_banned(banned, netlist, components):
    listed = {master: count for master, count in netlist.items() if master in banned}
    placed = Counter(master for master, *_ in components.values() if master in banned)
    detail = "; ".join(f"{where} {', '.join(f'{master} {count}' for master, count in sorted(found.items()))}"
                       for where, found in (("netlist", listed), ("DEF", placed)) if found)
    verdict("banned", not listed and not placed,
            detail or f"none of {len(banned)} banned cells in the netlist or the DEF")


def check_changed(banned, classes, frozen, eco):
    def counted(master):
        return master in classes and not classes[master].startswith(("CORE SPACER", "CORE WELLTAP"))

    others = {name: cell for name, cell in frozen.items() if counted(cell[0]) and cell[0] not in banned}
    kinds = Counter()
    by_family = Counter()
    for name, cell in others.items():
        new = eco.get(name)
        if new is None:
            kind = "removed"
        elif new[0] != cell[0]:
            kind = "resized" if family(new[0]) == family(cell[0]) else "replaced"
        elif new[1:] != cell[1:]:
            kind = "moved"
        else:
            continue
        kinds[kind] += 1
        by_family[(kind, family(cell[0]))] += 1
    for name, cell in eco.items():
        if name not in frozen and counted(cell[0]):
            kinds["added"] += 1
            by_family[("added", family(cell[0]))] += 1

    total = sum(kinds.values())
    share = total / len(others) if others else 1.0
    print(f"eco_checks: {len(others)} other standard cells in the frozen design")
    for kind in ("resized", "replaced", "moved", "removed", "added"):
        print(f"eco_checks:   {kind:<9} {kinds[kind]:7d}")
    for (kind, name), count in sorted(by_family.items(), key=lambda item: (-item[1], item[0]))[:12]:
        print(f"eco_checks:   {kind:<9} {count:7d}  {name}")
    verdict("changed", bool(others) and share <= CHANGED_LIMIT,
            f"{total} of {len(others)} other standard cells changed ({100 * share:.2f}%, limit {100 * CHANGED_LIMIT:.0f}%)")


def check_srams(classes, frozen, eco):
    macros = {name: cell for name, cell in frozen.items() if cell[0] not in classes}
    moved = [name for name, cell in macros.items() if eco.get(name) != cell]
    if not macros:
        verdict("srams", False, "the frozen DEF holds no SRAM")
    else:
        verdict("srams", not moved, f"{len(macros) - len(moved)} of {len(macros)} SRAMs at their frozen place and orientation"
                + (f", moved: {' '.join(sorted(moved))}" if moved else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", required=True)
    parser.add_argument("--frozen", help="frozen DEF; without it only the banned cells are checked, as for a "
                                         "design built on the updated kit from synthesis")
    parser.add_argument("--def", dest="eco_def", required=True, help="ECO DEF")
    parser.add_argument("--netlist", required=True, help="ECO netlist")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms", "ihp-sg13g2", "lef", "sg13g2_stdcell.lef"))
    args = parser.parse_args()

    banned = read_banned(args.banned)
    eco = read_components(args.eco_def)
    netlist = read_netlist_cells(args.netlist)
    check_banned(banned, netlist, eco)
    checks = 1
    if args.frozen:
        classes = read_cell_classes(args.lef)
        frozen = read_components(args.frozen)
        check_changed(banned, classes, frozen, eco)
        check_srams(classes, frozen, eco)
        checks = 3
    print(f"eco_checks: {checks - failures} passed, {failures} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
