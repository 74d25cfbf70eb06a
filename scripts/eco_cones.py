#!/usr/bin/env python3
"""Register comparison of two synthesized netlists, and the patch of a routed database.

    eco_cones.py cut BASE.v NEW.v OUT_DIR LIB..
    eco_cones.py plan BASE.v NEW.v ROUTED.v OUT_DIR LIB..

cut writes both netlists for a paired equivalence check, with the registers
that only the new netlist has taken out and their outputs made inputs of
both. It fails where a new register is clocked by anything but a clock port,
and lists in clocks.txt every register whose clock port or clock gates
differ between the two.

plan reads that check's report (OUT_DIR/report.json), whose differing points
(or, where the check stopped at its first difference, its diagnosis's) and
the new registers are the changed registers. Each changed register's
cone is rebuilt from the new netlist, and a net of the routed database is
taken wherever the base has a net of the same structure that the routed
database still drives from the same gate. It writes compare.txt and
patch.tcl, the patch as data for the ECO script.
"""
import json
import pathlib
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(100000)


# LIBERTY
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                opening = text.find("{", index)
                closing = text.find("}", index)
                if opening != -1 and opening < closing:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = closing + 1
            body = text[start:index]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{([^{}]*)', body):
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin.group(2))
                if direction:
                    pins[pin.group(1)] = direction.group(1)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', body):
                pins[bus.group(1)] = bus.group(2)
            sequential = bool(re.search(r'\b(ff|latch|ff_bank|latch_bank)\s*\(', body))
            gate = "clock_gating_integrated_cell" in body
            cells[name] = {"pins": pins, "sequential": sequential and not gate}
    return cells


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){}\[\],;.:=]|\S")


class Netlist:
    def __init__(self, path, cells):
        self.cells = cells
        self.instances = {}                 # name -> (master, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.driver = {}                    # net -> (instance, pin)
        self.loads = defaultdict(list)      # net -> [(instance, pin)]
        self.parse(pathlib.Path(path).read_text())

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def parse(self, text):
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        tokens = TOKEN.findall(text)
        position = 0
        widths = {}

        def expand(names, bounds):
            if bounds is None:
                return names
            high, low = bounds
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for name in names for bit in range(high, low + step, step)]

        while position < len(tokens):
            token = tokens[position]
            if token in ("module", "endmodule"):
                if token == "module":
                    position = tokens.index(";", position) + 1
                else:
                    position += 1
                continue
            if token in ("input", "output", "inout", "wire"):
                end = tokens.index(";", position)
                words = tokens[position + 1:end]
                bounds = None
                if words and words[0] == "[":
                    bounds = (int(words[1]), int(words[3]))
                    words = words[5:]
                names = [self.name(word) for word in words if word != ","]
                for name in names:
                    widths[name] = bounds
                if token == "input":
                    self.inputs.update(expand(names, bounds))
                elif token == "output":
                    self.outputs.update(expand(names, bounds))
                position = end + 1
                continue
            if token == "assign":
                raise SystemExit("assign statements are not expected in these netlists")
            master = token
            instance = self.name(tokens[position + 1])
            position += 2
            assert tokens[position] == "(", (master, instance, tokens[position])
            position += 1
            connections = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                assert tokens[position] == ".", (instance, tokens[position])
                pin = tokens[position + 1]
                assert tokens[position + 2] == "("
                position += 3
                depth = 1
                expression = []
                while True:
                    word = tokens[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    expression.append(word)
                    position += 1
                position += 1
                bits = [self.name(word) for word in expression if word not in ("{", "}", ",")]
                if len(bits) == 1 and bits[0] in widths and widths[bits[0]] is not None:
                    bits = expand(bits, widths[bits[0]])
                if len(bits) == 1:
                    connections[pin] = bits[0]
                elif bits:
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position += 1
            assert tokens[position] == ";", (instance, tokens[position])
            position += 1
            self.instances[instance] = (master, connections)
            for pin, net in connections.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))

    def direction(self, master, pin):
        pins = self.cells.get(master, {}).get("pins", {})
        if pin in pins:
            return pins[pin]
        base = pin.split("[")[0]
        if base in pins:
            return pins[base]
        raise SystemExit(f"no direction for {master}/{pin}")

    def kind(self, instance):
        master = self.instances[instance][0]
        cell = self.cells[master]
        if master.startswith("sky130_sram"):
            return "macro"
        if cell["sequential"]:
            return "register"
        return "gate"


