#!/usr/bin/env python3
#==============================================================================
# random_program.py : seeded random programs with loops and DSP operations
#==============================================================================

import argparse
import random
import sys

# Register use:
#   x1 to x15    random operands and results
#   x16 to x19   loop counts
#   x26, x27     start addresses of the linear pointers
#   x28          I/O region
#   x29, x30     scalar scratch in X and Y
#   x31          result dump
OPERANDS = ["x%d" % index for index in range(1, 16)]
LOOP_COUNTS = ["x16", "x17", "x18", "x19"]

X_SCRATCH = 0x0400
Y_SCRATCH = 0x2400
X_RANDOM = 0x0000
RANDOM_WORDS = 256
LINEAR_START = {"p4": 0x1000, "p5": 0x3000}
LINEAR_DRIFT = 0x600
LINEAR_STEP_LIMIT = 3
MODULO_BUFFERS = {"p0": (0x0800, 40), "p1": (0x2800, 36), "p2": (0x0A00, 64), "p3": (0x2A00, 30)}
DUMP_X = 0x1C00
DUMP_Y = 0x3800

R_OPERATIONS = ["add", "sub", "sll", "slt", "sltu", "xor", "srl", "sra", "or", "and",
                "mul", "mulh", "mulhsu", "mulhu"]
