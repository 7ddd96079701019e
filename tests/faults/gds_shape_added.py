# Deliberate test bug: one rectangle is drawn into the top cell of a copy of a GDS, on the layer given as L/D.
import sys

import klayout.db as db

if len(sys.argv) != 4:
    raise SystemExit("usage: $PYTHON_EXE tests/faults/gds_shape_added.py LAYER/DATATYPE IN.gds OUT.gds")
layer, datatype = (int(field) for field in sys.argv[1].split("/"))
layout = db.Layout()
layout.read(sys.argv[2])
top = layout.top_cell()

# A 0.5 by 0.2 um rectangle in the lower left quarter of the core, away from the notch.
box = db.DBox(40.0, 40.0, 40.5, 40.2)
top.shapes(layout.layer(layer, datatype)).insert(box)
layout.write(sys.argv[3])
print(f"{sys.argv[3]}: {box} on {layer}/{datatype} in {top.name}")