# SIGNATURES
class Signatures:
    def __init__(self, netlist, table):
        self.netlist = netlist
        self.table = table          # shared between netlists: tuple -> number
        self.memo = {}

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
        return number

    def of(self, net):
        if net in self.memo:
            return self.memo[net]
        if re.fullmatch(r"\d+'b[01]", net):
            key = ("const", net[-1])
        elif net not in self.netlist.driver:
            key = ("input", net) if net in self.netlist.inputs else ("undriven", net)
        else:
            instance, pin = self.netlist.driver[net]
            master, connections = self.netlist.instances[instance]
            kind = self.netlist.kind(instance)
            if kind in ("register", "macro"):
                key = (kind, instance, pin)
            elif master.endswith("conb_1"):
                key = ("const", "1" if pin == "HI" else "0")
            else:
                self.memo[net] = -1
                inputs = tuple(sorted((name, self.of(other)) for name, other in connections.items()
                                      if self.netlist.direction(master, name) != "output"))
                key = ("gate", master, pin, inputs)
        number = self.intern(key)
        self.memo[net] = number
        return number


def base_type(master):
    return re.sub(r"_\d+$", "", master)


def write_cut(source, target, registers, cut_names):
    """The netlist with the named registers taken out and every cut net made an input."""
    text = pathlib.Path(source).read_text()
    for name in registers:
        pattern = r"\n  \w+ " + re.escape("\\" + name) + r"  \(.*?\n  \);"
        text, count = re.subn(pattern, "", text, count=1, flags=re.S)
        if count != 1:
            raise SystemExit(f"register {name} not found in {source}")
    # Only the netlist that drives the cut nets has them renamed; the other
    # gets the same ports, unread
    if registers:
        for net, port in cut_names.items():
            token = ("\\" + net + " ") if not re.fullmatch(r"[A-Za-z_]\w*", net) else net
            text = text.replace(f"\n  wire {token};", "")
            text = text.replace(token, port + (" " if token.endswith(" ") else ""))
    ports = ", ".join(cut_names.values())
    declarations = "".join(f"\n  input {port};" for port in cut_names.values())
    text, count = re.subn(r"module (\w+)\(", lambda match: f"module {match.group(1)}({ports}, ", text, count=1)
    text = re.sub(r"(module \w+\([^;]*\);)", lambda match: match.group(1) + declarations, text, count=1)
    pathlib.Path(target).write_text(text)


