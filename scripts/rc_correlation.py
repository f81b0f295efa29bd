#!/usr/bin/env python3
#==============================================================================
# rc_correlation.py : flow extraction against sign-off's extraction
#==============================================================================
# Bad inputs: --scale-net NET=FACTOR multiplies one net's resistance in the
# flow's file as read; a table with one slack moved (make
# rc-correlation-selftest).

import argparse
import os
import re
import sys

CLOCK_PORTS = ("clk", "host_clk")
CLOCK_CELLS = re.compile(r"sg13g2_(buf|inv|slgcp|lgcp)_")


def fail_line(message):
    print(f"rc_correlation: FAIL {message}")


#------------------------------------------------------------------------------
# SPEF
#------------------------------------------------------------------------------
def read_spef(path):
    names = {}
    nets = {}
    drivers = {}
    section = None
    current = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                if line.startswith("*") and " " in line.strip() and not line.startswith("*D_NET") \
                        and not line.startswith("*PORTS"):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip() == "":
                    continue
                section = None
            if line.startswith("*D_NET"):
                _, key, cap = line.split()[:3]
                current = {"cap": float(cap), "res": 0.0, "loads": [], "driver": None}
                nets[names.get(key, key)] = current
                section = None
            elif line.startswith("*CONN"):
                section = "conn"
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                section = None
                current = None
            elif current is not None and section == "conn" and line.startswith(("*I", "*P")):
                fields = line.split()
                pin = fields[1]
                instance, _, terminal = pin.rpartition(":")
                instance = names.get(instance, instance)
                cell = fields[fields.index("*D") + 1] if "*D" in fields else ""
                if fields[0] == "*P":
                    instance, terminal, cell = "", names.get(pin, pin), "port"
                entry = (instance, terminal, cell)
                if fields[2] == "O" and fields[0] == "*I":
                    current["driver"] = entry
                    drivers[instance] = current
                else:
                    current["loads"].append(entry)
            elif current is not None and section == "res" and line[:1].isdigit():
                current["res"] += float(line.split()[3])
    if not nets:
        raise SystemExit(f"rc_correlation: FAIL {path} holds no net")
    return nets


def clock_top_nets(nets, depth):
    by_driver = {}
    for name, net in nets.items():
        if net["driver"]:
            by_driver[net["driver"][0]] = name
    found = []
    frontier = [port for port in CLOCK_PORTS if port in nets]
    for _ in range(depth + 1):
        found.extend(frontier)
        following = []
        for name in frontier:
            for instance, _, cell in nets[name]["loads"]:
                if CLOCK_CELLS.match(cell) and instance in by_driver:
                    following.append(by_driver[instance])
        frontier = sorted(set(following) - set(found))
    return found


#------------------------------------------------------------------------------
# Timing tables
#------------------------------------------------------------------------------
def read_table(path):
    rows = {}
    ended = False
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] in ("setup", "hold"):
                rows[(fields[0], fields[1])] = (float(fields[2]), fields[3].split() if len(fields) > 3 else [])
            elif fields[0] == "end":
                ended = True
    if not ended:
        raise SystemExit(f"rc_correlation: FAIL {path} is incomplete")
    return rows


