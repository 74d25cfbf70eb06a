#!/usr/bin/env python3
"""Binding of a mapped patch to the spare cells of a routed database.

    eco_bind.py PATCH.v PORTS DEF OUT_DIR LIB NAME [LIMITS] -- LEF..
    eco_bind.py tighten SPANS SLEW LIMITS

PATCH.v is the patch logic on the spare kinds; PORTS ties its ports to the
routed design, a line "PORT net NAME", "PORT pin INSTANCE/PIN" or "PORT flop
REGISTER". NAME starts the name of every new net. Each patch cell takes a
free spare of its master, each spare once, by the wire length to the pins
that it joins; a new register takes a spare scan flop, which joins the clock
leaf, the reset branch and scan enable of the nearest scan flop of its unit
(the home registers), and the scan chain where the splice adds least wire.

A spare is a cell whose name starts with spare_ (spare_<row>_<column>_<kind><n>
as well as spare_grid_..., spare_near_... or spare_reach_...), or a flop
whose clock pin is tied. Its kind is its master, a tie cell is none, and a
spare whose output is on a net is taken.

A spare is rejected where a net that gains its pin would be tapped off the
piece of wiring that reaches the driver through met1 to met3: the nearest
wiring of the net to the spare's pin must lie on that piece.

A net that was over the slew target keeps its patch pins within the reach
that LIMITS gives it; tighten writes those limits from the spans of a round
(spans.txt) and the nets over the target after its routing.

OUT_DIR gets bind.txt (the assignment and distances), spans.txt,
disconnect.txt (pins that leave their start nets, "net instance pin")
and changes.txt ("net NAME" for a new net, "connect NET INSTANCE PIN").
"""
import math
import pathlib
import re
import sys
from collections import defaultdict

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from eco_cones import Netlist, read_liberty  # noqa: E402
from eco_wiring import Def, LOW_LAYERS, Graph, driver_pin, read_lef  # noqa: E402

# How far a spare's pin should lie at most from the piece of a routed net
# that it taps; each micron beyond costs twenty. The base gates are small and
# already loaded: further off, their slew goes over the limit at ss. A spare
# clkbuf_4 that meets a net with met4 wiring adds one small pin, and may lie
# further off.
TAP_REACH = 110000
BUFFER_REACH = 150000
OVER_REACH = 20
# The span of a net that a spare drives, beyond which each micron costs too
NET_REACH = 120000

SPARE_PREFIX = "spare_"
TIE_MASTER = "sky130_fd_sc_hd__conb_1"
BUFFER_MASTER = "sky130_fd_sc_hd__clkbuf_4"


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def box_distance(point, box):
    dx = max(box[0] - point[0], 0, point[0] - box[2])
    dy = max(box[1] - point[1], 0, point[1] - box[3])
    return dx + dy


class Routed:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, entry in design.nets.items():
            for instance, pin in entry["pins"]:
                self.net_of[(instance, pin)] = net
        self.wiring = {}

    def pin_point(self, instance, pin):
        shapes = self.design.pin_shapes(instance, pin)
        boxes = [box for _, box in shapes]
        return centre((min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes)))

    def pieces(self, net):
        """Wiring of a net: the pieces that reach the driver through met1 to
        met3, and every other shape, as boxes."""
        if net in self.wiring:
            return self.wiring[net]
        design = self.design
        low = Graph(design, net, LOW_LAYERS)
        reached = set()
        driver = driver_pin(design, net)
        if driver[0] != "PIN":
            reached = low.reach(low.pin_index[driver])
        good = [low.items[index][1] for index in reached if low.statement_of[index] is not None]
        good += [box for _, box in design.pin_shapes(*driver)] if driver[0] != "PIN" else []
        for instance, pin in design.nets[net]["pins"]:
            if instance != "PIN" and set(low.pin_index.get((instance, pin), [])) & reached:
                good += [box for _, box in design.pin_shapes(instance, pin)]
        other = []
        for statement in design.nets[net]["statements"]:
            for layer, box in design.statement_shapes(net, statement):
                if layer not in LOW_LAYERS or box not in good:
                    other.append(box)
        self.wiring[net] = (good, other)
        return self.wiring[net]

    def high(self, net):
        """Whether the net has wiring on via3 or above."""
        return any(layer in ("via3", "met4", "via4", "met5")
                   for statement in self.design.nets[net]["statements"]
                   for layer, _ in self.design.statement_shapes(net, statement))

    def tap(self, net, point):
        """Distance from a point to the net's good piece, and whether that
        piece is nearer than any other wiring of the net."""
        good, other = self.pieces(net)
        if not good:
            return math.inf, False
        near_good = min(box_distance(point, box) for box in good)
        near_other = min((box_distance(point, box) for box in other), default=math.inf)
        return near_good, near_good <= near_other


