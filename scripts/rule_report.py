#!/usr/bin/env python3
"""Rule report of a routed block: reserved met4 tracks, clock trunks and padding.

    python3 scripts/rule_report.py DEF RESERVED_TRACKS LEF [LEF ...]     (technology LEF among them)

Exits 1 on any miss, and on anything in the DEF that it cannot read.
"""
import re
import sys

TRUNK_RULE = "clock_trunk"
TRUNK_LAYERS = ("met3", "met4")
DEFAULT_WIDTH = {"met3": 300, "met4": 300}       # nm, from the technology LEF
DEFAULT_SPACING = {"met3": 300, "met4": 300}
PIN_ACCESS_LIMIT = 2000                           # nm of other layers per trunk net
ALLOWED_BESIDE_PADDING = {"SPACER", "WELLTAP", "ANTENNACELL", "ENDCAP"}
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def fail(message):
    print(f"cannot read the layout: {message}")
    print("RULE REPORT FAILED")
    sys.exit(1)


# LIBRARY
def read_vias(paths):
    """Extent in x of each LEF via's met4 shape, in microns from its origin."""
    extents = {}
    name = None
    layer = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                name = words[1]
                layer = None
            elif name and words[0] == "LAYER":
                layer = words[1]
            elif name and words[0] == "RECT" and layer == "met4":
                low, high = float(words[1]), float(words[3])
                old = extents.get(name, (low, high))
                extents[name] = (min(old[0], low), max(old[1], high))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return extents


def read_lefs(paths):
    masters = {}
    name = None
    for path in paths:
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "width": 0.0, "signals": 0, "pin_use": None}
            elif name and words[0] == "CLASS" and not masters[name]["class"]:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                masters[name]["width"] = float(words[1])
            elif name and words[0] == "PIN":
                masters[name]["pin_use"] = "SIGNAL"
            elif name and words[0] == "USE" and masters[name]["pin_use"] is not None:
                masters[name]["pin_use"] = words[1].rstrip(";")
            elif name and words[0] == "END" and len(words) > 1 and masters[name]["pin_use"] is not None \
                    and words[1] != name:
                if masters[name]["pin_use"] not in ("POWER", "GROUND"):
                    masters[name]["signals"] += 1
                masters[name]["pin_use"] = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# LAYOUT
def read_def(path):
    units = None
    vias = {}
    rules = {}
    components = []
    nets = {}
    section = None
    current = None
    text = []
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "NETS") and section is None:
            section = words[0]
            current = None
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            if section == "NETS" and current:
                nets[current] = " ".join(text)
            section = None
        elif section == "VIAS":
            if words[0] == "-":
                current = words[1]
            if "LAYERS" in words:
                at = words.index("LAYERS")
                vias[current] = (words[at + 1], words[at + 3])
        elif section == "NONDEFAULTRULES":
            if words[0] == "-":
                current = words[1]
                rules[current] = {}
            elif words[:2] == ["+", "LAYER"]:
                layer = words[2]
                values = dict(zip(words[3::2], words[4::2]))
                rules[current][layer] = {key: int(value) for key, value in values.items() if value.isdigit()}
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components.append((words[1], words[2], int(match[2]), int(match[3])))
        elif section == "NETS":
            if words[0] == "-":
                if current:
                    nets[current] = " ".join(text)
                current = words[1]
                text = [line]
            else:
                text.append(line)
    if units is None or not nets or not components:
        fail("no UNITS, NETS or COMPONENTS section")
    return units, vias, rules, components, nets


def routes(net_text):
    """Yields (layer, kind, points, via) for each statement of a net's routing."""
    for statement in re.split(r"\+ ROUTED|\bNEW\b", net_text)[1:]:
        statement = statement.split(" + ")[0].rstrip(" ;\n")
        words = statement.split()
        if not words:
            continue
        layer = words[0]
        points = []
        last = (None, None)
        for x, y in POINT.findall(statement):
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            points.append((x, y))
            last = (x, y)
        tail = statement.rsplit(")", 1)[-1].split()
        via = tail[0] if tail and not tail[0].startswith("(") else None
        taper = "TAPER" in words[:3]
        yield layer, taper, points, via


