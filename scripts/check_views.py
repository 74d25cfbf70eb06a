#!/usr/bin/env python3
"""Hand-off views against each other, the final database and the specification.

    python3 scripts/check_views.py VIEWS TRACKS TECH_LEF FINAL_DEF SRAM_LEF

VIEWS holds the views and, in check/, the flat timing of each corner from
scripts/port_timing.tcl. TRACKS is the reserved met4 track pattern, and the
SRAM footprints come from FINAL_DEF and SRAM_LEF. Exits 1 on any miss, and on
any view it cannot read.
"""
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "brx"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
CORNERS = {"ss_100C_1v60": "max", "tt_025C_1v80": "nom", "ff_n40C_1v95": "min"}
MODES = ("func", "shift")
SIGNAL_TOP_LAYER = "met4"
SUPPLY_LAYER = "met5"
# The timing models interpolate linearly between sparse load points, which
# leaves a few picoseconds on their delay arcs against flat timing. A wrong
# RC corner or a lost 5% derate moves port timing by tens of picoseconds.
TIMING_TOLERANCE = 0.010       # ns
GRID = 0.0005                  # um, half the manufacturing grid
GDS_DRAWING = 20
GDS_PIN = 16


class Misses:
    def __init__(self):
        self.count = 0

    def __call__(self, message):
        self.count += 1
        if self.count <= 200:
            print(f"MISS: {message}")


miss = Misses()


def fail(message):
    print(f"cannot read the views: {message}")
    print("VIEW CHECK FAILED")
    sys.exit(1)


def same(a, b):
    return abs(a - b) < GRID


def same_shapes(first, second):
    first, second = sorted(first), sorted(second)
    return len(first) == len(second) and all(
        a[0] == b[0] and all(same(p, q) for p, q in zip(a[1:], b[1:])) for a, b in zip(first, second))


