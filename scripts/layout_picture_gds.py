"""Renders the final GDS of acacia_mpr to a PNG with KLayout, with the platform's layer colours. The SRAM cells are
empty in the stream, since the kit's SRAM models ship no layout, so their outline and M4 obstruction are drawn in
from the macros' LEF on two layers of the picture alone (1000/0 and 1001/0); the GDS file is not changed.

    python3 scripts/layout_picture_gds.py BLOCK.gds OUT.png
"""

import os
import sys

import klayout.db as kdb
import klayout.lay as klay

SRAMS = ("fakeram_256x64", "fakeram_256x128", "fakeram7_128x64")
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

if len(sys.argv) != 3:
    raise SystemExit("usage: layout_picture_gds.py BLOCK.gds OUT.png")
view = klay.LayoutView()
index = view.load_layout(sys.argv[1], True)
layout = view.cellview(index).layout()
targets = {"OUTLINE": layout.layer(1000, 0, "SRAM outline"), "M4.OBS": layout.layer(1001, 0, "SRAM M4 obstruction")}
for name in SRAMS:
    cell = layout.cell(name)
    if cell is None:
        raise SystemExit(f"{sys.argv[1]}: no cell {name}")
    if not cell.is_empty():
        raise SystemExit(f"{sys.argv[1]}: cell {name} is not empty, so the picture would draw over its layout")
    abstract = kdb.Layout()
    abstract.read(os.path.join(platform, "lef", name + ".lef"))
    source = abstract.cell(name)
    if source is None:
        raise SystemExit(f"no macro {name} in its LEF")
    for layer_index in abstract.layer_indexes():
        layer_name = abstract.get_info(layer_index).name
        if layer_name in targets:
            for shape in source.shapes(layer_index).each():
                cell.shapes(targets[layer_name]).insert(shape.dbox if shape.is_box() else shape.dpolygon)
    if all(cell.shapes(layer).is_empty() for layer in targets.values()):
        raise SystemExit(f"{name}: its LEF gave no outline or M4 obstruction")

view.load_layer_props(os.path.join(platform, "KLayout", "asap7.lyp"))
view.add_missing_layers()
# Only the signal metals M2 to M7 and the SRAM outlines are shown: the supply layers M1, M8 and M9, the base layers,
# and the die area and placement blockages that the platform's stream script writes cover the whole block.
shown = {(layer, 0) for layer in (20, 30, 40, 50, 60, 70, 1000, 1001)}
for node in view.each_layer():
    node.visible = (node.source_layer, node.source_datatype) in shown
view.max_hier()
view.zoom_fit()
view.save_image(sys.argv[2], 640, 592)
print(f"{sys.argv[2]} written from {sys.argv[1]}")
