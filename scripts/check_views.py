#!/usr/bin/env python3
import os
import re
import sys

VIEWS = os.environ.get("VIEWS_DIR", "build/flow/views")
OUTLINE = os.environ.get("OUTLINE_TCL", "flow/outline.tcl")
DESIGN = "acacia_mpr"
TOLERANCE = 0.0005  # um, half the LEF grid
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CORNERS = ["slow", "typical", "fast"]
CLOCKS = {"clk", "pclk"}
SUPPLIES = {"VDD", "VSS"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")
# Each mode's constant ports. Release 1.2's shift mode leaves scan_en free (VIEWS_SHIFT_SCAN_EN=free), so that its
# file must time it: no case analysis, and a -max input delay.
MODES = {"func": {"scan_en": "0", "test_mode": "0"},
         "shift": {"scan_en": os.environ.get("VIEWS_SHIFT_SCAN_EN", "1"), "test_mode": "1"}}
SRAM_PREFIX = "fakeram"
SRAM_COUNT = 5
# Layers that the platform's stream script writes beside the mask layers: the DEF's die area and its placement
# blockages, the notch's among them.
ANNOTATION_LAYERS = {(235, 0): "die area", (31, 0): "placement blockages"}

# Ports registered in each clock, as the interface note lists them. Inputs need setup and hold arcs from the
# clock, outputs a rising_edge arc.
REGISTERED = {
    "clk": [r"s_axis_t(valid|data|user|last)(\[\d+\])?", r"s_axis_tready", r"m_axis_tready",
            r"m_axis_t(valid|data|last)(\[\d+\])?"],
    "pclk": [r"apb_p(sel|enable|write)", r"apb_paddr\[\d+\]", r"apb_pwdata\[\d+\]", r"apb_prdata\[\d+\]",
             r"apb_p(ready|slverr)"],
}
# Address bits 1:0 are ignored and result bit 51 is reserved and tied low, so these have no arc.
UNTIMED = {"apb_paddr[0]", "apb_paddr[1]", "m_axis_tdata[51]"}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL: {message}")


def give_up(message):
    print(f"FAIL: {message}")
    print("CHECK VIEWS FAIL")
    sys.exit(1)


def read(name, size=-1):
    path = os.path.join(VIEWS, name)
    if not os.path.isfile(path):
        give_up(f"{path} not found")
    if os.path.getsize(path) == 0:
        give_up(f"{path} is empty")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read(size)


# OUTLINE
# The die and the notch corner are read from the floorplan's own settings, so that the check follows the outline
# when it moves. Only numbers and plain arithmetic on the settings read before are evaluated.
def outline():
    if not os.path.isfile(OUTLINE):
        give_up(f"{OUTLINE} not found")
    with open(OUTLINE, encoding="utf-8") as handle:
        text = handle.read()
    values = {}
    for name in ("die_width", "die_height", "notch_x", "notch_y"):
        match = re.search(rf"^set {name}\s+(.+?)\s*(?:;#.*)?$", text, re.M)
        if not match:
            give_up(f"{OUTLINE} does not set {name}")
        expression = match.group(1)
        bracketed = re.fullmatch(r"\[expr \{(.*)\}\]", expression)
        if bracketed:
            expression = bracketed.group(1)
        for variable in re.findall(r"\$(\w+)", expression):
            if variable not in values:
                give_up(f"{OUTLINE}: {name} uses {variable}, which is not read before it")
        expression = re.sub(r"\$(\w+)", lambda found: repr(values[found.group(1)]), expression)
        if not re.fullmatch(r"[0-9.eE\s+\-*/()]+", expression):
            give_up(f"{OUTLINE}: unparsed value of {name} '{match.group(1)}'")
        values[name] = float(eval(expression))
    return (values["die_width"], values["die_height"]), (values["notch_x"], values["notch_y"])


DIE_SIZE, NOTCH = outline()


# CONSTRAINTS
# Each mode's constraints create both clocks and hold the scan enable and test_mode at the mode's values.
def check_sdc(mode):
    name = f"{DESIGN}_{mode}.sdc"
    sdc = read(name)
    for clock in sorted(CLOCKS):
        if not re.search(rf"create_clock -name {clock}\b", sdc):
            fail(f"{name} creates no clock {clock}")
    for port, value in MODES[mode].items():
        found = re.findall(rf"^set_case_analysis (\S+) \[get_ports \{{?{re.escape(port)}\}}?\]", sdc, re.M)
        if value == "free":
            if found:
                fail(f"{name} holds {port} at {' and '.join(found)}, so it leaves {port} untimed")
            delays = re.findall(rf"^set_input_delay .*\[get_ports \{{?(?:[^}}\]]* )?{re.escape(port)}(?: [^}}\]]*)?\}}?\]", sdc, re.M)
            if not [line for line in delays if " -min" not in line]:
                fail(f"{name} sets no -max input delay on {port}")
        elif found != [value]:
            fail(f"{name} holds {port} at {' and '.join(found) or 'no value'}, not {value}")
    delays = len(re.findall(r"^set_(input|output)_delay ", sdc, re.M))
    if delays == 0:
        fail(f"{name} sets no port delay")
    print(f"{name}: clocks {' '.join(sorted(CLOCKS))}, {delays} port delays, "
          f"{' '.join(f'{port}={value}' for port, value in MODES[mode].items())}")


# GDS
# The stream holds one top cell, the block, whose shapes lie inside the die, none of them in the notch on a mask
# layer, and which places the five SRAM macros. The macros' cells are empty, since the kit's SRAM
# models ship no layout.
def check_gds():
    path = os.path.join(VIEWS, f"{DESIGN}.gds")
    read(f"{DESIGN}.gds", 16)
    try:
        import klayout.db as kdb
    except ImportError:
        give_up("the klayout Python module is missing, so the GDS cannot be read")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        give_up(f"{path} cannot be read: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail(f"GDS top cells are {' '.join(tops) or 'none'}, not {DESIGN} alone")
        return
    top = layout.top_cell()
    box = top.dbbox()
    found = (box.left, box.bottom, box.right, box.top)
    if box.empty() or outside_die(found):
        fail(f"GDS {DESIGN} spans {found}, outside the die 0 0 {DIE_SIZE[0]:.3f} {DIE_SIZE[1]:.3f}")
    notch = kdb.DBox(NOTCH[0], NOTCH[1], DIE_SIZE[0], DIE_SIZE[1])
    in_notch_shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in ANNOTATION_LAYERS:
            continue
        shapes = top.begin_shapes_rec_overlapping(index, notch)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            in_notch_shapes[f"{info.layer}/{info.datatype}"] = count
    if in_notch_shapes:
        fail(f"GDS shapes reach into the notch on layers "
             f"{' '.join(f'{layer} ({count})' for layer, count in sorted(in_notch_shapes.items()))}")
    macros = {}
    for instance in top.each_inst():
        cell_name = layout.cell(instance.cell_index).name
        if cell_name.startswith(SRAM_PREFIX):
            macros[cell_name] = macros.get(cell_name, 0) + 1
    count = sum(macros.values())
    if count != SRAM_COUNT:
        fail(f"GDS {DESIGN} places {count} SRAM macros, not {SRAM_COUNT}")
    print(f"GDS: top cell {DESIGN}, shapes from ({found[0]:.3f}, {found[1]:.3f}) to ({found[2]:.3f}, {found[3]:.3f}), "
          f"{len(layout.layer_indexes())} layers, {sum(in_notch_shapes.values())} mask shapes in the notch; "
          f"SRAMs {' '.join(f'{name} x{number}' for name, number in sorted(macros.items()))}")


# NETLIST
def netlist_ports(text):
    header = re.search(rf"^module\s+{DESIGN}\b(.*?)^endmodule", text, re.M | re.S)
    if not header:
        give_up(f"no module {DESIGN} in the netlist")
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", header.group(1), re.M):
        for name in (part.strip() for part in names.split(",")):
            if msb is None or msb == "":
                ports[name] = direction
                continue
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports:
        give_up("no port declarations in the netlist")
    cells = set(re.findall(r"^\s*(\w+)\s+[\w\\][^\s(]*\s*\(", header.group(1), re.M))
    return ports, cells


# LEF
# Every statement is read, so a line the parser does not know fails the check rather than being skipped.
LEF_PLAIN = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "CLASS", "ORIGIN", "FOREIGN", "SIZE",
             "SYMMETRY", "SITE", "PROPERTY", "DIRECTION", "USE", "SHAPE", "LAYER", "RECT", "POLYGON", "VIA",
             "WIDTH", "DESIGNRULEWIDTH", "SPACING", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
             "GROUNDSENSITIVITY", "TAPERRULE", "DATABASE", "CAPACITANCE", "TIME", "RESISTANCE", "POWER",
             "CURRENT", "VOLTAGE", "FREQUENCY"}


def lef_statements(text):
    text = re.sub(r"#[^\n]*", "", text)
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if words:
            yield number, words


def shape(keyword, words):
    numbers = [float(word) for word in words[1:] if word != ";"]
    if keyword == "RECT":
        x1, y1, x2, y2 = numbers[:4]
        return [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
    return list(zip(numbers[0::2], numbers[1::2]))


def bounds(points):
    xs, ys = [x for x, _ in points], [y for _, y in points]
    return (min(xs), min(ys), max(xs), max(ys))


def parse_lef(text):
    macro = None
    pins = {}
    obstructions = {}
    overlap = []
    stack = []
    layer = None
    for number, words in lef_statements(text):
        keyword = words[0].upper()
        context = stack[-1] if stack else None
        if keyword == "END":
            if len(words) > 1 and words[1].upper() == "LIBRARY":
                break
            if not stack:
                give_up(f"LEF line {number}: END without a block")
            stack.pop()
            continue
        if keyword == "MACRO" and context is None:
            macro = {"name": words[1], "size": None}
            stack.append("MACRO")
        elif keyword == "UNITS" and context is None:
            stack.append("UNITS")
        elif keyword == "PIN" and context == "MACRO":
            current_pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": []})
            stack.append("PIN")
        elif keyword == "PORT" and context == "PIN":
            stack.append("PORT")
            layer = None
        elif keyword == "OBS" and context == "MACRO":
            stack.append("OBS")
            layer = None
        elif keyword in LEF_PLAIN:
            if context == "MACRO" and keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif context == "PIN" and keyword == "DIRECTION":
                current_pin["direction"] = words[1].lower()
            elif context == "PIN" and keyword == "USE":
                current_pin["use"] = words[1].upper()
            elif context in ("OBS", "PORT") and keyword == "LAYER":
                layer = words[1]
            elif context == "OBS" and keyword in ("RECT", "POLYGON") and layer == "OVERLAP":
                overlap.append(shape(keyword, words))
            elif context == "OBS" and keyword in ("RECT", "POLYGON") and layer:
                obstructions.setdefault(layer, []).append(bounds(shape(keyword, words)))
            elif context == "PORT" and keyword in ("RECT", "POLYGON") and layer:
                current_pin["shapes"].append((layer, bounds(shape(keyword, words))))
        else:
            give_up(f"LEF line {number}: unparsed statement '{' '.join(words)}'")
    if stack:
        give_up(f"LEF ends inside {stack[-1]}")
    return macro, pins, obstructions, overlap


# Even-odd test of a point against a polygon, for points that lie on no edge.
def inside(point, polygon):
    x, y = point
    crossings = 0
    for (x1, y1), (x2, y2) in zip(polygon, polygon[1:] + polygon[:1]):
        if (y1 > y) != (y2 > y) and x < x1 + (y - y1) * (x2 - x1) / (y2 - y1):
            crossings += 1
    return crossings % 2 == 1


# The overlap shapes and the L are compared on the grid of all their edges: every cell of that grid must lie in
# both or in neither.
def overlap_mismatch(shapes, outline_polygon):
    polygons = shapes + [outline_polygon]
    xs = sorted({round(x, 4) for polygon in polygons for x, _ in polygon})
    ys = sorted({round(y, 4) for polygon in polygons for _, y in polygon})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            centre = ((x1 + x2) / 2, (y1 + y2) / 2)
            covered = any(inside(centre, polygon) for polygon in shapes)
            if covered != inside(centre, outline_polygon):
                return (x1, y1, x2, y2), covered
    return None


def in_notch(box):
    return box[2] > NOTCH[0] + TOLERANCE and box[3] > NOTCH[1] + TOLERANCE


def outside_die(box):
    return (box[0] < -TOLERANCE or box[1] < -TOLERANCE
            or box[2] > DIE_SIZE[0] + TOLERANCE or box[3] > DIE_SIZE[1] + TOLERANCE)


def check_lef(ports):
    macro, pins, obstructions, overlap = parse_lef(read(f"{DESIGN}.lef"))
    if not macro or macro["name"] != DESIGN:
        fail(f"LEF has no macro {DESIGN}")
        return
    size = macro["size"]
    if size is None or any(abs(a - b) > TOLERANCE for a, b in zip(size, DIE_SIZE)):
        fail(f"LEF size {size} is not {DIE_SIZE[0]:.3f} x {DIE_SIZE[1]:.3f}")
    signal_pins = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(ports) - set(signal_pins)):
        fail(f"LEF has no pin {name}")
    for name in sorted(set(signal_pins) - set(ports)):
        fail(f"LEF pin {name} is no port of the netlist")
    for name in sorted(set(ports) & set(signal_pins)):
        if signal_pins[name]["direction"] != ports[name]:
            fail(f"LEF pin {name} is {signal_pins[name]['direction']}, the netlist has {ports[name]}")
    for layer in ROUTING_LAYERS:
        if layer not in obstructions:
            fail(f"LEF has no obstruction on {layer}")
    # The notch belongs to the top, and the shape input pins face it.
    for layer, boxes in sorted(obstructions.items()):
        for box in boxes:
            if in_notch(box):
                fail(f"LEF obstruction {box} on {layer} reaches into the notch")
            if outside_die(box):
                fail(f"LEF obstruction {box} on {layer} lies outside the die")
    for name, pin in sorted(pins.items()):
        for layer, box in pin["shapes"]:
            if in_notch(box):
                fail(f"LEF pin {name} on {layer} at {box} reaches into the notch")
            if outside_die(box):
                fail(f"LEF pin {name} on {layer} at {box} lies outside the die")
        if not pin["shapes"]:
            fail(f"LEF pin {name} has no shape")

    # The top's tools take the L from the OVERLAP shapes, and without them see a rectangle over the notch.
    width, height = DIE_SIZE
    notch_x, notch_y = NOTCH
    l_outline = [(0.0, 0.0), (width, 0.0), (width, notch_y), (notch_x, notch_y), (notch_x, height), (0.0, height)]
    if not overlap:
        fail("LEF has no OVERLAP shape, so the top sees the notch as part of the block")
    else:
        mismatch = overlap_mismatch(overlap, l_outline)
        if mismatch:
            box, covered = mismatch
            where = "covers" if covered else "leaves out"
            fail(f"LEF OVERLAP {where} {box}, so it is not the L of {width:.3f} x {height:.3f} less the notch "
                 f"from ({notch_x:.3f}, {notch_y:.3f})")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"LEF: {macro['name']} {size[0]:.3f} x {size[1]:.3f}, {len(signal_pins)} signal pins, "
          f"supplies {' '.join(supplies) or 'none'}, obstructions on {' '.join(sorted(obstructions))}, "
          f"{len(overlap)} OVERLAP shapes against the notch from ({NOTCH[0]:.3f}, {NOTCH[1]:.3f})")


