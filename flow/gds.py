# ============================================================================
# gds.py : final GDS from the routed DEF and the kit's cells
# ============================================================================

import json
import re
import sys

import pya

with open(manifest) as handle:  # noqa: F821 (set by klayout -rd)
    views = json.load(handle)

# ----------------------------------------------------------------------------
# DEF with absolute LEF paths
# ----------------------------------------------------------------------------

# The LEF files are named here by absolute path. A technology file's LEF list
# counts from the DEF's folder, and a miss there only warns and drops every
# signal via.
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.read_lef_with_def = True
config.lef_files = views["lef"]
config.map_file = views["layer_map"]
config.produce_via_geometry = True
config.produce_cell_outlines = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(views["def"], options)
top = layout.cell(views["top"])

vias = sum(1 for cell in layout.each_cell() if cell.name.startswith("VIA"))
if vias == 0:
    print("[ERROR] the DEF came in without vias")
    sys.exit(1)
print(f"[INFO] {vias} via cells from the DEF")

# ----------------------------------------------------------------------------
# Cell views from the kit
# ----------------------------------------------------------------------------

# Cells from the LEF stand empty until the GDS fills them.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in views["gds"]:
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(views["top"]).copy_tree(top)

# The SRAM GDS holds a few empty placeholder cells of its bit kit.
placeholders = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|"
                          r"LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in final.each_cell():
    if cell.is_empty() and not placeholders.match(cell.name):
        print(f"[ERROR] cell {cell.name} has no GDS view")
        errors += 1
    if cell.name != views["top"] and cell.parent_cells() == 0:
        print(f"[ERROR] cell {cell.name} is placed nowhere")
        errors += 1
if errors:
    sys.exit(1)

final.write(views["gds_out"])
print(f"[INFO] wrote {views['gds_out']}")