# CHECKS
def main(argv):
    if len(argv) < 4:
        print(__doc__)
        return 2
    def_path, tracks_path, lef_paths = argv[1], argv[2], argv[3:]
    masters = read_lefs(lef_paths)
    via_met4 = read_vias(lef_paths)
    units, vias, rules, components, nets = read_def(def_path)
    scale = units / 1000.0
    misses = 0

    reserved = []
    for line in open(tracks_path):
        if line.strip() and not line.startswith("#"):
            reserved.append(round(float(line.split()[2]) * units))
    if not reserved:
        fail(f"no reserved tracks in {tracks_path}")
    reserved.sort()

    # Reserved tracks: no signal shape on met4 within spacing of a
    # minimum-width wire on a reserved track
    keepout = round((DEFAULT_WIDTH["met4"] / 2 + DEFAULT_SPACING["met4"]) * scale)
    print("== reserved met4 tracks")
    hits = []
    for name, text in nets.items():
        wide = TRUNK_RULE in text
        for layer, taper, points, via in routes(text):
            spans = []
            if layer == "met4" and len(points) >= 2:
                half = round(DEFAULT_WIDTH["met4"] * (2 if wide and not taper else 1) / 2 * scale)
                for (x1, y1), (x2, y2) in zip(points, points[1:]):
                    spans.append((min(x1, x2) - half, max(x1, x2) + half))
            if via and points and (via in via_met4 or "met4" in vias.get(via, ())):
                if via not in via_met4:
                    fail(f"net {name} uses via {via}, whose met4 shape is in no LEF")
                low, high = via_met4[via]
                spans.append((points[-1][0] + round(low * units), points[-1][0] + round(high * units)))
            for low, high in spans:
                for track in reserved:
                    if low < track + keepout and high > track - keepout:
                        hits.append((name, track / units))
    for name, track in hits[:10]:
        print(f"MISS: net {name} has met4 metal on the reserved track at x = {track:.3f} um")
    print(f"{len(reserved)} reserved tracks, {len(hits)} signal shapes on them")
    misses += bool(hits)

    # Clock trunks: the rule doubles width and spacing on met3 and met4, and
    # its nets run on those layers but for pin access
    print("== clock trunks")
    rule = rules.get(TRUNK_RULE)
    if rule is None:
        print(f"MISS: no non-default rule {TRUNK_RULE}")
        misses += 1
    else:
        for layer in TRUNK_LAYERS:
            values = rule.get(layer, {})
            if values.get("WIDTH", 0) < 2 * DEFAULT_WIDTH[layer] * scale or \
                    values.get("SPACING", 0) < 2 * DEFAULT_SPACING[layer] * scale:
                print(f"MISS: {TRUNK_RULE} on {layer} is {values}, not double width and spacing")
                misses += 1
    trunk = [name for name, text in nets.items() if f"NONDEFAULTRULE {TRUNK_RULE}" in text]
    gates = [name for name, text in nets.items() if re.search(r"\( u_gate_\w+\.u_cell GCLK \)", text)]
    roots = [name for name, text in nets.items() if re.search(r"\( PIN clk \)", text)]
    for name in gates + roots:
        if name not in trunk:
            print(f"MISS: clock net {name} at a root gate or the clk port has no trunk rule")
            misses += 1
    if len(gates) != 3 or len(roots) != 1:
        print(f"MISS: found {len(gates)} root gate outputs and {len(roots)} clk port nets, expected 3 and 1")
        misses += 1
    worst = (0, None)
    for name in trunk:
        other = 0
        for layer, taper, points, via in routes(nets[name]):
            if layer not in TRUNK_LAYERS:
                other += sum(abs(x2 - x1) + abs(y2 - y1) for (x1, y1), (x2, y2) in zip(points, points[1:]))
        pins = len(re.findall(r"\(\s*[^()\s]+\s+[^()\s]+\s*\)", nets[name].split(" + ")[0]))
        if pins < 2:
            fail(f"trunk net {name} has {pins} pins")
        print(f"trunk net {name}: {pins} pins, {other / units:.2f} um off met3 and met4")
        worst = max(worst, (other, name), key=lambda item: item[0])
        if other > PIN_ACCESS_LIMIT * scale:
            print(f"MISS: trunk net {name} has {other / units:.2f} um off met3 and met4")
            misses += 1
    print(f"{len(trunk)} trunk nets; most wiring off met3 and met4 on one net: {worst[0] / units:.2f} um")

    # Padding: one site each side of every cell with five or more signal
    # pins, which only fill, taps or antenna diodes may take later
    print("== padding")
    site = round(0.46 * units)
    rows = {}
    for name, master, x, y in components:
        info = masters.get(master)
        if info is None:
            fail(f"master {master} of {name} is in no LEF")
        if info["class"].startswith("BLOCK"):
            continue
        rows.setdefault(y, []).append((x, x + round(info["width"] * units), name, master, info))
    padded = 0
    crowded = []
    for y, cells in rows.items():
        cells.sort()
        for index, (x0, x1, name, master, info) in enumerate(cells):
            if info["signals"] < 5 or info["class"] != "CORE":
                continue
            padded += 1
            for other in cells[max(0, index - 3):index] + cells[index + 1:index + 4]:
                ox0, ox1, other_name, other_master, other_info = other
                subclass = other_info["class"].split()[-1]
                if subclass in ALLOWED_BESIDE_PADDING:
                    continue
                if ox1 > x0 - site and ox0 < x1 + site:
                    crowded.append((name, other_name))
    for name, other in crowded[:10]:
        print(f"MISS: {other} lies within one site of padded cell {name}")
    print(f"{padded} cells with five or more signal pins, {len(crowded)} with a logic cell within one site")
    misses += bool(crowded)

    print("RULE REPORT PASSED" if not misses else f"RULE REPORT FAILED: {misses} misses")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
