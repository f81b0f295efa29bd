#!/usr/bin/env python3
#==============================================================================
# scan_sim.py : scan chain flush against the chain report
#==============================================================================
# Bad input: tests/scan/swap_links.py swaps the scan inputs of chain 1's
# 100th flop and chain 2's 200th flop in a copy of the netlist. Both chains
# then shift with lengths other than the report's, and the check fails on
# chains 1 and 2 alone (make scan-sim-selftest).

import argparse
import os
import re
import shlex
import subprocess
import sys

CHAINS = 10
CLOCKS = ("clk", "host_clk")


def fail(message):
    print(f"scan_sim: FAIL {message}")
    sys.exit(1)


#------------------------------------------------------------------------------
# Chain report
#------------------------------------------------------------------------------
def read_report(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
            if header:
                current = int(header.group(1))
                chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "members": 0}
            elif line.startswith("  ") and current is not None:
                chains[current]["members"] += 1
            else:
                fail(f"{path} line {number} not understood: {line.strip()}")
    for index, chain in chains.items():
        if chain["members"] != chain["length"]:
            fail(f"{path}: chain {index} states {chain['length']} flops and lists {chain['members']}")
    return chains


#------------------------------------------------------------------------------
# Length of a flush
#------------------------------------------------------------------------------
# The smallest delay at which every known output bit repeats the input, with
# at least `margin` bits compared; None where no delay fits.
def shift_length(driven, sampled, margin):
    cycles = len(driven)
    for length in range(1, cycles - margin + 1):
        if all(sampled[t] == driven[t - length] for t in range(length, cycles)):
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--bench", default="tests/scan/scan_shift_tb.sv")
    parser.add_argument("--margin", type=int, default=100)
    parser.add_argument("--max-length", type=int, default=2000)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--dut", default="onagadori_dsp", help="the netlist's top module")
    parser.add_argument("--lanes", type=int, required=True, help="MAC lanes per unit that the netlist must hold")
    arguments = parser.parse_args()

    simulate = os.environ.get("GATE_SIMULATE", "")
    if not simulate:
        fail("GATE_SIMULATE names no simulator command")
    for path in (arguments.netlist, arguments.report, arguments.bench):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    # The report comes from stitching and the netlist from a later stage
    if os.path.getmtime(arguments.report) > os.path.getmtime(arguments.netlist):
        fail(f"{arguments.report} is newer than {arguments.netlist}; the netlist is stale")

    # A netlist holds no parameter, so its LANES is read off the lane
    # instances of MAC unit 0 in its register names
    with open(arguments.netlist) as handle:
        text = handle.read()
    module = re.search(r"^module (\w+)", text, re.MULTILINE)
    lanes = len(set(re.findall(r"u_mac0\.g_lane\[(\d+)\]", text)))
    del text
    if not module or module.group(1) != arguments.dut:
        fail(f"{arguments.netlist} holds module {module.group(1) if module else 'none'}, not {arguments.dut}")
    print(f"scan_sim: {arguments.dut}, LANES {lanes} in the netlist's MAC lanes")
    if lanes != arguments.lanes:
        fail(f"{arguments.netlist} holds LANES {lanes}, expected {arguments.lanes}")

    report = read_report(arguments.report)
    if sorted(report) != list(range(CHAINS)):
        fail(f"the report lists chains {sorted(report)}, not 0 to {CHAINS - 1}")
    longest = max(chain["length"] for chain in report.values())
    cycles = longest + arguments.margin

    #--------------------------------------------------------------------------
    # Simulation
    #--------------------------------------------------------------------------
    os.makedirs(arguments.work, exist_ok=True)
    log = os.path.join(arguments.work, "scan_sim.log")
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(simulate) + [log, "scan_shift_tb", arguments.netlist, arguments.bench,
                                       "--define", f"ONAGADORI_DUT={arguments.dut}", f"+cycles={cycles}"]
    print(f"scan_sim: {os.path.basename(arguments.netlist)}, {cycles} shift cycles on each clock alone and on both")
    try:
        status = subprocess.run(command, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s, see {log}")
    if status != 0:
        fail(f"the simulator ended with status {status}, see {log}")

    if not os.path.isfile(log):
        fail(f"the simulation wrote no log {log}")
    flushes = {}
    ended = False
    with open(log) as handle:
        for line in handle:
            found = re.fullmatch(r"FLUSH (\S+) (\d+) (in|out) (\S+)", line.strip())
            if found:
                flushes[(found.group(1), int(found.group(2)), found.group(3))] = found.group(4)
            elif line.strip() == "FLUSH END":
                ended = True
    if not ended:
        fail(f"the testbench did not finish, see {log}")

    #--------------------------------------------------------------------------
    # Chains
    #--------------------------------------------------------------------------
    failed = 0
    flops = 0
    for index in range(CHAINS):
        lengths = {}
        for clocks in CLOCKS + ("both",):
            driven = flushes.get((clocks, index, "in"))
            sampled = flushes.get((clocks, index, "out"))
            if driven is None or sampled is None or len(driven) != cycles or len(sampled) != cycles:
                fail(f"chain {index}: the log holds no complete flush on {clocks}, see {log}")
            lengths[clocks] = shift_length(driven, sampled, arguments.margin)
        shifts = {clock: lengths[clock] for clock in CLOCKS if lengths[clock] is not None}

        expected = report[index]
        problems = []
        if not shifts:
            problems.append(f"scan_out[{index}] repeats scan_in[{index}] on neither clock alone")
        elif len(shifts) > 1:
            problems.append("shifts on either clock alone")
        for clock, length in shifts.items():
            if clock != expected["clock"]:
                problems.append(f"shifts on {clock}, the report has {expected['clock']}")
            if length != expected["length"]:
                problems.append(f"{length} flops, the report has {expected['length']}")
            if length > arguments.max_length:
                problems.append(f"{length} flops, over {arguments.max_length}")
        if lengths["both"] != expected["length"]:
            problems.append(f"{lengths['both'] or 'no'} flops shifted on both clocks, the report has {expected['length']}")

        if problems:
            failed += 1
            print(f"scan_sim: FAIL chain {index}: {'; '.join(problems)}")
        else:
            flops += lengths["both"]
            print(f"scan_sim: ok   chain {index}: {expected['clock']} alone and both clocks, {lengths['both']} flops as reported")

    if failed:
        print(f"scan_sim: FAIL {failed} of {CHAINS} chains, see {log}")
        sys.exit(1)
    print(f"scan_sim: PASS {CHAINS} chains, {flops} flops, each on one clock and at most {arguments.max_length}")


if __name__ == "__main__":
    main()
