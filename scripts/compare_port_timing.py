#!/usr/bin/env python3
"""compare_port_timing.py OLD_FLAT NEW_FLAT: the port slacks of two flat timing reports of the view check
(views/check/flat_CORNER.txt), each port's worst setup and hold, and the largest changes. Clock ports are
left out, since their slacks are those of paths that the clock itself starts."""
import math
import sys


def fail(text):
    print(f"PORT TIMING COMPARISON FAILED: {text}")
    sys.exit(1)


def slacks(path):
    ports = {}
    clocks = set()
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["clock"] and len(words) > 1:
            clocks.add(words[1])
        if words[:1] != ["slack"]:
            continue
        if len(words) != 7:
            fail(f"{path}: unparsed line: {line}")
        name, direction = words[1], words[2]
        if direction in ("power", "ground"):
            continue
        try:
            values = [math.inf if value == "INF" else float(value) for value in words[3:]]
        except ValueError:
            fail(f"{path}: unparsed line: {line}")
        ports[name] = (direction, min(values[0:2]), min(values[2:4]))
    if not ports:
        fail(f"{path} holds no port slack")
    if not clocks:
        fail(f"{path} names no clock")
    return {name: value for name, value in ports.items() if name not in clocks}


def main():
    if len(sys.argv) != 3:
        fail("arguments are OLD_FLAT NEW_FLAT")
    old, new = slacks(sys.argv[1]), slacks(sys.argv[2])
    if set(old) != set(new):
        fail(f"the ports differ: {sorted(set(old) ^ set(new))}")

    changes = []
    for name in sorted(old):
        direction, old_setup, old_hold = old[name]
        _, new_setup, new_hold = new[name]
        for check, before, after in (("setup", old_setup, new_setup), ("hold", old_hold, new_hold)):
            if math.isfinite(before) and math.isfinite(after):
                changes.append((after - before, name, direction, check, before, after))
    print(f"{len(old)} ports, {len(changes)} finite slacks compared")
    for check in ("setup", "hold"):
        group = [change for change in changes if change[3] == check]
        worst_old = min(change[4] for change in group)
        worst_new = min(change[5] for change in group)
        print(f"{check}: worst port slack {worst_old:.3f} -> {worst_new:.3f} ns")
        for change in sorted(group)[:3] + sorted(group)[-3:]:
            delta, name, direction, _, before, after = change
            print(f"  {name} ({direction}): {before:.3f} -> {after:.3f} ns ({delta:+.3f})")


main()
