#!/usr/bin/env python3
#==============================================================================
# build_suite.py : assemble the core bench programs into one suite
#==============================================================================
#
# Each argument is a program of this folder (.S) or a case folder of
# tests/cases. The instruction-set model gives what a program must produce.
# A mailbox word that carries a cycle count depends on timing, so the
# program states it with a line "#@ cycles_word INDEX VALUE". "#@ limit N"
# sets the cycles allowed before the halt and "#@ compare_data" asks for the
# final data image to be compared. "#@ stop_after N" stops the run N cycles
# after the start, and "#@ stop_index LABEL" is the instruction where it must
# halt. "#@ no_reset" keeps the state of the program before. "#@ resume"
# starts a stopped run again at its HALT_PC, and stops it again every
# stop_after cycles, until it halts by itself.

import argparse
import glob
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import assemble  # noqa: E402
import isa_model  # noqa: E402

NO_WORD = 0xFFFFFFFF


def read_hex(path):
    with open(path) as source:
        return [int(line.split()[0], 16) for line in source if line.strip() and not line.startswith("//")]


def directives(path):
    cycle_words = {}
    limit = 20000
    compare = False
    extra = {"stop_after": 0, "stop_index": None, "reset": 1, "resume": 0}
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) < 2 or words[0] != "#@":
                continue
            if words[1] == "cycles_word":
                cycle_words[int(words[2], 0)] = int(words[3], 0)
            elif words[1] == "limit":
                limit = int(words[2], 0)
            elif words[1] == "compare_data":
                compare = True
            elif words[1] == "stop_after":
                extra["stop_after"] = int(words[2], 0)
            elif words[1] == "stop_index":
                extra["stop_index"] = words[2]
            elif words[1] == "no_reset":
                extra["reset"] = 0
            elif words[1] == "resume":
                extra["resume"] = 1
            else:
                raise SystemExit("%s: unknown directive '%s'" % (path, words[1]))
    return cycle_words, limit, compare, extra


def from_program(path, lanes):
    program = assemble.assemble_file(path, lanes)
    cycle_words, limit, compare, extra = directives(path)
    core = isa_model.Core(program.words, program.data, lanes)
    if extra["stop_after"] and not extra["resume"]:
        # A stopped program never halts by itself, so the model runs it as far
        # as it produces output.
        for _ in range(limit):
            core.step()
        result = isa_model.Result(core, 6, program.symbols[extra["stop_index"]], "stopped")
    else:
        result = core.run()
    mailbox = list(result.mbox_out)
    for index, value in cycle_words.items():
        mailbox[index] = value
    return {
        "limit": limit, "stop_after": extra["stop_after"], "flags": extra["reset"] | (extra["resume"] << 1),
        "start": 0, "program": program.words, "data": program.data_words(),
        "inputs": [[], [], []], "cause": result.cause, "halt_index": result.halt_pc // 4,
        "outputs": [result.aud_out[0], result.aud_out[1], mailbox], "skip": NO_WORD, "macs": 0,
        "expect_data": result.data_words() if compare else None,
    }


def from_case(folder, lanes):
    manifest = read_hex(os.path.join(folder, "manifest.hex"))
    if manifest[2] != lanes:
        raise SystemExit("%s was built for LANES %d, not %d" % (folder, manifest[2], lanes))
    files = ["aud_in0", "aud_in1", "mbox_in", "expect_aud_out0", "expect_aud_out1", "expect_mbox_out"]
    lists = [read_hex(os.path.join(folder, name + ".hex")) for name in files]
    return {
        "limit": 200000, "stop_after": 0, "flags": 1, "start": manifest[1], "program": read_hex(os.path.join(folder, "program.hex")),
        "data": read_hex(os.path.join(folder, "data.hex")), "inputs": lists[0:3],
        "cause": manifest[9], "halt_index": manifest[10] // 4, "outputs": lists[3:6],
        "skip": manifest[13], "macs": manifest[12],
        "expect_data": read_hex(os.path.join(folder, "expect_data.hex")) if manifest[11] & 1 else None,
    }


def main():
    parser = argparse.ArgumentParser(description="Build the core bench suite.")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("entries", nargs="*", help="programs (.S) or case folders")
    arguments = parser.parse_args()

    entries = arguments.entries or sorted(glob.glob(os.path.join(os.path.dirname(__file__), "*.S")))
    suite = [len(entries)]
    for number, entry in enumerate(entries):
        item = from_program(entry, arguments.lanes) if entry.endswith(".S") else from_case(entry, arguments.lanes)
        data = list(enumerate(item["data"] + [0] * (4096 - len(item["data"]))))
        suite += [number, item["limit"], item["stop_after"], item["flags"], item["start"],
                  len(item["program"])] + item["program"]
        suite.append(len(data))
        for pair in data:
            suite += pair
        for words in item["inputs"]:
            suite += [len(words)] + words
        suite += [item["cause"], item["halt_index"]]
        for words in item["outputs"]:
            suite += [len(words)] + words
        suite += [item["skip"], item["macs"]]
        if item["expect_data"] is None:
            suite.append(0)
        else:
            suite += [1] + item["expect_data"]
        print("program %d: %s, cause %d at index %d" % (number, entry, item["cause"], item["halt_index"]))

    with open(arguments.output, "w") as output:
        output.write("// core bench suite\n")
        output.writelines("%08x\n" % (word & 0xFFFFFFFF) for word in suite)


if __name__ == "__main__":
    main()