# LIBERTY
LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip():
                line = text.count("\n", 0, position) + 1
                give_up(f"Liberty line {line}: unparsed text")
            return
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(text, name):
    tokens = list(liberty_tokens(text))
    position = 0

    def expect(token):
        nonlocal position
        if position >= len(tokens) or tokens[position] != token:
            found = tokens[position] if position < len(tokens) else "the end"
            give_up(f"{name}: expected '{token}', found '{found}'")
        position += 1

    def statement(parent):
        nonlocal position
        keyword = tokens[position]
        position += 1
        # A simple attribute holds one value. write_timing_model ends the cell's area without a semicolon.
        if tokens[position] == ":":
            parent.attributes[keyword] = tokens[position + 1]
            position += 2
            if tokens[position] == ";":
                position += 1
            return
        expect("(")
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(tokens[position])
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            parent.attributes.setdefault(keyword, []).append(arguments)
            return
        expect("{")
        group = Group(keyword, arguments)
        while tokens[position] != "}":
            statement(group)
        position += 1
        parent.groups.append(group)

    root = Group("root", [])
    try:
        while position < len(tokens):
            statement(root)
    except IndexError:
        give_up(f"{name}: ends inside a group")
    libraries = root.children("library")
    if len(libraries) != 1:
        give_up(f"{name}: {len(libraries)} library groups")
    return libraries[0]


