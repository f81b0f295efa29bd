#!/usr/bin/env python3
#==============================================================================
# kit.py : updated kit for the ECO, from the installed one
#==============================================================================

import argparse
import itertools
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2")
LIBERTY_VIEWS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")

# Capacitance per unit length, by routing layer; resistance stays
CAPACITANCE_FACTOR = {
    "Metal1": 1.15,
    "Metal2": 1.15,
    "Metal3": 1.15,
    "Metal4": 1.15,
    "Metal5": 1.15,
    "TopMetal1": 1.10,
}

# The extraction rules number the routing layers from Metal1 up
RULES_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The RC file's wire averages stand for Metal2 to Metal5
WIRE_FACTOR = 1.15


def fail(message):
    print(f"kit: FAIL {message}")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


#------------------------------------------------------------------------------
# Liberty functions
#------------------------------------------------------------------------------
# A small parser of Liberty's function syntax: ! and ' for not, * & and
# juxtaposition for and, + | for or, ^ for xor.
def evaluate(function, values):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return not primary()
        if token == "(":
            value = disjunction()
            if take() != ")":
                raise ValueError(function)
            result = value
        elif token in ("0", "1"):
            result = token == "1"
        else:
            result = values[token]
        while peek() == "'":
            take()
            result = not result
        return result

    def conjunction():
        value = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = conjunction()
        while peek() == "^":
            take()
            value = conjunction() != value
        return value

    def disjunction():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = disjunction()
    if position != len(tokens):
        raise ValueError(function)
    return result


def truth_table(function, inputs):
    return tuple(evaluate(function, dict(zip(inputs, bits)))
                 for bits in itertools.product((False, True), repeat=len(inputs)))


def liberty_cells(text):
    # Name, input pins and output functions of each combinational cell
    cells = {}
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
        name = match.group(1)
        start = match.end()
        following = re.search(r"^\s*cell\s*\(", text[start:], re.M)
        body = text[start:start + following.start()] if following else text[start:]
        inputs = []
        functions = []
        for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)^\s*\}", body, re.M | re.S):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin.group(2))
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin.group(2))
            if direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
            elif function:
                functions.append(function.group(1))
        sequential = re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)
        footprint = re.search(r"cell_footprint\s*:\s*\"([^\"]*)\"", body)
        cells[name] = {
            "inputs": inputs,
            "functions": functions,
            "sequential": bool(sequential),
            "footprint": footprint.group(1) if footprint else "",
        }
    return cells


#------------------------------------------------------------------------------
# Banned classes
#------------------------------------------------------------------------------
def banned_class(name, cell):
    if cell["sequential"] or len(cell["functions"]) != 1:
        return None
    function = cell["functions"][0]
    inputs = cell["inputs"]
    try:
        table = truth_table(function, inputs)
    except (KeyError, ValueError, IndexError):
        return None
    delay = "dly" in name.lower() or cell["footprint"].upper().startswith("DLY")
    if len(inputs) == 1 and table == (False, True):
        if delay:
            return "delay gate"
        return "drive-1 buffer" if name.endswith("_1") else None
    if len(inputs) == 1 and table == (True, False):
        return "drive-1 inverter" if name.endswith("_1") else None
    if len(inputs) == 4:
        for first, second in ((0, 1), (0, 2), (0, 3)):
            pair = (first, second)
            rest = tuple(index for index in range(4) if index not in pair)
            expected = tuple(not ((bits[pair[0]] and bits[pair[1]]) or (bits[rest[0]] and bits[rest[1]]))
                             for bits in itertools.product((False, True), repeat=4))
            if table == expected:
                return "four-input AND-OR-invert"
    return None


def read_banned(path):
    names = []
    for line in read(path).splitlines():
        line = line.split("#")[0].strip()
        if line:
            names.append(line)
    if not names:
        fail(f"{path} names no cell")
    return names


def check_banned(liberty_paths, banned):
    classes = {}
    for path in liberty_paths:
        cells = liberty_cells(read(path))
        if not cells:
            fail(f"{path} holds no cell")
        for name in banned:
            if name not in cells:
                fail(f"banned cell {name} is not in {os.path.basename(path)}")
        for name, cell in cells.items():
            found = banned_class(name, cell)
            if found and name not in banned:
                fail(f"{name} in {os.path.basename(path)} is a {found} and is not banned")
            if found:
                classes[name] = found
    for name in banned:
        if name not in classes:
            fail(f"banned cell {name} belongs to no banned class")
    return classes