# LEF
def read_lef(path):
    """Layers of a technology LEF, or the size, pins and obstructions of a macro."""
    lef = {"size": None, "pins": {}, "obs": {}, "rule_width": {}, "layers": {}}
    skip = layer_name = macro = pin = layer = None
    obstructions = spacing_table = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        key = words[0]
        if skip:
            if key == "END" and words[1:] == [skip]:
                skip = None
        elif macro is None and layer_name is None:
            if key in ("VIA", "VIARULE", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                skip = words[1]
            elif key == "LAYER" and len(words) == 2:
                layer_name = words[1]
                lef["layers"][layer_name] = {}
                spacing_table = False
            elif key == "MACRO":
                macro = words[1]
        elif layer_name:
            values = lef["layers"][layer_name]
            if key == "END" and words[1:] == [layer_name]:
                layer_name = None
            elif key in ("TYPE", "WIDTH", "PITCH", "OFFSET") and not spacing_table:
                values[key] = words[1] if key == "TYPE" else float(words[1])
            elif key == "SPACING":
                values.setdefault("SPACING", float(words[1]))
            elif key == "SPACINGTABLE":
                spacing_table = True
            elif spacing_table and key == "WIDTH" and len(words) >= 3:
                values.setdefault("SPACING", float(words[2]))
        elif key == "END" and words[1:] == [macro]:
            macro = None
        elif key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = words[1]
            lef["pins"][pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif pin and key == "DIRECTION":
            lef["pins"][pin]["direction"] = words[1]
        elif pin and key == "USE":
            lef["pins"][pin]["use"] = words[1]
        elif pin and key == "LAYER":
            layer = words[1]
        elif pin and key == "RECT":
            lef["pins"][pin]["shapes"].append((layer, *map(float, words[1:5])))
        elif pin and key == "END" and words[1:] == [pin]:
            pin = None
        elif key == "OBS":
            obstructions = True
        elif obstructions and key == "LAYER":
            layer = words[1]
            lef["obs"].setdefault(layer, [])
            if "DESIGNRULEWIDTH" in words:
                lef["rule_width"][layer] = float(words[words.index("DESIGNRULEWIDTH") + 1])
        elif obstructions and key == "RECT":
            lef["obs"][layer].append(tuple(map(float, words[1:5])))
        elif obstructions and key == "END":
            obstructions = False
    return lef


def uncovered(rects, die):
    """Rectangles of the die that no rectangle covers, by vertical slabs."""
    x_edges = sorted({die[0], die[2], *[r[0] for r in rects], *[r[2] for r in rects]})
    holes = []
    for x0, x1 in zip(x_edges, x_edges[1:]):
        if x1 <= die[0] or x0 >= die[2] or x1 - x0 < GRID:
            continue
        spans = sorted((r[1], r[3]) for r in rects if r[0] <= x0 + GRID and r[2] >= x1 - GRID)
        y = die[1]
        for y0, y1 in spans:
            if y0 > y + GRID:
                holes.append((x0, y, x1, y0))
            y = max(y, y1)
        if y < die[3] - GRID:
            holes.append((x0, y, x1, die[3]))
    return holes


# DEF
def read_def_macros(path, master, size):
    """Database units and the outline of every placed instance of a macro."""
    units, outlines = None, {}
    placed = re.compile(rf"-\s+(\S+)\s+{master}\s.*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with open(path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and master in line:
                match = placed.search(line)
                if not match:
                    fail(f"{path}: cannot read the placement of {line.strip()[:80]}")
                name, x, y, orient = match.groups()
                width, height = size if orient in ("N", "S", "FN", "FS") else size[::-1]
                x, y = int(x) / units, int(y) / units
                outlines[name] = (x, y, x + width, y + height)
    if units is None or not outlines:
        fail(f"{path}: no units or no placed {master}")
    return units, outlines


# LIBERTY
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind, self.args = kind, args
        self.attrs, self.complex, self.groups = {}, {}, []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", " ", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def parse_body(group):
        nonlocal position
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                group.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        args.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    parse_body(child)
                    position += 1
                    group.groups.append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.complex[name] = args
            else:
                fail(f"{path}: unexpected '{tokens[position]}' after {name}")

    root = Group("file", [])
    try:
        parse_body(root)
    except IndexError:
        fail(f"{path}: ends inside a group")
    libraries = root.find("library")
    if len(libraries) != 1:
        fail(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


def interpolate(axis, values, point):
    """Linear in one axis, extrapolated past its ends as timers do."""
    if len(axis) == 1:
        return values[0]
    index = max(0, min(len(axis) - 2, sum(1 for value in axis if value <= point) - 1))
    x0, x1 = axis[index], axis[index + 1]
    return values[index] + (values[index + 1] - values[index]) * (point - x0) / (x1 - x0)


def table_value(library, table, point):
    template = {group.args[0]: group for group in library.find("lu_table_template")}.get(table.args[0])
    variables = [template.attrs.get(f"variable_{n}") for n in (1, 2)] if template else [None, None]
    axes = []
    for n in (1, 2):
        source = table.complex.get(f"index_{n}") or (template.complex.get(f"index_{n}") if template else None)
        if source:
            axes.append(numbers(source[0]))
    rows = [numbers(row) for row in table.complex["values"]]
    if len(axes) == 0:
        return rows[0][0]
    if len(axes) == 1:
        return interpolate(axes[0], rows[0], point[variables[0]])
    column = [interpolate(axes[1], row, point[variables[1]]) for row in rows]
    return interpolate(axes[0], column, point[variables[0]])


def liberty_pins(cell):
    pins = {}
    for pin in cell.find("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.find("bus"):
        for pin in bus.find("pin"):
            pin.attrs.setdefault("direction", bus.attrs.get("direction"))
            pins[pin.args[0]] = pin
    return pins


# NETLIST, CONSTRAINTS, SPECIFICATION
def read_verilog_ports(path):
    ports = {}
    inside = False
    for line in open(path):
        if re.match(rf"\s*module\s+{TOP}\b", line):
            inside = True
        elif inside and re.match(r"\s*endmodule", line):
            break
        elif inside:
            match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", line)
            if match:
                way, high, low, name = match.groups()
                if high is None:
                    ports[name] = way
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = way
    if not ports:
        fail(f"{path}: no ports of module {TOP}")
    return ports


def read_sdc(path):
    commands = []
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            commands.append(line.strip())
    return commands


def sdc_ports(command):
    names = []
    for braced, bare in re.findall(r"get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))", command):
        names.extend((braced or bare).split())
    return names


def sdc_number(command):
    for word in command.split()[1:]:
        try:
            return float(word)
        except ValueError:
            continue
    return None


def read_constraints(commands, label):
    given = {"periods": {}, "setup": {}, "hold": {}, "delays": {}, "loads": {}, "derates": {},
             "clock_ports": set(), "constant_ports": set()}
    for command in commands:
        words = command.split()
        kind = words[0]
        if kind in ("source", "proc", "set_driving_cell") or "at_mean_arrival" in command or "-reference_pin" in command:
            miss(f"{label}: {command[:80]}")
        if kind == "create_clock":
            given["periods"][words[words.index("-name") + 1]] = float(words[words.index("-period") + 1])
            given["clock_ports"].update(sdc_ports(command))
        elif kind == "set_clock_uncertainty":
            given["setup" if "-setup" in words else "hold"][words[-1]] = float(words[2])
        elif kind in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?(\w+)\}?\]", command)[1]
            for port in sdc_ports(command):
                for side in [side for side in ("min", "max") if f"-{side}" in words] or ["min", "max"]:
                    given["delays"].setdefault(port, {})[side] = (clock, sdc_number(command))
        elif kind == "set_load":
            for port in sdc_ports(command):
                given["loads"][port] = sdc_number(command)
        elif kind == "set_case_analysis":
            given["constant_ports"].update(sdc_ports(command))
        elif kind == "set_timing_derate" and len(words) == 3 and words[1] in ("-early", "-late"):
            given["derates"][words[1][1:]] = float(words[2])
    return given


def read_table(text, title):
    """Rows of the first list-table under a section title of the specification."""
    lines = text.splitlines()
    try:
        start = next(n for n, line in enumerate(lines) if line.strip() == title and set(lines[n + 1].strip()) == {"="})
    except StopIteration:
        fail(f"no section '{title}' in the specification")
    rows = []
    table = False
    for line in lines[start + 2:]:
        if line.startswith(".. list-table::"):
            table = True
        elif table and re.match(r"   \* -( |$)", line):
            rows.append([line[7:].strip()])
        elif table and re.match(r"     -( |$)", line):
            rows[-1].append(line[7:].strip())
        elif table and line.startswith("       ") and rows:
            rows[-1][-1] = f"{rows[-1][-1]} {line.strip()}"
        elif table and rows and line and not line.startswith(" "):
            break
    if len(rows) < 2:
        fail(f"no table under '{title}' in the specification")
    return rows[0], rows[1:]


def spec_ports():
    header, rows = read_table(open(ROOT / "doc/spec.rst").read(), "Ports")
    ports = {}
    for row in rows:
        row = dict(zip(header, row + [""] * len(header)))
        names = [name.strip() for name in row["port"].split(",")]
        widths = [int(width) for width in row["width"].split(",")]
        if len(widths) == 1:
            widths *= len(names)
        budget = re.match(r"([\d.]+) ns (in|out)", row["budget (func)"])
        for name, width in zip(names, widths):
            ports[name] = {"dir": row["dir"], "width": width, "clock": row["clock"], "edge": row["edge"],
                           "budget": float(budget[1]) if budget else None}
    return ports


def spec_clocks():
    header, rows = read_table(open(ROOT / "doc/spec.rst").read(), "Clocks and modes")
    clocks = {}
    for row in rows:
        row = dict(zip(header, row))
        setup, hold = numbers(row["setup / hold uncertainty"].replace("/", " ").replace("ns", ""))
        clocks[row["clock"]] = {"func": numbers(row["func"].replace("ns", ""))[0],
                                "shift": numbers(row["shift"].replace("ns", ""))[0], "setup": setup, "hold": hold}
    return clocks


def port_base(name):
    return name.split("[")[0]


# CHECKS
def main(argv):
    if len(argv) != 6:
        print(__doc__)
        return 2
    views, tracks_path, tech_path, def_path, sram_lef_path = Path(argv[1]), Path(argv[2]), argv[3], argv[4], argv[5]
    try:
        import klayout.db
    except ImportError:
        fail("the LEF openings and the GDS need the klayout Python module")
    for name in [f"{TOP}.lef", f"{TOP}.v", f"{TOP}_power.v", f"{TOP}.gds"] + [f"{TOP}_{mode}.sdc" for mode in MODES] \
            + [f"{TOP}_{corner}.lib" for corner in CORNERS] + [f"{TOP}_{rc}.spef" for rc in CORNERS.values()] \
            + [f"check/flat_{corner}.txt" for corner in CORNERS]:
        if not (views / name).is_file() or (views / name).stat().st_size == 0:
            fail(f"{views / name} is missing or empty")

    tech = read_lef(tech_path)["layers"]
    lef = read_lef(views / f"{TOP}.lef")
    spec = spec_ports()
    clocks = spec_clocks()
    flat = {}
    for corner in CORNERS:
        flat[corner] = {"pins": [], "slack": {}, "clocks": {}, "recovery": {}}
        for line in open(views / f"check/flat_{corner}.txt"):
            words = line.split()
            if words[0] == "die":
                flat[corner]["die"] = tuple(map(float, words[1:5]))
            elif words[0] == "pin":
                flat[corner]["pins"].append((words[1], words[2], words[3], words[4], *map(float, words[5:9])))
            elif words[0] == "slack":
                flat[corner]["slack"][words[1]] = (words[2], [math.inf if w == "INF" else float(w) for w in words[3:7]])
            elif words[0] == "clock":
                flat[corner]["clocks"][words[1]] = (int(words[2]), float(words[3]), float(words[4]))
            elif words[0] == "recovery":
                flat[corner]["recovery"].setdefault(words[1], {})[words[2]] = \
                    [math.inf if w == "INF" else float(w) for w in words[3:5]]
    database = flat["ss_100C_1v60"]
    die = database["die"]

    # Ports and directions
    print("== ports")
    way = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout", "in": "input", "out": "output"}
    signal_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    supply_pins = {name: pin for name, pin in lef["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    sources = {"LEF": {name: way.get(pin["direction"]) for name, pin in signal_pins.items()}}
    sources["database"] = {name: way.get(io) for name, io, sig, *rest in database["pins"] if sig not in ("POWER", "GROUND")}
    sources["netlist"] = read_verilog_ports(views / f"{TOP}.v")
    power_netlist = read_verilog_ports(views / f"{TOP}_power.v")
    sources["power netlist"] = {name: kind for name, kind in power_netlist.items() if name not in supply_pins}
    for corner in CORNERS:
        library = read_liberty(views / f"{TOP}_{corner}.lib")
        cells = [cell for cell in library.find("cell") if cell.args[0] == TOP]
        if len(cells) != 1:
            fail(f"{TOP}_{corner}.lib has no cell {TOP}")
        flat[corner]["library"] = library
        flat[corner]["lib_pins"] = liberty_pins(cells[0])
        sources[f"Liberty {corner}"] = {name: pin.attrs.get("direction") for name, pin in flat[corner]["lib_pins"].items()}
        sources[f"flat {corner}"] = {name: kind for name, (kind, slacks) in flat[corner]["slack"].items()
                                     if name not in supply_pins}
    expected = {}
    for name, info in spec.items():
        for bit in range(info["width"]):
            expected[name if info["width"] == 1 else f"{name}[{bit}]"] = way[info["dir"]]
    sdc = {mode: read_sdc(views / f"{TOP}_{mode}.sdc") for mode in MODES}
    for mode in MODES:
        named = {}
        for command in sdc[mode]:
            kind = command.split()[0]
            for port in sdc_ports(command):
                if kind in ("set_output_delay", "set_load"):
                    named.setdefault(port, set()).add("output")
                elif kind in ("set_input_delay", "create_clock", "set_case_analysis") or \
                        (kind in ("set_max_delay", "set_false_path") and "-from" in command.split("get_ports")[0]):
                    named.setdefault(port, set()).add("input")
                else:
                    named.setdefault(port, set())
        for port, kinds in named.items():
            if len(kinds) > 1:
                miss(f"{TOP}_{mode}.sdc treats {port} as both input and output")
        sources[f"SDC {mode}"] = {port: (kinds.pop() if len(kinds) == 1 else expected.get(port)) for port, kinds in named.items()}
    for label, ports in sources.items():
        for name in sorted(set(expected) - set(ports)):
            miss(f"{label} lacks port {name}")
        for name in sorted(set(ports) - set(expected)):
            miss(f"{label} has port {name}, which the specification lacks")
        for name in sorted(set(ports) & set(expected)):
            if ports[name] != expected[name]:
                miss(f"{label} gives {name} as {ports[name]}, the specification as {expected[name]}")
    inputs = sum(1 for kind in expected.values() if kind == "input")
    print(f"{len(expected)} signal ports ({inputs} in, {len(expected) - inputs} out) in each of {len(sources)} views and listings")

    # Pins on their edges, as in the database
    print("== pin edges")
    if not (same(die[0], 0) and same(die[1], 0) and same(die[2], lef["size"][0]) and same(die[3], lef["size"][1])):
        miss(f"LEF size {lef['size']} differs from the die {die}")
    placed = {}
    for name, io, sig, layer, *rect in database["pins"]:
        placed.setdefault(name, []).append((layer, *rect))
    layers_by_edge = {}
    for name, pin in sorted(signal_pins.items()):
        if not same_shapes(pin["shapes"], placed.get(name, [])):
            miss(f"LEF pin {name} differs from the database: {pin['shapes']} against {placed.get(name)}")
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            sides = [side for side, on in (("west", same(x0, die[0])), ("east", same(x1, die[2])),
                                           ("south", same(y0, die[1])), ("north", same(y1, die[3]))) if on]
            want = spec.get(port_base(name), {}).get("edge")
            if sides != [want]:
                miss(f"pin {name} on {layer} touches {sides or 'no edge'}, the specification puts it {want}")
            layers_by_edge.setdefault(want, {}).setdefault(layer, 0)
            layers_by_edge[want][layer] += 1
    for edge, layers in sorted(layers_by_edge.items()):
        print(f"{edge}: " + ", ".join(f"{count} on {layer}" for layer, count in sorted(layers.items())))

    # Supply pins
    print("== supply pins")
    feed_points = tomllib.load(open(ROOT / "signoff/brx_common.toml", "rb"))["power"]["sources"]
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = supply_pins.get(net)
        if pin is None or pin["use"] != use:
            miss(f"LEF has no {use} pin {net}")
            continue
        if power_netlist.get(net) != "inout":
            miss(f"power netlist has no inout port {net}")
        straps = sorted((y0 + y1) / 2 for layer, x0, y0, x1, y1 in pin["shapes"]
                        if same(x0, die[0]) and same(x1, die[2]))
        for layer, *rect in pin["shapes"]:
            if layer != SUPPLY_LAYER:
                miss(f"supply pin {net} has a shape on {layer}")
        points = sorted(y for layer, x, y in feed_points[net])
        ends = sorted(straps * 2)
        if len(points) != len(ends) or any(abs(p - q) > 0.006 for p, q in zip(points, ends)):
            miss(f"{net}: {len(straps)} straps across the die, but sign-off feeds {len(points)} points elsewhere")
        print(f"{net}: {len(straps)} {SUPPLY_LAYER} straps across the die, {len(pin['shapes'])} shapes")

    # Obstructions and the reserved met4 tracks
    print("== obstructions")
    reserved = []
    for line in open(tracks_path):
        if line.strip() and not line.startswith("#"):
            group, index, x = line.split()
            reserved.append((int(group), int(index), float(x)))
    met4 = tech[SIGNAL_TOP_LAYER]
    pitch = met4["PITCH"]
    first = reserved[0][2] - reserved[0][1] * pitch
    for number, (group, index, x) in enumerate(reserved):
        if group != number or index not in range(4) or not same(x, first + (4 * group + index) * pitch):
            miss(f"reserved track line {number}: group {group} index {index} at {x} is off the one-in-four pattern")
    half = met4["WIDTH"] / 2 + met4["SPACING"]
    units, srams = read_def_macros(def_path, SRAM, read_lef(sram_lef_path)["size"])

    def box(x0, y0, x1, y1):
        return klayout.db.Box(*(round(value * units) for value in (x0, y0, x1, y1)))

    def region(rects):
        shapes = klayout.db.Region()
        for rect in rects:
            shapes.insert(box(*rect))
        return shapes

    # Each reserved track is open over the die height but across every SRAM
    # whose outline holds the track
    crossings = {}
    open_pattern = klayout.db.Region()
    for group, index, x in reserved:
        crossings[x] = [name for name, outline in sorted(srams.items())
                        if round(outline[0] * units) <= round(x * units) <= round(outline[2] * units)]
        strip = region([(x - half, die[1], x + half, die[3])])
        strip -= region([(x - half, srams[name][1], x + half, srams[name][3]) for name in crossings[x]])
        open_pattern += strip
    open_pattern.merge()

    def west_first(shapes):
        return sorted(shapes.each(), key=lambda polygon: (polygon.bbox().left, polygon.bbox().bottom))

    def track_at(bounds):
        return next((x for group, index, x in reserved
                     if round((x - half) * units) <= bounds.left and bounds.right <= round((x + half) * units)), math.nan)

    routing = [name for name, layer in tech.items() if layer.get("TYPE") == "ROUTING"]
    for layer in routing[:routing.index(SIGNAL_TOP_LAYER) + 1]:
        rects = lef["obs"].get(layer)
        if not rects:
            miss(f"LEF has no obstruction on {layer}")
            continue
        if layer == SIGNAL_TOP_LAYER:
            opened = region([die]) - region(rects)
            closed = west_first(open_pattern - opened)
            for polygon in closed[:10]:
                bounds = polygon.bbox()
                x = track_at(bounds)
                miss(f"reserved track at x = {x:.3f} um is obstructed on {layer} from y = {bounds.bottom / units:.3f} "
                     f"to {bounds.top / units:.3f} um, outside every SRAM")
            stray = west_first(opened - open_pattern)
            for polygon in stray[:10]:
                bounds = polygon.bbox()
                x = track_at(bounds)
                over = [name for name in crossings.get(x, [])
                        if srams[name][1] * units < bounds.top and srams[name][3] * units > bounds.bottom]
                if over:
                    miss(f"reserved track at x = {x:.3f} um is open on {layer} from y = {bounds.bottom / units:.3f} "
                         f"to {bounds.top / units:.3f} um across {', '.join(over)}")
                else:
                    miss(f"{layer} is open at ({bounds.left / units:.3f}, {bounds.bottom / units:.3f}, "
                         f"{bounds.right / units:.3f}, {bounds.top / units:.3f}) um, off every reserved track")
            if len(closed) + len(stray) > 20:
                miss(f"{layer}: {len(closed)} closed and {len(stray)} stray openings in all")

            # Tracks open from bottom to top, in runs of neighbouring groups
            runs = []
            for number, (group, index, x) in enumerate(reserved):
                if not (region([(x - half, die[1], x + half, die[3])]) - opened).is_empty():
                    continue
                if runs and runs[-1][3] == number - 1:
                    runs[-1][1:] = [x, runs[-1][2] + 1, number]
                else:
                    runs.append([x, x, 1, number])
            through = sum(run[2] for run in runs)
            crossed = sum(1 for names in crossings.values() if names)
            print(f"{layer}: {len(reserved)} reserved tracks, each {2 * half:.2f} um wide; {crossed} cross SRAMs "
                  f"({sum(len(names) for names in crossings.values())} crossings), where they must be closed")
            print(f"{layer}: {through} reserved tracks open from bottom to top: "
                  + ", ".join(f"x = {first:.3f} to {last:.3f} um ({count})" for first, last, count, number in runs))
        else:
            holes = uncovered(rects, die)
            spacing = tech[layer].get("SPACING", 0.0)
            notches = [(x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)
                       for pin in signal_pins.values() for pin_layer, x0, y0, x1, y1 in pin["shapes"] if pin_layer == layer]
            stray = [hole for hole in holes if not any(
                hole[0] >= n[0] - GRID and hole[1] >= n[1] - GRID and hole[2] <= n[2] + GRID and hole[3] <= n[3] + GRID
                for n in notches)]
            for hole in stray[:10]:
                miss(f"{layer} is open at {hole}, away from any pin")
            print(f"{layer}: obstructed but for {len(holes)} openings at {len(notches)} pins")
        if lef["rule_width"].get(layer) is None or not same(lef["rule_width"][layer], tech[layer]["WIDTH"]):
            miss(f"{layer} obstruction has no DESIGNRULEWIDTH of the minimum width {tech[layer]['WIDTH']}")
    for layer in lef["obs"]:
        if layer not in routing[:routing.index(SIGNAL_TOP_LAYER) + 1]:
            miss(f"LEF obstructs {layer}, above the signal layers")

    # Constraints
    print("== constraints")
    ports_toml = tomllib.load(open(ROOT / "signoff/brx_common.toml", "rb"))["timing"]["port"]
    constraints = {mode: read_constraints(sdc[mode], f"{TOP}_{mode}.sdc") for mode in MODES}
    for mode in MODES:
        label = f"{TOP}_{mode}.sdc"
        given = constraints[mode]
        for clock, info in clocks.items():
            if clock not in given["periods"] or not same(given["periods"][clock], info[mode]):
                miss(f"{label}: {clock} period {given['periods'].get(clock)}, the specification gives {info[mode]}")
            if not same(given["setup"].get(clock, -1), info["setup"]) or not same(given["hold"].get(clock, -1), info["hold"]):
                miss(f"{label}: {clock} uncertainty {given['setup'].get(clock)} / {given['hold'].get(clock)}, "
                     f"the specification gives {info['setup']} / {info['hold']}")
        checked = 0
        for port, kind in expected.items():
            base = port_base(port)
            delays = given["delays"].get(port)
            if port in given["clock_ports"] or port in given["constant_ports"]:
                if delays:
                    miss(f"{label}: {port} is a clock or held constant, but has a port delay")
                continue
            share = None
            for entry in ports_toml:
                if mode in entry.get("modes", MODES) and re.fullmatch(entry["name"].replace("*", ".*"), port):
                    share = entry.get("input_pct" if kind == "input" else "output_pct")
                    break
            if share:
                clock = delays["max"][0] if delays and "max" in delays else spec[base]["clock"]
                period = given["periods"].get(clock, math.nan)
                want = (share[0] / 100 * period, share[1] / 100 * period)
            elif mode == "func" and spec[base]["budget"] is not None:
                clock = spec[base]["clock"]
                want = (0.0, spec[base]["budget"])
            else:
                if delays:
                    miss(f"{label}: {port} has a port delay, but no budget")
                continue
            checked += 1
            if not delays or set(delays) != {"min", "max"}:
                miss(f"{label}: {port} lacks a -min or -max delay")
                continue
            if delays["max"][0] != clock or delays["min"][0] != clock or not same(delays["min"][1], want[0]) \
                    or not same(delays["max"][1], want[1]):
                miss(f"{label}: {port} has {delays}, the budget is {want[0]:g} to {want[1]:g} ns on {clock}")
            if kind == "output" and not same(given["loads"].get(port, -1), 0.020):
                miss(f"{label}: {port} has a load of {given['loads'].get(port)} pF, the specification 20 fF")
        print(f"{label}: {len(given['periods'])} clocks, {checked} port budgets as plain numbers, "
              f"{len(given['constant_ports'])} ports held constant, no driving cell")

    # Timing models against flat timing
    # Delay arcs of the models (clock to output, clock tree) carry no OCV
    # derate, which the chip applies to them as to any cell, while their
    # setup and hold constraints carry the block's own. Delay arcs are
    # therefore scaled by the SDC's derates before they are compared.
    print("== timing models")
    func = constraints["func"]
    late, early = func["derates"].get("late"), func["derates"].get("early")
    if late is None or early is None:
        fail(f"{TOP}_func.sdc sets no global early and late derate")
    for corner, rc in CORNERS.items():
        library = flat[corner]["library"]
        sign, degrees, volts, hundredths = re.search(r"_(n?)(\d+)C_(\d)v(\d+)$", corner).groups()
        temperature = -float(degrees) if sign else float(degrees)
        voltage = float(f"{volts}.{hundredths}")
        if library.args[0] != f"{TOP}_{corner}" or not same(float(library.attrs.get("nom_temperature", "nan")), temperature) \
                or not same(float(library.attrs.get("nom_voltage", "nan")), voltage):
            miss(f"{TOP}_{corner}.lib is library {library.args[0]} at {library.attrs.get('nom_temperature')} C, "
                 f"{library.attrs.get('nom_voltage')} V")
        compared, absent, worst, unused = 0, 0, {}, []

        def compare(port, label, value, reference):
            nonlocal compared, absent
            if math.isinf(reference) and value is None:
                absent += 1
                return
            if math.isinf(reference) or value is None:
                miss(f"{corner}: {port} {label}: {'no flat path' if math.isinf(reference) else 'no Liberty table'}")
                return
            compared += 1
            group = label.split()[0]
            error = abs(value - reference)
            if error >= worst.get(group, (-1.0, ""))[0]:
                worst[group] = (error, port)
            if error > TIMING_TOLERANCE:
                miss(f"{corner}: {port} {label} is {value:.4f} ns by the Liberty, {reference:.4f} ns flat")

        for port, pin in sorted(flat[corner]["lib_pins"].items()):
            arcs = {}
            for timing in pin.find("timing"):
                arcs[(timing.attrs.get("timing_type"), timing.attrs.get("related_pin"), "sdf_cond" in timing.attrs)] = timing

            def table(timing_type, related, early_group, kind):
                timing = arcs.get((timing_type, related, early_group))
                tables = timing.find(kind) if timing else []
                if not tables:
                    return None
                capacitance = pin.attrs.get(f"{kind.split('_')[1]}_capacitance", pin.attrs.get("capacitance", "0"))
                point = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0, "input_net_transition": 0.0,
                         "total_output_net_capacitance": func["loads"].get(port, 0.0) + float(capacitance)}
                return table_value(library, tables[0], point)

            used = set()
            if port in func["clock_ports"]:
                count, earliest, latest = flat[corner]["clocks"][port]
                for timing_type, factor, reference in (("min_clock_tree_path", early, earliest),
                                                        ("max_clock_tree_path", late, latest)):
                    value = table(timing_type, None, False, "cell_rise")
                    compare(port, f"{timing_type} rise", value * factor if value is not None else None, reference)
                    used.add((timing_type, None, False))
                used |= {(kind, port, False) for kind in ("min_pulse_width", "minimum_period")}
                period = table("minimum_period", port, False, "rise_constraint")
                print(f"{corner}: {port} has a minimum_period of {period} ns in the Liberty; "
                      "it and min_pulse_width are not compared")
            elif port in func["delays"]:
                clock = func["delays"][port]["max"][0]
                period, setup, hold = func["periods"][clock], func["setup"][clock], func["hold"][clock]
                low, high = func["delays"][port]["min"][1], func["delays"][port]["max"][1]
                kind, slacks = flat[corner]["slack"][port]
                if kind == "input":
                    for index, edge in enumerate(("rise", "fall")):
                        compare(port, f"setup {edge}", table("setup_rising", clock, False, f"{edge}_constraint"),
                                period - setup - high - slacks[index])
                        compare(port, f"hold {edge}", table("hold_rising", clock, False, f"{edge}_constraint"),
                                low - hold - slacks[index + 2])
                    used |= {("setup_rising", clock, False), ("hold_rising", clock, False)}
                else:
                    for index, edge in enumerate(("rise", "fall")):
                        value = table("rising_edge", clock, False, f"cell_{edge}")
                        compare(port, f"late {edge}", value * late if value is not None else None,
                                period - setup - high - slacks[index])
                        value = table("rising_edge", clock, True, f"cell_{edge}")
                        compare(port, f"early {edge}", value * early if value is not None else None,
                                slacks[index + 2] + hold - low)
                    used |= {("rising_edge", clock, False), ("rising_edge", clock, True)}
            elif port in flat[corner]["recovery"]:
                for clock, slacks in flat[corner]["recovery"][port].items():
                    period, setup = func["periods"][clock], func["setup"][clock]
                    for index, edge in enumerate(("rise", "fall")):
                        compare(port, f"recovery {edge} on {clock}", table("setup_rising", clock, False, f"{edge}_constraint"),
                                period - setup - slacks[index])
                    used.add(("setup_rising", clock, False))
            for key, timing in arcs.items():
                if timing is not None and key not in used:
                    unused.append(f"{port} {key[0]} on {key[1]}")
        for arc in unused[:10]:
            miss(f"{corner}: arc {arc} of the Liberty has no counterpart in the flat timing")
        print(f"{corner}: {compared} checks and delays against flat timing, {absent} with no path in either; "
              "largest differences: "
              + ", ".join(f"{group} {error * 1000:.1f} ps ({port})" for group, (error, port) in sorted(worst.items())))

    # Parasitics
    print("== parasitics")
    totals = {}
    for rc in CORNERS.values():
        nets, total, design = 0, 0.0, None
        for line in open(views / f"{TOP}_{rc}.spef"):
            if line.startswith("*D_NET"):
                nets += 1
                total += float(line.split()[2])
            elif line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
        if design != TOP or not nets:
            miss(f"{TOP}_{rc}.spef has design {design} and {nets} nets")
        totals[rc] = (nets, total)
        print(f"{TOP}_{rc}.spef: {nets} nets, {total:.1f} pF in all")
    if not totals["max"][1] > totals["nom"][1] > totals["min"][1]:
        miss("total capacitance does not fall from the max through the nominal to the min RC corner")
    if len({nets for nets, total in totals.values()}) != 1:
        miss("the SPEF files differ in their net count")

    # GDS
    print("== GDS")
    layout = klayout.db.Layout()
    layout.read(str(views / f"{TOP}.gds"))
    top = layout.cell(TOP)
    sram = layout.cell(SRAM)
    instances = sum(1 for line in open(views / f"{TOP}.v") if re.match(rf"\s*{SRAM}\s", line))
    if top is None or sram is None:
        miss(f"GDS lacks cell {TOP if top is None else SRAM}")
    else:
        placed_srams = sum(1 for instance in top.each_inst() if instance.cell_index == sram.cell_index())
        layers = sum(not sram.begin_shapes_rec(index).at_end() for index in layout.layer_indexes())
        if placed_srams != instances or layers == 0:
            miss(f"GDS places {placed_srams} {SRAM} with shapes on {layers} layers, the netlist {instances}")
        if len(layout.top_cells()) != 1:
            miss(f"GDS has {len(layout.top_cells())} top cells")
        pins = 0
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.datatype != GDS_PIN or top.shapes(index).is_empty():
                continue
            drawing = layout.find_layer(info.layer, GDS_DRAWING)
            bare = klayout.db.Region(top.shapes(index))
            if drawing is not None:
                bare -= klayout.db.Region(top.shapes(drawing))
            pins += top.shapes(index).size()
            if not bare.is_empty():
                miss(f"GDS layer {info.layer}: {bare.count()} pin shapes without drawn metal under them")
        print(f"{TOP}: {placed_srams} instances of {SRAM}, which has shapes on {layers} layers; "
              f"{pins} pin shapes, each on drawn metal; {len(layout.top_cells())} top cell")

    print("VIEW CHECK PASSED" if not miss.count else f"VIEW CHECK FAILED: {miss.count} misses")
    return 1 if miss.count else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
