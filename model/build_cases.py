#!/usr/bin/env python3
#==============================================================================
# build_cases.py : assemble, run and write every test case
#==============================================================================

import argparse
import importlib.util
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import assemble
import isa_model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")
DATA_WORDS = 4096
NO_WORD = 0xFFFFFFFF
INSTRUCTION_LIMIT = 200000

# Second run of every case: other register contents at the start and
# another cycle count, which must leave every compared output unchanged.
SCRAMBLE_SEED = 0x0DA5
SECOND_CYCLE_SCALE = (3, 17)

FLAG_COMPARE_DATA = 1
FLAG_WORKLOAD = 2


class CaseError(Exception):
    pass


def load_inputs(folder):
    path = os.path.join(folder, "inputs.py")
    if not os.path.exists(path):
        return None
    specification = importlib.util.spec_from_file_location("inputs_" + os.path.basename(folder), path)
    module = importlib.util.module_from_spec(specification)
    specification.loader.exec_module(module)
    return module


#------------------------------------------------------------------------------
# Direct computation of the filter workload
#------------------------------------------------------------------------------

def halfwords(data, byte_address, count):
    values = []
    for index in range(count):
        address = byte_address + 2 * index
        values.append(isa_model.signed(data[address] | data[address + 1] << 8, 16))
    return values


def extract(value, shift):
    value = isa_model.signed(value, 40)
    return isa_model.saturate((value + isa_model.rounding(shift)) >> shift, 16)


def check_fir(case, symbols, initial, result, lanes):
    taps = symbols["TAPS"]
    coefficients = halfwords(initial, symbols["COEFFS"], taps)
    samples = halfwords(initial, symbols["SAMPLES"], taps + 3 * lanes)
    newest = (symbols["NEWEST"] - symbols["SAMPLES"]) // 2

    outputs = []
    for index in range(2 * lanes):
        position = newest + lanes + index
        total = sum(coefficients[tap] * samples[position - tap] for tap in range(taps))
        outputs.append(total & isa_model.MASK40)

    expected = [extract(value, 15) for value in outputs] + [extract(value, 20) for value in outputs]
    stored = halfwords(result.data, symbols["RESULTS"], 4 * lanes)
    if stored != expected:
        raise CaseError("%s: model filter output differs from the direct computation" % case)
    sent = [isa_model.signed(word, 32) for word in result.aud_out[0]]
    if sent != expected[:2 * lanes]:
        raise CaseError("%s: filter output words on aud_out0 differ from the direct computation" % case)


#------------------------------------------------------------------------------
# One case
#------------------------------------------------------------------------------

def hex_text(header, words):
    return header + "\n" + "".join("%08x\n" % (word & 0xFFFFFFFF) for word in words)


def outputs_of(result, excluded_mailbox_word):
    mailbox = list(result.mbox_out)
    if excluded_mailbox_word != NO_WORD and excluded_mailbox_word < len(mailbox):
        mailbox[excluded_mailbox_word] = None
    return (result.cause, result.halt_pc, result.aud_out, mailbox, result.data, result.minstret)