#------------------------------------------------------------------------------
# Swap table
#------------------------------------------------------------------------------
# Each banned cell has one replacement that is allowed and, with its extra
# inputs tied low, has the same pins and function.
def check_swaps(liberty_paths, banned, path):
    swaps = {}
    for line in read(path).splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) < 2 or fields[0] in swaps:
            fail(f"{path}: line '{line.strip()}' not understood")
        swaps[fields[0]] = (fields[1], fields[2:])
    for name in banned:
        if name not in swaps:
            fail(f"{path} has no replacement for {name}")
    for name, (replacement, tied) in swaps.items():
        if name not in banned or replacement in banned:
            fail(f"{path}: {name} -> {replacement} does not replace a banned cell by an allowed one")
    for liberty in liberty_paths:
        cells = liberty_cells(read(liberty))
        for name, (replacement, tied) in swaps.items():
            old = cells[name]
            new = cells.get(replacement)
            if new is None or len(new["functions"]) != 1 or len(old["functions"]) != 1:
                fail(f"{replacement} is not a single-output cell of {os.path.basename(liberty)}")
            if sorted(new["inputs"]) != sorted(old["inputs"] + tied):
                fail(f"{replacement} has inputs {new['inputs']}, not those of {name} and {tied}")
            for bits in itertools.product((False, True), repeat=len(old["inputs"])):
                values = dict(zip(old["inputs"], bits))
                expected = evaluate(old["functions"][0], values)
                values.update({pin: False for pin in tied})
                if evaluate(new["functions"][0], values) != expected:
                    fail(f"{replacement} with {' '.join(tied)} low differs from {name} at {values}")
    return swaps


#------------------------------------------------------------------------------
# Technology LEF
#------------------------------------------------------------------------------
def raise_lef(text, changes):
    done = set()

    def layer(match):
        name = match.group(1)
        body = match.group(2)
        factor = CAPACITANCE_FACTOR.get(name)
        if factor is None:
            return match.group(0)

        def scale(value_match):
            old = float(value_match.group(2))
            new = old * factor
            changes.append(f"LEF {name} {value_match.group(1).split()[-1]} {old:.4g} -> {new:.4g}")
            return f"{value_match.group(1)}{new:.4g}"

        body, count = re.subn(r"(CAPACITANCE\s+CPERSQDIST\s+|EDGECAPACITANCE\s+)([0-9.eE+-]+)", scale, body)
        if count != 2:
            fail(f"technology LEF layer {name} has {count} of its 2 capacitance values")
        done.add(name)
        return f"LAYER {name}{body}END {name}"

    text = re.sub(r"^LAYER (\w+)(.*?)^END \1", layer, text, flags=re.M | re.S)
    missing = set(CAPACITANCE_FACTOR) - done
    if missing:
        fail(f"technology LEF has no layer {' '.join(sorted(missing))}")
    return text


#------------------------------------------------------------------------------
# Layer RC of the estimates
#------------------------------------------------------------------------------
def lef_layer_rc(text, name):
    # Resistance in kOhm/um and capacitance in pF/um from the sheet values
    body = re.search(rf"^LAYER {name}\b(.*?)^END {name}", text, re.M | re.S)
    if not body:
        fail(f"technology LEF has no layer {name}")
    values = {}
    for key, pattern in (("width", r"^\s*WIDTH\s+([0-9.eE+-]+)"),
                         ("rpersq", r"RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)"),
                         ("cpersq", r"CAPACITANCE\s+CPERSQDIST\s+([0-9.eE+-]+)"),
                         ("edge", r"EDGECAPACITANCE\s+([0-9.eE+-]+)")):
        found = re.search(pattern, body.group(1), re.M)
        if not found:
            fail(f"technology LEF layer {name} has no {key}")
        values[key] = float(found.group(1))
    resistance = values["rpersq"] / values["width"] / 1000.0
    capacitance = values["cpersq"] * values["width"] + 2.0 * values["edge"]
    return resistance, capacitance


def raise_rc(text, raised_lef, changes):
    lines = []
    layers = set()
    for line in text.splitlines():
        match = re.match(r"^(\s*set_layer_rc\s+-layer\s+(\w+)\s+.*-capacitance\s+)([0-9.eE+-]+)(.*)$", line)
        wire = re.match(r"^(\s*set_wire_rc\s+(-signal|-clock)\s+.*-capacitance\s+)([0-9.eE+-]+)(.*)$", line)
        if match and match.group(2) in CAPACITANCE_FACTOR:
            factor = CAPACITANCE_FACTOR[match.group(2)]
            layers.add(match.group(2))
        elif wire:
            match = wire
            factor = WIRE_FACTOR
        else:
            lines.append(line)
            continue
        old = float(match.group(3))
        new = old * factor
        changes.append(f"RC {match.group(2)} capacitance {old:.6g} -> {new:.6g}")
        lines.append(f"{match.group(1)}{new:.6g}{match.group(4)}")

    # The platform gives TopMetal1 no value, which the estimates read as a
    # wire without resistance or capacitance. Its sheet values from the
    # raised LEF stand in.
    for name in sorted(set(CAPACITANCE_FACTOR) - layers, key=RULES_LAYERS.index):
        resistance, capacitance = lef_layer_rc(raised_lef, name)
        changes.append(f"RC {name} from the raised LEF: {resistance:.6g} kOhm/um, {capacitance:.6g} pF/um")
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.6g} -capacitance {capacitance:.6g}")
    return "\n".join(lines) + "\n"


