#!/usr/bin/env python3
import re
import sys

GRID_COLUMNS = 4
GRID_ROWS = 12
WORST_COUNT = 10


class InputError(Exception):
    pass


# CONGESTION REPORT
VIOLATION = re.compile(r"violation type: (\S.*?)\s*$")
SOURCES = re.compile(r"\s*srcs:.*$")
COMMENT = re.compile(r"\s*comment: capacity:(-?\d+) usage:(-?\d+) congestion:(-?\d+)\s*$")
NUMBER = r"(-?\d+(?:\.\d+)?)"
BOX = re.compile(rf"\s*bbox = \({NUMBER}, {NUMBER}\) - \({NUMBER}, {NUMBER}\) on Layer (\S+)\s*$")


def read_report(path):
    edges = []
    expected = "violation"
    entry = {}
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            place = f"{path}:{number}"
            if expected == "violation":
                match = VIOLATION.match(line)
                if not match:
                    raise InputError(f"{place}: expected 'violation type:', read: {line.rstrip()}")
                entry = {"type": match.group(1)}
                expected = "sources"
            elif expected == "sources":
                if not SOURCES.match(line):
                    raise InputError(f"{place}: expected 'srcs:', read: {line.rstrip()}")
                expected = "comment"
            elif expected == "comment":
                match = COMMENT.match(line)
                if not match:
                    raise InputError(f"{place}: expected 'comment: capacity:C usage:U congestion:O', read: {line.rstrip()}")
                entry["capacity"], entry["usage"], entry["overflow"] = (int(value) for value in match.groups())
                expected = "box"
            else:
                match = BOX.match(line)
                if not match:
                    raise InputError(f"{place}: expected 'bbox = (x0, y0) - (x1, y1) on Layer L', read: {line.rstrip()}")
                x0, y0, x1, y1 = (float(value) for value in match.groups()[:4])
                entry["box"] = (x0, y0, x1, y1)
                entry["centre"] = ((x0 + x1) / 2, (y0 + y1) / 2)
                entry["layer"] = match.group(5)
                edges.append(entry)
                expected = "violation"
    if expected != "violation":
        raise InputError(f"{path}: the last entry ends before its bbox line")
    return edges


# LEF MASTERS
def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = None
        pin = None
        site = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "SITE" and macro is None and len(fields) == 2:
                    site = fields[1]
                elif site and fields[0] == "SIZE":
                    sites[site] = (float(fields[1]), float(fields[3]))
                elif site and fields == ["END", site]:
                    site = None
                elif fields[0] == "MACRO" and len(fields) == 2:
                    macro = {"class": "", "size": None, "pins": {}}
                    masters[fields[1]] = macro
                    macro_name = fields[1]
                elif macro is None:
                    continue
                elif fields == ["END", macro_name]:
                    macro = None
                elif pin is not None:
                    if fields[0] == "DIRECTION":
                        pin["direction"] = fields[1]
                    elif fields[0] == "USE":
                        pin["use"] = fields[1].rstrip(";")
                    elif fields == ["END", pin_name]:
                        pin = None
                elif fields[0] == "CLASS":
                    macro["class"] = " ".join(field for field in fields[1:] if field != ";")
                elif fields[0] == "SIZE":
                    macro["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and len(fields) == 2:
                    pin_name = fields[1]
                    pin = {"direction": "INPUT", "use": "SIGNAL"}
                    macro["pins"][pin_name] = pin
    if not any(master["size"] for master in masters.values()):
        raise InputError(f"no MACRO with a SIZE in {' '.join(paths)}")
    return masters, sites


def signal_directions(master):
    if "signals" not in master:
        master["signals"] = {name: pin["direction"] for name, pin in master["pins"].items()
                             if pin["use"] not in ("POWER", "GROUND")}
    return master["signals"]


def is_standard(master):
    return master["class"].startswith("CORE") and master["class"] not in ("CORE SPACER", "CORE WELLTAP")


def is_tie(master):
    directions = signal_directions(master).values()
    return is_standard(master) and "INPUT" not in directions and len(directions) > 0


# DEF
def section(text, name, path):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.M | re.S)
    if not match:
        raise InputError(f"{path}: no {name} section")
    return match.group(1)


def statements(body):
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            yield statement


def connections(statement, path):
    head = re.split(r"\s\+\s", statement + " ", maxsplit=1)[0]
    fields = head.split()
    if len(fields) < 2 or fields[0] != "-":
        raise InputError(f"{path}: unparsed net statement: {statement[:120]}")
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*(?:\+\s*SYNTHESIZED\s*)?\)", head)
    rest = re.sub(r"\(\s*\S+\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\)", "", " ".join(fields[2:])).strip()
    if rest:
        raise InputError(f"{path}: unparsed connection in net {fields[1]}: {rest[:120]}")
    return fields[1], pins