def table_values(group):
    rows = group.attributes.get("values", [])
    return [float(value) for row in rows for part in row for value in part.split(",") if value.strip()]


def liberty_pins(cell):
    pins = {}
    for pin in cell.children("pin"):
        pins[pin.arguments[0]] = pin
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins[pin.arguments[0]] = pin
    return pins


def clock_to_output(pins):
    found = {}
    for name, pin in pins.items():
        for timing in pin.children("timing"):
            clock = timing.attributes.get("related_pin")
            if clock in CLOCKS and timing.attributes.get("timing_type") == "rising_edge":
                for table in ("cell_rise", "cell_fall"):
                    for group in timing.children(table):
                        found[(clock, name, table)] = table_values(group)
    return found


def check_liberty(corner, ports):
    name = f"{DESIGN}_{corner}.lib"
    library = parse_liberty(read(name), name)
    cells = {cell.arguments[0]: cell for cell in library.children("cell")}
    if DESIGN not in cells:
        fail(f"{name} has no cell {DESIGN}")
        return {}
    pins = liberty_pins(cells[DESIGN])
    for port in sorted(set(ports) - set(pins)):
        fail(f"{name} has no pin {port}")
    # write_timing_model gives the supplies as plain input pins without arcs.
    for supply in sorted(SUPPLIES & set(pins)):
        if pins[supply].children("timing"):
            fail(f"{name} supply pin {supply} has timing arcs")
    for port in sorted(set(pins) - set(ports) - SUPPLIES):
        fail(f"{name} pin {port} is no port of the netlist")
    for port in sorted(set(pins) & set(ports)):
        direction = pins[port].attributes.get("direction")
        if direction != ports[port]:
            fail(f"{name} pin {port} is {direction}, the netlist has {ports[port]}")
    for clock in sorted(CLOCKS):
        if clock in pins and pins[clock].attributes.get("clock") != "true":
            fail(f"{name} pin {clock} is not a clock")

    counts = {}
    for clock, patterns in REGISTERED.items():
        for port in sorted(ports):
            if not any(re.fullmatch(pattern, port) for pattern in patterns) or port not in pins:
                continue
            if port in UNTIMED:
                if pins[port].children("timing"):
                    fail(f"{name} pin {port} has arcs, though it should have none")
                continue
            kinds = {timing.attributes.get("timing_type") for timing in pins[port].children("timing")
                     if timing.attributes.get("related_pin") == clock}
            needed = {"setup_rising", "hold_rising"} if ports[port] == "input" else {"rising_edge"}
            missing = needed - kinds
            if missing:
                fail(f"{name} pin {port} has no {' or '.join(sorted(missing))} arc from {clock}")
            counts[clock] = counts.get(clock, 0) + 1
    for clock in REGISTERED:
        if not counts.get(clock):
            fail(f"{name}: no registered port of {clock} was found")
    arcs = clock_to_output(pins)
    delays = [values[0] for values in arcs.values() if values]
    summary = f"{len(pins)} pins, {sum(counts.values())} registered ports"
    if delays:
        summary += f", clock to output {min(delays):.1f} to {max(delays):.1f} ps at the least load"
    print(f"{name}: {summary}")
    return arcs