def cut(arguments):
    base_path, new_path, out_dir = arguments[:3]
    cells = read_liberty(arguments[3:])
    out = pathlib.Path(out_dir)
    (out / "in").mkdir(parents=True, exist_ok=True)
    base = Netlist(base_path, cells)
    new = Netlist(new_path, cells)
    base_registers = {name for name in base.instances if base.kind(name) == "register"}
    added = sorted(name for name in new.instances if new.kind(name) == "register" and name not in base_registers)
    removed = sorted(name for name in base_registers if name not in new.instances)
    lines = []
    if removed:
        raise SystemExit(f"registers removed by the change: {' '.join(removed)}")

    # The new registers are clocked from a clock port, never through a gate
    for name in added:
        master, connections = new.instances[name]
        clock = connections.get("CLK")
        if clock not in new.inputs:
            driver = new.driver.get(clock, ("?", "?"))
            lines.append(f"MISS {name}: clock pin on {clock}, driven by {driver[0]} ({new.instances.get(driver[0], ('?',))[0]})")
        else:
            lines.append(f"new register {name}: {master}, clock {clock}")
    # CLOCKING
    # Every register keeps the clocking that it has in the base: its clock
    # port and the clock gates in front of it, by instance where the RTL
    # names the gate. The enables of the gates are compared as functions by
    # the paired check. A difference is reported in clocks.txt; the ECO goes
    # on only where no changed or new register has one.
    def clocking(netlist, name):
        net = netlist.instances[name][1].get("CLK")
        gates = []
        while net not in netlist.inputs:
            driver = netlist.driver.get(net)
            if driver is None:
                return ("undriven", net, tuple(gates))
            instance, pin = driver
            master, connections = netlist.instances[instance]
            if "dlclkp" not in master:
                return ("logic", master, tuple(gates))
            gates.append(instance if not re.fullmatch(r"clockgate\$_\d+", instance) else "inferred gate")
            net = connections.get("CLK")
        return ("port", net, tuple(gates))

    changed_clocks = []
    for name in sorted(base_registers & set(new.instances)):
        before, after = clocking(base, name), clocking(new, name)
        if before != after:
            changed_clocks.append(f"{name}: {before[1]} through {list(before[2])} in the base, "
                                  f"{after[1]} through {list(after[2])} in the new netlist")
    (out / "clocks.txt").write_text("".join(f"MISS {line}\n" for line in changed_clocks)
                                    + f"registers whose clocking changed: {len(changed_clocks)}\n")
    lines.append(f"registers whose clocking changed: {len(changed_clocks)} (clocks.txt)")

    cut_names = {}
    for index, name in enumerate(added):
        master, connections = new.instances[name]
        for pin, net in sorted(connections.items()):
            if new.direction(master, pin) == "output":
                cut_names[net] = f"eco_cut_{len(cut_names)}"
    write_cut(base_path, out / "in" / "base.v", [], cut_names)
    write_cut(new_path, out / "in" / "new.v", added, cut_names)
    (out / "new_registers.txt").write_text("".join(f"{name}\n" for name in added))
    (out / "cut.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if any(line.startswith("MISS") for line in lines) else 0


def plan(arguments):
    base_path, new_path, routed_path, out_dir = arguments[:4]
    cells = read_liberty(arguments[4:])
    out = pathlib.Path(out_dir)
    base = Netlist(base_path, cells)
    new = Netlist(new_path, cells)
    routed = Netlist(routed_path, cells)
    table = {}
    base_sig = Signatures(base, table)
    new_sig = Signatures(new, table)

    # CHANGED REGISTERS
    # The paired check compares every register pin and output of the cut
    # netlists; each point that differs is a data pin of a register.
    # Where the check stops at its first difference, because a clock gate
    # of one netlist has no partner in the other, its diagnosis lists the
    # points that differ; each is then proved by sign-off's equivalence check
    # of the patched layout against the new netlist.
    report = json.loads((out / "report.json").read_text())
    comparison = report["comparison"]
    points = [difference["candidate"] for difference in comparison["differences"]]
    source = "the paired check"
    if comparison["differences_truncated"] or comparison["compare_points_compared"] != comparison["compare_points_comparable"]:
        diagnosis = report.get("diagnosis") or {}
        if not diagnosis.get("failing") or diagnosis.get("undecided"):
            raise SystemExit("the paired check did not compare every point, and its diagnosis lists none")
        points = [entry["candidate"] for entry in diagnosis["failing"]]
        source = "the paired check's diagnosis (unchecked)"
    added = (out / "new_registers.txt").read_text().split()
    clock_misses = [line.split()[1].rstrip(":") for line in (out / "clocks.txt").read_text().splitlines()
                    if line.startswith("MISS")]
    changed = {}
    for point in points:
        register, kind = point.rsplit(":", 1)
        if kind != "data" or register not in new.instances:
            raise SystemExit(f"a point the ECO does not handle differs: {point}")
        changed.setdefault(register, []).append("D")
    for register in list(changed) + added:
        if register in clock_misses:
            raise SystemExit(f"register {register} of the change has other clocking in the new netlist")
    base_registers = {name for name in base.instances if base.kind(name) == "register"}
    resized = sorted(name for name in base_registers & set(new.instances)
                     if base.instances[name][0] != new.instances[name][0])

    # ROUTED NETS OF THE BASE'S SIGNATURES
    base_net_of = {}
    for net in sorted(set(base.driver) | base.inputs):
        base_net_of.setdefault(base_sig.of(net), []).append(net)

    def routed_net(base_net):
        """The routed database's net for a base net, where it is still driven alike."""
        if base_net in base.inputs:
            return base_net if base_net in routed.loads else None
        instance, pin = base.driver[base_net]
        if base.kind(instance) == "register":
            return routed.instances.get(instance, (None, {}))[1].get(pin)
        routed_driver = routed.driver.get(base_net)
        if routed_driver != (instance, pin):
            return None
        if base_type(routed.instances[instance][0]) != base_type(base.instances[instance][0]):
            return None
        return base_net

    # PATCH
    new_cells = []
    mapped = {}

    def map_net(net):
        if net in mapped:
            return mapped[net]
        for candidate in base_net_of.get(new_sig.of(net), []):
            found = routed_net(candidate)
            if found is not None:
                mapped[net] = ("routed", found)
                return mapped[net]
        if net not in new.driver:
            raise SystemExit(f"net {net} has no driver and no routed counterpart")
        instance, pin = new.driver[net]
        master, connections = new.instances[instance]
        if new.kind(instance) == "register":
            if instance not in added:
                raise SystemExit(f"register {instance} has no routed {pin}")
            mapped[net] = ("new", net)
            return mapped[net]
        if new.kind(instance) == "macro":
            raise SystemExit(f"macro output {instance}/{pin} has no routed counterpart")
        number = len(new_cells) + 1
        output = f"eco_net_{number}"
        mapped[net] = ("new", output)
        entry = [f"eco_cell_{number}", master, {}, instance]
        new_cells.append(entry)
        for other_pin, other in sorted(connections.items()):
            if new.direction(master, other_pin) == "output":
                if other == net:
                    entry[2][other_pin] = ("new", output)
            else:
                entry[2][other_pin] = map_net(other)
        return mapped[net]

    rewires = []
    for name in added:
        master, connections = new.instances[name]
        for pin, net in sorted(connections.items()):
            if new.direction(master, pin) != "output" and pin not in ("CLK", "RESET_B", "SET_B"):
                rewires.append((name, pin, map_net(net)))
    for name, pins in sorted(changed.items()):
        for pin in pins:
            rewires.append((name, pin, map_net(new.instances[name][1][pin])))

    # New registers take their reset from the routed registers that share
    # their reset net in the new netlist, whose reset pins the paired check
    # proved equal to the base's
    new_registers = []
    for name in added:
        master, connections = new.instances[name]
        outputs = {pin: net for pin, net in connections.items() if new.direction(master, pin) == "output"}
        reset_pin = next((pin for pin in ("RESET_B", "SET_B") if pin in connections), None)
        alike = []
        if reset_pin:
            alike = sorted(load for load, pin in new.loads[connections[reset_pin]]
                           if pin == reset_pin and load in base_registers and load in routed.instances)
            if not alike:
                raise SystemExit(f"no routed register shares the reset of {name}")
        new_registers.append((name, master, outputs, reset_pin, alike))

    # REPORT
    lines = [f"base {base_path}", f"new {new_path}", f"routed {routed_path}", ""]
    lines.append(f"registers: base {len(base_registers)}, new {len(base_registers) + len(added)}")
    lines.append(f"points compared by the paired check: {comparison['compare_points_compared']}, "
                 f"differing: {len(points)}, from {source}")
    lines.append(f"registers with other clocking in the new netlist, none of them changed: {len(clock_misses)}")
    lines.append(f"new registers ({len(added)}): " + " ".join(added))
    lines.append(f"changed registers ({len(changed)}): " + " ".join(f"{name}/{'/'.join(pins)}" for name, pins in sorted(changed.items())))
    lines.append(f"registers of another size in the new netlist, kept at their routed size: {len(resized)}")
    lines.append("")
    lines.append(f"patch: {len(new_cells)} new gates, {len(added)} new registers, {len(rewires)} register pins connected")
    usage = defaultdict(int)
    for _, master, _, _ in new_cells:
        usage[master] += 1
    for master in sorted(usage):
        lines.append(f"  {usage[master]:4d} {master}")
    reused = sorted({value[1] for value in mapped.values() if value[0] == "routed"})
    lines.append(f"routed nets taken as cone inputs: {len(reused)}")
    for net in reused:
        lines.append(f"  {net}")
    (out / "compare.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:10 + len(usage)]))

    # PATCH AS DATA
    def tcl_net(value):
        return f"{{{value[0]} {{{value[1]}}}}}"

    tcl = ["# Written by scripts/eco_cones.py plan"]
    tcl.append("set eco_gates {")
    for name, master, pins, source in new_cells:
        connections = " ".join(f"{pin} {tcl_net(value)}" for pin, value in sorted(pins.items()))
        tcl.append(f"  {{{name} {master} {{{connections}}} {{{source}}}}}")
    tcl.append("}")
    tcl.append("set eco_registers {")
    for name, master, outputs, reset_pin, alike in new_registers:
        outs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(outputs.items()))
        likes = " ".join(f"{{{other}}}" for other in alike)
        tcl.append(f"  {{{{{name}}} {master} {{{outs}}} {reset_pin} {{{likes}}}}}")
    tcl.append("}")
    tcl.append("set eco_connections {")
    for name, pin, value in rewires:
        tcl.append(f"  {{{{{name}}} {pin} {tcl_net(value)}}}")
    tcl.append("}")
    (out / "patch.tcl").write_text("\n".join(tcl) + "\n")
    return 0


if __name__ == "__main__":
    command = sys.argv[1] if len(sys.argv) > 1 else ""
    if command == "cut":
        sys.exit(cut(sys.argv[2:]))
    if command == "plan":
        sys.exit(plan(sys.argv[2:]))
    raise SystemExit(__doc__)
