"""Clock gating of two synthesized netlists, register by register.

Reads the register lists that synthesis writes beside each netlist and
prints every register field whose gating by an inferred clock gate differs,
with the synthesis notes on gating of both runs. The root gates of the RTL
(u_gate_*) are part of the design and compared by name.
"""
import re
import sys
from collections import defaultdict

INFERRED = re.compile(r"^behind the clock gate clockgate\$_\d+$")
ROOT = re.compile(r"^behind the clock gate (u_gate_\w+\.u_cell)$")


def fail(message):
    print(f"GATING COMPARISON FAILED: {message}")
    sys.exit(1)


def gating(path):
    fields = defaultdict(dict)
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        if not line or line.startswith("#"):
            continue
        columns = line.split("\t")
        if len(columns) != 6:
            fail(f"{path}:{number}: unparsed line: {line}")
        source, fate, detail = columns[0], columns[1], columns[5]
        if fate == "removed":
            state = "removed"
        elif fate != "kept":
            fail(f"{path}:{number}: unknown fate: {fate}")
        elif detail == "-":
            state = "ungated"
        elif INFERRED.match(detail):
            state = "inferred gate"
        elif ROOT.match(detail):
            state = ROOT.match(detail).group(1)
        else:
            fail(f"{path}:{number}: unknown gating: {detail}")
        match = re.match(r"^(.*?)(\[\d+\])?$", source)
        fields[match.group(1)][source] = state
    if not fields:
        fail(f"{path} lists no register")
    return fields


def notes(path):
    try:
        found = [line.strip() for line in open(path) if "[SEQ-011]" in line]
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not found:
        fail(f"{path} has no gating note (SEQ-011)")
    return found


def main():
    if len(sys.argv) != 5:
        fail("usage: gating_compare.py START_REGISTERS START_LOG NEW_REGISTERS NEW_LOG")
    start, new = gating(sys.argv[1]), gating(sys.argv[3])
    print("start:", *notes(sys.argv[2]))
    print("new:  ", *notes(sys.argv[4]))
    changed = 0
    for field in sorted(set(start) | set(new)):
        before, after = start.get(field, {}), new.get(field, {})
        for bits, label in ((before, "start"), (after, "new")):
            if not (before and after):
                states = sorted(set(bits.values()))
                if bits:
                    print(f"only in {label}: {field} ({len(bits)} bits, {', '.join(states)})")
        if not (before and after):
            changed += 1
            continue
        moves = defaultdict(int)
        for name in set(before) | set(after):
            old, now = before.get(name, "absent"), after.get(name, "absent")
            if old != now:
                moves[(old, now)] += 1
        for (old, now), count in sorted(moves.items()):
            print(f"changed: {field} ({count} bits): {old} -> {now}")
            changed += 1
    print(f"{changed} register fields differ in gating or presence")


if __name__ == "__main__":
    main()