# SLOW AGAINST FAST
# With several corners loaded in one session, write_timing_model gives the fast view the slow clock-to-output. Each
# table of the slow view must therefore lie above the same table of the fast view, entry by entry.
def check_corners(slow, fast):
    compared = 0
    for key in sorted(set(slow) & set(fast)):
        if len(slow[key]) != len(fast[key]) or not slow[key]:
            fail(f"{key[0]} to {key[1]} {key[2]} has tables of different sizes in the slow and fast views")
            continue
        compared += 1
        if not all(s > f for s, f in zip(slow[key], fast[key])):
            fail(f"{key[0]} to {key[1]} {key[2]}: slow {slow[key][0]:.1f} ps is not above fast {fast[key][0]:.1f} ps")
    if compared == 0:
        fail("no clock to output arc is in both the slow and the fast view")
    else:
        ratios = [slow[key][0] / fast[key][0] for key in set(slow) & set(fast) if fast[key][0] > 0]
        print(f"slow against fast: {compared} clock to output tables, slow/fast {min(ratios):.2f} to {max(ratios):.2f}")


def main():
    ports, cells = netlist_ports(read(f"{DESIGN}.v"))
    physical = sorted(cell for cell in cells if PHYSICAL_ONLY.match(cell))
    if physical:
        fail(f"netlist holds physical-only cells {' '.join(physical)}")
    print(f"netlist: {len(ports)} port bits, {len(cells)} cell types")

    spef = read(f"{DESIGN}.spef", 4096)
    if not re.search(rf'^\*DESIGN\s+"{DESIGN}"', spef, re.M):
        fail(f"SPEF header names no design {DESIGN}")
    for mode in MODES:
        check_sdc(mode)
    check_gds()

    check_lef(ports)
    arcs = {corner: check_liberty(corner, ports) for corner in CORNERS}
    check_corners(arcs["slow"], arcs["fast"])

    if failures:
        print("CHECK VIEWS FAIL")
        sys.exit(1)
    print("CHECK VIEWS PASS")


if __name__ == "__main__":
    main()
