#!/usr/bin/env python3
#==============================================================================
# assemble.py : assembler for the Onagadori-DSP instruction set
#==============================================================================

import argparse
import re
import sys

PROGRAM_BYTES = 0x2000
DATA_BYTES = 0x4000

OPCODE_CUSTOM0 = 0b0001011
OPCODE_CUSTOM1 = 0b0101011
OPCODE_CUSTOM2 = 0b1011011
OPCODE_CUSTOM3 = 0b1111011

CSR_NUMBERS = {
    "mcycle":    0xB00,
    "minstret":  0xB02,
    "mcycleh":   0xB80,
    "minstreth": 0xB82,
}

POINTER_FIELDS = {
    "address": 0, "addr": 0,
    "step":    1,
    "base":    2,
    "length":  3, "len": 3,
    "mode":    4,
}


class AsmError(Exception):
    pass


#------------------------------------------------------------------------------
# Expressions
#------------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\s*(?:(0[xX][0-9a-fA-F_]+|0[bB][01_]+|\d[\d_]*)|"
                      r"(%hi|%lo)|([A-Za-z_.$][\w.$]*|\.)|(<<|>>|<=|>=|==|!=|&&|\|\||[-+*/%&|^~()<>!]))")

BINARY_PRECEDENCE = {
    "||": 1, "&&": 2, "|": 3, "^": 4, "&": 5,
    "==": 6, "!=": 6, "<": 7, ">": 7, "<=": 7, ">=": 7,
    "<<": 8, ">>": 8, "+": 9, "-": 9, "*": 10, "/": 10, "%": 10,
}