def build_case(name, lanes, mode="write", out=CASES):
    folder = os.path.join(CASES, name)
    out_folder = os.path.join(out, name)
    source_path = os.path.join(folder, name + ".S")
    inputs = load_inputs(folder)
    settings = inputs.case(lanes) if inputs else {}

    program = assemble.assemble_file(source_path, lanes)
    symbols = program.symbols
    if inputs and hasattr(inputs, "data"):
        settings.update(inputs.data(lanes, symbols))

    data = bytearray(program.data)
    for address, value in settings.get("halfwords", {}).items():
        data[address:address + 2] = (value & 0xFFFF).to_bytes(2, "little")
    for address, value in settings.get("words", {}).items():
        data[address:address + 4] = (value & 0xFFFFFFFF).to_bytes(4, "little")
    initial = bytes(data)

    streams = {key: list(settings.get(key, [])) for key in ("aud_in0", "aud_in1", "mbox_in")}
    start = symbols.get("START", 0)
    cycle_word = settings.get("cycle_word", NO_WORD)

    def run(state_seed, cycle_scale):
        core = isa_model.Core(program.words, initial, lanes, streams["aud_in0"], streams["aud_in1"],
                              streams["mbox_in"], start, cycle_scale, state_seed)
        try:
            return core.run(INSTRUCTION_LIMIT)
        except isa_model.ModelError as problem:
            raise CaseError("%s: %s (pc 0x%04x)" % (name, problem, core.pc))

    result = run(None, (1, 0))
    second = run(SCRAMBLE_SEED, SECOND_CYCLE_SCALE)
    if outputs_of(result, cycle_word) != outputs_of(second, cycle_word):
        raise CaseError("%s: outputs depend on the initial register state or on timing" % name)

    expected_cause = settings.get("cause", symbols.get("EXPECT_CAUSE", isa_model.CAUSE_EBREAK))
    if result.cause != expected_cause:
        raise CaseError("%s: halted with cause %d (%s) at 0x%04x, expected cause %d"
                        % (name, result.cause, result.reason, result.halt_pc, expected_cause))
    for key, used in (("aud_in0", result.aud_in_used[0]), ("aud_in1", result.aud_in_used[1]),
                      ("mbox_in", result.mbox_in_used)):
        if used != len(streams[key]):
            raise CaseError("%s: program reads %d of %d %s words" % (name, used, len(streams[key]), key))

    workload_macs = settings.get("workload_macs", 0)
    flags = FLAG_COMPARE_DATA | (FLAG_WORKLOAD if workload_macs else 0)
    if workload_macs:
        check_fir(name, symbols, initial, result, lanes)

    manifest = [
        len(program.words), start // 4, lanes,
        len(streams["aud_in0"]), len(streams["aud_in1"]), len(streams["mbox_in"]),
        len(result.aud_out[0]), len(result.aud_out[1]), len(result.mbox_out),
        result.cause, result.halt_pc, flags, workload_macs, cycle_word, 0, 0,
    ]

    if mode in ("write", "check"):
        header = "// generated by model/build_cases.py from %s.S; do not edit" % name
        if out != CASES:
            header = ("// generated by model/build_cases.py --lanes %d from tests/cases/%s/%s.S; do not edit"
                      % (lanes, name, name))
        if mode == "write":
            os.makedirs(out_folder, exist_ok=True)
        files = {
            "manifest.hex": manifest,
            "program.hex": program.words,
            "data.hex": words_of(initial),
            "aud_in0.hex": streams["aud_in0"],
            "aud_in1.hex": streams["aud_in1"],
            "mbox_in.hex": streams["mbox_in"],
            "expect_aud_out0.hex": result.aud_out[0],
            "expect_aud_out1.hex": result.aud_out[1],
            "expect_mbox_out.hex": result.mbox_out,
            "expect_data.hex": result.data_words(),
        }
        for file_name, words in files.items():
            path = os.path.join(out_folder, file_name)
            text = hex_text(header, words)
            if mode == "write":
                with open(path, "w") as output:
                    output.write(text)
                continue
            try:
                with open(path) as existing:
                    current = existing.read()
            except OSError:
                current = None
            if current != text:
                raise CaseError("%s: %s is missing or out of date" % (name, file_name))
    return manifest, result


def words_of(data):
    return [int.from_bytes(data[4 * index:4 * index + 4], "little") for index in range(DATA_WORDS)]


#------------------------------------------------------------------------------
# Command line
#------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the generated files of every case in tests/cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--lanes", type=int, default=2)
    parser.add_argument("--out", default=CASES,
                        help="folder of the generated files, a sub-folder per case (default: tests/cases, "
                             "beside each source); a derivative's cases go to a folder of their own")
    parser.add_argument("--dry-run", action="store_true", help="run the cases but write nothing")
    parser.add_argument("--check", action="store_true",
                        help="write nothing, and fail where a generated file differs from the new result")
    arguments = parser.parse_args(argv)

    if not 1 <= arguments.lanes <= 6:
        parser.error("LANES must be 1 to 6")
    names = arguments.cases or sorted(entry for entry in os.listdir(CASES)
                                      if os.path.isfile(os.path.join(CASES, entry, entry + ".S")))
    failures = 0
    print("%-12s %8s %8s %6s %6s %6s %6s  %s" % ("case", "program", "minstret", "in0", "in1", "mbox",
                                                  "cause", "halt_pc"))
    for name in names:
        try:
            mode = "check" if arguments.check else "dry" if arguments.dry_run else "write"
            manifest, result = build_case(name, arguments.lanes, mode, os.path.abspath(arguments.out))
        except (CaseError, assemble.AsmError) as problem:
            print("%-12s FAILED: %s" % (name, problem))
            failures += 1
            continue
        print("%-12s %8d %8d %6d %6d %6d %6d  0x%04x" % (name, manifest[0], result.minstret, manifest[3],
                                                        manifest[4], manifest[5], manifest[9], manifest[10]))
    if failures:
        print("%d case(s) failed" % failures)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
