#==============================================================================
# gds_merge.py : routed DEF and cell layouts into one GDS
#==============================================================================
# klayout -zz -rd in_def=DEF -rd out_gds=GDS -r flow/gds_merge.py

import os
import re

import pya

design   = os.environ.get("FLOW_TOP", "onagadori_dsp")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit      = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
srams    = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"]

# ------------------------------------------------------------------------------
# DEF with the platform's layer map
# ------------------------------------------------------------------------------
# LEF paths are given whole, because a technology file's own paths count
# from the DEF's folder and vias vanish with only a warning when they miss.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", sram + ".lef") for sram in srams]

layout = pya.Layout()
layout.read(in_def, options)
top = layout.cell(design)
if top is None:
    raise RuntimeError("gds_merge: no cell %s in %s" % (design, in_def))

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The reader puts the DEF's fill into a cell of its own. Its shapes go into
# the top cell, where the kit's rules expect fill.
fill = layout.cell(design + "_DEF_FILL")
if fill is not None:
    for instance in list(top.each_inst()):
        if instance.cell_index == fill.cell_index():
            instance.flatten()
    fill.delete()

# ------------------------------------------------------------------------------
# Cell layouts
# ------------------------------------------------------------------------------
# The abstracts from the LEFs are emptied and filled again from the GDS
# files. Vias that the DEF made stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

cell_files = [os.path.join(platform, "gds", "sg13g2_stdcell.gds")]
cell_files += [os.path.join(kit, "sg13g2_sram", "gds", sram + ".gds") for sram in srams]
for path in cell_files:
    layout.read(path)

# ------------------------------------------------------------------------------
# Missing layouts
# ------------------------------------------------------------------------------
# The kit's SRAM layouts hold these frames of the bit-cell array empty
empty_frames = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

missing = []
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not cell.name.startswith("VIA_") and not empty_frames.match(cell.name):
        missing.append(cell.name)
if missing:
    raise RuntimeError("gds_merge: no layout for %s" % " ".join(sorted(missing)[:10]))

# ------------------------------------------------------------------------------
# Output
# ------------------------------------------------------------------------------
merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(design)
merged_top.copy_tree(top)
merged.write(out_gds)
print("gds_merge: wrote %s with %d cells" % (out_gds, len(list(merged.each_cell()))))
