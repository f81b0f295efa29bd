#==============================================================================
# fill_timing.py : slack with and without fill, and the paths it moves
#==============================================================================
# python3 scripts/fill_timing.py --tables DIR --design NAME --def FILLED_DEF
#     --spef-nofill ROOT --spef-fill ROOT [--cost-limit NS]
# Tables are DIR/NAME_WIRES_MODE_CORNER.tsv from flow/fill_timing.tcl.

import argparse
import collections
import re
import sys

MODES   = ["func", "shift"]
CORNERS = ["slow", "typ", "fast"]
WIRES   = ["nofill", "fill"]

# Drawn width of a routed segment, from the technology LEF
WIDTHS = {"Metal1": 0.16, "Metal2": 0.20, "Metal3": 0.20, "Metal4": 0.20, "Metal5": 0.20, "TopMetal1": 1.64}
STACK  = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
BUCKET = 20.0
BESIDE = 1.0


def fail(message):
    print("fill_timing: FAIL %s" % message)
    return 1


def read_table(path):
    worst = {}
    endpoints = {}
    nets = []
    ended = False
    try:
        handle = open(path)
    except OSError:
        return None
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                ended = True
            elif fields[0] == "worst" and len(fields) == 3:
                worst[fields[1]] = float(fields[2])
            elif fields[0] in ("setup", "hold") and len(fields) == 4:
                endpoints[(fields[0], fields[1])] = (float(fields[2]), fields[3].split())
            elif fields[0] == "net" and len(fields) == 4:
                nets.append((float(fields[1]), float(fields[2]), fields[3].split()))
            else:
                raise ValueError("%s: unread line '%s'" % (path, line.strip()))
    if not ended or set(worst) != {"setup", "hold"}:
        return None
    return worst, endpoints, nets


def spef_caps(path, names):
    mapping = {}
    caps = {}
    wanted = set(names)
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                _, key, value = line.split()[:3]
                name = mapping.get(key, key)
                if name in wanted:
                    caps[name] = float(value)
            elif line.startswith("*") and len(mapping) >= 0:
                match = re.match(r"^(\*\d+)\s+(\S+)$", line)
                if match:
                    mapping[match.group(1)] = match.group(2).replace("\\", "")
    return caps