def tokenize(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match or match.end() == position:
            raise AsmError("cannot read expression '%s'" % text)
        number, relocation, name, operator = match.groups()
        if number is not None:
            tokens.append(("num", int(number.replace("_", ""), 0)))
        elif relocation is not None:
            tokens.append(("rel", relocation))
        elif name is not None:
            tokens.append(("name", name))
        else:
            tokens.append(("op", operator))
        position = match.end()
    return tokens


def hi20(value):
    return ((value + 0x800) >> 12) & 0xFFFFF


def lo12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


class ExpressionParser:
    def __init__(self, tokens, lookup):
        self.tokens = tokens
        self.index = 0
        self.lookup = lookup

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def take(self):
        token = self.peek()
        self.index += 1
        return token

    def primary(self):
        kind, value = self.take()
        if kind == "num":
            return value
        if kind == "name":
            return self.lookup(value)
        if kind == "rel":
            if self.take() != ("op", "("):
                raise AsmError("%s needs parentheses" % value)
            inner = self.expression(0)
            if self.take() != ("op", ")"):
                raise AsmError("missing ')'")
            return hi20(inner) if value == "%hi" else lo12(inner)
        if kind == "op" and value == "(":
            inner = self.expression(0)
            if self.take() != ("op", ")"):
                raise AsmError("missing ')'")
            return inner
        if kind == "op" and value in ("-", "+", "~", "!"):
            operand = self.primary()
            return {"-": -operand, "+": operand, "~": ~operand, "!": int(not operand)}[value]
        raise AsmError("unexpected token %r" % (value,))

    def expression(self, level):
        left = self.primary()
        while True:
            kind, operator = self.peek()
            if kind != "op" or operator not in BINARY_PRECEDENCE:
                return left
            precedence = BINARY_PRECEDENCE[operator]
            if precedence <= level:
                return left
            self.take()
            right = self.expression(precedence)
            left = apply_operator(operator, left, right)


def apply_operator(operator, left, right):
    if operator in "/%" and right == 0:
        raise AsmError("division by zero in expression")
    if operator == "/":
        quotient = abs(left) // abs(right)
        return quotient if (left >= 0) == (right >= 0) else -quotient
    if operator == "%":
        return left - right * apply_operator("/", left, right)
    return {
        "||": lambda: int(bool(left or right)), "&&": lambda: int(bool(left and right)),
        "==": lambda: int(left == right), "!=": lambda: int(left != right),
        "<": lambda: int(left < right), ">": lambda: int(left > right),
        "<=": lambda: int(left <= right), ">=": lambda: int(left >= right),
        "|": lambda: left | right, "^": lambda: left ^ right, "&": lambda: left & right,
        "<<": lambda: left << right, ">>": lambda: left >> right,
        "+": lambda: left + right, "-": lambda: left - right, "*": lambda: left * right,
    }[operator]()


def evaluate(text, lookup):
    tokens = tokenize(text)
    if not tokens:
        raise AsmError("empty expression")
    parser = ExpressionParser(tokens, lookup)
    value = parser.expression(0)
    if parser.index != len(tokens):
        raise AsmError("cannot read expression '%s'" % text)
    return value


class Unresolved(AsmError):
    pass


#------------------------------------------------------------------------------
# Operand parsing
#------------------------------------------------------------------------------

def split_operands(text):
    operands = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            operands.append(current.strip())
            current = ""
            continue
        depth += character == "("
        depth -= character == ")"
        current += character
    if current.strip():
        operands.append(current.strip())
    return operands


def register(text, prefix, count):
    match = re.fullmatch(r"%s(\d+)" % prefix, text.strip())
    if not match or int(match.group(1)) >= count:
        raise AsmError("expected %s0 to %s%d, got '%s'" % (prefix, prefix, count - 1, text))
    return int(match.group(1))


def xreg(text):
    return register(text, "x", 32)


def vreg(text):
    return register(text, "v", 16)


def areg(text):
    return register(text, "a", 4)


def preg(text):
    return register(text, "p", 8)


def pointer_operand(text):
    match = re.fullmatch(r"\(\s*(p\d+)\s*\)", text.strip())
    if not match:
        raise AsmError("expected (pN), got '%s'" % text)
    return preg(match.group(1))


def memory_operand(text):
    match = re.fullmatch(r"(.*)\(\s*(x\d+)\s*\)", text.strip())
    if not match:
        raise AsmError("expected offset(xN), got '%s'" % text)
    offset = match.group(1).strip() or "0"
    return offset, xreg(match.group(2))


def check_range(value, low, high, what):
    if not low <= value <= high:
        raise AsmError("%s %d out of range %d to %d" % (what, value, low, high))
    return value


#------------------------------------------------------------------------------
# RV32IM encodings
#------------------------------------------------------------------------------

def r_type(funct7, rs2, rs1, funct3, rd, opcode):
    return (funct7 << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def i_type(imm, rs1, funct3, rd, opcode):
    check_range(imm, -2048, 2047, "immediate")
    return ((imm & 0xFFF) << 20) | (rs1 << 15) | (funct3 << 12) | (rd << 7) | opcode


def s_type(imm, rs2, rs1, funct3, opcode):
    check_range(imm, -2048, 2047, "offset")
    imm &= 0xFFF
    return ((imm >> 5) << 25) | (rs2 << 20) | (rs1 << 15) | (funct3 << 12) | ((imm & 0x1F) << 7) | opcode


def b_type(offset, rs2, rs1, funct3):
    check_range(offset, -4096, 4094, "branch offset")
    if offset & 1:
        raise AsmError("odd branch offset")
    imm = offset & 0x1FFF
    return (((imm >> 12) & 1) << 31) | (((imm >> 5) & 0x3F) << 25) | (rs2 << 20) | (rs1 << 15) | \
        (funct3 << 12) | (((imm >> 1) & 0xF) << 8) | (((imm >> 11) & 1) << 7) | 0b1100011


def u_type(imm20, rd, opcode):
    return ((imm20 & 0xFFFFF) << 12) | (rd << 7) | opcode


def j_type(offset, rd):
    check_range(offset, -(1 << 20), (1 << 20) - 2, "jump offset")
    if offset & 1:
        raise AsmError("odd jump offset")
    imm = offset & 0x1FFFFF
    return (((imm >> 20) & 1) << 31) | (((imm >> 1) & 0x3FF) << 21) | (((imm >> 11) & 1) << 20) | \
        (((imm >> 12) & 0xFF) << 12) | (rd << 7) | 0b1101111


R_OPS = {
    "add":  (0x00, 0), "sub":  (0x20, 0), "sll":   (0x00, 1), "slt":   (0x00, 2),
    "sltu": (0x00, 3), "xor":  (0x00, 4), "srl":   (0x00, 5), "sra":   (0x20, 5),
    "or":   (0x00, 6), "and":  (0x00, 7),
    "mul":  (0x01, 0), "mulh": (0x01, 1), "mulhsu": (0x01, 2), "mulhu": (0x01, 3),
    "div":  (0x01, 4), "divu": (0x01, 5), "rem":   (0x01, 6), "remu":  (0x01, 7),
}
I_OPS = {"addi": 0, "slti": 2, "sltiu": 3, "xori": 4, "ori": 6, "andi": 7}
SHIFT_OPS = {"slli": (0x00, 1), "srli": (0x00, 5), "srai": (0x20, 5)}
LOAD_OPS = {"lb": 0, "lh": 1, "lw": 2, "lbu": 4, "lhu": 5}
STORE_OPS = {"sb": 0, "sh": 1, "sw": 2}
BRANCH_OPS = {"beq": 0, "bne": 1, "blt": 4, "bge": 5, "bltu": 6, "bgeu": 7}
CSR_OPS = {"csrrw": 1, "csrrs": 2, "csrrc": 3, "csrrwi": 5, "csrrsi": 6, "csrrci": 7}


#------------------------------------------------------------------------------
# DSP encodings
#------------------------------------------------------------------------------

SIGN_SUFFIXES = {"ss": 0, "su": 1, "us": 2, "uu": 3}
FORM_SUFFIXES = {"b": 1, "w": 2}

CUSTOM2_OPS = {
    "vadds": (0, 0), "vsubs": (0, 1), "vmin": (0, 2), "vmax": (0, 3),
    "vslls": (1, 0), "vsrar": (1, 1),
    "vins":  (2, 0), "vext":  (2, 1), "vsplat": (2, 2),
    "aclr":  (3, 0), "amov":  (3, 1), "aext": (3, 2), "asll": (3, 3), "asra": (3, 4),
}


def custom2(funct7, funct3, vd=0, vs1=0, vs2=0):
    return (funct7 << 25) | (vs2 << 20) | (vs1 << 15) | (funct3 << 12) | (vd << 7) | OPCODE_CUSTOM2


def encode_mac(mnemonic, operands, value, lanes):
    parts = mnemonic.split(".")
    subtract = parts[0] == "msu"
    form = 0
    sign = 0
    for suffix in parts[1:]:
        if suffix in FORM_SUFFIXES:
            form = FORM_SUFFIXES[suffix]
        elif suffix in SIGN_SUFFIXES:
            sign = SIGN_SUFFIXES[suffix]
        else:
            raise AsmError("unknown suffix .%s" % suffix)

    load = None
    if operands and operands[-1].strip().startswith("("):
        if len(operands) < 2:
            raise AsmError("load form needs vd, (pN)")
        load = (vreg(operands[-2]), pointer_operand(operands[-1]))
        operands = operands[:-2]

    if form == 0:
        if len(operands) not in (3, 4):
            raise AsmError("%s takes acc, vs1, vs2" % mnemonic)
        lane = value(operands[3]) if len(operands) == 4 else 0
        if lane != 0:
            raise AsmError("plain form has no lane index")
    else:
        if len(operands) != 4:
            raise AsmError("%s takes acc, vs1, vs2, j" % mnemonic)
        lane = check_range(value(operands[3]), 0, lanes - 1, "lane")

    word = (areg(operands[0]) << 7) | (vreg(operands[1]) << 9) | (vreg(operands[2]) << 13)
    word |= (lane << 17) | (sign << 20) | (int(subtract) << 22) | (form << 23)
    if load is None:
        return word | OPCODE_CUSTOM0
    return word | (load[0] << 25) | (load[1] << 29) | OPCODE_CUSTOM1


def encode_custom2(mnemonic, operands, value, lanes):
    funct3, funct7 = CUSTOM2_OPS[mnemonic]

    def need(count):
        if len(operands) != count:
            raise AsmError("%s takes %d operands" % (mnemonic, count))

    if funct3 == 0:
        need(3)
        return custom2(funct7, 0, vreg(operands[0]), vreg(operands[1]), vreg(operands[2]))
    if funct3 == 1:
        need(3)
        shift = check_range(value(operands[2]), 0, 15, "shift")
        return custom2(funct7, 1, vreg(operands[0]), vreg(operands[1]), shift)
    if mnemonic == "vins":
        need(3)
        lane = check_range(value(operands[2]), 0, lanes - 1, "lane")
        return custom2(0, 2, vreg(operands[0]), xreg(operands[1]), lane)
    if mnemonic == "vext":
        need(3)
        lane = check_range(value(operands[2]), 0, lanes - 1, "lane")
        return custom2(1, 2, xreg(operands[0]), vreg(operands[1]), lane)
    if mnemonic == "vsplat":
        need(2)
        return custom2(2, 2, vreg(operands[0]), xreg(operands[1]))
    if mnemonic == "aclr":
        need(1)
        return custom2(0, 3, areg(operands[0]))
    if mnemonic == "amov":
        need(2)
        target, source = areg(operands[0]), areg(operands[1])
        if target >> 1 != source >> 1:
            raise AsmError("amov between MAC units")
        return custom2(1, 3, target, source)
    if mnemonic == "aext":
        need(3)
        shift = check_range(value(operands[2]), 0, 31, "shift")
        return custom2(2, 3, vreg(operands[0]), areg(operands[1]), shift)
    need(2)
    shift = check_range(value(operands[1]), 0, 31, "shift")
    return custom2(funct7, 3, areg(operands[0]), 0, shift)


def encode_custom3(mnemonic, operands, value, pc, target):
    if mnemonic == "vld":
        vd, pointer = vreg(operands[0]), pointer_operand(operands[1])
        return (pointer << 15) | (0 << 12) | (vd << 7) | OPCODE_CUSTOM3
    if mnemonic == "vst":
        vs, pointer = vreg(operands[0]), pointer_operand(operands[1])
        return (vs << 20) | (pointer << 15) | (1 << 12) | OPCODE_CUSTOM3
    if mnemonic == "pset":
        match = re.fullmatch(r"(p\d+)\.(\w+)", operands[0].strip())
        if not match:
            raise AsmError("expected pN.field, got '%s'" % operands[0])
        field = match.group(2)
        field = POINTER_FIELDS[field] if field in POINTER_FIELDS else value(field)
        check_range(field, 0, 4, "pointer field")
        return (field << 25) | (xreg(operands[1]) << 15) | (2 << 12) | (preg(match.group(1)) << 7) | \
            OPCODE_CUSTOM3
    if mnemonic == "pget":
        return (preg(operands[1]) << 15) | (3 << 12) | (xreg(operands[0]) << 7) | OPCODE_CUSTOM3
    end = target(operands[1])
    if (end - pc) % 4:
        raise AsmError("loop end not on an instruction")
    offset = check_range((end - pc) // 4, 1, 4095, "loop end offset")
    if mnemonic == "loop":
        return (offset << 20) | (xreg(operands[0]) << 15) | (4 << 12) | OPCODE_CUSTOM3
    # The count field is bits 19:15 and 11:7, because bits 14:12 hold funct3.
    count = check_range(value(operands[0]), 0, 1023, "loop count")
    return (offset << 20) | ((count >> 5) << 15) | ((count & 31) << 7) | (5 << 12) | OPCODE_CUSTOM3


#------------------------------------------------------------------------------
# Instruction encoder
#------------------------------------------------------------------------------

def li_words(rd, immediate):
    immediate &= 0xFFFFFFFF
    signed = immediate - (1 << 32) if immediate & 0x80000000 else immediate
    if -2048 <= signed <= 2047:
        return [i_type(signed, 0, 0, rd, 0b0010011)]
    upper = hi20(signed)
    lower = lo12(signed)
    words = [u_type(upper, rd, 0b0110111)]
    if lower:
        words.append(i_type(lower, rd, 0, rd, 0b0010011))
    return words


def li_size(value):
    return len(li_words(1, value))


PSEUDO_BRANCHES = {
    "beqz": ("beq", False, True), "bnez": ("bne", False, True),
    "bltz": ("blt", False, True), "bgez": ("bge", False, True),
    "blez": ("bge", True, True), "bgtz": ("blt", True, True),
    "bgt": ("blt", True, False), "ble": ("bge", True, False),
    "bgtu": ("bltu", True, False), "bleu": ("bgeu", True, False),
}


def encode(mnemonic, operands, value, pc, lanes, size_hint=None):
    """Return the instruction words for one source statement at pc."""

    def target(text):
        return value(text)

    def offset(text):
        return target(text) - pc

    def need(count):
        if len(operands) != count:
            raise AsmError("%s takes %d operands" % (mnemonic, count))

    if mnemonic in R_OPS:
        need(3)
        funct7, funct3 = R_OPS[mnemonic]
        return [r_type(funct7, xreg(operands[2]), xreg(operands[1]), funct3, xreg(operands[0]), 0b0110011)]
    if mnemonic in I_OPS:
        need(3)
        return [i_type(value(operands[2]), xreg(operands[1]), I_OPS[mnemonic], xreg(operands[0]), 0b0010011)]
    if mnemonic in SHIFT_OPS:
        need(3)
        funct7, funct3 = SHIFT_OPS[mnemonic]
        shift = check_range(value(operands[2]), 0, 31, "shift")
        return [r_type(funct7, shift, xreg(operands[1]), funct3, xreg(operands[0]), 0b0010011)]
    if mnemonic in LOAD_OPS:
        need(2)
        displacement, base = memory_operand(operands[1])
        return [i_type(value(displacement), base, LOAD_OPS[mnemonic], xreg(operands[0]), 0b0000011)]
    if mnemonic in STORE_OPS:
        need(2)
        displacement, base = memory_operand(operands[1])
        return [s_type(value(displacement), xreg(operands[0]), base, STORE_OPS[mnemonic], 0b0100011)]
    if mnemonic in BRANCH_OPS:
        need(3)
        return [b_type(offset(operands[2]), xreg(operands[1]), xreg(operands[0]), BRANCH_OPS[mnemonic])]
    if mnemonic in PSEUDO_BRANCHES:
        real, swap, against_zero = PSEUDO_BRANCHES[mnemonic]
        need(2 if against_zero else 3)
        first = xreg(operands[0])
        second = 0 if against_zero else xreg(operands[1])
        if swap:
            first, second = second, first
        return [b_type(offset(operands[-1]), second, first, BRANCH_OPS[real])]
    if mnemonic in ("lui", "auipc"):
        need(2)
        immediate = check_range(value(operands[1]), -(1 << 19), (1 << 20) - 1, "upper immediate")
        return [u_type(immediate, xreg(operands[0]), 0b0110111 if mnemonic == "lui" else 0b0010111)]
    if mnemonic == "jal":
        if len(operands) == 1:
            return [j_type(offset(operands[0]), 1)]
        need(2)
        return [j_type(offset(operands[1]), xreg(operands[0]))]
    if mnemonic == "jalr":
        if len(operands) == 1:
            return [i_type(0, xreg(operands[0]), 0, 1, 0b1100111)]
        if len(operands) == 2:
            displacement, base = memory_operand(operands[1])
            return [i_type(value(displacement), base, 0, xreg(operands[0]), 0b1100111)]
        need(3)
        return [i_type(value(operands[2]), xreg(operands[1]), 0, xreg(operands[0]), 0b1100111)]
    if mnemonic in CSR_OPS:
        need(3)
        csr = CSR_NUMBERS.get(operands[1].strip())
        csr = value(operands[1]) if csr is None else csr
        funct3 = CSR_OPS[mnemonic]
        source = value(operands[2]) if funct3 >= 5 else xreg(operands[2])
        return [(csr << 20) | (source << 15) | (funct3 << 12) | (xreg(operands[0]) << 7) | 0b1110011]

    if mnemonic in ("mac", "msu") or mnemonic.startswith(("mac.", "msu.")):
        return [encode_mac(mnemonic, operands, value, lanes)]
    if mnemonic in CUSTOM2_OPS:
        return [encode_custom2(mnemonic, operands, value, lanes)]
    if mnemonic in ("vld", "vst", "pset", "pget", "loop", "loopi"):
        need(2)
        return [encode_custom3(mnemonic, operands, value, pc, target)]

    # pseudo-instructions
    if mnemonic == "nop":
        need(0)
        return [0x00000013]
    if mnemonic in ("li", "la"):
        need(2)
        words = li_words(xreg(operands[0]), value(operands[1]))
        if size_hint == 2 and len(words) < 2:
            words.append(0x00000013)
        return words
    if mnemonic == "mv":
        need(2)
        return [i_type(0, xreg(operands[1]), 0, xreg(operands[0]), 0b0010011)]
    if mnemonic == "not":
        need(2)
        return [i_type(-1, xreg(operands[1]), 4, xreg(operands[0]), 0b0010011)]
    if mnemonic == "neg":
        need(2)
        return [r_type(0x20, xreg(operands[1]), 0, 0, xreg(operands[0]), 0b0110011)]
    if mnemonic == "seqz":
        need(2)
        return [i_type(1, xreg(operands[1]), 3, xreg(operands[0]), 0b0010011)]
    if mnemonic == "snez":
        need(2)
        return [r_type(0, xreg(operands[1]), 0, 3, xreg(operands[0]), 0b0110011)]
    if mnemonic == "j":
        need(1)
        return [j_type(offset(operands[0]), 0)]
    if mnemonic == "jr":
        need(1)
        return [i_type(0, xreg(operands[0]), 0, 0, 0b1100111)]
    if mnemonic == "ret":
        need(0)
        return [i_type(0, 1, 0, 0, 0b1100111)]
    if mnemonic == "call":
        need(1)
        return [j_type(offset(operands[0]), 1)]
    if mnemonic == "csrr":
        need(2)
        csr = CSR_NUMBERS.get(operands[1].strip())
        csr = value(operands[1]) if csr is None else csr
        return [(csr << 20) | (2 << 12) | (xreg(operands[0]) << 7) | 0b1110011]
    if mnemonic == "fence":
        return [0x0FF0000F]
    if mnemonic == "fence.i":
        need(0)
        return [0x0000100F]
    if mnemonic == "ecall":
        need(0)
        return [0x00000073]
    if mnemonic == "ebreak":
        need(0)
        return [0x00100073]
    raise AsmError("unknown instruction '%s'" % mnemonic)


def instruction_size(mnemonic, operands, value):
    """Words that a statement takes, decided in the first pass."""
    if mnemonic in ("li", "la"):
        try:
            return li_size(value(operands[1]))
        except Unresolved:
            return 2
    return 1


#------------------------------------------------------------------------------
# Source reading
#------------------------------------------------------------------------------

def strip_comment(line):
    for marker in ("#", "//"):
        position = line.find(marker)
        if position >= 0:
            line = line[:position]
    return line.strip()


class Statement:
    def __init__(self, section, address, mnemonic, operands, symbols, source, line_number, size):
        self.section = section
        self.address = address
        self.mnemonic = mnemonic
        self.operands = operands
        self.symbols = symbols
        self.source = source
        self.line_number = line_number
        self.size = size


class Program:
    """Result of an assembly: program words, data bytes and symbols."""

    def __init__(self, words, data, symbols, listing, lanes):
        self.words = words
        self.data = data
        self.symbols = symbols
        self.listing = listing
        self.lanes = lanes

    def data_words(self):
        image = []
        for index in range(DATA_BYTES // 4):
            image.append(int.from_bytes(self.data[4 * index:4 * index + 4], "little"))
        return image


class Assembler:
    def __init__(self, lanes=4, defines=None, name="<source>"):
        self.lanes = lanes
        self.name = name
        self.labels = {}
        self.symbols = {"LANES": lanes}
        self.symbols.update(defines or {})
        self.statements = []
        self.section = "text"
        self.location = {"text": 0, "data": 0}

    def error(self, line_number, message):
        return AsmError("%s:%d: %s" % (self.name, line_number, message))

    def lookup(self, symbols, missing):
        def find(name):
            if name in symbols:
                return symbols[name]
            if name in self.labels:
                return self.labels[name]
            raise missing("undefined symbol '%s'" % name)
        return find

    def now(self, text):
        symbols = dict(self.symbols)
        symbols["."] = self.location[self.section]
        return evaluate(text, self.lookup(symbols, Unresolved))

    # first pass: expand blocks, place labels and statements
    def read(self, lines):
        numbered = list(lines)
        self.expand(numbered, 0, len(numbered))

    def find_block_end(self, lines, start, stop, openers, closer):
        depth = 0
        for index in range(start, stop):
            words = strip_comment(lines[index][1]).split()
            if not words:
                continue
            if words[0] in openers:
                depth += 1
            elif words[0] == closer:
                if depth == 0:
                    return index
                depth -= 1
        raise self.error(lines[start - 1][0], "no %s for this block" % closer)

    def find_else(self, lines, start, stop):
        depth = 0
        for index in range(start, stop):
            words = strip_comment(lines[index][1]).split()
            if not words:
                continue
            if words[0] == ".if":
                depth += 1
            elif words[0] == ".endif":
                depth -= 1
            elif words[0] == ".else" and depth == 0:
                return index
        return None

    def expand(self, lines, start, stop):
        index = start
        while index < stop:
            line_number, raw = lines[index]
            index += 1
            text = strip_comment(raw)
            while True:
                match = re.match(r"([A-Za-z_.$][\w.$]*)\s*:\s*", text)
                if not match:
                    break
                self.define_label(match.group(1), line_number)
                text = text[match.end():]
            if not text:
                continue
            parts = text.split(None, 1)
            mnemonic = parts[0].lower()
            rest = parts[1] if len(parts) > 1 else ""
            try:
                if mnemonic == ".rept":
                    end = self.find_block_end(lines, index, stop, (".rept",), ".endr")
                    for _ in range(self.now(rest)):
                        self.expand(lines, index, end)
                    index = end + 1
                elif mnemonic == ".if":
                    end = self.find_block_end(lines, index, stop, (".if",), ".endif")
                    middle = self.find_else(lines, index, end)
                    if self.now(rest):
                        self.expand(lines, index, middle if middle is not None else end)
                    elif middle is not None:
                        self.expand(lines, middle + 1, end)
                    index = end + 1
                else:
                    self.statement(mnemonic, rest, raw, line_number)
            except AsmError as problem:
                if str(problem).startswith(self.name + ":"):
                    raise
                raise self.error(line_number, str(problem))

    def define_label(self, name, line_number):
        if name in self.labels or name in self.symbols:
            raise self.error(line_number, "'%s' defined twice" % name)
        self.labels[name] = self.location[self.section]

    def statement(self, mnemonic, rest, raw, line_number):
        operands = split_operands(rest)
        if mnemonic in (".equ", ".set"):
            name = operands[0]
            if name in self.labels:
                raise AsmError("'%s' is a label" % name)
            self.symbols = dict(self.symbols)
            self.symbols[name] = self.now(operands[1])
            return
        if mnemonic in (".globl", ".global", ".type", ".size", ".option", ".file"):
            return
        if mnemonic == ".text":
            self.section = "text"
            return
        if mnemonic == ".data":
            self.section = "data"
            if operands:
                self.location["data"] = self.now(operands[0])
            return
        if mnemonic == ".org":
            target = self.now(operands[0])
            if target < self.location[self.section]:
                raise AsmError(".org moves backwards")
            self.emit_fill(target - self.location[self.section], raw, line_number)
            return
        if mnemonic in (".align", ".balign", ".p2align"):
            amount = self.now(operands[0])
            boundary = amount if mnemonic == ".balign" else 1 << amount
            gap = -self.location[self.section] % boundary
            self.emit_fill(gap, raw, line_number)
            return
        if mnemonic in (".space", ".zero", ".skip"):
            self.emit_fill(self.now(operands[0]), raw, line_number)
            return
        if mnemonic in (".word", ".half", ".byte"):
            width = {".word": 4, ".half": 2, ".byte": 1}[mnemonic]
            if self.section == "text" and width != 4:
                raise AsmError("program space holds whole words only")
            for operand in operands:
                self.add(Statement(self.section, self.location[self.section], mnemonic, [operand],
                                   self.symbols, raw, line_number, width))
                self.location[self.section] += width
            return
        if mnemonic.startswith("."):
            raise AsmError("unknown directive %s" % mnemonic)
        if self.section != "text":
            raise AsmError("instruction in the data section")
        lookup = self.lookup(dict(self.symbols, **{".": self.location["text"]}), Unresolved)
        size = instruction_size(mnemonic, operands, lambda text: evaluate(text, lookup)) * 4
        self.add(Statement("text", self.location["text"], mnemonic, operands, self.symbols, raw,
                           line_number, size))
        self.location["text"] += size

    def emit_fill(self, count, raw, line_number):
        if self.section == "text" and count % 4:
            raise AsmError("program space holds whole words only")
        if count:
            self.add(Statement(self.section, self.location[self.section], ".fill", [], self.symbols,
                               raw, line_number, count))
            self.location[self.section] += count

    def add(self, statement):
        self.statements.append(statement)

    # second pass: encode
    def finish(self):
        words = {}
        data = bytearray(DATA_BYTES)
        data_written = set()
        listing = []
        for statement in self.statements:
            symbols = dict(statement.symbols)
            symbols["."] = statement.address
            lookup = self.lookup(symbols, AsmError)

            def value(text, lookup=lookup):
                return evaluate(text, lookup)

            try:
                if statement.section == "data":
                    self.place_data(statement, value, data, data_written)
                    continue
                if statement.mnemonic == ".fill":
                    encoded = [0] * (statement.size // 4)
                elif statement.mnemonic == ".word":
                    encoded = [value(statement.operands[0]) & 0xFFFFFFFF]
                else:
                    encoded = encode(statement.mnemonic, statement.operands, value,
                                     statement.address, self.lanes, statement.size // 4)
            except AsmError as problem:
                raise self.error(statement.line_number, str(problem))
            if len(encoded) * 4 != statement.size:
                raise self.error(statement.line_number, "statement changed size between passes")
            for offset, word in enumerate(encoded):
                address = statement.address + 4 * offset
                if address >= PROGRAM_BYTES:
                    raise self.error(statement.line_number, "program beyond 0x1FFF")
                if address in words:
                    raise self.error(statement.line_number, "program address 0x%04x used twice" % address)
                words[address] = word & 0xFFFFFFFF
                listing.append((address, word & 0xFFFFFFFF, statement.source.strip()))
        size = max(words) // 4 + 1 if words else 0
        program = [words.get(4 * index, 0) for index in range(size)]
        symbols = dict(self.symbols)
        symbols.update(self.labels)
        return Program(program, data, symbols, listing, self.lanes)

    def place_data(self, statement, value, data, data_written):
        if statement.mnemonic == ".fill":
            values, width = [0] * statement.size, 1
        else:
            values, width = [value(statement.operands[0])], statement.size
        address = statement.address
        for item in values:
            if address < 0 or address + width > DATA_BYTES:
                raise AsmError("data address 0x%x outside X and Y memory" % address)
            for byte in range(width):
                if address + byte in data_written:
                    raise AsmError("data byte 0x%04x written twice" % (address + byte))
                data_written.add(address + byte)
            data[address:address + width] = (item & ((1 << (8 * width)) - 1)).to_bytes(width, "little")
            address += width


def assemble(text, lanes=4, defines=None, name="<source>"):
    """Assemble source text and return a Program."""
    assembler = Assembler(lanes, defines, name)
    assembler.read(enumerate(text.splitlines(), 1))
    return assembler.finish()


def assemble_file(path, lanes=4, defines=None):
    with open(path) as source:
        return assemble(source.read(), lanes, defines, path)


#------------------------------------------------------------------------------
# Command line
#------------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Assemble Onagadori-DSP source into $readmemh words.")
    parser.add_argument("source")
    parser.add_argument("-o", "--output", help="program words, one per line (default: stdout)")
    parser.add_argument("--lanes", type=int, default=4, help="LANES to assemble for (1 to 6)")
    parser.add_argument("-D", dest="defines", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--lines", action="store_true", help="write 64-bit program lines instead of words")
    parser.add_argument("--data", help="also write the 4,096-word data image")
    parser.add_argument("--listing", help="write an address, word and source listing")
    arguments = parser.parse_args(argv)

    if not 1 <= arguments.lanes <= 6:
        parser.error("LANES must be 1 to 6")
    defines = {}
    for item in arguments.defines:
        name, _, text = item.partition("=")
        defines[name] = int(text or "1", 0)

    try:
        program = assemble_file(arguments.source, arguments.lanes, defines)
    except AsmError as problem:
        print("error: %s" % problem, file=sys.stderr)
        return 1

    if arguments.lines:
        words = program.words + [0] * (len(program.words) % 2)
        lines = ["%016x" % ((words[index + 1] << 32) | words[index]) for index in range(0, len(words), 2)]
    else:
        lines = ["%08x" % word for word in program.words]
    text = "// assembled from %s, LANES=%d\n" % (arguments.source, arguments.lanes) + "".join(
        line + "\n" for line in lines)
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    else:
        sys.stdout.write(text)

    if arguments.data:
        with open(arguments.data, "w") as output:
            output.write("// data image of %s\n" % arguments.source)
            output.writelines("%08x\n" % word for word in program.data_words())
    if arguments.listing:
        with open(arguments.listing, "w") as output:
            output.writelines("%04x  %08x  %s\n" % entry for entry in program.listing)
    return 0


if __name__ == "__main__":
    sys.exit(main())
