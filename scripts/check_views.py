#!/usr/bin/env python3
import os
import re
import sys

VIEWS = os.environ.get("VIEWS_DIR", "build/flow/views")
DESIGN = "acacia_mpr"
DIE_SIZE = (184.032, 190.080)  # um
NOTCH = (92.016, 95.040)        # lower left corner of the top-right quarter, which the die leaves out
ROUTING_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CORNERS = ["slow", "typical", "fast"]
CLOCKS = {"clk", "pclk"}
SUPPLIES = {"VDD", "VSS"}
PHYSICAL_ONLY = re.compile(r"^(FILLER|TAPCELL|DECAP)")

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


def parse_lef(text):
    macro = None
    pins = {}
    obstructions = {}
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
            current_pin = pins.setdefault(words[1], {"direction": None, "use": None})
            stack.append("PIN")
        elif keyword == "PORT" and context == "PIN":
            stack.append("PORT")
        elif keyword == "OBS" and context == "MACRO":
            stack.append("OBS")
        elif keyword in LEF_PLAIN:
            if context == "MACRO" and keyword == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif context == "PIN" and keyword == "DIRECTION":
                current_pin["direction"] = words[1].lower()
            elif context == "PIN" and keyword == "USE":
                current_pin["use"] = words[1].upper()
            elif context == "OBS" and keyword == "LAYER":
                layer = words[1]
            elif context == "OBS" and keyword == "RECT" and layer:
                obstructions.setdefault(layer, []).append(tuple(float(word) for word in words[1:5]))
            elif context == "OBS" and keyword == "POLYGON" and layer:
                points = [float(word) for word in words[1:] if word != ";"]
                xs, ys = points[0::2], points[1::2]
                obstructions.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        else:
            give_up(f"LEF line {number}: unparsed statement '{' '.join(words)}'")
    if stack:
        give_up(f"LEF ends inside {stack[-1]}")
    return macro, pins, obstructions


def check_lef(ports):
    macro, pins, obstructions = parse_lef(read(f"{DESIGN}.lef"))
    if not macro or macro["name"] != DESIGN:
        fail(f"LEF has no macro {DESIGN}")
        return
    size = macro["size"]
    if size is None or any(abs(a - b) > 0.0005 for a, b in zip(size, DIE_SIZE)):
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
            if box[2] > NOTCH[0] + 0.0005 and box[3] > NOTCH[1] + 0.0005:
                fail(f"LEF obstruction {box} on {layer} reaches into the notch")
    supplies = sorted(name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND"))
    print(f"LEF: {macro['name']} {size[0]:.3f} x {size[1]:.3f}, {len(signal_pins)} signal pins, "
          f"supplies {' '.join(supplies) or 'none'}, obstructions on {' '.join(sorted(obstructions))}")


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
    sdc = read(f"{DESIGN}.sdc")
    for clock in sorted(CLOCKS):
        if not re.search(rf"create_clock -name {clock}\b", sdc):
            fail(f"SDC creates no clock {clock}")

    check_lef(ports)
    arcs = {corner: check_liberty(corner, ports) for corner in CORNERS}
    check_corners(arcs["slow"], arcs["fast"])

    if failures:
        print("CHECK VIEWS FAIL")
        sys.exit(1)
    print("CHECK VIEWS PASS")


if __name__ == "__main__":
    main()