def def_geometry(path, names):
    wanted = set(names)
    wires = collections.defaultdict(list)
    fills = collections.defaultdict(list)
    units = 1000.0
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            if re.match(r"^(NETS|FILLS)\b", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END NETS") or stripped.startswith("END FILLS"):
                section = None
                continue
            if section == "FILLS":
                match = re.match(r"- LAYER (\S+) RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", stripped)
                if match:
                    layer = match.group(1)
                    box = tuple(int(value) / units for value in match.groups()[1:])
                    fills[layer].append(box)
            elif section == "NETS":
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                    text = [stripped]
                else:
                    text.append(stripped)
                if stripped.endswith(";") and current is not None:
                    if current in wanted:
                        wires[current] = segments(" ".join(text), units)
                    current = None
    return wires, fills


def segments(text, units):
    found = []
    for part in re.split(r"\b(?:ROUTED|NEW)\b", text)[1:]:
        tokens = part.split()
        if not tokens or tokens[0] not in WIDTHS:
            continue
        layer = tokens[0]
        points = []
        for match in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part):
            x, y = match.groups()
            last = points[-1] if points else (0, 0)
            points.append((float(x) / units if x != "*" else last[0], float(y) / units if y != "*" else last[1]))
        half = WIDTHS[layer] / 2
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            found.append((layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    return found


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def fill_beside(wire_list, index):
    same = set()
    stacked = 0.0
    length = 0.0
    for layer, x1, y1, x2, y2 in wire_list:
        length += max(x2 - x1, y2 - y1) - WIDTHS[layer]
        grown = (x1 - BESIDE, y1 - BESIDE, x2 + BESIDE, y2 + BESIDE)
        for box in nearby(index, layer, grown):
            if overlap(box, grown) > 0:
                same.add((layer, box))
        position = STACK.index(layer)
        for other in STACK[max(0, position - 1):position + 2]:
            if other != layer:
                for box in nearby(index, other, (x1, y1, x2, y2)):
                    stacked += overlap(box, (x1, y1, x2, y2))
    return length, len(same), stacked


def build_index(fills):
    index = collections.defaultdict(list)
    for layer, boxes in fills.items():
        for box in boxes:
            for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
                for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                    index[(layer, column, row)].append(box)
    return index


def nearby(index, layer, box):
    seen = set()
    for column in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
        for row in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
            for candidate in index.get((layer, column, row), []):
                if candidate not in seen:
                    seen.add(candidate)
                    yield candidate


def main():
    parser = argparse.ArgumentParser(description="slack with and without fill")
    parser.add_argument("--tables", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--spef-nofill", required=True)
    parser.add_argument("--spef-fill", required=True)
    parser.add_argument("--cost-limit", type=float, default=0.010)
    parser.add_argument("--guard", type=float, default=0.3)
    parser.add_argument("--hold-guard", type=float, default=0.1)
    parser.add_argument("--moved", type=int, default=5)
    parser.add_argument("--signoff-paths", help="worst paths of a whole sign-off run (scripts/worst_paths.py)")
    arguments = parser.parse_args()

    tables = {}
    for wires in WIRES:
        for mode in MODES:
            for corner in CORNERS:
                path = "%s/%s_%s_%s_%s.tsv" % (arguments.tables, arguments.design, wires, mode, corner)
                table = read_table(path)
                if table is None:
                    return fail("%s is missing or incomplete" % path)
                tables[(wires, mode, corner)] = table

    status = 0
    print("Slack of %s with and without fill, ns (the flow's extraction and timer)" % arguments.design)
    print("(generated by scripts/fill_timing.py from the tables of flow/fill_timing.tcl in %s)" % arguments.tables)
    print("%-6s %-5s %9s %9s %8s %9s %9s %8s" % ("mode", "corner", "setup", "filled", "change",
                                                  "hold", "filled", "change"))
    for mode in MODES:
        for corner in CORNERS:
            plain = tables[("nofill", mode, corner)][0]
            filled = tables[("fill", mode, corner)][0]
            print("%-6s %-5s %9.4f %9.4f %+8.4f %9.4f %9.4f %+8.4f" % (
                mode, corner, plain["setup"], filled["setup"], filled["setup"] - plain["setup"],
                plain["hold"], filled["hold"], filled["hold"] - plain["hold"]))
            for kind in ("setup", "hold"):
                if filled[kind] < 0:
                    status |= fail("%s %s %s slack with fill %.4f ns" % (mode, corner, kind, filled[kind]))

    # Endpoints in both tables, ordered by what the fill cost them
    moves = []
    for mode in MODES:
        for corner in CORNERS:
            plain = tables[("nofill", mode, corner)][1]
            filled = tables[("fill", mode, corner)][1]
            for key, (slack, nets) in filled.items():
                if key in plain:
                    moves.append((slack - plain[key][0], mode, corner, key[0], key[1], plain[key][0], slack, nets))
    moves.sort(key=lambda move: (move[0], move[1], move[2], move[3], move[4]))
    # The cost limit binds within the guard of failing; the rest are listed
    costly = [move for move in moves if move[0] < -arguments.cost_limit]
    guards = {"setup": arguments.guard, "hold": arguments.hold_guard}
    guarded = [move for move in costly if move[6] < guards[move[3]]]
    print()
    print("%d endpoint checks compared; %d lose more than %.0f ps to the fill, %d of them with less than %.2f ns"
          " of setup or %.2f ns of hold left" % (len(moves), len(costly), arguments.cost_limit * 1000, len(guarded),
                                              arguments.guard, arguments.hold_guard))
    if costly:
        least = min(costly, key=lambda move: move[6])
        print("of these, the largest loss is %.1f ps and the least slack left %.4f ns (%s %s %s %s)" % (
            -costly[0][0] * 1000, least[6], least[1], least[2], least[3], least[4]))
    for move in guarded:
        status |= fail("%s %s %s %s loses %.1f ps to the fill, %.4f ns left" % (
            move[1], move[2], move[3], move[4], -move[0] * 1000, move[6]))

    moved = moves[:arguments.moved]
    names = sorted({net for move in moved for net in move[7]})
    plain_caps = spef_caps(arguments.spef_nofill + ".spef", names)
    fill_caps = spef_caps(arguments.spef_fill + ".spef", names)
    wires, fills = def_geometry(arguments.def_path, names)
    index = build_index(fills)
    print()
    print("The %d checks that the fill moved most, with the nets of each path" % len(moved))
    print("(capacitance at typical from the two extractions; fill: shapes within %.1f um on the net's" % BESIDE)
    print("layer, and fill area over and under its wires on the next layers)")
    for rank, (change, mode, corner, kind, endpoint, before, after, nets) in enumerate(moved, 1):
        print()
        print("%d. %s %s %s %s: %.4f -> %.4f ns (%+.1f ps)" % (rank, mode, corner, kind, endpoint, before, after,
                                                             change * 1000))
        print("   %-40s %8s %8s %8s %8s %7s %9s" % ("net", "um", "fF", "filled", "change", "beside", "stack_um2"))
        for net in nets:
            length, beside, stacked = fill_beside(wires.get(net, []), index)
            before_cap = plain_caps.get(net)
            after_cap = fill_caps.get(net)
            if before_cap is None or after_cap is None:
                print("   %-40s %8.1f %8s %8s %8s %7d %9.1f" % (net[:40], length, "-", "-", "-", beside, stacked))
                continue
            print("   %-40s %8.1f %8.2f %8.2f %+8.2f %7d %9.1f" % (
                net[:40], length, before_cap * 1000, after_cap * 1000, (after_cap - before_cap) * 1000,
                beside, stacked))
    if arguments.signoff_paths:
        status |= signoff_estimates(arguments.signoff_paths, tables)

    print()
    print("fill_timing: %s %s" % ("PASS" if status == 0 else "FAIL", arguments.design))
    return status


def signoff_estimates(path, tables):
    """Sign-off's worst paths, each with the change that the fill made at its endpoint here."""
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return fail("%s is missing" % path)
    entries = []
    kind = None
    slack = None
    for line in lines:
        heading = re.match(r"^\d+ worst (setup|hold) paths", line)
        if heading:
            kind = heading.group(1)
        match = re.match(r"^\d+\. slack ([+-][\d.]+) ns\s+\[([^\]]+)\]", line)
        if match:
            slack = float(match.group(1))
            scenes = [scene.split(",")[0].strip() for scene in match.group(2).split(", ") if "/" in scene]
        match = re.match(r"^\s+to\s+(\S+)", line)
        if match and slack is not None:
            entries.append((kind, slack, scenes[0], match.group(1)))
            slack = None
    if not entries:
        return fail("no paths read from %s" % path)
    print()
    print("Sign-off's worst paths without fill (%s), and the change that the fill makes at" % path)
    print("each endpoint by the flow's timing")
    print("%-5s %-24s %9s %8s %9s  %s" % ("kind", "scene", "sign-off", "change", "estimate", "endpoint"))
    status = 0
    for kind, slack, scene, endpoint in entries:
        mode, corner_name = scene.split("/")
        corner = corner_name.split("_")[0]
        plain = tables[("nofill", mode, corner)][1]
        filled = tables[("fill", mode, corner)][1]
        changes = [filled[key][0] - plain[key][0] for key in filled
                   if key[0] == kind and key in plain and (key[1] == endpoint or key[1].startswith(endpoint + "/"))]
        if not changes:
            status |= fail("%s endpoint %s of sign-off is not in the flow's tables" % (kind, endpoint))
            continue
        change = min(changes)
        print("%-5s %-24s %+9.4f %+8.4f %+9.4f  %s" % (kind, scene, slack, change, slack + change, endpoint))
        if slack + change < 0:
            status |= fail("%s %s %s: sign-off's slack with the fill's change is %.4f ns" % (
                kind, scene, endpoint, slack + change))
    return status


if __name__ == "__main__":
    sys.exit(main())