def read_def(path, masters, sites):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError(f"{path}: no UNITS or no rectangular DIEAREA")
    scale = float(units.group(1))
    design = {"die": tuple(int(value) / scale for value in die.groups())}

    # Core from the rows
    rows = re.findall(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                      r"(?:\s+STEP\s+(\d+)\s+(\d+))?\s*;", text, re.M)
    if not rows:
        raise InputError(f"{path}: no ROW")
    boxes = []
    for site, x, y, across, up, step_x, step_y in rows:
        if site not in sites:
            raise InputError(f"{path}: site {site} is in no LEF")
        width, height = sites[site]
        x, y = int(x) / scale, int(y) / scale
        step_x = int(step_x or 0) / scale
        step_y = int(step_y or 0) / scale
        boxes.append((x, y, x + (int(across) - 1) * step_x + width, y + (int(up) - 1) * step_y + height))
    design["core"] = (min(box[0] for box in boxes), min(box[1] for box in boxes),
                      max(box[2] for box in boxes), max(box[3] for box in boxes))

    # Components
    components = {}
    for statement in statements(section(text, "COMPONENTS", path)):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", statement, re.S)
        if not match:
            raise InputError(f"{path}: unparsed component: {statement[:120]}")
        name, master_name, rest = match.groups()
        if master_name not in masters:
            raise InputError(f"{path}: component {name} is of master {master_name}, which is in no LEF")
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if not place:
            if not re.search(r"\+\s*(?:PLACED|FIXED|COVER)\b", rest):
                components[name] = {"master": master_name, "box": None}
                continue
            raise InputError(f"{path}: unparsed placement of component {name}: {rest.strip()[:120]}")
        master = masters[master_name]
        if master["size"] is None:
            raise InputError(f"{path}: master {master_name} of component {name} has no SIZE in the LEFs")
        width, height = master["size"]
        if place.group(3) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(place.group(1)) / scale, int(place.group(2)) / scale
        components[name] = {"master": master_name, "box": (x, y, x + width, y + height)}
    design["components"] = components

    # Nets
    supplies = set()
    nets = {}
    for statement in statements(section(text, "SPECIALNETS", path)):
        name, pins = connections(statement, path)
        supplies.add(name)
        nets[name] = [pin for pin in pins if pin[0] != "*"]
    for statement in statements(section(text, "NETS", path)):
        name, pins = connections(statement, path)
        if re.search(r"\+\s*USE\s+(?:POWER|GROUND)\b", statement):
            supplies.add(name)
        nets[name] = pins
    design["supplies"] = supplies
    design["nets"] = nets
    return design