def main(arguments):
    split = arguments.index("--")
    patch_path, ports_path, def_path, out_dir, lib, eco_name = arguments[:6]
    limits_path = arguments[6] if split > 6 else None
    lefs = arguments[split + 1:]
    out = pathlib.Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    layers, vias, macros = read_lef(lefs)
    design = Def(def_path, layers, vias, macros)
    routed = Routed(design)
    cells = read_liberty([lib])
    patch = Netlist(patch_path, cells)

    # PORTS
    ports = {}
    for line in pathlib.Path(ports_path).read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        ports[words[0]] = (words[1], words[2])
    for port in patch.inputs | patch.outputs:
        if port not in ports:
            raise SystemExit(f"port {port} of the patch has no place in {ports_path}")

    # SPARES
    tied = set()
    for net, entry in design.nets.items():
        if any(instance != "PIN" and design.components[instance][0] == TIE_MASTER for instance, _ in entry["pins"]):
            tied.update(entry["pins"])
    spares = defaultdict(list)
    flop_masters = set()
    for name, (master, x, y, orient) in design.components.items():
        directions = macros[master]["directions"]
        flop = "CLK" in directions
        if master == TIE_MASTER or not (name.startswith(SPARE_PREFIX) or (flop and (name, "CLK") in tied)):
            continue
        outputs = [pin for pin, direction in directions.items() if direction == "OUTPUT"]
        if not outputs or any((name, pin) in routed.net_of for pin in outputs):
            continue
        if flop:
            flop_masters.add(master)
        spares[master].append((name, routed.pin_point(name, outputs[0])))

    # HOME REGISTERS
    # The scan flops of the unit that the new registers, or else the pins of
    # the patch, belong to. Their mean place stands in for the fixed pins of
    # a patch cell that has none.
    registers = sorted({place for kind, place in ports.values() if kind == "flop"})
    homes = [place for place in registers] or [place.rsplit("/", 1)[0] for kind, place in ports.values() if kind == "pin"]
    units = defaultdict(int)
    for place in homes:
        units[place.rsplit(".", 1)[0] + "." if "." in place else ""] += 1
    if not units:
        raise SystemExit(f"no register or pin in {ports_path} names the unit of the change")
    unit = max(sorted(units), key=lambda name: units[name])
    home_flops = [name for name in design.components if name.startswith(unit) and (name, "CLK") in routed.net_of
                  and "SCD" in macros[design.components[name][0]]["directions"]]
    if not home_flops:
        raise SystemExit(f"no scan flop of {unit or 'the top'} in the routed design")
    home_points = {name: routed.pin_point(name, "CLK") for name in home_flops}
    mean = (sum(p[0] for p in home_points.values()) / len(home_points), sum(p[1] for p in home_points.values()) / len(home_points))

    # NETS OF THE PATCH
    # Each patch net is a routed net (an input port), a new net, or a pin of
    # the routed design (an output port)
    def port_net(port):
        kind, place = ports[port]
        if kind == "net":
            if place not in design.nets:
                raise SystemExit(f"net {place} is not in the routed design")
            return ("routed", place)
        if kind == "pin":
            instance, pin = place.rsplit("/", 1)
            return ("routed", routed.net_of[(instance, pin)])
        return ("register", place)

    cell_pins = {}
    for instance, (master, connections) in sorted(patch.instances.items()):
        if master not in spares:
            raise SystemExit(f"{instance}: {master} is not a spare kind")
        cell_pins[instance] = (master, connections)

    def new_name(net):
        return eco_name + "_" + re.sub(r"[^A-Za-z0-9]+", "_", net).strip("_")

    patch_nets = {}
    for instance, (master, connections) in cell_pins.items():
        for pin, net in connections.items():
            if net in patch.outputs:
                patch_nets[net] = ("out", new_name(net), ports[net])
            elif net in patch.inputs:
                patch_nets[net] = port_net(net)
            elif re.fullmatch(r"\d+'b[01]", net):
                patch_nets[net] = ("tie", net[-1])
            else:
                patch_nets[net] = ("new", new_name(net))
    for port in patch.outputs:
        if port not in patch.driver:
            raise SystemExit(f"output {port} has no driver in the patch")

    # A routed net with wiring on met4 meets the patch at one spare clkbuf_4
    # beside its driver: the router taps the nearest wiring of a net, and
    # only the piece that reaches the driver through met1 to met3 may be
    # tapped, where no diode can be added.
    buffers = {}
    for net, value in sorted(patch_nets.items()):
        if value[0] != "routed" or not routed.high(value[1]):
            continue
        name = f"buffer_{new_name(net)}"
        buffers[name] = value[1]
        cell_pins[name] = (BUFFER_MASTER, {"A": net, "X": name})
        patch_nets[name] = ("new", new_name(name))
        for instance, (master, connections) in list(cell_pins.items()):
            if instance != name:
                for pin, other in connections.items():
                    if other == net:
                        connections[pin] = name

    def direction(master, pin):
        if master == BUFFER_MASTER:
            return "output" if pin == "X" else "input"
        return patch.direction(master, pin)

    def fixed_points(instance):
        master, connections = cell_pins[instance]
        points = []
        for pin, net in connections.items():
            value = patch_nets[net]
            if value[0] == "routed":
                good, _ = routed.pieces(value[1])
                points += [centre(min(good, key=lambda box: box_distance(mean, box)))] if good else []
            elif value[0] == "out" and value[2][0] == "pin":
                points.append(routed.pin_point(*value[2][1].rsplit("/", 1)))
        return points

    # Nets that were over the slew target in an earlier round keep their
    # pins within the reach that LIMITS gives them ("net um")
    limits = {}
    if limits_path and pathlib.Path(limits_path).exists():
        for line in pathlib.Path(limits_path).read_text().splitlines():
            words = line.split()
            if words:
                limits[words[0]] = float(words[1]) * 1000

    def register_q_name(register):
        return eco_name + "_" + register.split(".")[-1]

    # BINDING
    # Patch cells first go to the mean of their fixed pins (the home
    # registers' mean where they have none), then each takes the free spare of its kind
    # that costs least; further rounds cost each cell against the spares that
    # its neighbours took in the round before.
    def cost(instance, point, placed):
        master, connections = cell_pins[instance]
        total = 0.0
        for pin, net in connections.items():
            value = patch_nets[net]
            if value[0] == "routed":
                near, clean = routed.tap(value[1], point)
                reach = min(BUFFER_REACH if instance in buffers else TAP_REACH, limits.get(value[1], math.inf))
                if not clean:
                    return None
                # A cell that only repeats the net (an inverter or a buffer)
                # goes beside its driver
                tap_cell = instance in buffers or master in ("sky130_fd_sc_hd__inv_2", BUFFER_MASTER)
                total += near * (10 if tap_cell else 1) + OVER_REACH * max(0.0, near - reach)
                continue
            others = [placed[other] for other, (_, conns) in cell_pins.items() if other != instance and net in conns.values()]
            if value[0] == "out":
                kind, place = value[2]
                others.append(routed.pin_point(*place.rsplit("/", 1)) if kind == "pin" else placed[place])
            elif value[0] == "register":
                others.append(placed[value[1]])
            elif value[0] != "new":
                continue
            name = register_q_name(value[1]) if value[0] == "register" else value[1]
            if others:
                total += OVER_REACH * max(0.0, max(distance(point, other) for other in others) - limits.get(name, NET_REACH))
            total += sum(distance(point, other) for other in others)
        return total

    placed = {register: mean for register in registers}
    for instance in cell_pins:
        points = fixed_points(instance)
        placed[instance] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)) if points else mean

    spare_flops = [spare for master in sorted(flop_masters) for spare in spares[master]
                   if "SCD" in macros[master]["directions"]]
    for round_number in range(4):
        used = set()
        assignment = {}
        reject = defaultdict(int)
        for register in registers:
            free = [(distance(point, placed[register]), name, point) for name, point in spare_flops if name not in used]
            if not free:
                raise SystemExit("no spare flop is free")
            _, name, point = min(free)
            used.add(name)
            assignment[register] = (name, point)
        # The cell with the fewest spares left that it may take goes first
        waiting = set(cell_pins)
        while waiting:
            choices = {}
            for instance in waiting:
                master = cell_pins[instance][0]
                options = []
                for name, point in spares[master]:
                    if name in used or distance(point, placed[instance]) > 400000:
                        continue
                    here = cost(instance, point, placed)
                    if here is None:
                        reject[name] += 1
                        continue
                    options.append((here, name, point))
                if not options:
                    raise SystemExit(f"no spare {master} is free and clean for {instance}")
                choices[instance] = options
            instance = min(waiting, key=lambda name: (len(choices[name]), name))
            _, name, point = min(choices[instance])
            used.add(name)
            assignment[instance] = (name, point)
            waiting.discard(instance)
        for name, (_, point) in assignment.items():
            placed[name] = point

    # CONNECTIONS
    disconnect = []
    fixed = []

    def leave(instance, pin):
        net = routed.net_of.get((instance, pin))
        if net is not None:
            disconnect.append(f"{net} {instance} {pin}")

    register_q = {register: register_q_name(register) for register in registers}
    for net in sorted({value[1] for value in patch_nets.values() if value[0] in ("new", "out")} | set(register_q.values())):
        fixed.append(f"net {net}")
    for instance, (master, connections) in sorted(cell_pins.items()):
        spare = assignment[instance][0]
        for pin, net in sorted(connections.items()):
            value = patch_nets[net]
            if direction(master, pin) != "output":
                leave(spare, pin)
            if value[0] == "tie":
                # A constant input stays on the spare's own tie net
                tied = routed.net_of.get((spare, pin))
                if tied is None or value[1] != "0":
                    raise SystemExit(f"{spare}/{pin}: no tie net for constant {value[1]}")
                fixed.append(f"connect {tied} {spare} {pin}")
                continue
            target = register_q[value[1]] if value[0] == "register" else value[1]
            fixed.append(f"connect {target} {spare} {pin}")
            if value[0] == "out" and direction(master, pin) == "output":
                kind, place = value[2]
                if kind == "pin":
                    instance_name, pin_name = place.rsplit("/", 1)
                    leave(instance_name, pin_name)
                    fixed.append(f"connect {target} {instance_name} {pin_name}")
                else:
                    fixed.append(f"connect {target} {assignment[place][0]} D")

    # NEW REGISTERS
    # Clock, reset and scan enable from the nearest home scan flop; the
    # chain link between home flops that the new flops lengthen least
    flop_lines = []
    chain = []
    for name in home_flops if registers else []:
        scd = routed.net_of.get((name, "SCD"))
        if scd is None:
            continue
        for other in home_flops:
            if routed.net_of.get((other, "Q")) == scd:
                chain.append((other, name, scd))
    if registers and not chain:
        raise SystemExit(f"no scan chain link between the flops of {unit}")
    points = [assignment[register][1] for register in registers]
    best = None
    # A link whose net has wiring on met4 is passed over: the splice takes a
    # pin off it, and its stub must not reach via3 or met4
    for source, sink, net in chain:
        if routed.high(net):
            continue
        a = routed.pin_point(source, "Q")
        b = routed.pin_point(sink, "SCD")
        added = distance(a, points[0]) + distance(points[0], points[-1]) + distance(points[-1], b) - distance(a, b)
        if best is None or added < best[0]:
            best = (added, source, sink, net)
    if registers:
        if best is None:
            raise SystemExit(f"every scan chain link between the flops of {unit} has wiring on met4")
        _, chain_from, chain_to, chain_net = best
        previous_net = chain_net
    # A new flop's reset comes from a home flop with a reset pin (not a set)
    reset_flops = [name for name in home_flops if (name, "RESET_B") in routed.net_of]
    for register in registers:
        spare = assignment[register][0]
        near = min(reset_flops, key=lambda name: distance(home_points[name], assignment[register][1]))
        for pin in ("D", "SCD", "SCE", "CLK", "RESET_B", "Q"):
            leave(spare, pin)
        fixed.append(f"connect {routed.net_of[(near, 'CLK')]} {spare} CLK")
        fixed.append(f"connect {routed.net_of[(near, 'RESET_B')]} {spare} RESET_B")
        fixed.append(f"connect {routed.net_of[(near, 'SCE')]} {spare} SCE")
        fixed.append(f"connect {previous_net} {spare} SCD")
        fixed.append(f"connect {register_q[register]} {spare} Q")
        flop_lines.append(f"{register}: {spare}, clock {routed.net_of[(near, 'CLK')]}, reset "
                          f"{routed.net_of[(near, 'RESET_B')]}, scan enable {routed.net_of[(near, 'SCE')]} "
                          f"(from {near}), scan in {previous_net}")
        previous_net = register_q[register]
    if registers:
        leave(chain_to, "SCD")
        fixed.append(f"connect {previous_net} {chain_to} SCD")

    # Pins that leave a net only to join it again keep their connection
    leaving = {(line.split()[1], line.split()[2]): line.split()[0] for line in disconnect}
    final = []
    for line in fixed:
        words = line.split()
        if words[0] == "connect" and leaving.get((words[2], words[3])) == words[1]:
            del leaving[(words[2], words[3])]
            continue
        final.append(line)
    disconnect = [f"{net} {instance} {pin}" for (instance, pin), net in leaving.items()]
    seen = set()
    final = [line for line in final if not (line in seen or seen.add(line))]

    # SPANS
    # The reach of each net's patch pins: from its tapped piece for a routed
    # net, between its pins for a new one
    spans = {}
    final_points = {instance: point for instance, (_, point) in assignment.items()}
    for instance, (master, connections) in cell_pins.items():
        point = final_points[instance]
        for pin, net in connections.items():
            value = patch_nets[net]
            if value[0] == "routed":
                name, reach = value[1], routed.tap(value[1], point)[0]
            elif value[0] in ("new", "out", "register"):
                name = register_q_name(value[1]) if value[0] == "register" else value[1]
                others = [final_points[other] for other, (_, conns) in cell_pins.items() if net in conns.values()]
                if value[0] == "out":
                    kind, place = value[2]
                    others.append(routed.pin_point(*place.rsplit("/", 1)) if kind == "pin" else final_points[place])
                elif value[0] == "register":
                    others.append(final_points[value[1]])
                reach = max(distance(a, b) for a in others for b in others)
            else:
                continue
            spans[name] = max(spans.get(name, 0), reach)
    (out / "spans.txt").write_text("".join(f"{name} {reach / 1000:.1f}\n" for name, reach in sorted(spans.items())))

    # REPORT
    lines = [f"patch {patch_path}: {len(cell_pins)} cells, {len(registers)} registers"]
    kinds = defaultdict(int)
    for instance, (master, _) in cell_pins.items():
        kinds[master] += 1
    for master in sorted(kinds):
        lines.append(f"  {kinds[master]:3d} {master}")
    used_kinds = defaultdict(int)
    for spare, _ in assignment.values():
        used_kinds[design.components[spare][0]] += 1
    lines.append("spares used, by kind:")
    for master in sorted(used_kinds):
        lines.append(f"  {used_kinds[master]:3d} {master}")
    lines.append(f"home registers ({unit}*, {len(home_flops)} scan flops), mean place: ({mean[0] / 1000:.1f}, {mean[1] / 1000:.1f}) um")
    lines.append("assignment (patch cell, spare, distance to the home registers' mean place in um):")
    for instance in sorted(assignment):
        spare, point = assignment[instance]
        lines.append(f"  {instance} {spare} {distance(point, mean) / 1000:.1f}")
    lines.append(f"spares rejected for a tap off the met1 to met3 piece: {sum(reject.values())} tries on {len(reject)} spares")
    for name, net in sorted(buffers.items()):
        lines.append(f"net {net} has wiring on met4 and meets the patch at {assignment[name][0]}")
    lines.extend(flop_lines)
    if registers:
        lines.append(f"chain splice: {chain_from} -> new flops -> {chain_to} (was {chain_net}), "
                     f"{best[0] / 1000:.1f} um more wire by the pins")
    (out / "bind.txt").write_text("\n".join(lines) + "\n")
    (out / "disconnect.txt").write_text("".join(line + "\n" for line in disconnect))
    (out / "changes.txt").write_text("".join(line + "\n" for line in final))
    print("\n".join(lines))
    return 0


def tighten(arguments):
    """Limits of the next round: each net over the slew target keeps its
    patch pins within 0.7 of their reach in this one."""
    spans_path, slew_path, limits_path = arguments
    limits = {}
    if pathlib.Path(limits_path).exists():
        for line in pathlib.Path(limits_path).read_text().splitlines():
            if line.split():
                limits[line.split()[0]] = float(line.split()[1])
    spans = dict((line.split()[0], float(line.split()[1])) for line in pathlib.Path(spans_path).read_text().splitlines() if line.split())
    tightened = []
    for line in pathlib.Path(slew_path).read_text().splitlines():
        if not line.split():
            continue
        net = line.split()[0]
        if net in spans:
            limits[net] = min(limits.get(net, math.inf), round(0.7 * spans[net], 1))
            tightened.append(f"{net} {limits[net]}")
    pathlib.Path(limits_path).write_text("".join(f"{net} {reach}\n" for net, reach in sorted(limits.items())))
    print(f"nets held to a shorter reach: {len(tightened)} (" + ", ".join(tightened) + ")")
    return 0


if __name__ == "__main__":
    if sys.argv[1:2] == ["tighten"]:
        sys.exit(tighten(sys.argv[2:]))
    if "--" not in sys.argv:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1:]))
