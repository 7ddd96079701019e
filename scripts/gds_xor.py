import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

USAGE = "usage: python3 scripts/gds_xor.py A.gds B.gds   (a Python with the klayout module)"

# The cells' own layers below M1 in the ASAP7 layer map, by GDS layer number: wells, fins, gate and its cut,
# diffusion, implants and threshold-voltage marks, local interconnect and V0. A metal-only change leaves them as
# they are, every datatype included.
BASE_LAYERS = {
    1: "well", 2: "fin", 3: "P_SUB", 7: "Gate", 8: "Dummy", 10: "GCut", 11: "Active", 12: "Nselect", 13: "Pselect",
    16: "LIG", 17: "LISD", 18: "V0", 88: "SDT", 97: "SLVT", 98: "LVT", 110: "SRAMVT",
}


def fail(message):
    print(f"FAIL: {message}")
    print("GDS XOR FAIL")
    sys.exit(1)


def layer_names():
    """Names of the layers and datatypes from the platform's KLayout layer properties."""
    for root in (os.environ.get("FLOW_HOME", ""), "/opt/orfs/flow"):
        path = os.path.join(root, "platforms", "asap7", "KLayout", "asap7.lyp")
        if root and os.path.isfile(path):
            break
    else:
        return {}, "no asap7.lyp under $FLOW_HOME or /opt/orfs/flow"
    names = {}
    for properties in ElementTree.parse(path).iter("properties"):
        source = properties.findtext("source", "").split("@")[0]
        # The names carry their own numbers in front, as in "20   / 0     M2 drawing".
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", properties.findtext("name", ""))
        if name and "/" in source:
            layer, datatype = source.split("/")
            names[(int(layer), int(datatype))] = name
    return names, path


def read(path):
    layout = db.Layout()
    if not os.access(path, os.R_OK):
        fail(f"cannot read {path}")
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if not tops:
        fail(f"{path} has no top cell")
    if len(tops) > 1:
        fail(f"{path} has {len(tops)} top cells ({', '.join(tops)}), expected one")
    return layout, layout.top_cell()


def layers_in(layout, top):
    return {(layout.get_info(index).layer, layout.get_info(index).datatype) for index in layout.layer_indexes()
            if not top.bbox_per_layer(index).empty()}


# Cells are matched by name. A layer on which no cell's shapes differ, and which no differing instance carries, is
# the same flattened too, so only the layers returned here need the XOR.
def changed_layers(keys):
    changed = set()
    current = []
    carried = {}

    def begin_layer(info, index_a, index_b):
        current[:] = [(info.layer, info.datatype)]

    def shapes_differ():
        changed.update(current)

    def instance_differs(layout, array):
        if (layout, array.cell_index) not in carried:
            cell = layout.cell(array.cell_index)
            carried[(layout, array.cell_index)] = {key for key in keys
                                                   if not cell.bbox_per_layer(layout.layer(*key)).empty()}
        changed.update(carried[(layout, array.cell_index)])

    diff = db.LayoutDiff()
    diff.on_begin_layer = begin_layer
    for kind in ("polygon", "box", "path", "text", "edge", "edge_pair"):
        setattr(diff, f"on_begin_{kind}_differences", shapes_differ)
    diff.on_instance_in_a_only = lambda array, properties: instance_differs(layout_a, array)
    diff.on_instance_in_b_only = lambda array, properties: instance_differs(layout_b, array)
    diff.on_layer_in_a_only = lambda info: changed.add((info.layer, info.datatype))
    diff.on_layer_in_b_only = lambda info: changed.add((info.layer, info.datatype))
    diff.on_dbu_differs = lambda dbu_a, dbu_b: changed.update(keys)
    diff.compare(top_a, top_b, db.LayoutDiff.Verbose)
    return changed & set(keys)


def texts_of(layout, top, key):
    shapes = top.begin_shapes_rec(layout.layer(*key))
    shapes.shape_flags = db.Shapes.STexts
    return collections.Counter(str(text) for text in db.Texts(shapes).each())


if len(sys.argv) != 3:
    raise SystemExit(USAGE)
try:
    import klayout.db as db
except ImportError:
    fail(f"no klayout module in {sys.executable}; run the script with $PYTHON_EXE")
start = time.time()
names, names_source = layer_names()
threads = int(os.environ.get("XOR_THREADS", "2"))

# INPUTS
path_a, path_b = sys.argv[1:]
layout_a, top_a = read(path_a)
layout_b, top_b = read(path_b)
if top_a.name != top_b.name:
    fail(f"top cells differ: {top_a.name} in {path_a}, {top_b.name} in {path_b}")
if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
    print(f"note: database units differ ({layout_a.dbu} and {layout_b.dbu} um), compared in {layout_a.dbu} um")
keys = sorted(layers_in(layout_a, top_a) | layers_in(layout_b, top_b))
print(f"gds_xor: {path_a} against {path_b}, top cell {top_a.name}, {len(keys)} layers")
if not names:
    print(f"note: layers are given by number only, {names_source}")

# XOR
# Deep mode keeps the cells' shapes in their cells, which is several times faster than flat on the fins and M1 to M3.
changed = set(keys) if os.environ.get("XOR_ALL") else changed_layers(keys)    # XOR_ALL=1 XORs every layer
store = db.DeepShapeStore()
store.threads = threads
print(f"{'layer':<8} {'name':<18} {'xor um2':>12} {'texts':>7}  result")
differing = []
for key in keys:
    xor = db.Region()
    texts = 0
    if key in changed:
        region_a = db.Region(top_a.begin_shapes_rec(layout_a.layer(*key)), store)
        region_b = db.Region(top_b.begin_shapes_rec(layout_b.layer(*key)), store)
        xor = region_a ^ region_b
        texts_a, texts_b = texts_of(layout_a, top_a, key), texts_of(layout_b, top_b, key)
        texts = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    label = f"{key[0]}/{key[1]}"
    name = names.get(key) or BASE_LAYERS.get(key[0], "-")
    same = xor.is_empty() and texts == 0
    area = xor.area() * layout_a.dbu ** 2
    print(f"{label:<8} {name:<18} {area:>12.6f} {texts:>7}  {'same' if same else 'differs'}")
    if not same:
        differing.append((key, f"{label} {name}"))
print(f"differing layers: {', '.join(text for _, text in differing) or 'none'}")
print(f"xor: {time.time() - start:.0f} s, {len(changed)} of {len(keys)} layers XORed, the others equal cell by cell, "
      f"{threads} threads")

base = [text for key, text in differing if key[0] in BASE_LAYERS]
if base:
    fail(f"base layers differ: {', '.join(base)}")
print("GDS XOR PASS" + (", no base layer differs" if differing else ""))
