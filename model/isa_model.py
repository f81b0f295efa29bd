#!/usr/bin/env python3
#==============================================================================
# isa_model.py : instruction-set model of the Onagadori-DSP core
#==============================================================================

import argparse
import os
import random
import sys

MASK16 = 0xFFFF
MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1
PROGRAM_BYTES = 0x2000
DATA_BYTES = 0x4000
IO_BASE = 0x4000
IO_END = 0x4020
LOOP_LEVELS = 4

CAUSE_EBREAK = 1
CAUSE_ILLEGAL = 2
CAUSE_MISALIGNED = 3
CAUSE_ACCESS = 4
CAUSE_LOOP = 5

AUD_IN0 = 0x4000
AUD_IN1 = 0x4004
AUD_OUT0 = 0x4008
AUD_OUT1 = 0x400C
MBOX_IN = 0x4010
MBOX_OUT = 0x4014
LEVELS = 0x4018
IRQ = 0x401C

CSR_MCYCLE = 0xB00
CSR_MINSTRET = 0xB02
CSR_MCYCLEH = 0xB80
CSR_MINSTRETH = 0xB82


class Halt(Exception):
    def __init__(self, cause, reason):
        super().__init__(reason)
        self.cause = cause


class ModelError(Exception):
    """A program that a test case must not contain."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def rounding(shift):
    return 1 << (shift - 1) if shift > 0 else 0


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def reverse_bits(value, width):
    result = 0
    for index in range(width):
        if value >> index & 1:
            result |= 1 << (width - 1 - index)
    return result


class Pointer:
    FIELDS = ("address", "step", "base", "length", "mode")

    def __init__(self):
        self.address = 0
        self.step = 0
        self.base = 0
        self.length = 0
        self.mode = 0

    def post_modify(self):
        step = signed(self.step, 16)
        if self.mode == 1:
            offset = (self.address - self.base) & MASK16
            total = offset + step
            if total >= self.length:
                total -= self.length
            elif total < 0:
                total += self.length
            self.address = (self.base + total) & MASK16
        elif self.mode == 2:
            width = self.length.bit_length() - 1 if self.length else 0
            mask = (1 << width) - 1
            offset = (self.address - self.base) & mask
            total = reverse_bits(offset, width) + reverse_bits(self.step & mask, width)
            self.address = (self.base + reverse_bits(total & mask, width)) & MASK16
        else:
            self.address = (self.address + step) & MASK16


class Loop:
    def __init__(self, start, end, count):
        self.start = start
        self.end = end
        self.count = count


class Result:
    def __init__(self, core, cause, halt_pc, reason):
        self.cause = cause
        self.halt_pc = halt_pc
        self.reason = reason
        self.minstret = core.minstret
        self.aud_out = [list(core.aud_out[0]), list(core.aud_out[1])]
        self.mbox_out = list(core.mbox_out)
        self.aud_in_used = [core.aud_in_position[0], core.aud_in_position[1]]
        self.mbox_in_used = core.mbox_in_position
        self.data = bytes(core.data)
        self.irq = core.irq

    def data_words(self):
        return [int.from_bytes(self.data[4 * index:4 * index + 4], "little") for index in range(DATA_BYTES // 4)]


#------------------------------------------------------------------------------
# Core state and execution
#------------------------------------------------------------------------------

class Core:
    def __init__(self, program, data=None, lanes=4, aud_in0=(), aud_in1=(), mbox_in=(), start_pc=0,
                 cycle_scale=(1, 0), state_seed=None, trace=None):
        if not 1 <= lanes <= 6:
            raise ValueError("LANES must be 1 to 6")
        self.lanes = lanes
        self.program = list(program) + [0] * (PROGRAM_BYTES // 4 - len(program))
        self.data = bytearray(data if data is not None else DATA_BYTES)
        if len(self.data) != DATA_BYTES:
            raise ValueError("data image must be 16 KB")
        self.aud_in = [list(aud_in0), list(aud_in1)]
        self.aud_in_position = [0, 0]
        self.mbox_in = list(mbox_in)
        self.mbox_in_position = 0
        self.aud_out = [[], []]
        self.mbox_out = []
        self.irq = 0
        self.pc = start_pc & (PROGRAM_BYTES - 4)
        self.minstret = 0
        self.cycle_scale = cycle_scale
        self.trace = trace
        self.decoded = {}

        self.x = [0] * 32
        self.v = [[0] * lanes for _ in range(16)]
        self.acc = [[0] * lanes for _ in range(4)]
        self.p = [Pointer() for _ in range(8)]
        self.loops = []
        if state_seed is not None:
            self.scramble(state_seed)

    def scramble(self, seed):
        # Start from arbitrary register contents so that a case which reads
        # a register before writing it gives a different result.
        generator = random.Random(seed)
        self.x = [0] + [generator.getrandbits(32) for _ in range(31)]
        self.v = [[generator.getrandbits(16) for _ in range(self.lanes)] for _ in range(16)]
        self.acc = [[generator.getrandbits(40) for _ in range(self.lanes)] for _ in range(4)]
        for pointer in self.p:
            for field in Pointer.FIELDS:
                setattr(pointer, field, generator.getrandbits(2 if field == "mode" else 16))

    # register access
    def set_x(self, index, value):
        if index:
            self.x[index] = value & MASK32

    def mcycle(self):
        scale, offset = self.cycle_scale
        return scale * self.minstret + offset

    # data memory
    def check_scalar(self, address, size):
        if address % size:
            raise Halt(CAUSE_MISALIGNED, "misaligned access at 0x%08x" % address)
        if address >= IO_END or (address >= IO_BASE and size != 4):
            raise Halt(CAUSE_ACCESS, "access outside the map at 0x%08x" % address)

    def load(self, address, size, is_signed):
        if address >= IO_BASE:
            return self.io_read(address)
        value = int.from_bytes(self.data[address:address + size], "little")
        return signed(value, 8 * size) & MASK32 if is_signed else value

    def store(self, address, size, value):
        if address >= IO_BASE:
            self.io_write(address, value)
            return
        self.data[address:address + size] = (value & ((1 << (8 * size)) - 1)).to_bytes(size, "little")

    def io_read(self, address):
        if address in (AUD_IN0, AUD_IN1):
            stream = (address - AUD_IN0) // 4
            if self.aud_in_position[stream] >= len(self.aud_in[stream]):
                raise ModelError("read of AUD_IN%d after its last input word" % stream)
            self.aud_in_position[stream] += 1
            return self.aud_in[stream][self.aud_in_position[stream] - 1] & MASK32
        if address == MBOX_IN:
            if self.mbox_in_position >= len(self.mbox_in):
                raise ModelError("read of MBOX_IN after its last input word")
            self.mbox_in_position += 1
            return self.mbox_in[self.mbox_in_position - 1] & MASK32
        if address == LEVELS:
            raise ModelError("LEVELS depends on timing and cannot be modelled")
        if address == IRQ:
            return self.irq
        return 0

    def io_write(self, address, value):
        if address in (AUD_OUT0, AUD_OUT1):
            self.aud_out[(address - AUD_OUT0) // 4].append(value & MASK32)
        elif address == MBOX_OUT:
            self.mbox_out.append(value & MASK32)
        elif address == IRQ:
            self.irq = value & 1

    # vector memory
    def vector_address(self, pointer):
        address = self.p[pointer].address
        if address & 1:
            raise Halt(CAUSE_MISALIGNED, "vector access at odd address 0x%04x" % address)
        if address >= IO_BASE:
            raise Halt(CAUSE_ACCESS, "vector access outside X and Y at 0x%04x" % address)
        return address

    def lane_addresses(self, address):
        memory = address & 0x2000
        return [memory | ((address + 2 * lane) & 0x1FFF) for lane in range(self.lanes)]

    def vector_load(self, pointer):
        addresses = self.lane_addresses(self.vector_address(pointer))
        return [self.data[address] | self.data[address + 1] << 8 for address in addresses]

    def vector_store(self, pointer, lanes):
        addresses = self.lane_addresses(self.vector_address(pointer))
        for address, value in zip(addresses, lanes):
            self.data[address] = value & 0xFF
            self.data[address + 1] = (value >> 8) & 0xFF

    # one instruction
    def step(self):
        pc = self.pc
        entry = self.decoded.get(pc)
        if entry is None:
            entry = self.decode(self.program[pc >> 2])
            self.decoded[pc] = entry
        name, handler, fields = entry
        if self.trace:
            self.trace.write("%6d  %04x  %08x  %s\n" % (self.minstret, pc, self.program[pc >> 2], name))
        next_pc, redirect = handler(pc, *fields)
        self.minstret += 1

        if not redirect and self.loops and pc == self.loops[-1].end:
            innermost = self.loops[-1]
            innermost.count -= 1
            if innermost.count > 0:
                next_pc = innermost.start
            else:
                self.loops.pop()
                next_pc = innermost.end + 4
        self.pc = next_pc & (PROGRAM_BYTES - 1)

    def run(self, limit=1000000):
        try:
            for _ in range(limit):
                self.step()
        except Halt as halt:
            return Result(self, halt.cause, self.pc, str(halt))
        raise ModelError("no halt within %d instructions" % limit)

    #--------------------------------------------------------------------------
    # Decode
    #--------------------------------------------------------------------------

    def decode(self, word):
        opcode = word & 0x7F
        decoder = {
            0b0110111: self.decode_upper, 0b0010111: self.decode_upper,
            0b1101111: self.decode_jal, 0b1100111: self.decode_jalr,
            0b1100011: self.decode_branch, 0b0000011: self.decode_load,
            0b0100011: self.decode_store, 0b0010011: self.decode_op_imm,
            0b0110011: self.decode_op, 0b0001111: self.decode_fence,
            0b1110011: self.decode_system,
            0b0001011: self.decode_mac, 0b0101011: self.decode_mac,
            0b1011011: self.decode_custom2, 0b1111011: self.decode_custom3,
        }.get(opcode)
        entry = decoder(word) if decoder else None
        if entry is None:
            return ("illegal", self.execute_illegal, (word,))
        return entry

    def decode_upper(self, word):
        rd = bits(word, 11, 7)
        immediate = word & 0xFFFFF000
        if word & 0x7F == 0b0110111:
            return ("lui", self.execute_upper, (rd, immediate, False))
        return ("auipc", self.execute_upper, (rd, immediate, True))

    def decode_jal(self, word):
        offset = (bits(word, 31, 31) << 20) | (bits(word, 19, 12) << 12) | (bits(word, 20, 20) << 11) | \
            (bits(word, 30, 21) << 1)
        return ("jal", self.execute_jal, (bits(word, 11, 7), signed(offset, 21)))

    def decode_jalr(self, word):
        if bits(word, 14, 12):
            return None
        return ("jalr", self.execute_jalr, (bits(word, 11, 7), bits(word, 19, 15), signed(word >> 20, 12)))

    def decode_branch(self, word):
        funct3 = bits(word, 14, 12)
        if funct3 in (2, 3):
            return None
        offset = (bits(word, 31, 31) << 12) | (bits(word, 7, 7) << 11) | (bits(word, 30, 25) << 5) | \
            (bits(word, 11, 8) << 1)
        name = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}[funct3]
        return (name, self.execute_branch, (funct3, bits(word, 19, 15), bits(word, 24, 20), signed(offset, 13)))

    def decode_load(self, word):
        funct3 = bits(word, 14, 12)
        if funct3 not in (0, 1, 2, 4, 5):
            return None
        size = 1 << (funct3 & 3)
        name = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}[funct3]
        return (name, self.execute_load,
                (bits(word, 11, 7), bits(word, 19, 15), signed(word >> 20, 12), size, funct3 < 4))

    def decode_store(self, word):
        funct3 = bits(word, 14, 12)
        if funct3 > 2:
            return None
        offset = signed((bits(word, 31, 25) << 5) | bits(word, 11, 7), 12)
        name = ("sb", "sh", "sw")[funct3]
        return (name, self.execute_store, (bits(word, 19, 15), bits(word, 24, 20), offset, 1 << funct3))

    def decode_op_imm(self, word):
        funct3 = bits(word, 14, 12)
        rd, rs1 = bits(word, 11, 7), bits(word, 19, 15)
        immediate = signed(word >> 20, 12)
        if funct3 == 1:
            if bits(word, 31, 25):
                return None
            return ("slli", self.execute_op, (rd, rs1, None, bits(word, 24, 20), "sll"))
        if funct3 == 5:
            funct7 = bits(word, 31, 25)
            if funct7 not in (0, 0x20):
                return None
            operation = "sra" if funct7 else "srl"
            return (operation + "i", self.execute_op, (rd, rs1, None, bits(word, 24, 20), operation))
        operation = {0: "add", 2: "slt", 3: "sltu", 4: "xor", 6: "or", 7: "and"}[funct3]
        return (operation + "i", self.execute_op, (rd, rs1, None, immediate & MASK32, operation))

    def decode_op(self, word):
        funct3, funct7 = bits(word, 14, 12), bits(word, 31, 25)
        rd, rs1, rs2 = bits(word, 11, 7), bits(word, 19, 15), bits(word, 24, 20)
        if funct7 == 1:
            operation = ("mul", "mulh", "mulhsu", "mulhu", "div", "divu", "rem", "remu")[funct3]
        elif funct7 == 0:
            operation = ("add", "sll", "slt", "sltu", "xor", "srl", "or", "and")[funct3]
        elif funct7 == 0x20 and funct3 in (0, 5):
            operation = "sub" if funct3 == 0 else "sra"
        else:
            return None
        return (operation, self.execute_op, (rd, rs1, rs2, None, operation))

    def decode_fence(self, word):
        if bits(word, 14, 12) not in (0, 1):
            return None
        return ("fence", self.execute_nop, ())

    def decode_system(self, word):
        funct3 = bits(word, 14, 12)
        if word == 0x00100073:
            return ("ebreak", self.execute_ebreak, ())
        csr = word >> 20
        if funct3 == 2 and bits(word, 19, 15) == 0 and \
                csr in (CSR_MCYCLE, CSR_MINSTRET, CSR_MCYCLEH, CSR_MINSTRETH):
            return ("csrr", self.execute_csr_read, (bits(word, 11, 7), csr))
        return None

    def decode_mac(self, word):
        with_load = word & 0x7F == 0b0101011
        form = bits(word, 24, 23)
        lane = bits(word, 19, 17)
        if form == 3:
            return None
        if form == 0 and lane:
            return None
        if form and lane >= self.lanes:
            return None
        if not with_load and bits(word, 31, 25):
            return None
        fields = (bits(word, 8, 7), bits(word, 12, 9), bits(word, 16, 13), lane, bits(word, 20, 20),
                  bits(word, 21, 21), bits(word, 22, 22), form,
                  bits(word, 28, 25) if with_load else None, bits(word, 31, 29))
        name = ("msu" if fields[6] else "mac") + ("", ".b", ".w")[form] + (".ld" if with_load else "")
        return (name, self.execute_mac, fields)

    def decode_custom2(self, word):
        funct3, funct7 = bits(word, 14, 12), bits(word, 31, 25)
        vd, vs1, vs2 = bits(word, 10, 7), bits(word, 18, 15), bits(word, 23, 20)
        bit11, bit19, bit24 = bits(word, 11, 11), bits(word, 19, 19), bits(word, 24, 24)

        if funct3 == 0 and funct7 <= 3 and not (bit11 or bit19 or bit24):
            name = ("vadds", "vsubs", "vmin", "vmax")[funct7]
            return (name, self.execute_vector_alu, (funct7, vd, vs1, vs2))
        if funct3 == 1 and funct7 <= 1 and not (bit11 or bit19 or bit24):
            return (("vslls", "vsrar")[funct7], self.execute_vector_shift, (funct7, vd, vs1, vs2))
        if funct3 == 2:
            lane = bits(word, 22, 20)
            high = bits(word, 24, 23)
            if funct7 == 0 and not (bit11 or high) and lane < self.lanes:
                return ("vins", self.execute_vins, (vd, bits(word, 19, 15), lane))
            if funct7 == 1 and not (bit19 or high) and lane < self.lanes:
                return ("vext", self.execute_vext, (bits(word, 11, 7), vs1, lane))
            if funct7 == 2 and not (bit11 or bits(word, 24, 20)):
                return ("vsplat", self.execute_vsplat, (vd, bits(word, 19, 15)))
            return None
        if funct3 == 3:
            target = bits(word, 8, 7)
            source = bits(word, 16, 15)
            shift = bits(word, 24, 20)
            high_target = bits(word, 11, 9)
            if funct7 == 0 and not (high_target or bits(word, 24, 15)):
                return ("aclr", self.execute_aclr, (target,))
            if funct7 == 1 and not (high_target or bits(word, 19, 17) or shift) and target >> 1 == source >> 1:
                return ("amov", self.execute_amov, (target, source))
            if funct7 == 2 and not (bit11 or bits(word, 19, 17)):
                return ("aext", self.execute_aext, (vd, source, shift))
            if funct7 in (3, 4) and not (high_target or bits(word, 19, 15)):
                return (("asll", "asra")[funct7 - 3], self.execute_accumulator_shift, (funct7, target, shift))
        return None

    def decode_custom3(self, word):
        funct3, funct7 = bits(word, 14, 12), bits(word, 31, 25)
        pointer = bits(word, 17, 15)
        if funct3 == 0 and not (funct7 or bits(word, 24, 18) or bits(word, 11, 11)):
            return ("vld", self.execute_vld, (bits(word, 10, 7), pointer))
        if funct3 == 1 and not (funct7 or bits(word, 24, 24) or bits(word, 19, 18) or bits(word, 11, 7)):
            return ("vst", self.execute_vst, (bits(word, 23, 20), pointer))
        if funct3 == 2:
            field = bits(word, 27, 25)
            if field <= 4 and not (bits(word, 31, 28) or bits(word, 24, 20) or bits(word, 11, 10)):
                return ("pset", self.execute_pset, (bits(word, 9, 7), bits(word, 19, 15), field))
            return None
        if funct3 == 3 and not (bits(word, 31, 18)):
            return ("pget", self.execute_pget, (bits(word, 11, 7), pointer))
        offset = bits(word, 31, 20)
        if funct3 == 4 and offset and not bits(word, 11, 7):
            return ("loop", self.execute_loop, (bits(word, 19, 15), None, offset))
        if funct3 == 5 and offset:
            count = (bits(word, 19, 15) << 5) | bits(word, 11, 7)
            return ("loopi", self.execute_loop, (None, count, offset))
        return None

    #--------------------------------------------------------------------------
    # Integer instructions
    #--------------------------------------------------------------------------

    def execute_illegal(self, pc, word):
        raise Halt(CAUSE_ILLEGAL, "illegal instruction 0x%08x" % word)

    def execute_ebreak(self, pc):
        raise Halt(CAUSE_EBREAK, "ebreak")

    def execute_nop(self, pc):
        return pc + 4, False

    def execute_upper(self, pc, rd, immediate, add_pc):
        self.set_x(rd, immediate + (pc if add_pc else 0))
        return pc + 4, False

    def jump_target(self, target):
        target &= MASK32
        if target & 3:
            raise Halt(CAUSE_MISALIGNED, "jump to misaligned target 0x%08x" % target)
        return target & (PROGRAM_BYTES - 1)

    def execute_jal(self, pc, rd, offset):
        target = self.jump_target(pc + offset)
        self.set_x(rd, pc + 4)
        return target, True

    def execute_jalr(self, pc, rd, rs1, offset):
        target = self.jump_target((self.x[rs1] + offset) & ~1)
        self.set_x(rd, pc + 4)
        return target, True

    def execute_branch(self, pc, funct3, rs1, rs2, offset):
        first, second = self.x[rs1], self.x[rs2]
        if funct3 in (0, 1):
            taken = (first == second) == (funct3 == 0)
        elif funct3 in (4, 5):
            taken = (signed(first, 32) < signed(second, 32)) == (funct3 == 4)
        else:
            taken = (first < second) == (funct3 == 6)
        if not taken:
            return pc + 4, False
        return self.jump_target(pc + offset), True

    def execute_load(self, pc, rd, rs1, offset, size, is_signed):
        address = (self.x[rs1] + offset) & MASK32
        self.check_scalar(address, size)
        self.set_x(rd, self.load(address, size, is_signed))
        return pc + 4, False

    def execute_store(self, pc, rs1, rs2, offset, size):
        address = (self.x[rs1] + offset) & MASK32
        self.check_scalar(address, size)
        self.store(address, size, self.x[rs2])
        return pc + 4, False

    def execute_op(self, pc, rd, rs1, rs2, immediate, operation):
        first = self.x[rs1]
        second = immediate if rs2 is None else self.x[rs2]
        self.set_x(rd, integer_operation(operation, first, second))
        return pc + 4, False

    def execute_csr_read(self, pc, rd, csr):
        counter = self.mcycle() if csr in (CSR_MCYCLE, CSR_MCYCLEH) else self.minstret
        high = csr in (CSR_MCYCLEH, CSR_MINSTRETH)
        self.set_x(rd, counter >> 32 if high else counter)
        return pc + 4, False

    #--------------------------------------------------------------------------
    # DSP instructions
    #--------------------------------------------------------------------------

    def execute_mac(self, pc, target, vs1, vs2, lane, coefficient_unsigned, sample_unsigned, subtract, form,
                    load_target, pointer):
        if load_target is not None:
            loaded = self.vector_load(pointer)
        lanes = self.lanes
        first = self.v[vs1]
        second = self.v[vs2]
        if form == 2:
            partner = (vs1 & 12) | ((vs1 + 1) & 3)
            window = first + self.v[partner]
        accumulator = self.acc[target]
        for index in range(lanes):
            if form == 0:
                sample, coefficient = first[index], second[index]
            elif form == 1:
                sample, coefficient = first[index], second[lane]
            else:
                sample, coefficient = window[index + lanes - lane], second[lane]
            if not sample_unsigned:
                sample = signed(sample, 16)
            if not coefficient_unsigned:
                coefficient = signed(coefficient, 16)
            product = sample * coefficient
            accumulator[index] = (accumulator[index] + (-product if subtract else product)) & MASK40
        if load_target is not None:
            self.v[load_target] = loaded
            self.p[pointer].post_modify()
        return pc + 4, False

    def execute_vector_alu(self, pc, funct7, vd, vs1, vs2):
        result = []
        for first, second in zip(self.v[vs1], self.v[vs2]):
            first, second = signed(first, 16), signed(second, 16)
            value = (first + second, first - second, min(first, second), max(first, second))[funct7]
            result.append(saturate(value, 16) & MASK16)
        self.v[vd] = result
        return pc + 4, False

    def execute_vector_shift(self, pc, funct7, vd, vs1, shift):
        result = []
        for lane in self.v[vs1]:
            lane = signed(lane, 16)
            if funct7 == 0:
                value = saturate(lane << shift, 16)
            else:
                value = (lane + rounding(shift)) >> shift
            result.append(value & MASK16)
        self.v[vd] = result
        return pc + 4, False

    def execute_vins(self, pc, vd, rs1, lane):
        updated = list(self.v[vd])
        updated[lane] = self.x[rs1] & MASK16
        self.v[vd] = updated
        return pc + 4, False

    def execute_vext(self, pc, rd, vs1, lane):
        self.set_x(rd, signed(self.v[vs1][lane], 16))
        return pc + 4, False

    def execute_vsplat(self, pc, vd, rs1):
        self.v[vd] = [self.x[rs1] & MASK16] * self.lanes
        return pc + 4, False

    def execute_aclr(self, pc, target):
        self.acc[target] = [0] * self.lanes
        return pc + 4, False

    def execute_amov(self, pc, target, source):
        self.acc[target] = list(self.acc[source])
        return pc + 4, False

    def execute_aext(self, pc, vd, source, shift):
        self.v[vd] = [saturate((signed(lane, 40) + rounding(shift)) >> shift, 16) & MASK16
                      for lane in self.acc[source]]
        return pc + 4, False

    def execute_accumulator_shift(self, pc, funct7, target, shift):
        result = []
        for lane in self.acc[target]:
            lane = signed(lane, 40)
            if funct7 == 3:
                value = saturate(lane << shift, 40)
            else:
                value = (lane + rounding(shift)) >> shift
            result.append(value & MASK40)
        self.acc[target] = result
        return pc + 4, False

    def execute_vld(self, pc, vd, pointer):
        self.v[vd] = self.vector_load(pointer)
        self.p[pointer].post_modify()
        return pc + 4, False

    def execute_vst(self, pc, vs, pointer):
        self.vector_store(pointer, self.v[vs])
        self.p[pointer].post_modify()
        return pc + 4, False

    def execute_pset(self, pc, pointer, rs1, field):
        value = self.x[rs1] & (3 if field == 4 else MASK16)
        setattr(self.p[pointer], Pointer.FIELDS[field], value)
        return pc + 4, False

    def execute_pget(self, pc, rd, pointer):
        self.set_x(rd, self.p[pointer].address)
        return pc + 4, False

    def execute_loop(self, pc, rs1, immediate_count, offset):
        count = self.x[rs1] & MASK16 if rs1 is not None else immediate_count
        end = pc + 4 * offset
        if end >= PROGRAM_BYTES:
            raise Halt(CAUSE_LOOP, "loop end 0x%x beyond the program space" % end)
        if count == 0:
            return end + 4, True
        if len(self.loops) == LOOP_LEVELS:
            raise Halt(CAUSE_LOOP, "fifth nested loop")
        if self.loops and end >= self.loops[-1].end:
            raise Halt(CAUSE_LOOP, "loop end 0x%x not below the enclosing end 0x%x" % (end, self.loops[-1].end))
        self.loops.append(Loop(pc + 4, end, count))
        return pc + 4, False


def integer_operation(operation, first, second):
    second32 = second & MASK32
    if operation == "add":
        return first + second32
    if operation == "sub":
        return first - second32
    if operation == "sll":
        return first << (second32 & 31)
    if operation == "srl":
        return first >> (second32 & 31)
    if operation == "sra":
        return signed(first, 32) >> (second32 & 31)
    if operation == "slt":
        return int(signed(first, 32) < signed(second32, 32))
    if operation == "sltu":
        return int(first < second32)
    if operation == "xor":
        return first ^ second32
    if operation == "or":
        return first | second32
    if operation == "and":
        return first & second32
    if operation == "mul":
        return first * second32
    if operation == "mulh":
        return (signed(first, 32) * signed(second32, 32)) >> 32
    if operation == "mulhsu":
        return (signed(first, 32) * second32) >> 32
    if operation == "mulhu":
        return (first * second32) >> 32
    dividend, divisor = signed(first, 32), signed(second32, 32)
    if operation == "div":
        if divisor == 0:
            return MASK32
        if dividend == -(1 << 31) and divisor == -1:
            return dividend
        quotient = abs(dividend) // abs(divisor)
        return quotient if (dividend < 0) == (divisor < 0) else -quotient
    if operation == "divu":
        return MASK32 if second32 == 0 else first // second32
    if operation == "rem":
        if divisor == 0:
            return first
        if dividend == -(1 << 31) and divisor == -1:
            return 0
        remainder = abs(dividend) % abs(divisor)
        return remainder if dividend >= 0 else -remainder
    if operation == "remu":
        return first if second32 == 0 else first % second32
    raise ValueError(operation)


#------------------------------------------------------------------------------
# Command line
#------------------------------------------------------------------------------

def read_hex(path):
    words = []
    with open(path) as source:
        for line in source:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    return words


def main(argv=None):
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import assemble

    parser = argparse.ArgumentParser(description="Run an Onagadori-DSP program on the instruction-set model.")
    parser.add_argument("source", help="assembly source")
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--aud-in0", help="hex file of aud_in0 words")
    parser.add_argument("--aud-in1", help="hex file of aud_in1 words")
    parser.add_argument("--mbox-in", help="hex file of mailbox input words")
    parser.add_argument("--trace", action="store_true", help="print every instruction")
    parser.add_argument("--registers", action="store_true", help="print the registers at the halt")
    parser.add_argument("--limit", type=int, default=1000000)
    arguments = parser.parse_args(argv)

    streams = [read_hex(path) if path else [] for path in (arguments.aud_in0, arguments.aud_in1, arguments.mbox_in)]
    try:
        program = assemble.assemble_file(arguments.source, arguments.lanes)
        core = Core(program.words, program.data, arguments.lanes, *streams,
                    trace=sys.stdout if arguments.trace else None)
        result = core.run(arguments.limit)
    except (assemble.AsmError, ModelError) as problem:
        print("error: %s" % problem, file=sys.stderr)
        return 1

    print("halt cause %d at 0x%04x (%s), minstret %d" % (result.cause, result.halt_pc, result.reason,
                                                         result.minstret))
    for stream in (0, 1):
        print("aud_out%d: %s" % (stream, " ".join("%08x" % word for word in result.aud_out[stream])))
    print("mbox_out: %s" % " ".join("%08x" % word for word in result.mbox_out))
    if arguments.registers:
        for index in range(0, 32, 8):
            print(" ".join("x%-2d %08x" % (number, core.x[number]) for number in range(index, index + 8)))
        for index in range(16):
            print("v%-2d %s" % (index, " ".join("%04x" % lane for lane in core.v[index])))
        for index in range(4):
            print("a%d  %s" % (index, " ".join("%010x" % lane for lane in core.acc[index])))
        for index, pointer in enumerate(core.p):
            print("p%d  address %04x step %04x base %04x length %04x mode %d" % (
                index, pointer.address, pointer.step, pointer.base, pointer.length, pointer.mode))
    return 0


if __name__ == "__main__":
    sys.exit(main())
