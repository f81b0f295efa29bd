#!/usr/bin/env python3
#==============================================================================
# test_model.py : known answers for the assembler and the model
#==============================================================================

import os
import sys
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

import assemble
import build_cases
import isa_model

RESULTS = 0x0100


def run(source, lanes=4, data=None, **streams):
    program = assemble.assemble(source, lanes)
    image = bytearray(program.data)
    for address, value in (data or {}).items():
        image[address:address + 2] = (value & 0xFFFF).to_bytes(2, "little")
    core = isa_model.Core(program.words, image, lanes, **streams)
    return core.run(10000), core


def word(result, index):
    return result.data_words()[RESULTS // 4 + index]


def halfword(result, address):
    return int.from_bytes(result.data[address:address + 2], "little")


class Encodings(unittest.TestCase):
    def check(self, line, expected, lanes=4):
        self.assertEqual(assemble.assemble(line, lanes).words, [expected], line)

    def test_integer(self):
        self.check("addi x1, x2, -1", 0xFFF10093)
        self.check("nop", 0x00000013)
        self.check("ebreak", 0x00100073)
        self.check("csrr x5, mcycle", 0xB00022F3)
        self.check("lw x5, 2047(x6)", 0x7FF32283)
        self.check("sw x5, -4(x6)", 0xFE532E23)

    def test_mac(self):
        # field positions: acc 8:7, vs1 12:9, vs2 16:13, j 19:17, sign 21:20, sub 22, form 24:23, vd 28:25, p 31:29
        self.check("mac.w.ss a0, v2, v8, 3, v4, (p1)", 0x2907042B)
        self.check("msu.b.us a3, v1, v2, 2", (3 << 7) | (1 << 9) | (2 << 13) | (2 << 17) | (2 << 20) |
                   (1 << 22) | (1 << 23) | 0b0001011)
        self.check("mac.su a2, v15, v14", (2 << 7) | (15 << 9) | (14 << 13) | (1 << 20) | 0b0001011)

    def test_custom2_and_custom3(self):
        self.check("vadds v1, v2, v3", (3 << 20) | (2 << 15) | (1 << 7) | 0b1011011)
        self.check("asra a1, 31", (4 << 25) | (31 << 20) | (3 << 12) | (1 << 7) | 0b1011011)
        self.check("vext x31, v5, 3", (1 << 25) | (3 << 20) | (5 << 15) | (2 << 12) | (31 << 7) | 0b1011011)
        self.check("pset p3.length, x9", (3 << 25) | (9 << 15) | (2 << 12) | (3 << 7) | 0b1111011)
        self.check("vst v7, (p6)", (7 << 20) | (6 << 15) | (1 << 12) | 0b1111011)
        self.check("loop x4, . + 8", (2 << 20) | (4 << 15) | (4 << 12) | 0b1111011)

    def test_rejects(self):
        for line in ("mac.w a0, v0, v1, 4", "amov a0, a2", "loopi 1, .", "vins v0, x1, 6", "mac a0, v0, v1, 1",
                     "addi x1, x1, 2048", "add a0, x1, x2"):
            with self.assertRaises(assemble.AsmError, msg=line):
                assemble.assemble(line, 4)


class Lanes(unittest.TestCase):
    def test_shifter_alu(self):
        source = """
            li x1, 0x7FFF
            vsplat v1, x1
            li x1, 1
            vsplat v2, x1
            li x1, 0x8000
            vsplat v3, x1
            li x1, -3
            vsplat v4, x1
            li x1, 3
            vsplat v5, x1
            vadds v6, v1, v2
            vsubs v7, v3, v2
            vsrar v8, v4, 1
            vsrar v9, v5, 1
            vsrar v10, v1, 1
            vslls v11, v1, 1
            vslls v12, v4, 15
            vmin v13, v3, v1
            li x2, 0x0100
            pset p0.address, x2
            li x2, 2
            pset p0.step, x2
            pset p0.mode, x0
            vst v6, (p0)
            vst v7, (p0)
            vst v8, (p0)
            vst v9, (p0)
            vst v10, (p0)
            vst v11, (p0)
            vst v12, (p0)
            vst v13, (p0)
            ebreak
        """
        result, _ = run(source, lanes=1)
        expected = [0x7FFF, 0x8000, 0xFFFF, 0x0002, 0x4000, 0x7FFF, 0x8000, 0x8000]
        self.assertEqual([halfword(result, RESULTS + 2 * index) for index in range(8)], expected)

    def test_mac_forms(self):
        source = """
            li x1, 0x8000
            vsplat v1, x1
            li x1, 0xFFFF
            vsplat v2, x1
            aclr a0
            mac a0, v1, v1
            aclr a1
            mac.uu a1, v2, v2
            aclr a2
            li x1, 1
            vsplat v3, x1
            msu a2, v3, v3
            aext v4, a0, 30
            aext v5, a1, 16
            aext v6, a2, 0
            asll a2, 31
            asll a2, 31
            aext v7, a2, 24
            li x2, 0x0100
            pset p0.address, x2
            li x2, 2
            pset p0.step, x2
            pset p0.mode, x0
            vst v4, (p0)
            vst v5, (p0)
            vst v6, (p0)
            vst v7, (p0)
            ebreak
        """
        result, core = run(source, lanes=1)
        # The unsigned square 0xFFFE0001 saturates after a shift of 16. The msu wraps
        # 0 - 1 to 2^40 - 1, and two shifts of 31 saturate that to -2^39.
        self.assertEqual(core.acc[0], [1 << 30])
        self.assertEqual(core.acc[1], [0xFFFE0001])
        self.assertEqual([halfword(result, RESULTS + 2 * index) for index in range(4)],
                         [0x0001, 0x7FFF, 0xFFFF, 0x8000])

    def test_window_partner(self):
        # W is v3 followed by its partner v0, and lane i takes W[i + 2 - j].
        source = """
            li x1, 10
            vins v3, x1, 0
            li x1, 11
            vins v3, x1, 1
            li x1, 20
            vins v0, x1, 0
            li x1, 21
            vins v0, x1, 1
            li x1, 1
            vins v5, x1, 0
            li x1, 100
            vins v5, x1, 1
            aclr a0
            mac.w a0, v3, v5, 0
            aclr a1
            mac.w a1, v3, v5, 1
            ebreak
        """
        _, core = run(source, lanes=2)
        self.assertEqual(core.acc[0], [20, 21])
        self.assertEqual(core.acc[1], [1100, 2000])


class Pointers(unittest.TestCase):
    def sequence(self, base, address, step, length, mode, count):
        pointer = isa_model.Pointer()
        pointer.base, pointer.address, pointer.step, pointer.length, pointer.mode = base, address, step, length, mode
        addresses = []
        for _ in range(count):
            addresses.append(pointer.address)
            pointer.post_modify()
        return addresses

    def test_modulo(self):
        self.assertEqual(self.sequence(0x100, 0x110, 8, 20, 1, 4), [0x110, 0x104, 0x10C, 0x100])
        self.assertEqual(self.sequence(0x100, 0x102, 0xFFF8, 20, 1, 3), [0x102, 0x10E, 0x106])

    def test_bit_reversed(self):
        self.assertEqual(self.sequence(0x200, 0x200, 16, 32, 2, 8),
                         [0x200, 0x210, 0x208, 0x218, 0x204, 0x214, 0x20C, 0x21C])

    def test_linear_wraps_16_bits(self):
        self.assertEqual(self.sequence(0, 0xFFFE, 4, 0, 0, 2), [0xFFFE, 0x0002])


class Loops(unittest.TestCase):
    def test_counts(self):
        source = """
            li x5, 0
            loopi 0, . + 4
            addi x5, x5, 1
            loopi 3, . + 8
            addi x5, x5, 10
            addi x5, x5, 100
            li x6, 0x10002
            loop x6, . + 4
            addi x5, x5, 1000
            sw x5, 0x100(x0)
            ebreak
        """
        result, _ = run(source)
        self.assertEqual(word(result, 0), 330 + 2000)

    def test_taken_branch_at_end(self):
        source = """
            li x5, 0
            li x6, 2
            loopi 3, end
            addi x5, x5, 1
        end:
            bne x6, x0, detour
            sw x5, 0x100(x0)
            ebreak
        detour:
            addi x6, x6, -1
            j end
        """
        result, _ = run(source)
        self.assertEqual(word(result, 0), 3)

    def test_errors(self):
        shared_end = """
            loopi 2, end
            loopi 2, end
            nop
        end:
            nop
            ebreak
        """
        result, _ = run(shared_end)
        self.assertEqual((result.cause, result.halt_pc), (5, 4))
        fifth = "\n".join("loopi 2, . + %d" % (4 * (10 - 2 * level)) for level in range(5)) + "\n" + \
            "\n".join(["nop"] * 8) + "\nebreak\n"
        result, _ = run(fifth)
        self.assertEqual((result.cause, result.halt_pc, result.minstret), (5, 16, 4))


class Halts(unittest.TestCase):
    def test_causes(self):
        cases = [
            ("nop\nebreak", 1, 4),
            ("ecall", 2, 0),
            ("csrrs x1, 0xB00, x2", 2, 0),
            ("csrrw x1, mcycle, x0", 2, 0),
            (".word 0x0180000B", 2, 0),
            ("li x1, 2\nlw x2, 0(x1)", 3, 4),
            ("li x1, 0x4020\nlw x2, 0(x1)", 4, 8),
            ("li x1, 0x4000\nlh x2, 0(x1)", 4, 4),
            ("li x1, 3\npset p0.address, x1\nvld v0, (p0)", 3, 8),
            ("li x1, 0x4000\npset p0.address, x1\nvst v0, (p0)", 4, 8),
            ("li x1, 6\njalr x0, 0(x1)", 3, 4),
        ]
        for source, cause, halt_pc in cases:
            result, _ = run(source)
            self.assertEqual((result.cause, result.halt_pc), (cause, halt_pc), source)

    def test_halting_instruction_changes_nothing(self):
        result, core = run("li x1, 2\nli x3, 0x100\npset p0.address, x3\nmac a0, v0, v0, v1, (p0)\n"
                           "lw x1, 1(x3)")
        self.assertEqual((result.cause, result.minstret, core.x[1]), (3, 4, 2))
        self.assertEqual(core.p[0].address, 0x100 + 0)

    def test_division_corners(self):
        source = """
            li x1, 0x80000000
            li x2, -1
            div x3, x1, x2
            rem x4, x1, x2
            divu x5, x1, x0
            remu x6, x1, x0
            sw x3, 0x100(x0)
            sw x4, 0x104(x0)
            sw x5, 0x108(x0)
            sw x6, 0x10C(x0)
            ebreak
        """
        result, _ = run(source)
        self.assertEqual([word(result, index) for index in range(4)], [0x80000000, 0, 0xFFFFFFFF, 0x80000000])


class InputOutput(unittest.TestCase):
    def test_streams(self):
        source = """
            li x1, 0x4000
            lw x2, 0(x1)
            lw x3, 0(x1)
            lw x4, 4(x1)
            lw x5, 16(x1)
            sw x3, 8(x1)
            sw x2, 8(x1)
            sw x4, 12(x1)
            sw x5, 20(x1)
            lw x6, 20(x1)
            sw x6, 20(x1)
            csrr x7, minstret
            sw x7, 20(x1)
            ebreak
        """
        result, _ = run(source, aud_in0=[5, 6], aud_in1=[7], mbox_in=[9])
        self.assertEqual(result.aud_out, [[6, 5], [7]])
        self.assertEqual(result.mbox_out, [9, 0, 11])

    def test_exhausted_input_is_a_case_error(self):
        with self.assertRaises(isa_model.ModelError):
            run("li x1, 0x4000\nlw x2, 0(x1)\nebreak", aud_in0=[])


class Checks(unittest.TestCase):
    def test_wrong_expected_value_fails(self):
        # Deliberately wrong expected value (3 x 4 is not 13): this
        # comparison must fail, which shows that the known answers can fail.
        result, _ = run("li x1, 3\nli x2, 4\nmul x3, x1, x2\nsw x3, 0x100(x0)\nebreak")
        with self.assertRaises(AssertionError):
            self.assertEqual(word(result, 0), 13)

    def test_uninitialized_register_is_a_case_error(self):
        import tempfile
        saved = build_cases.CASES
        with tempfile.TemporaryDirectory() as folder:
            os.mkdir(os.path.join(folder, "bad"))
            with open(os.path.join(folder, "bad", "bad.S"), "w") as source:
                source.write("sw x9, 0x100(x0)\nebreak\n")
            build_cases.CASES = folder
            try:
                with self.assertRaises(build_cases.CaseError):
                    build_cases.build_case("bad", 4, "dry")
            finally:
                build_cases.CASES = saved

    def test_filter_check_rejects_a_wrong_output(self):
        lanes = 4
        _, result = build_cases.build_case("fir", lanes, "dry")
        program = assemble.assemble_file(os.path.join(build_cases.CASES, "fir", "fir.S"), lanes)
        inputs = build_cases.load_inputs(os.path.join(build_cases.CASES, "fir"))
        initial = bytearray(program.data)
        for address, value in inputs.data(lanes, program.symbols)["halfwords"].items():
            initial[address:address + 2] = (value & 0xFFFF).to_bytes(2, "little")
        build_cases.check_fir("fir", program.symbols, bytes(initial), result, lanes)
        corrupted = bytearray(result.data)
        corrupted[program.symbols["RESULTS"]] ^= 1
        result.data = bytes(corrupted)
        with self.assertRaises(build_cases.CaseError):
            build_cases.check_fir("fir", program.symbols, bytes(initial), result, lanes)


if __name__ == "__main__":
    unittest.main()
