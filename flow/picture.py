# ============================================================================
# picture.py : small picture of the final layout
# ============================================================================

import json

import pya

with open(manifest) as handle:  # noqa: F821 (set by klayout -rd)
    views = json.load(handle)

width = 1000

view = pya.LayoutView()
view.load_layout(views["gds_out"], True)
view.load_layer_props(views["layer_properties"])

# Cell interiors and fill shapes only blur the picture at this size, so the
# view stops at the top's own wires and the cell outlines.
view.max_hier_levels = 1
view.set_config("grid-visible", "false")

box = view.cellview(0).cell.dbbox().enlarged(20.0, 20.0)
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image_with_options(image, width, height, 0, 0, 0, pya.DBox(), False)  # noqa: F821
print(f"[INFO] wrote {image} at {width} x {height}")
