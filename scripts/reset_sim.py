#!/usr/bin/env python3
#==============================================================================
# reset_sim.py : four-state reset run of the RTL
#==============================================================================
# Bad inputs (make reset-sim-selftest): --fault
# tests/cases/stream_in_ready_reset.patch removes the reset of the audio
# input ready register in a copy of its file, and the run fails on
# aud_in0_ready and aud_in1_ready. A --lanes other than the elaborated
# block's fails the run on the LANES line.

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys


def fail(message):
    print(f"reset_sim: FAIL {message}")
    sys.exit(1)


#------------------------------------------------------------------------------
# Sources, with one file patched where asked
#------------------------------------------------------------------------------
def source_list(files, fault, work):
    with open(files) as handle:
        sources = [line.strip() for line in handle
                   if line.strip() and not line.strip().startswith(("#", "//"))]
    if not fault:
        return sources

    with open(fault) as handle:
        patch_text = handle.read()
    if "deliberate test bug" not in "".join(patch_text.splitlines(keepends=True)[:3]):
        fail(f"{fault} does not say in its first lines that it is a deliberate test bug")
    targets = re.findall(r"^\+\+\+ b/(\S+)", patch_text, re.MULTILINE)
    if len(targets) != 1 or targets[0] not in sources:
        fail(f"{fault} must patch exactly one file of {files}")
    target = targets[0]

    copy_root = os.path.join(work, "patched")
    shutil.rmtree(copy_root, ignore_errors=True)
    os.makedirs(os.path.join(copy_root, os.path.dirname(target)))
    shutil.copy(target, os.path.join(copy_root, target))
    applied = subprocess.run(["patch", "--silent", "-p1", "-d", copy_root, "-i", os.path.abspath(fault)])
    if applied.returncode != 0:
        fail(f"{fault} does not apply to {target}")
    print(f"reset_sim: {target} replaced by its copy with {os.path.basename(fault)}")
    return [os.path.join(copy_root, target) if source == target else source for source in sources]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--files", default="rtl/files.f")
    parser.add_argument("--bench", default="tests/reset/reset_x_tb.sv")
    parser.add_argument("--dut", default="onagadori_dsp", help="top module of the block or a derivative")
    parser.add_argument("--lanes", type=int, required=True, help="LANES that the elaborated block must have")
    parser.add_argument("--work", required=True)
    parser.add_argument("--fault")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    simulate = os.environ.get("RTL_SIMULATE", "")
    if not simulate:
        fail("RTL_SIMULATE names no simulator command")
    for path in [arguments.files, arguments.bench] + ([arguments.fault] if arguments.fault else []):
        if not os.path.isfile(path):
            fail(f"{path} is missing")

    os.makedirs(arguments.work, exist_ok=True)
    sources = source_list(arguments.files, arguments.fault, arguments.work)
    missing = [source for source in sources if not os.path.isfile(source)]
    if missing:
        fail(f"sources missing: {' '.join(missing)}")
    file_list = os.path.join(arguments.work, "sources.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(sources) + "\n")

    #--------------------------------------------------------------------------
    # Simulation
    #--------------------------------------------------------------------------
    log = os.path.join(arguments.work, "reset_sim.log")
    if os.path.exists(log):
        os.remove(log)
    command = shlex.split(simulate) + [log, "reset_x_tb", file_list, arguments.bench,
                                       "--define", f"ONAGADORI_DUT={arguments.dut}"]
    try:
        status = subprocess.run(command, timeout=arguments.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {arguments.timeout} s, see {log}")

    if not os.path.isfile(log):
        fail(f"the simulation wrote no log {log}")
    with open(log) as handle:
        lines = [line.rstrip() for line in handle]
    unknown = [line for line in lines if line.startswith("RESET_X FAIL ")]
    verdicts = [line for line in lines if re.match(r"RESET_X (PASS|FAIL) \d+ ", line)]
    for line in unknown:
        print(f"reset_sim: {line[len('RESET_X '):]}")

    # A run given the base's file list or top elaborates LANES 2 and passes
    # for a derivative too, so the elaborated LANES is held to --lanes.
    lanes = [line.split()[2] for line in lines if re.fullmatch(r"RESET_X LANES \d+", line)]
    if not lanes:
        fail(f"the testbench printed no LANES of {arguments.dut}, see {log}")
    if int(lanes[0]) != arguments.lanes:
        fail(f"{arguments.dut} was elaborated with LANES {lanes[0]}, expected {arguments.lanes}, see {log}")

    if not verdicts:
        fail(f"the testbench gave no verdict, see {log}")
    if unknown:
        fail(f"control outputs unknown, see {log}")
    # The testbench passed, but an error of the simulator (a failed RTL
    # assertion, say) still fails the run.
    if status != 0:
        fail(f"every control output was known ({verdicts[-1][len('RESET_X PASS '):]}), "
             f"but the simulator ended with status {status}, see {log}")
    print(f"reset_sim: PASS {arguments.dut} at LANES {lanes[0]}, {verdicts[-1][len('RESET_X PASS '):]}")


if __name__ == "__main__":
    main()