DIVIDES = ["div", "divu", "rem", "remu"]
I_OPERATIONS = ["addi", "slti", "sltiu", "xori", "ori", "andi"]
SHIFTS = ["slli", "srli", "srai"]
LOADS = [("lw", 4), ("lh", 2), ("lhu", 2), ("lb", 1), ("lbu", 1)]
STORES = [("sw", 4), ("sh", 2), ("sb", 1)]
VECTOR_ALU = ["vadds", "vsubs", "vmin", "vmax"]
SIGNS = ["", ".uu", ".us", ".su"]


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.lines = []
        self.linear_drift = {name: 0 for name in LINEAR_START}
        self.divides = 0

    def emit(self, text):
        self.lines.append("        " + text)

    def operand(self):
        return self.random.choice(OPERANDS)

    def vector(self):
        return "v%d" % self.random.randrange(16)

    def accumulator(self, unit=None):
        unit = self.random.randrange(2) if unit is None else unit
        return "a%d" % (2 * unit + self.random.randrange(2))

    def lane(self):
        return "%d %% LANES" % self.random.randrange(6)

    def pointer(self, multiplicity):
        # Linear pointers drift, so deep loop nests use the modulo ones.
        choices = ["p0", "p1", "p2", "p3", "p4", "p5"] if multiplicity <= 16 else ["p0", "p1", "p2", "p3"]
        name = self.random.choice(choices)
        if name in self.linear_drift:
            self.linear_drift[name] += multiplicity
        return name

    #--------------------------------------------------------------------------
    # Single instructions
    #--------------------------------------------------------------------------

    def integer(self):
        choice = self.random.random()
        if choice < 0.35:
            operation = self.random.choice(R_OPERATIONS)
            self.emit("%-7s %s, %s, %s" % (operation, self.operand(), self.operand(), self.operand()))
        elif choice < 0.6:
            operation = self.random.choice(I_OPERATIONS)
            immediate = self.random.choice([-2048, 2047, -1, 0, 1, self.random.randint(-2048, 2047)])
            self.emit("%-7s %s, %s, %d" % (operation, self.operand(), self.operand(), immediate))
        elif choice < 0.75:
            operation = self.random.choice(SHIFTS)
            self.emit("%-7s %s, %s, %d" % (operation, self.operand(), self.operand(), self.random.randrange(32)))
        elif choice < 0.85:
            self.emit("lui     %s, 0x%05x" % (self.operand(), self.random.getrandbits(20)))
        elif choice < 0.9 and self.divides < 24:
            self.divides += 1
            operation = self.random.choice(DIVIDES)
            self.emit("%-7s %s, %s, %s" % (operation, self.operand(), self.operand(), self.operand()))
        else:
            self.emit("auipc   %s, 0x%05x" % (self.operand(), self.random.getrandbits(20)))

    def memory(self):
        base = self.random.choice(["x29", "x30"])
        if self.random.random() < 0.5:
            name, size = self.random.choice(LOADS)
            offset = size * self.random.randrange(1024 // size)
            self.emit("%-7s %s, %d(%s)" % (name, self.operand(), offset, base))
        else:
            name, size = self.random.choice(STORES)
            offset = size * self.random.randrange(1024 // size)
            self.emit("%-7s %s, %d(%s)" % (name, self.operand(), offset, base))

    def output(self):
        register = self.random.choice([0x08, 0x0C, 0x14])
        self.emit("sw      %s, %d(x28)" % (self.operand(), register))

    def vector_operation(self):
        choice = self.random.random()
        if choice < 0.3:
            operation = self.random.choice(VECTOR_ALU)
            self.emit("%-7s %s, %s, %s" % (operation, self.vector(), self.vector(), self.vector()))
        elif choice < 0.5:
            operation = self.random.choice(["vslls", "vsrar"])
            self.emit("%-7s %s, %s, %d" % (operation, self.vector(), self.vector(), self.random.randrange(16)))
        elif choice < 0.65:
            self.emit("vins    %s, %s, %s" % (self.vector(), self.operand(), self.lane()))
        elif choice < 0.8:
            self.emit("vext    %s, %s, %s" % (self.operand(), self.vector(), self.lane()))
        else:
            self.emit("vsplat  %s, %s" % (self.vector(), self.operand()))

    def mac(self, multiplicity):
        form = self.random.choice(["", ".b", ".w"])
        mnemonic = self.random.choice(["mac", "msu"]) + form + self.random.choice(SIGNS)
        operands = [self.accumulator(), self.vector(), self.vector()]
        if form:
            operands.append(self.lane())
        if self.random.random() < 0.4:
            operands += [self.vector(), "(%s)" % self.pointer(multiplicity)]
        self.emit("%-7s %s" % (mnemonic, ", ".join(operands)))

    def accumulator_operation(self):
        choice = self.random.random()
        if choice < 0.2:
            self.emit("aclr    %s" % self.accumulator())
        elif choice < 0.4:
            unit = self.random.randrange(2)
            self.emit("amov    %s, %s" % (self.accumulator(unit), self.accumulator(unit)))
        elif choice < 0.7:
            self.emit("aext    %s, %s, %d" % (self.vector(), self.accumulator(), self.random.randrange(32)))
        else:
            operation = self.random.choice(["asll", "asra"])
            self.emit("%-7s %s, %d" % (operation, self.accumulator(), self.random.randrange(32)))

    def vector_memory(self, multiplicity):
        choice = self.random.random()
        if choice < 0.5:
            self.emit("vld     %s, (%s)" % (self.vector(), self.pointer(multiplicity)))
        elif choice < 0.85:
            self.emit("vst     %s, (%s)" % (self.vector(), self.pointer(multiplicity)))
        else:
            self.emit("pget    %s, %s" % (self.operand(), self.pointer(0)))

    def plain(self, multiplicity):
        choice = self.random.random()
        if choice < 0.3:
            self.integer()
        elif choice < 0.42:
            self.memory()
        elif choice < 0.46:
            self.output()
        elif choice < 0.6:
            self.vector_operation()
        elif choice < 0.8:
            self.mac(multiplicity)
        elif choice < 0.88:
            self.accumulator_operation()
        else:
            self.vector_memory(multiplicity)

    #--------------------------------------------------------------------------
    # Sequences, branches and loops
    #--------------------------------------------------------------------------

    def sequence(self, length, multiplicity, depth):
        """Emit exactly length statements; the last is always a plain instruction."""
        emitted = 0
        while emitted < length:
            left = length - emitted
            choice = self.random.random()
            if left >= 3 and choice < 0.12:
                skip = self.random.randint(1, min(3, left - 2))
                self.branch(skip)
                for _ in range(skip):
                    self.plain(multiplicity)
                emitted += skip + 1
            elif left >= 4 and choice < 0.16:
                skip = self.random.randint(1, min(2, left - 3))
                link = self.operand()
                self.emit("auipc   %s, 0" % link)
                self.emit("jalr    %s, %d(%s)" % (self.operand(), 8 + 4 * skip, link))
                for _ in range(skip):
                    self.plain(multiplicity)
                emitted += skip + 2
            elif left >= 5 and depth < 3 and choice < 0.4:
                body = self.random.randint(1, min(10, left - 4))
                emitted += self.loop(body, multiplicity, depth) + body + 1
                self.plain(multiplicity)
            else:
                self.plain(multiplicity)
                emitted += 1

    def branch(self, skip):
        condition = self.random.choice(["beq", "bne", "blt", "bge", "bltu", "bgeu"])
        self.emit("%-7s %s, %s, . + %d" % (condition, self.operand(), self.operand(), 4 * (skip + 1)))

    def loop(self, body, multiplicity, depth):
        """Emit a loop of body words and return the words of its header."""
        count = self.random.choice([0, 1, 2, 3, 5, 8])
        inner = multiplicity * max(count, 1)
        if self.random.random() < 0.5:
            register = LOOP_COUNTS[depth]
            self.emit("lui     %s, 0x%05x" % (register, self.random.getrandbits(16) << 4))
            self.emit("addi    %s, %s, %d" % (register, register, count))
            self.emit("loop    %s, . + %d" % (register, 4 * body))
            header = 3
        else:
            self.emit("loopi   %d, . + %d" % (count, 4 * body))
            header = 1
        self.sequence(body, inner, depth + 1)
        return header

    #--------------------------------------------------------------------------
    # Program
    #--------------------------------------------------------------------------

    def prologue(self):
        self.emit("li      x28, 0x4000")
        self.emit("li      x29, 0x%04x" % X_SCRATCH)
        self.emit("li      x30, 0x%04x" % Y_SCRATCH)
        for register in OPERANDS + LOOP_COUNTS:
            self.emit("li      %s, 0x%08x" % (register, self.random.getrandbits(32)))

        for name, (base, length) in MODULO_BUFFERS.items():
            step = 2 * self.random.randint(-length // 2, length // 2)
            start = base + 2 * self.random.randrange(length // 2)
            self.emit("li      x1, 0x%04x" % base)
            self.emit("pset    %s.base, x1" % name)
            self.emit("li      x1, 0x%04x" % start)
            self.emit("pset    %s.address, x1" % name)
            self.emit("li      x1, %d" % length)
            self.emit("pset    %s.length, x1" % name)
            self.emit("li      x1, %d" % (step & 0xFFFF))
            self.emit("pset    %s.step, x1" % name)
            self.emit("li      x1, 1")
            self.emit("pset    %s.mode, x1" % name)
        for name, register in (("p4", "x26"), ("p5", "x27")):
            self.emit("li      %s, 0x%04x" % (register, LINEAR_START[name]))
            self.emit("pset    %s.address, %s" % (name, register))
            self.emit("li      x1, %d" % (2 * self.random.randint(-LINEAR_STEP_LIMIT, LINEAR_STEP_LIMIT)))
            self.emit("pset    %s.step, x1" % name)
            self.emit("pset    %s.mode, x0" % name)
            self.emit("pset    %s.base, x0" % name)
            self.emit("pset    %s.length, x0" % name)

        self.emit("li      x1, 0x%04x" % X_RANDOM)
        self.emit("pset    p6.address, x1")
        self.emit("li      x1, 2 * LANES")
        self.emit("pset    p6.step, x1")
        self.emit("pset    p6.mode, x0")
        for index in range(16):
            self.emit("vld     v%d, (p6)" % index)
        for index in range(4):
            self.emit("aclr    a%d" % index)
            self.emit("mac.b   a%d, v%d, v%d, %d %% LANES" % (index, index, 15 - index, index))
        self.emit("li      x1, 0x%08x" % self.random.getrandbits(32))

    def rebase_linear(self):
        for name, register in (("p4", "x26"), ("p5", "x27")):
            if self.linear_drift[name] * 2 * LINEAR_STEP_LIMIT > LINEAR_DRIFT:
                self.emit("pset    %s.address, %s" % (name, register))
                self.linear_drift[name] = 0

    def epilogue(self):
        self.emit("li      x31, 0x%04x" % DUMP_X)
        dumped = OPERANDS + LOOP_COUNTS + ["x26", "x27"]
        for index, register in enumerate(dumped):
            self.emit("sw      %s, %d(x31)" % (register, 4 * index))
        for index, name in enumerate(["p0", "p1", "p2", "p3", "p4", "p5"]):
            self.emit("pget    x1, %s" % name)
            self.emit("sw      x1, %d(x31)" % (4 * (len(dumped) + index)))
        self.emit("li      x1, 0x%04x" % DUMP_Y)
        self.emit("pset    p6.address, x1")
        for index in range(16):
            self.emit("vst     v%d, (p6)" % index)
        for index in range(4):
            for shift in (0, 20, 31):
                self.emit("aext    v0, a%d, %d" % (index, shift))
                self.emit("vst     v0, (p6)")
        self.emit("ebreak")

    def data(self):
        self.lines.append("")
        self.emit(".data   0x%04x" % X_RANDOM)
        for _ in range(RANDOM_WORDS // 4):
            self.emit(".word   " + ", ".join("0x%08x" % self.random.getrandbits(32) for _ in range(4)))

    def program(self, blocks):
        self.prologue()
        for _ in range(blocks):
            self.lines.append("")
            self.sequence(self.random.randint(12, 32), 1, 0)
            self.rebase_linear()
        self.lines.append("")
        self.epilogue()
        self.data()
        return self.lines


def generate(seed, blocks):
    header = [
        "# generated by model/random_program.py --seed %d --blocks %d; do not edit" % (seed, blocks),
        "#" + "=" * 78,
        "# random%d.S : seeded random program" % seed,
        "#" + "=" * 78,
        "",
    ]
    return "\n".join(header + Generator(seed).program(blocks)) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write a seeded random program for the model and the testbench.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--blocks", type=int, default=20)
    parser.add_argument("-o", "--output", help="output file (default: stdout)")
    arguments = parser.parse_args(argv)

    text = generate(arguments.seed, arguments.blocks)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