#------------------------------------------------------------------------------
# Extraction rules
#------------------------------------------------------------------------------
# Each 'Metal N FAMILY' table gives the capacitance of a wire on layer N.
# Its rows are distance, coupling, fringe and resistance; both capacitance
# columns are scaled. RESOVER tables hold resistance only.
def scale_rules(text, factors):
    output = []
    factor = None
    rows = {}
    layer_count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    if not layer_count or int(layer_count.group(1)) != len(RULES_LAYERS):
        fail(f"extraction rules do not count {len(RULES_LAYERS)} layers")
    for line in text.splitlines():
        header = re.match(r"^Metal\s+(\d+)\s+(\w+)", line)
        if header:
            current = RULES_LAYERS[int(header.group(1)) - 1]
            factor = None if header.group(2) == "RESOVER" else factors.get(current)
        fields = line.split()
        if factor is not None and len(fields) == 4 and re.fullmatch(r"[0-9.eE+-]+", fields[0]):
            fields[1] = f"{float(fields[1]) * factor:.6g}"
            fields[2] = f"{float(fields[2]) * factor:.6g}"
            rows[current] = rows.get(current, 0) + 1
            line = " ".join(fields)
        output.append(line)
    for name in factors:
        if not rows.get(name):
            fail(f"extraction rules hold no capacitance row of {name}")
    return "\n".join(output) + "\n", rows


# Sign-off extracts each corner with the rules that it is given, so the
# slow and fast corners get copies scaled as the flow scales its extraction
def corner_scale():
    text = read("flow/setup.tcl")
    found = re.search(r"^set rc_scale \{([^}]*)\}", text, re.M)
    if not found:
        fail("flow/setup.tcl sets no rc_scale")
    words = found.group(1).split()
    return {corner: float(value) for corner, value in zip(words[0::2], words[1::2])}


#------------------------------------------------------------------------------
# Build
#------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--banned", default="eco/banned_cells.txt")
    parser.add_argument("--swaps", default="eco/swap_table.txt")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    liberty = [os.path.join(PLATFORM, "lib", f"sg13g2_stdcell_{view}.lib") for view in LIBERTY_VIEWS]
    banned = read_banned(args.banned)
    classes = check_banned(liberty, banned)
    swaps = check_swaps(liberty, banned, args.swaps)

    changes = []
    lef = raise_lef(read(os.path.join(PLATFORM, "lef", "sg13g2_tech.lef")), changes)
    rc = raise_rc(read(os.path.join(PLATFORM, "setRC.tcl")), lef, changes)
    rules, rows = scale_rules(read(os.path.join(PLATFORM, "rcx_patterns.rules")), CAPACITANCE_FACTOR)
    for name, factor in CAPACITANCE_FACTOR.items():
        changes.append(f"rules {name}: {rows[name]} rows x {factor}")

    corner_rules = {}
    for corner, scale in corner_scale().items():
        corner_rules[f"rcx_patterns_{corner}.rules"] = scale_rules(rules, {name: scale for name in RULES_LAYERS})[0]
        changes.append(f"rules of the {corner} corner: every capacitance x {scale}")

    outputs = {
        "dont_use.txt": "".join(f"{name}\n" for name in banned),
        "swap_table.txt": "".join(f"{name} {replacement} {' '.join(tied)}\n"
                                  for name, (replacement, tied) in swaps.items()),
        "sg13g2_tech.lef": lef,
        "setRC.tcl": rc,
        "rcx_patterns.rules": rules,
        **corner_rules,
        "kit_update.txt": "".join(f"banned {name} ({classes[name]})\n" for name in banned)
                          + "".join(f"{line}\n" for line in changes),
    }
    os.makedirs(args.out, exist_ok=True)
    for name, text in outputs.items():
        with open(os.path.join(args.out, name), "w") as handle:
            handle.write(text)
    print(f"kit: {len(banned)} banned cells, {len(changes)} capacitance changes in {args.out}")


if __name__ == "__main__":
    main()
