#==============================================================================
# fill_keepout.py : fill keep-outs around the wires of near-critical paths
#==============================================================================
# python3 scripts/fill_keepout.py --def ROUTED_DEF --same-layer UM --stack-setup NS
#                                 [--stack-data-setup NS] --out FILE TABLE...
# Each TABLE is one of flow/fill_timing.tcl's, made without fill and with
# its nets. Every net on a path below the reach of its kind, and the clock
# branches to the registers of such paths, gets a keep-out on its own layer,
# and those of the most critical paths on the layers next to it too.

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from fill_timing import STACK, def_geometry, read_table  # noqa: E402

# Paths within 0.5 ns of failing setup at the slow corner, and within
# 0.1 ns of failing hold at the typical and fast corners. Without keep-outs
# the fill cost an endpoint of the frozen design up to 240 ps of setup.
REACH = {("setup", "slow"): 0.5, ("hold", "typ"): 0.10, ("hold", "fast"): 0.10}

# Fill over and under a wire costs most. Nets of paths within this reach
# keep it off the layers next to them too; the setup reach is the design's
# (--stack-setup), as far as its density windows allow.
STACK_REACH = {("hold", "typ"): 0.05, ("hold", "fast"): 0.05}

# A rectangle is the wire grown by the design's margin on its own layer
# (--same-layer) and the wire's outline on the layers above and below. The
# fill keeps its 0.42 um spacing beyond them.
#
# --stack-data-setup extends the layers-next-to rule to the data nets of
# setup paths within a wider reach, without their clock branches (the nets
# that the routed DEF marks USE CLOCK), since the fill's capacitance on a
# clock branch can help a path as well as hurt it.


def clock_nets(path):
    names = set()
    section = False
    current = None
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = True
                continue
            if stripped.startswith("END NETS"):
                break
            if not section:
                continue
            if stripped.startswith("- "):
                current = stripped.split()[1].replace("\\", "")
            if current is not None and "+ USE CLOCK" in stripped:
                names.add(current)
            if stripped.endswith(";"):
                current = None
    if not names:
        raise ValueError("%s: no net with USE CLOCK" % path)
    return names


def main():
    parser = argparse.ArgumentParser(description="fill keep-outs around near-critical wires")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--same-layer", type=float, required=True)
    parser.add_argument("--stack-setup", type=float, required=True)
    parser.add_argument("--stack-data-setup", type=float, default=None)
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+")
    arguments = parser.parse_args()
    STACK_REACH[("setup", "slow")] = arguments.stack_setup

    nets = set()
    stacked = set()
    data_stacked = set()
    data_reach = arguments.stack_data_setup
    endpoints = 0
    for path in arguments.tables:
        corner = os.path.basename(path)[:-4].split("_")[-1]
        table = read_table(path)
        if table is None:
            print("fill_keepout: FAIL %s is missing or incomplete" % path)
            return 1
        for (kind, _), (slack, path_nets) in table[1].items():
            if slack < REACH.get((kind, corner), -1e9):
                nets.update(path_nets)
                endpoints += 1
            if slack < STACK_REACH.get((kind, corner), -1e9):
                stacked.update(path_nets)
            if data_reach is not None and (kind, corner) == ("setup", "slow") and slack < data_reach:
                data_stacked.update(path_nets)
        for late, early, net_names in table[2]:
            for reach, chosen in ((REACH, nets), (STACK_REACH, stacked)):
                if late < reach.get(("setup", corner), -1e9) or early < reach.get(("hold", corner), -1e9):
                    chosen.update(net_names)
            if data_reach is not None and corner == "slow" and late < data_reach:
                data_stacked.add(net_names[0])
    if data_reach is not None:
        try:
            data_stacked -= clock_nets(arguments.def_path)
        except (OSError, ValueError) as error:
            print("fill_keepout: FAIL %s" % error)
            return 1
        nets |= data_stacked
        stacked |= data_stacked

    wires, _ = def_geometry(arguments.def_path, nets)
    rectangles = 0
    with open(arguments.out, "w") as handle:
        for net in sorted(wires):
            for layer, x1, y1, x2, y2 in wires[net]:
                position = STACK.index(layer)
                layers = STACK[max(0, position - 1):position + 2] if net in stacked else [layer]
                for other in layers:
                    grow = arguments.same_layer if other == layer else 0.0
                    handle.write("%s\t%d\t%d\t%d\t%d\n" % (other, round((x1 - grow) * 1000), round((y1 - grow) * 1000),
                                                          round((x2 + grow) * 1000), round((y2 + grow) * 1000)))
                    rectangles += 1
    print("fill_keepout: %d endpoints, %d nets (%d with the layers next to them), %d routed, %d keep-out rectangles" % (
        endpoints, len(nets), len(stacked), len(wires), rectangles))
    return 0


if __name__ == "__main__":
    sys.exit(main())
