#!/usr/bin/env python3
#==============================================================================
# views_pins.py : pin table of the routed DEF
#==============================================================================
# views_pins.py DEF PIN_ORDER OUTPUT

import re
import sys

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
def read_order(path):
    order = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
            if bus:
                name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                order += ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)]
            else:
                order.append(line)
    return order


def place(rect, origin, orientation):
    (x1, y1), (x2, y2) = rect
    turns = {
        "N":  lambda x, y: (x, y),    "S":  lambda x, y: (-x, -y),
        "E":  lambda x, y: (y, -x),   "W":  lambda x, y: (-y, x),
        "FN": lambda x, y: (-x, y),   "FS": lambda x, y: (x, -y),
        "FE": lambda x, y: (y, x),    "FW": lambda x, y: (-y, -x),
    }
    corners = [turns[orientation](x, y) for x, y in ((x1, y1), (x2, y2))]
    xs = sorted(origin[0] + x for x, _ in corners)
    ys = sorted(origin[1] + y for _, y in corners)
    return xs[0], ys[0], xs[1], ys[1]


def read_pins(path):
    units = None
    die = None
    pins = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if match:
        units = int(match.group(1))
    match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if match:
        die = tuple(int(value) for value in match.groups())
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    if units is None or die is None or section is None:
        raise SystemExit("views_pins: FAIL %s has no units, die area or PINS section" % path)

    for entry in section.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry)
        if not head:
            continue
        name = head.group(1).replace("\\", "")
        direction = re.search(r"DIRECTION (\w+)", entry)
        use = re.search(r"USE (\w+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not placed:
                continue
            origin = (int(placed.group(1)), int(placed.group(2)))
            for layer, x1, y1, x2, y2 in re.findall(
                    r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = place(((int(x1), int(y1)), (int(x2), int(y2))), origin, placed.group(3))
                shapes.append((layer, box))
        pins[name] = {
            "direction": direction.group(1) if direction else "",
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    return units, die, pins


# ------------------------------------------------------------------------------
# Table and checks
# ------------------------------------------------------------------------------
def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: views_pins.py DEF PIN_ORDER OUTPUT")
    def_path, order_path, out_path = sys.argv[1:]
    units, die, pins = read_pins(def_path)
    order = read_order(order_path)
    faults = []

    signals = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    supplies = {name: pin for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}

    if len(set(order)) != len(order):
        faults.append("the pin order names a port twice")
    for name in sorted(set(order) - set(signals)):
        faults.append("%s is in the pin order but not in the DEF" % name)
    for name in sorted(set(signals) - set(order)):
        faults.append("%s is in the DEF but not in the pin order" % name)

    rows = []
    last_x = None
    last_name = None
    for name in order:
        if name not in signals:
            continue
        shapes = signals[name]["shapes"]
        if len(shapes) != 1:
            faults.append("%s has %d shapes, not one" % (name, len(shapes)))
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        centre = (x1 + x2) / 2.0
        if y1 != die[1]:
            faults.append("%s does not touch the south edge" % name)
        if last_x is not None and centre <= last_x:
            faults.append("%s lies west of %s, against the pin order" % (name, last_name))
        last_x, last_name = centre, name
        rows.append((name, signals[name]["direction"].lower(), layer,
                     centre / units, (x2 - x1) / units, (y2 - y1) / units))

    with open(out_path, "w") as out:
        out.write("# %s : south edge pins, west to east, from %s\n" % (out_path.split("/")[-1], def_path.split("/")[-1]))
        out.write("# Centre x and size in um; every pin touches the south edge at y = 0.\n")
        out.write("# %-22s %-6s %-8s %10s %7s %7s\n" % ("port", "dir", "layer", "x", "width", "depth"))
        for name, direction, layer, centre, width, depth in rows:
            out.write("%-24s %-6s %-8s %10.3f %7.3f %7.3f\n" % (name, direction, layer, centre, width, depth))
        out.write("\n# Supply pins: layer, shapes, first and last centre x in um, pitch in um\n")
        for name in sorted(supplies):
            shapes = supplies[name]["shapes"]
            layers = sorted({layer for layer, _ in shapes})
            centres = sorted((box[0] + box[2]) / 2.0 / units for _, box in shapes)
            pitch = (centres[-1] - centres[0]) / (len(centres) - 1) if len(centres) > 1 else 0.0
            out.write("# %-8s %-10s %4d %10.3f %10.3f %7.3f\n" % (
                name, ",".join(layers), len(shapes), centres[0] if centres else 0.0,
                centres[-1] if centres else 0.0, pitch))

    for fault in faults:
        print("views_pins: FAIL %s" % fault)
    if faults or not rows:
        raise SystemExit(1)
    print("views_pins: %d pins in the committed order, %d supply ports, in %s" % (len(rows), len(supplies), out_path))


if __name__ == "__main__":
    main()
