#!/usr/bin/env python3
"""Wiring of a metal-only ECO, read from DEF.

    eco_wiring.py trim DEF_IN DEF_OUT REMOVED LEF..
    eco_wiring.py splice START_DEF ROUTED_DEF OUT_DEF
    eco_wiring.py close-via3 DEF_IN DEF_OUT CHANGES MARGIN_UM LEF..
    eco_wiring.py check BASE_DEF ECO_DEF CHANGES OUT LEF..

trim takes each pin listed in REMOVED (lines "net instance pin") off its
net, and takes out the wiring that served that pin alone: statement by
statement outward from the pin, each one without which the remaining pins
stay joined, but for statements on via3 and above. The rest of the net
keeps its statements as they were.

splice writes START_DEF with the nets that ROUTED_DEF wired: every net
whose block there has wiring and differs from the start, and every new net.
Nets without wiring in ROUTED_DEF keep their start blocks.

close-via3 writes DEF_IN with via3 blocked over the cells that CHANGES joins
and MARGIN_UM around them, but for the via3 shapes that are there: the
router's scratch copy, in which new wiring cannot reach met4.

check compares the ECO's wiring with the base's: the layers whose shapes
changed, the nets rerouted, every base shape of a net that gained a pin kept,
and each pin that the ECO connected (CHANGES, lines "connect net instance
pin") joined to its driver through met1 to met3 alone. It exits 1 on a miss.
"""
import pathlib
import re
import sys
from collections import defaultdict

LOW_LAYERS = ("li1", "mcon", "met1", "via", "met2", "via2", "met3")
HELD_LAYERS = ("via3", "met4", "via4", "met5")


# LEF
def read_lef(paths):
    layers = {}
    vias = {}
    macros = {}
    for path in paths:
        lines = pathlib.Path(path).read_text().splitlines()
        index = 0
        while index < len(lines):
            words = lines[index].split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                name = words[1]
                layer = {"type": None, "width": 0}
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    parts = lines[index].replace(";", " ").split()
                    if parts[:1] == ["TYPE"]:
                        layer["type"] = parts[1]
                    elif parts[:1] == ["WIDTH"] and not layer["width"]:
                        layer["width"] = round(float(parts[1]) * 1000)
                    index += 1
                layers.setdefault(name, layer)
            elif words[:1] == ["VIA"] and len(words) >= 2:
                name = words[1]
                shapes = []
                current = None
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    parts = lines[index].replace(";", " ").split()
                    if parts[:1] == ["LAYER"]:
                        current = parts[1]
                    elif parts[:1] == ["RECT"]:
                        x1, y1, x2, y2 = (round(float(value) * 1000) for value in parts[1:5])
                        shapes.append((current, (x1, y1, x2, y2)))
                    index += 1
                vias[name] = shapes
            elif words[:1] == ["MACRO"]:
                name = words[1]
                pins = defaultdict(list)
                directions = {}
                size = (0, 0)
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    parts = lines[index].replace(";", " ").split()
                    if parts[:1] == ["SIZE"]:
                        size = (round(float(parts[1]) * 1000), round(float(parts[3]) * 1000))
                    if parts[:1] == ["PIN"]:
                        pin = parts[1]
                        current = None
                        index += 1
                        while not lines[index].split()[:2] == ["END", pin]:
                            words = lines[index].replace(";", " ").split()
                            if words[:1] == ["DIRECTION"]:
                                directions[pin] = words[1]
                            elif words[:1] == ["LAYER"]:
                                current = words[1]
                            elif words[:1] == ["RECT"]:
                                x1, y1, x2, y2 = (round(float(value) * 1000) for value in words[1:5])
                                pins[pin].append((current, (x1, y1, x2, y2)))
                            index += 1
                    index += 1
                macros[name] = {"size": size, "pins": dict(pins), "directions": directions}
            index += 1
    return layers, vias, macros


def layer_order(layers):
    return [name for name, layer in layers.items() if layer["type"] in ("ROUTING", "CUT")]


