#==============================================================================
# fill.py : front-end fill tiles and the filled GDS
#==============================================================================
# python3 flow/fill.py prepare --gds GDS --def DEF --work DIR
# python3 flow/fill.py finish --gds GDS --work DIR --out GDS
#
# The kit's fill generator runs on each tile between the two steps. It
# fills only inside a seal ring, so each tile carries a frame of EdgeSeal
# whose hole is the tile, and keep-out markers where the block forbids
# fill. The frame and markers never reach the filled GDS.

import argparse
import json
import os
import re
import sys

import klayout.db as db

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------
# What the kit's generator reads to keep Activ and GatPoly fill clear of the
# drawn devices. Pin shapes join their layer.
CONTEXT = {
    "Activ":       [(1, 0), (1, 2)],
    "GatPoly":     [(5, 0), (5, 2)],
    "Cont":        [(6, 0)],
    "nSD_block":   [(7, 21)],
    "pSD":         [(14, 0)],
    "TRANS":       [(26, 0)],
    "SalBlock":    [(28, 0)],
    "NWell":       [(31, 0), (31, 2)],
    "nBuLay":      [(32, 0)],
    "PWell_block": [(46, 21)],
}

FILL_LAYERS = {1: "Activ", 5: "GatPoly"}
METAL_FILL  = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               126: "TopMetal1", 134: "TopMetal2"}
FRONT    = [1, 5]
FILLER   = 22
NOFILL   = 23
EDGESEAL = (39, 0)

# ------------------------------------------------------------------------------
# Keep-outs and tiles
# ------------------------------------------------------------------------------
# Front-end fill never lies over a cell, so every instance outline is a
# keep-out. The SRAM keep-out is grown by 1 um, because the generator
# spaces its fill from a keep-out's edge and not from the SRAM's own shapes
# behind it.
SRAM_MARGIN   = 1.0
DIE_MARGIN    = 1.0
TILE_GAP      = 3.2
CONTEXT_REACH = 6.0
TILES_X, TILES_Y = 8, 4

SRAM_PATTERN = re.compile(r"RM_IHPSG13_")


def die_of(def_path):
    units = None
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                return db.DBox(*(value / units for value in numbers[:4]))
    raise RuntimeError("fill: no DIEAREA in %s" % def_path)


def tile_boxes(die):
    step_x = die.width() / TILES_X
    step_y = die.height() / TILES_Y
    tiles = []
    for row in range(TILES_Y):
        for column in range(TILES_X):
            left   = die.left + column * step_x
            bottom = die.bottom + row * step_y
            box    = db.DBox(left, bottom, left + step_x, bottom + step_y)
            hole   = db.DBox(
                box.left   + (DIE_MARGIN if column == 0 else TILE_GAP / 2),
                box.bottom + (DIE_MARGIN if row == 0 else TILE_GAP / 2),
                box.right  - (DIE_MARGIN if column == TILES_X - 1 else TILE_GAP / 2),
                box.top    - (DIE_MARGIN if row == TILES_Y - 1 else TILE_GAP / 2))
            tiles.append({"name": "tile_%d_%d" % (column, row), "box": box, "hole": hole})
    return tiles


def box_list(box):
    return [round(box.left, 3), round(box.bottom, 3), round(box.right, 3), round(box.top, 3)]