# SPARE CELLS
# A spare has every output open, no input driven by logic and at least one
# input on a supply or on a net that only tie cells drive. Its tie cells are
# not mapped.
def find_spares(design, masters):
    components = design["components"]
    pin_nets = {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            if instance != "PIN" and instance not in components:
                raise InputError(f"net {net} connects {instance}, which is not a component")
            pin_nets[(instance, pin)] = net

    def input_state(instance, pin):
        net = pin_nets.get((instance, pin))
        if net is None:
            return "open"
        if net in design["supplies"]:
            return "tied"
        drivers = []
        for other, other_pin in design["nets"][net]:
            if other == "PIN":
                return "driven"
            direction = signal_directions(masters[components[other]["master"]]).get(other_pin, "INPUT")
            if direction != "INPUT":
                drivers.append(other)
        if not drivers:
            return "open"
        return "tied" if all(is_tie(masters[components[driver]["master"]]) for driver in drivers) else "driven"

    def open_output(instance, pin):
        net = pin_nets.get((instance, pin))
        return net is None or design["nets"][net] == [(instance, pin)]

    spares = []
    for name, component in components.items():
        master = masters[component["master"]]
        if component["box"] is None or not is_standard(master) or is_tie(master):
            continue
        directions = signal_directions(master)
        inputs = [pin for pin, direction in directions.items() if direction == "INPUT"]
        outputs = [pin for pin, direction in directions.items() if direction != "INPUT"]
        if not inputs or not outputs:
            continue
        states = [input_state(name, pin) for pin in inputs]
        if all(open_output(name, pin) for pin in outputs) and "driven" not in states and "tied" in states:
            x0, y0, x1, y1 = component["box"]
            spares.append((name, ((x0 + x1) / 2, (y0 + y1) / 2)))
    return spares


# BINS
def sram_column_edges(design, masters):
    core = design["core"]
    middle = (core[0] + core[2]) / 2
    blocks = [c["box"] for c in design["components"].values()
              if c["box"] and masters[c["master"]]["class"].startswith("BLOCK")]
    west = [box[2] for box in blocks if box[2] <= middle]
    east = [box[0] for box in blocks if box[0] >= middle]
    if not west or not east:
        raise InputError("no SRAM column on one side of the core, so the centre column is not defined")
    return max(west), min(east)


def bin_of(point, design, left, right):
    x, y = point
    core = design["core"]
    if x < core[0] or x > core[2] or y < core[1] or y > core[3]:
        return "margin"
    if x < left:
        return "west"
    if x > right:
        return "east"
    column = min(int((x - left) * GRID_COLUMNS / (right - left)), GRID_COLUMNS - 1)
    row = min(int((y - core[1]) * GRID_ROWS / (core[3] - core[1])), GRID_ROWS - 1)
    return (row, column)


def bin_label(key):
    if isinstance(key, tuple):
        return f"row {key[0]} column {key[1]}"
    return {"west": "west SRAMs", "east": "east SRAMs", "margin": "die margin"}[key]


def main():
    if len(sys.argv) < 4:
        raise InputError("usage: congestion_map.py REPORT DEF LEF...")
    report_path, def_path, lef_paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    edges = read_report(report_path)
    masters, sites = read_lefs(lef_paths)
    design = read_def(def_path, masters, sites)
    spares = find_spares(design, masters)
    if not spares:
        raise InputError(f"{def_path}: no spare cell")
    left, right = sram_column_edges(design, masters)
    core = design["core"]

    # Sums by bin
    keys = [(row, column) for row in range(GRID_ROWS) for column in range(GRID_COLUMNS)] + ["west", "east", "margin"]
    totals = {key: [0, 0, 0] for key in keys}
    for edge in edges:
        edge["bin"] = bin_of(edge["centre"], design, left, right)
        totals[edge["bin"]][0] += 1
        totals[edge["bin"]][1] += edge["overflow"]
    for _, place in spares:
        totals[bin_of(place, design, left, right)][2] += 1

    # Map
    print(f"Congestion map of {report_path} on {def_path}")
    print("Each bin: congested gcell edges (report entries) / sum of overflow / spare cells (ties left out)")
    print(f"Centre column x {left:.2f} to {right:.2f} um in {GRID_COLUMNS} columns of "
          f"{(right - left) / GRID_COLUMNS:.2f} um, core y {core[1]:.2f} to {core[3]:.2f} um in {GRID_ROWS} rows of "
          f"{(core[3] - core[1]) / GRID_ROWS:.2f} um")
    print(f"{'row':>4s} {'y um':>17s}" + "".join(f"{f'column {column}':>14s}" for column in range(GRID_COLUMNS)))
    pitch = (core[3] - core[1]) / GRID_ROWS
    for row in reversed(range(GRID_ROWS)):
        cells = "".join(f"{'/'.join(str(value) for value in totals[(row, column)]):>14s}" for column in range(GRID_COLUMNS))
        print(f"{row:4d} {core[1] + row * pitch:8.2f}-{core[1] + (row + 1) * pitch:8.2f}{cells}")
    print(f"{'':30s}{'edges':>8s} {'overflow':>9s} {'spares':>7s}")
    outside = [
        ("west", f"west SRAMs, x {core[0]:.2f}-{left:.2f}"),
        ("east", f"east SRAMs, x {right:.2f}-{core[2]:.2f}"),
        ("margin", "die margin, outside the core"),
    ]
    for key, label in outside:
        print(f"{label:30s}{totals[key][0]:8d} {totals[key][1]:9d} {totals[key][2]:7d}")
    print(f"{'total':30s}{sum(v[0] for v in totals.values()):8d} {sum(v[1] for v in totals.values()):9d} "
          f"{sum(v[2] for v in totals.values()):7d}")

    # Worst edges
    print(f"\nWorst {WORST_COUNT} congested gcell edges")
    if not edges:
        print("  none: the report holds no congested edge")
        return 0
    print(f"{'type':>22s} {'centre x':>9s} {'centre y':>9s} {'cap':>4s} {'use':>4s} {'over':>5s} {'bin':>18s} "
          f"{'nearest spare':>24s} {'um':>7s}")
    ranked = sorted(edges, key=lambda edge: (-edge["overflow"], edge["capacity"] - edge["usage"], edge["centre"]))
    for edge in ranked[:WORST_COUNT]:
        x, y = edge["centre"]
        name, place = min(spares, key=lambda spare: abs(spare[1][0] - x) + abs(spare[1][1] - y))
        distance = abs(place[0] - x) + abs(place[1] - y)
        print(f"{edge['type']:>22s} {x:9.2f} {y:9.2f} {edge['capacity']:4d} {edge['usage']:4d} {edge['overflow']:5d} "
              f"{bin_label(edge['bin']):>18s} {name:>24s} {distance:7.1f}")
    print("(Manhattan distance from the gcell centre to the spare cell centre)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"CONGESTION MAP FAILED: {error}")
        sys.exit(1)