# DEF
class Def:
    def __init__(self, path, layers, vias, macros):
        self.text = pathlib.Path(path).read_text()
        self.layers = layers
        self.vias = dict(vias)
        self.macros = macros
        self.order = layer_order(layers)
        self.components = {}
        self.nets = {}
        self.ndr = {}
        self.read_vias()
        self.read_ndr()
        self.read_components()
        self.read_nets()

    def section(self, name):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", self.text, re.S | re.M)
        return (match.group(1), match.start(1), match.end(1)) if match else ("", 0, 0)

    def entries(self, name):
        """The words of each "- NAME ..." entry of a section."""
        body, _, _ = self.section(name)
        for entry in body.split(";\n"):
            words = entry.split()
            if words and words[0] == "-":
                yield words

    def read_vias(self):
        for words in self.entries("VIAS"):
            name = words[1]
            field = {}
            position = 2
            while position < len(words):
                if words[position] == "+":
                    key = words[position + 1]
                    values = []
                    position += 2
                    while position < len(words) and words[position] != "+":
                        values.append(words[position])
                        position += 1
                    field[key] = values
                else:
                    position += 1
            cut_w, cut_h = (int(value) for value in field["CUTSIZE"])
            bottom, cut, top = field["LAYERS"]
            space_x, space_y = (int(value) for value in field["CUTSPACING"])
            enc = [int(value) for value in field["ENCLOSURE"]]
            rows, columns = (int(value) for value in field.get("ROWCOL", ["1", "1"]))
            width = columns * cut_w + (columns - 1) * space_x
            height = rows * cut_h + (rows - 1) * space_y
            shapes = [(cut, (-width // 2, -height // 2, width // 2, height // 2))]
            shapes.append((bottom, (-width // 2 - enc[0], -height // 2 - enc[1], width // 2 + enc[0], height // 2 + enc[1])))
            shapes.append((top, (-width // 2 - enc[2], -height // 2 - enc[3], width // 2 + enc[2], height // 2 + enc[3])))
            self.vias[name] = shapes

    def read_ndr(self):
        for words in self.entries("NONDEFAULTRULES"):
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER":
                    widths[words[index + 1]] = int(words[index + 3])
            self.ndr[words[1]] = widths

    def read_components(self):
        body, _, _ = self.section("COMPONENTS")
        for match in re.finditer(r"^\s*- (\S+) (\S+)\s.*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body, re.M):
            name, master, x, y, orient = match.groups()
            self.components[unescape(name)] = (master, int(x), int(y), orient)

    def read_nets(self):
        body, start, _ = self.section("NETS")
        self.nets_start = start
        position = 0
        for match in re.finditer(r"^    - (\S+)(.*?);\n", body, re.S | re.M):
            name = unescape(match.group(1))
            block = match.group(0)
            head, _, routing = block.partition("\n      + ROUTED ")
            pins = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head.split(" + ")[0])]
            rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
            statements = []
            if routing:
                text = routing.rstrip().rstrip(";").rstrip()
                statements = [line.strip() for line in re.split(r"\n\s+NEW ", "ROUTED_FIRST " + text)]
                statements[0] = statements[0][len("ROUTED_FIRST "):]
            self.nets[name] = {"pins": pins, "block": block, "span": (start + match.start(), start + match.end()),
                               "statements": statements, "rule": rule.group(1) if rule else None}

    # SHAPES
    def width(self, net, layer):
        rule = self.nets[net]["rule"]
        if rule and layer in self.ndr.get(rule, {}):
            return self.ndr[rule][layer]
        return self.layers[layer]["width"]

    def statement_shapes(self, net, statement):
        """Shapes of one routing statement: (layer, box) pairs."""
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        layer = words[0]
        position = 1
        while position < len(words) and words[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            position += 2 if words[position] != "TAPER" else 1
        shapes = []
        previous = None
        while position < len(words):
            word = words[position]
            if word == "(":
                x = words[position + 1]
                y = words[position + 2]
                ext = None
                if words[position + 3] != ")":
                    ext = int(words[position + 3])
                    position += 1
                position += 4
                x = previous[0] if x == "*" else int(x)
                y = previous[1] if y == "*" else int(y)
                point = (x, y)
                if previous is not None and previous != point:
                    half = self.width(net, layer) // 2
                    extension = half if ext is None else ext
                    x1, x2 = sorted((previous[0], point[0]))
                    y1, y2 = sorted((previous[1], point[1]))
                    if x1 == x2:
                        shapes.append((layer, (x1 - half, y1 - extension, x2 + half, y2 + extension)))
                    else:
                        shapes.append((layer, (x1 - extension, y1 - half, x2 + extension, y2 + half)))
                previous = point
            elif word == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) for value in (words[position + 2], words[position + 3],
                                                             words[position + 4], words[position + 5]))
                shapes.append((layer, (previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2)))
                position += 7
            elif word == "VIRTUAL":
                position += 5
            elif word in self.vias:
                for via_layer, (x1, y1, x2, y2) in self.vias[word]:
                    shapes.append((via_layer, (previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2)))
                via_layers = [via_layer for via_layer, _ in self.vias[word] if self.layers[via_layer]["type"] == "ROUTING"]
                other = [name for name in via_layers if name != layer]
                if other:
                    layer = other[0]
                position += 1
            else:
                raise SystemExit(f"net {net}: cannot read '{word}' in '{statement}'")
        if not shapes and previous is not None:
            raise SystemExit(f"net {net}: statement without shape '{statement}'")
        return shapes

    def pin_shapes(self, instance, pin):
        master, x, y, orient = self.components[instance]
        width, height = self.macros[master]["size"]
        shapes = []
        for layer, box in self.macros[master]["pins"].get(pin, []):
            shapes.append((layer, transform(box, orient, width, height, x, y)))
        if not shapes:
            raise SystemExit(f"no shape for pin {instance}/{pin} ({master})")
        return shapes


def unescape(name):
    return name.replace("\\", "")


def transform(box, orient, width, height, x, y):
    x1, y1, x2, y2 = box
    corners = []
    for px, py in ((x1, y1), (x2, y2)):
        if orient == "N":
            qx, qy = px, py
        elif orient == "S":
            qx, qy = width - px, height - py
        elif orient == "FN":
            qx, qy = width - px, py
        elif orient == "FS":
            qx, qy = px, height - py
        else:
            raise SystemExit(f"orientation {orient} not handled")
        corners.append((qx + x, qy + y))
    (ax, ay), (bx, by) = corners
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def adjacent(layer_a, layer_b, order):
    if layer_a == layer_b:
        return True
    if layer_a not in order or layer_b not in order:
        return False
    return abs(order.index(layer_a) - order.index(layer_b)) == 1 and \
        ("via" in layer_a or "via" in layer_b or "mcon" in (layer_a, layer_b))


class Graph:
    """Shapes and pins of one net, joined where they touch on a layer or
    across one cut."""

    def __init__(self, design, net, layers=None):
        self.items = []
        self.statement_of = []
        for index, statement in enumerate(design.nets[net]["statements"]):
            for layer, box in design.statement_shapes(net, statement):
                if layers is None or layer in layers:
                    self.items.append((layer, box))
                    self.statement_of.append(index)
        self.pin_index = {}
        for instance, pin in design.nets[net]["pins"]:
            if instance == "PIN":
                continue
            self.pin_index[(instance, pin)] = []
            for layer, box in design.pin_shapes(instance, pin):
                if layers is None or layer in layers:
                    self.pin_index[(instance, pin)].append(len(self.items))
                    self.items.append((layer, box))
                    self.statement_of.append(None)
        self.neighbours = defaultdict(set)
        order = design.order
        for a in range(len(self.items)):
            for b in range(a + 1, len(self.items)):
                (la, ba), (lb, bb) = self.items[a], self.items[b]
                if touch(ba, bb) and adjacent(la, lb, order):
                    self.neighbours[a].add(b)
                    self.neighbours[b].add(a)
        for indices in self.pin_index.values():
            for a in indices:
                for b in indices:
                    if a != b:
                        self.neighbours[a].add(b)

    def reach(self, start, excluded=frozenset()):
        seen = set(start)
        stack = list(start)
        while stack:
            item = stack.pop()
            for other in self.neighbours[item]:
                if other not in seen and other not in excluded:
                    seen.add(other)
                    stack.append(other)
        return seen


# TRIM
def trim(arguments):
    def_in, def_out, removed_path = arguments[:3]
    layers, vias, macros = read_lef(arguments[3:])
    design = Def(def_in, layers, vias, macros)
    removed = defaultdict(list)
    for line in pathlib.Path(removed_path).read_text().splitlines():
        if line.strip():
            net, instance, pin = line.split()
            removed[net].append((instance, pin))
    text = design.text
    replacements = []
    report = []
    for net, pins in sorted(removed.items()):
        if net not in design.nets:
            raise SystemExit(f"net {net} is not in {def_in}")
        entry = design.nets[net]
        for instance, pin in pins:
            if (instance, pin) not in entry["pins"]:
                raise SystemExit(f"{instance}/{pin} is not on {net}")
        entry["pins"] = [item for item in entry["pins"] if item not in pins]
        head = entry["block"].partition("\n      + ROUTED ")[0]
        connections, _, rest = head.partition(" + ")
        kept = [token for token in re.findall(r"\( \S+ \S+ \)", connections)
                if (unescape(token.split()[1]), token.split()[2]) not in pins]
        head = connections.split(" (")[0] + "".join(" " + token for token in kept) + (" + " + rest if rest else "")
        if not entry["statements"]:
            replacements.append((entry["span"], head.rstrip() + " ;\n"))
            report.append(f"{net}: no wiring")
            continue
        graph = Graph(design, net)
        owned = defaultdict(set)
        for item, owner in enumerate(graph.statement_of):
            if owner is not None:
                owned[owner].add(item)
        remaining = [indices for indices in graph.pin_index.values() if indices]
        pin_items = {index for indices in remaining for index in indices}

        def joined(gone_items):
            # Whether the remaining pins still reach one another
            if len(remaining) < 2:
                return True
            seen = graph.reach(remaining[0], gone_items)
            return all(set(indices) & seen for indices in remaining)

        def touches_pin(statement):
            return len(remaining) > 1 and any(other in pin_items for item in owned[statement]
                                              for other in graph.neighbours[item])

        # Via3 and the layers above keep their shapes, so a stub over met4
        # stays from there on
        def held(statement):
            return any(graph.items[item][0] in HELD_LAYERS for item in owned[statement])

        if not joined(set()):
            raise SystemExit(f"net {net}: the remaining pins are not joined before the trim")
        # Statements go one by one outward from the removed pins, each only
        # where the remaining pins stay joined without it
        gone = set()
        dropped_statements = set()
        frontier = []
        for instance, pin in pins:
            for layer, box in design.pin_shapes(instance, pin):
                for item, (item_layer, item_box) in enumerate(graph.items):
                    owner = graph.statement_of[item]
                    if owner is not None and touch(box, item_box) and adjacent(layer, item_layer, design.order):
                        frontier.append(owner)
        while frontier:
            statement = frontier.pop()
            if statement in dropped_statements or touches_pin(statement) or held(statement):
                continue
            if not joined(gone | owned[statement]):
                continue
            dropped_statements.add(statement)
            gone |= owned[statement]
            for item in owned[statement]:
                for other in graph.neighbours[item]:
                    owner = graph.statement_of[other]
                    if owner is not None and owner not in dropped_statements:
                        frontier.append(owner)
        # Pieces left apart from every remaining pin go too
        if remaining:
            seen = graph.reach([index for indices in remaining for index in indices], gone)
            for statement, items in owned.items():
                if statement not in dropped_statements and not items & seen and not held(statement):
                    dropped_statements.add(statement)
                    gone |= items
        # A statement goes when all its shapes go; one that keeps a shape stays whole
        statements = entry["statements"]
        keep = []
        dropped = 0
        for index, statement in enumerate(statements):
            items = [item for item, owner in enumerate(graph.statement_of) if owner == index]
            if items and all(item in gone for item in items):
                dropped += 1
            else:
                keep.append(statement)
        report.append(f"{net}: {dropped} of {len(statements)} statements taken out for "
                      + " ".join(f"{instance}/{pin}" for instance, pin in pins))
        if keep:
            block = head + "\n      + ROUTED " + "\n      NEW ".join(keep) + " ;\n"
        else:
            block = head.rstrip() + " ;\n"
        replacements.append((entry["span"], block))
    for (start, end), block in sorted(replacements, reverse=True):
        text = text[:start] + block + text[end:]
    pathlib.Path(def_out).write_text(text)
    print("\n".join(report))
    return 0


# DRIVER
def driver_pin(design, net):
    for instance, pin in design.nets[net]["pins"]:
        if instance == "PIN":
            continue
        master = design.components[instance][0]
        if design.macros[master]["directions"].get(pin) == "OUTPUT":
            return (instance, pin)
    for instance, pin in design.nets[net]["pins"]:
        if instance == "PIN":
            return (instance, pin)
    raise SystemExit(f"net {net} has no driver")


def low_reach(design, net):
    graph = Graph(design, net, LOW_LAYERS)
    driver = driver_pin(design, net)
    if driver[0] == "PIN":
        return graph, set()
    return graph, graph.reach(graph.pin_index[driver])


# SPLICE
def net_blocks(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.S | re.M)
    blocks = {}
    order = []
    for block in re.finditer(r"^    - (\S+)(.*?);\n", match.group(2), re.S | re.M):
        blocks[block.group(1)] = block.group(0)
        order.append(block.group(1))
    return match, blocks, order


def splice(arguments):
    start_path, routed_path, out_path = arguments
    start_text = pathlib.Path(start_path).read_text()
    routed_text = pathlib.Path(routed_path).read_text()
    start_match, start_blocks, order = net_blocks(start_text)
    _, routed_blocks, routed_order = net_blocks(routed_text)
    taken = []
    for name in routed_order:
        block = routed_blocks[name]
        if name not in start_blocks:
            order.append(name)
            start_blocks[name] = block
            taken.append(name)
        elif "+ ROUTED" in block and block != start_blocks[name]:
            start_blocks[name] = block
            taken.append(name)
    missing = [name for name in start_blocks if name not in routed_blocks]
    if missing:
        raise SystemExit(f"nets of the start are not in the routed design: {' '.join(missing[:5])}")
    body = f"NETS {len(order)} ;\n" + "".join(start_blocks[name] for name in order)
    text = start_text[:start_match.start()] + body + start_text[start_match.end(2):]
    pathlib.Path(out_path).write_text(text)
    print(f"nets taken from {routed_path}: {len(taken)}")
    return 0


# CLOSE VIA3
def close_via3(arguments):
    def_in, def_out, changes_path, margin = arguments[:4]
    layers, vias, macros = read_lef(arguments[4:])
    design = Def(def_in, layers, vias, macros)
    points = []
    for line in pathlib.Path(changes_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "connect":
            _, x, y, _ = design.components[words[2]]
            points.append((x, y))
    reach = round(float(margin) * 1000)
    x1 = min(x for x, _ in points) - reach
    y1 = min(y for _, y in points) - reach
    x2 = max(x for x, _ in points) + reach
    y2 = max(y for _, y in points) + reach

    # Every via3 cut in the area and just outside it, of signal and supply
    # nets, stays open with room for the cut spacing
    near = (x1 - 1000, y1 - 1000, x2 + 1000, y2 + 1000)
    holes = []
    for net in design.nets:
        for statement in design.nets[net]["statements"]:
            for layer, box in design.statement_shapes(net, statement):
                if layer == "via3" and touch(box, near):
                    holes.append(box)
    special, _, _ = design.section("SPECIALNETS")
    for x, y, name in re.findall(r"\( (\d+) (\d+) \) (\S+)", special):
        for layer, (bx1, by1, bx2, by2) in design.vias.get(name, []):
            box = (int(x) + bx1, int(y) + by1, int(x) + bx2, int(y) + by2)
            if layer == "via3" and touch(box, near):
                holes.append(box)
    space = 200
    holes = [(a - space, b - space, c + space, d + space) for a, b, c, d in holes]

    # Bands between the holes' edges, each closed but for the holes in it
    ys = sorted({y1, y2} | {max(y1, min(y2, value)) for hole in holes for value in (hole[1], hole[3])})
    holes.sort(key=lambda hole: hole[1])
    rectangles = []
    for ya, yb in zip(ys, ys[1:]):
        gaps = sorted((hole[0], hole[2]) for hole in holes if hole[1] < yb and hole[3] > ya)
        x = x1
        for gx1, gx2 in gaps:
            if gx1 > x:
                rectangles.append((x, ya, min(gx1, x2), yb))
            x = max(x, gx2)
        if x < x2:
            rectangles.append((x, ya, x2, yb))
    lines = "".join(f"    - LAYER via3 RECT ( {a} {b} ) ( {c} {d} ) ;\n" for a, b, c, d in rectangles)
    text = design.text
    match = re.search(r"^BLOCKAGES (\d+) ;\n", text, re.M)
    if match:
        count = int(match.group(1)) + len(rectangles)
        text = text[:match.start()] + f"BLOCKAGES {count} ;\n" + lines + text[match.end():]
    else:
        anchor = text.index("\nSPECIALNETS ")
        text = text[:anchor] + f"\nBLOCKAGES {len(rectangles)} ;\n" + lines + "END BLOCKAGES" + text[anchor:]
    pathlib.Path(def_out).write_text(text)
    print(f"via3 closed over ({x1 / 1000:.1f}, {y1 / 1000:.1f}) to ({x2 / 1000:.1f}, {y2 / 1000:.1f}) um "
          f"by {len(rectangles)} rectangles, open at {len(holes)} via3 cuts")
    return 0


# CHECK
def covered(box, boxes):
    """Whether box lies inside the union of boxes (all on one layer)."""
    parts = [box]
    for other in boxes:
        next_parts = []
        for part in parts:
            if not touch(part, other) or part[0] >= other[2] or other[0] >= part[2] or part[1] >= other[3] or other[1] >= part[3]:
                next_parts.append(part)
                continue
            x1, y1, x2, y2 = part
            ox1, oy1, ox2, oy2 = other
            if x1 < ox1:
                next_parts.append((x1, y1, ox1, y2))
            if ox2 < x2:
                next_parts.append((ox2, y1, x2, y2))
            cx1, cx2 = max(x1, ox1), min(x2, ox2)
            if y1 < oy1:
                next_parts.append((cx1, y1, cx2, oy1))
            if oy2 < y2:
                next_parts.append((cx1, oy2, cx2, y2))
        parts = next_parts
        if not parts:
            return True
    return not parts


def net_shapes(design, net):
    shapes = defaultdict(list)
    for statement in design.nets[net]["statements"]:
        for layer, box in design.statement_shapes(net, statement):
            shapes[layer].append(box)
    return shapes


def check(arguments):
    base_path, eco_path, changes_path, out_path = arguments[:4]
    layers, vias, macros = read_lef(arguments[4:])
    base = Def(base_path, layers, vias, macros)
    eco = Def(eco_path, layers, vias, macros)
    lines = []
    misses = []
    connected = defaultdict(list)
    for line in pathlib.Path(changes_path).read_text().splitlines():
        words = line.split()
        if words and words[0] == "connect":
            connected[words[1]].append((words[2], words[3]))

    # Nets whose statements differ, and the shapes added and taken out by layer
    rerouted = []
    added = defaultdict(int)
    removed = defaultdict(int)
    for net, entry in eco.nets.items():
        before = base.nets.get(net)
        if before is not None and before["statements"] == entry["statements"]:
            continue
        if before is None and not entry["statements"]:
            continue
        rerouted.append(net)
        new = net_shapes(eco, net)
        old = net_shapes(base, net) if before is not None else {}
        for layer in set(new) | set(old):
            for box in new.get(layer, []):
                if not covered(box, old.get(layer, [])):
                    added[layer] += 1
            for box in old.get(layer, []):
                if not covered(box, new.get(layer, [])):
                    removed[layer] += 1
        if before is not None and net in connected:
            lost = [pin for pin in before["pins"] if pin not in entry["pins"]]
            gone = defaultdict(int)
            for layer, boxes in old.items():
                for box in boxes:
                    if not lost and not covered(box, new.get(layer, [])):
                        gone[layer] += 1
            if gone:
                misses.append(f"MISS {net} gained a pin and lost shapes of the start: "
                              + ", ".join(f"{layer} {count}" for layer, count in sorted(gone.items())))
    for net in base.nets:
        if net not in eco.nets:
            misses.append(f"MISS net {net} of the base is gone")
    changed_layers = sorted(set(added) | set(removed), key=lambda name: base.order.index(name) if name in base.order else 99)
    lines.append(f"nets with other wiring: {len(rerouted)}")
    for net in sorted(rerouted):
        lines.append(f"  {net}")
    lines.append("shapes added and taken out by layer: " + ", ".join(
        f"{layer} +{added[layer]} -{removed[layer]}" for layer in changed_layers))
    for layer in changed_layers:
        if layer in HELD_LAYERS:
            misses.append(f"MISS shapes on {layer} changed (+{added[layer]} -{removed[layer]})")

    # Special nets (supplies) keep every shape
    if base.section("SPECIALNETS")[0] != eco.section("SPECIALNETS")[0]:
        misses.append("MISS the special nets differ")

    # Every new connection reaches its driver through met1 to met3 alone
    for net, pins in sorted(connected.items()):
        graph, reached = low_reach(eco, net)
        for pin in pins:
            if pin not in graph.pin_index:
                misses.append(f"MISS {pin[0]}/{pin[1]} is not on {net}")
                continue
            if not set(graph.pin_index[pin]) & reached:
                misses.append(f"MISS {pin[0]}/{pin[1]} on {net} does not reach the driver through met1 to met3")
            else:
                lines.append(f"{net}: {pin[0]}/{pin[1]} reaches the driver through met1 to met3")
    lines.extend(misses)
    lines.append("ECO WIRING " + ("FAILED" if misses else "PASSED"))
    pathlib.Path(out_path).write_text("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("  ")))
    return 1 if misses else 0


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    commands = {"trim": trim, "splice": splice, "close-via3": close_via3, "check": check}
    if command not in commands:
        raise SystemExit(__doc__)
    sys.exit(commands[command](sys.argv[2:]))