# ------------------------------------------------------------------------------
# prepare
# ------------------------------------------------------------------------------
def prepare(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top  = layout.top_cell()
    dbu  = layout.dbu
    die  = die_of(arguments.def_path)
    os.makedirs(arguments.work, exist_ok=True)

    srams = []
    cells = db.Region()
    sram_cells = []
    for instance in top.each_inst():
        cells.insert(instance.bbox())
        if SRAM_PATTERN.match(instance.cell.name):
            srams.append(instance.dbbox())
            sram_cells.append(instance.cell.cell_index())
    cells.merge()
    if len(srams) != 10:
        raise RuntimeError("fill: %d SRAMs in %s, 10 expected" % (len(srams), arguments.gds))

    sram_keepout = db.Region()
    for box in srams:
        sram_keepout.insert(box.enlarged(SRAM_MARGIN, SRAM_MARGIN).to_itype(dbu))
    sram_keepout.merge()

    tiles = tile_boxes(die)
    for tile in tiles:
        reach = tile["box"].enlarged(CONTEXT_REACH, CONTEXT_REACH)
        reach_region = db.Region(reach.to_itype(dbu))

        piece = db.Layout()
        piece.dbu = dbu
        piece_top = piece.create_cell("onagadori_dsp")

        # Drawn shapes around the tile, the SRAMs' insides left out
        for name, sources in CONTEXT.items():
            target = piece.layer(*sources[0])
            shapes = db.Region()
            for source in sources:
                index = layout.find_layer(*source)
                if index is None:
                    continue
                iterator = db.RecursiveShapeIterator(layout, top, index, reach.to_itype(dbu), False)
                iterator.unselect_cells(sram_cells)
                shapes.insert(iterator)
            shapes &= reach_region
            piece_top.shapes(target).insert(shapes)

        # Frame whose hole is the area to fill
        frame = db.DPolygon(reach.enlarged(1.0, 1.0))
        frame.insert_hole(tile["hole"])
        piece_top.shapes(piece.layer(*EDGESEAL)).insert(frame)

        # Keep-outs of the block
        keepout = (sram_keepout | cells) & reach_region
        for layer in FRONT:
            piece_top.shapes(piece.layer(layer, NOFILL)).insert(keepout)

        piece.write(os.path.join(arguments.work, tile["name"] + ".gds"))

    manifest = {
        "gds": arguments.gds,
        "die": box_list(die),
        "srams": [box_list(box) for box in srams],
        "tiles": [{"name": tile["name"], "box": box_list(tile["box"]), "hole": box_list(tile["hole"])}
                  for tile in tiles],
    }
    with open(os.path.join(arguments.work, "tiles.json"), "w") as handle:
        json.dump(manifest, handle, indent=1)
    print("fill: %d tiles of %.1f x %.1f um in %s" % (len(tiles), tiles[0]["box"].width(),
                                                      tiles[0]["box"].height(), arguments.work))


# ------------------------------------------------------------------------------
# finish
# ------------------------------------------------------------------------------
def finish(arguments):
    with open(os.path.join(arguments.work, "tiles.json")) as handle:
        manifest = json.load(handle)

    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    dbu = layout.dbu
    die = db.DBox(*manifest["die"])

    count = {layer: 0 for layer in FILL_LAYERS}
    area  = {layer: 0.0 for layer in FILL_LAYERS}
    for tile in manifest["tiles"]:
        path = os.path.join(arguments.work, tile["name"] + "_filled.gds")
        if not os.path.exists(path):
            raise RuntimeError("fill: %s is missing" % path)
        piece = db.Layout()
        piece.read(path)
        if abs(piece.dbu - dbu) > 1e-9:
            raise RuntimeError("fill: %s has another database unit" % path)
        piece_top = piece.top_cell()
        hole = db.Region(db.DBox(*tile["hole"]).to_itype(dbu))
        for layer, name in FILL_LAYERS.items():
            index = piece.find_layer(layer, FILLER)
            if index is None:
                continue
            shapes = db.Region(piece_top.begin_shapes_rec(index))
            outside = shapes - hole
            if not outside.is_empty():
                raise RuntimeError("fill: %s has %s fill outside its tile" % (tile["name"], name))
            target = top.shapes(layout.layer(layer, FILLER))
            target.insert(shapes)
            count[layer] += shapes.count()
            area[layer] += shapes.area() * dbu * dbu
        for layer, name in METAL_FILL.items():
            index = piece.find_layer(layer, FILLER)
            if index is not None and not db.Region(piece_top.begin_shapes_rec(index)).is_empty():
                raise RuntimeError("fill: %s holds %s fill from the generator" % (tile["name"], name))

    layout.write(arguments.out)
    die_area = die.area()
    print("fill: %-10s %9s %14s %8s" % ("layer", "shapes", "area_um2", "of_die"))
    for layer, name in FILL_LAYERS.items():
        print("fill: %-10s %9d %14.1f %7.2f%%" % (name, count[layer], area[layer], 100.0 * area[layer] / die_area))
    print("fill: wrote %s" % arguments.out)


def main():
    parser = argparse.ArgumentParser(description="fill tiles and the filled GDS")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare")
    step.add_argument("--gds", required=True)
    step.add_argument("--def", dest="def_path", required=True)
    step.add_argument("--work", required=True)
    step = commands.add_parser("finish")
    step.add_argument("--gds", required=True)
    step.add_argument("--work", required=True)
    step.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        finish(arguments)


if __name__ == "__main__":
    sys.exit(main())
