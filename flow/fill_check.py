#==============================================================================
# fill_check.py : fill of the hand-off GDS against the block's keep-outs
#==============================================================================
# python3 flow/fill_check.py --gds GDS --def DEF

import argparse
import re
import sys

import klayout.db as db

FILLER  = 22
LAYERS  = {1: "Activ", 5: "GatPoly", 8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
           126: "TopMetal1"}
CHIP    = {134: "TopMetal2"}
FRONT   = [1, 5]

# Each design's pin window, where Metal2 to Metal4 hold no fill, and the
# layers that its fill may cover the SRAM outlines on (Metal5 and
# TopMetal1 in the ECO and the derivative; the SRAMs' own metal ends at
# Metal4). The ECO's GDS has the block's top cell, so --design names it.
DESIGNS = {
    "onagadori_dsp":     {"pin_window": db.DBox(742.0, 0.0, 1670.0, 5.0), "over_srams": []},
    "onagadori_dsp_eco": {"pin_window": db.DBox(742.0, 0.0, 1670.0, 5.0), "over_srams": [67, 126]},
    "onagadori_dsp_l4":  {"pin_window": db.DBox(440.0, 0.0, 2215.0, 5.0), "over_srams": [67, 126]},
}
PIN_LAYERS = [10, 30, 50]


def main():
    parser = argparse.ArgumentParser(description="fill against the block's keep-outs")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--design", help="design whose keep-outs apply; default: the GDS's top cell")
    arguments = parser.parse_args()

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    failures = []
    name = arguments.design or top.name
    if name not in DESIGNS:
        print("fill_check: FAIL %s is no known design" % name)
        return 1
    design = DESIGNS[name]

    # Outlines of the SRAMs and of every instance
    srams = db.Region()
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell.name.startswith("RM_IHPSG13_"):
            srams.insert(instance.bbox())
        elif not instance.cell.name.startswith("VIA_"):
            cells.insert(instance.bbox())
    if srams.count() != 10:
        failures.append("%d SRAM outlines found, 10 expected" % srams.count())

    # Fill lies in the top cell alone
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype != FILLER:
            continue
        for cell in layout.each_cell():
            if cell.cell_index() != top.cell_index() and not cell.shapes(index).is_empty() \
                    and not cell.name.startswith("RM_IHPSG13_"):
                failures.append("cell %s holds %d/%d fill" % (cell.name, info.layer, info.datatype))

    print("fill_check: %-10s %9s %14s" % ("layer", "shapes", "area_um2"))
    for layer, name in list(LAYERS.items()) + list(CHIP.items()):
        index = layout.find_layer(layer, FILLER)
        shapes = db.Region(top.shapes(index)) if index is not None else db.Region()
        print("fill_check: %-10s %9d %14.1f" % (name, shapes.count(), shapes.area() * dbu * dbu))
        if layer in CHIP:
            if not shapes.is_empty():
                failures.append("%s holds %d fill shapes" % (name, shapes.count()))
            continue
        if shapes.is_empty():
            failures.append("%s has no fill" % name)
            continue
        inside = shapes.overlapping(srams)
        if not inside.is_empty() and layer not in design["over_srams"]:
            failures.append("%d %s fill shapes touch an SRAM outline" % (inside.count(), name))
        if layer in PIN_LAYERS:
            window = shapes.overlapping(db.Region(design["pin_window"].to_itype(dbu)))
            if not window.is_empty():
                failures.append("%d %s fill shapes lie in the pin window" % (window.count(), name))
        if layer in FRONT:
            over = shapes.overlapping(cells)
            if not over.is_empty():
                failures.append("%d %s fill shapes lie over a cell" % (over.count(), name))

    # The die of the DEF bounds the fill
    with open(arguments.def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.DBox(*(value / units for value in numbers[:4]))
                break
    for layer, name in LAYERS.items():
        index = layout.find_layer(layer, FILLER)
        if index is not None:
            outside = db.Region(top.shapes(index)) - db.Region(die.to_itype(dbu))
            if not outside.is_empty():
                failures.append("%s fill reaches outside the die" % name)

    for failure in failures:
        print("fill_check: FAIL %s" % failure)
    print("fill_check: %s %s" % ("PASS" if not failures else "FAIL", arguments.gds))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