#------------------------------------------------------------------------------
# Comparison
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow-spef", required=True)
    parser.add_argument("--signoff-spef", required=True)
    parser.add_argument("--tables", required=True, help="folder of the timer's tables, flow_MODE_CORNER.tsv and "
                                                         "signoff_MODE_CORNER.tsv")
    parser.add_argument("--runs", nargs="+", default=["func_slow", "func_fast", "shift_fast"])
    parser.add_argument("--paths", type=int, default=20, help="worst setup and hold paths whose nets are compared")
    parser.add_argument("--clock-depth", type=int, default=3)
    parser.add_argument("--res-bound", type=float, default=0.05)
    parser.add_argument("--setup-above", type=float, default=0.010,
                        help="most that the flow's setup slack may exceed the other's")
    parser.add_argument("--setup-below", type=float, default=0.110,
                        help="most that the flow's setup slack may fall short of the other's")
    parser.add_argument("--hold-bound", type=float, default=0.010)
    parser.add_argument("--scale-net", help="NET=FACTOR, a bad input")
    arguments = parser.parse_args()

    flow = read_spef(arguments.flow_spef)
    signoff = read_spef(arguments.signoff_spef)
    if arguments.scale_net:
        name, factor = arguments.scale_net.rsplit("=", 1)
        flow[name]["res"] *= float(factor)
    failures = 0

    # Nets of the clock trees' top and of the worst paths
    groups = {"clock top": clock_top_nets(signoff, arguments.clock_depth)}
    tables = {}
    for run in arguments.runs:
        for source in ("flow", "signoff"):
            path = os.path.join(arguments.tables, f"{source}_{run}.tsv")
            if not os.path.isfile(path):
                raise SystemExit(f"rc_correlation: FAIL {path} is missing")
            tables[(source, run)] = read_table(path)
    for kind, run in (("setup", "func_slow"), ("hold", "func_fast"), ("hold", "shift_fast")):
        if run not in arguments.runs:
            continue
        rows = sorted(((slack, nets) for (check, _), (slack, nets) in tables[("signoff", run)].items()
                       if check == kind), key=lambda row: row[0])[:arguments.paths]
        groups[f"{kind} paths, {run}"] = sorted({net for _, nets in rows for net in nets})

    print(f"Extraction correlation: {arguments.flow_spef} against {arguments.signoff_spef}")
    print()
    print(f"{'nets':<28} {'count':>6} {'C ratio min':>12} {'C ratio max':>12} {'R ratio min':>12} "
          f"{'R ratio max':>12}")
    for group, names in groups.items():
        cap_ratios = []
        res_ratios = []
        for name in names:
            if name not in flow or name not in signoff:
                failures += 1
                fail_line(f"{group}: net {name} is missing from one extraction")
                continue
            if signoff[name]["cap"] > 0:
                cap_ratios.append(flow[name]["cap"] / signoff[name]["cap"])
            if signoff[name]["res"] > 0:
                ratio = flow[name]["res"] / signoff[name]["res"]
                res_ratios.append(ratio)
                if abs(ratio - 1) > arguments.res_bound:
                    failures += 1
                    fail_line(f"{group}: net {name} R {flow[name]['res']:.2f} ohm against {signoff[name]['res']:.2f}"
                              f" ohm, ratio {ratio:.4f} beyond {arguments.res_bound:.0%}")
        if not cap_ratios:
            failures += 1
            fail_line(f"{group}: no net compared")
            continue
        print(f"{group:<28} {len(cap_ratios):>6} {min(cap_ratios):>12.4f} {max(cap_ratios):>12.4f} "
              f"{min(res_ratios or [0]):>12.4f} {max(res_ratios or [0]):>12.4f}")

    # Slack of each endpoint by one timer from both extractions
    print()
    print(f"{'run':<12} {'check':<6} {'endpoints':>9} {'worst flow':>11} {'worst signoff':>14} "
          f"{'diff min':>9} {'diff p1':>8} {'diff p50':>9} {'diff p99':>9} {'diff max':>9} {'bounds':>13}")
    for run in arguments.runs:
        for kind in ("setup", "hold"):
            flow_rows = {key[1]: value[0] for key, value in tables[("flow", run)].items() if key[0] == kind}
            signoff_rows = {key[1]: value[0] for key, value in tables[("signoff", run)].items() if key[0] == kind}
            reach = 0.5 if kind == "setup" else 0.2
            common = [end for end in signoff_rows if end in flow_rows and signoff_rows[end] < reach]
            if not common:
                continue
            differences = [flow_rows[end] - signoff_rows[end] for end in common]
            low, high = ((-arguments.setup_below, arguments.setup_above) if kind == "setup"
                         else (-arguments.hold_bound, arguments.hold_bound))
            ordered = sorted(differences)
            percentile = lambda share: ordered[int(share * (len(ordered) - 1))]
            print(f"{run:<12} {kind:<6} {len(common):>9} {min(flow_rows.values()):>11.4f} "
                  f"{min(signoff_rows.values()):>14.4f} {ordered[0]:>9.4f} {percentile(0.01):>8.4f} "
                  f"{percentile(0.5):>9.4f} {percentile(0.99):>9.4f} {ordered[-1]:>9.4f} "
                  f"{low:+.3f}/{high:+.3f}")
            for end, difference in zip(common, differences):
                if not low <= difference <= high:
                    failures += 1
                    fail_line(f"{run} {kind} {end}: slack {flow_rows[end]:.4f} from the flow's extraction, "
                              f"{signoff_rows[end]:.4f} from sign-off's")
    print()
    if failures:
        print(f"rc_correlation: FAIL {failures} items beyond the bounds")
        return 1
    print(f"rc_correlation: PASS resistance within {arguments.res_bound:.0%}; the flow's setup slack "
          f"{arguments.setup_below * 1000:.0f} ps below to {arguments.setup_above * 1000:.0f} ps above, and its "
          f"hold slack within {arguments.hold_bound * 1000:.0f} ps, of the slack from the other extraction")
    return 0


if __name__ == "__main__":
    sys.exit(main())
