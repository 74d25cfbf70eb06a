#!/usr/bin/env python3
"""Compare two clock subtree read-outs (scripts/clock_subtrees.tcl).

Usage: clock_subtrees_compare.py LABEL_A SUMMARY_A LABEL_B SUMMARY_B

Prints the totals, the subtrees of the clock ports and root gates (the
synthesized gates below them, whose numbering differs between netlists, are
summed as one row), and the leaf area classes side by side, with B - A.
Exits 1 on a summary that lacks a section or holds a line it cannot read.
"""
import sys

ROOT_GATES = ("u_gate_capture.u_cell", "u_gate_detector.u_cell", "u_gate_process.u_cell")


def fail(text):
    print(f"CLOCK SUBTREES COMPARE FAIL: {text}")
    sys.exit(1)


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    totals, subtrees, classes = {}, {}, {}
    section = "totals"
    for line in lines:
        if not line.strip():
            continue
        if line.startswith("database ") or line.startswith("parasitics "):
            continue
        if line.startswith("subtree\t"):
            section = "subtrees"
            continue
        if line.startswith("class\t"):
            section = "classes"
            continue
        if section == "totals":
            label, _, value = line.rpartition(" ")
            try:
                totals[label.strip()] = float(value)
            except ValueError:
                fail(f"unread line in {path}: {line}")
        elif section == "subtrees":
            fields = line.split("\t")
            if len(fields) != 16:
                fail(f"unread subtree line in {path}: {line}")
            name = fields[0]
            try:
                subtrees[name] = {
                    "sinks": int(fields[3]), "buffers": int(fields[5]), "leaves": int(fields[6]),
                    "spanning": float(fields[8]), "routed": float(fields[9]), "power": float(fields[10]),
                }
            except ValueError:
                fail(f"unread subtree line in {path}: {line}")
        else:
            fields = line.split("\t")
            if len(fields) != 7:
                fail(f"unread class line in {path}: {line}")
            count = fields[1].split()[0]
            try:
                classes[fields[0]] = {
                    "leaves": int(count), "sinks": 0 if fields[2] == "-" else int(fields[2]),
                    "spanning": float(fields[4]), "routed": float(fields[5]),
                    "power": 0.0 if fields[6] == "-" else float(fields[6]),
                }
            except ValueError:
                fail(f"unread class line in {path}: {line}")
    if not totals or not subtrees or not classes:
        fail(f"{path} lacks its totals, subtrees or classes")
    return totals, subtrees, classes


def grouped(subtrees):
    rows = {}
    for name, row in subtrees.items():
        key = name if name.startswith("root ") or name in ROOT_GATES else "other clock gates"
        into = rows.setdefault(key, {field: 0 for field in row})
        for field, value in row.items():
            into[field] += value
    return rows


def main():
    if len(sys.argv) != 5:
        fail("arguments are LABEL_A SUMMARY_A LABEL_B SUMMARY_B")
    label_a, path_a, label_b, path_b = sys.argv[1:]
    totals_a, subtrees_a, classes_a = read(path_a)
    totals_b, subtrees_b, classes_b = read(path_b)
    width = 36
    print(f"{'':{width}} {label_a:>12} {label_b:>12} {'difference':>12}")
    keys = list(totals_a) + [key for key in totals_b if key not in totals_a]
    for key in keys:
        # A cell that one tree does not use has no line there
        if key not in totals_a or key not in totals_b:
            if not key.startswith("buffers "):
                fail(f"{path_a if key not in totals_a else path_b} has no line '{key}'")
        a, b = totals_a.get(key, 0.0), totals_b.get(key, 0.0)
        form = "{:12.0f}" if a == int(a) and b == int(b) else "{:12.4f}" if abs(a) < 100 else "{:12.1f}"
        print(f"{key:{width}} {form.format(a)} {form.format(b)} {form.format(b - a)}")
    print()
    fields = ("sinks", "buffers", "leaves", "spanning", "routed", "power")
    print("subtree (B - A): " + ", ".join(fields))
    rows_a, rows_b = grouped(subtrees_a), grouped(subtrees_b)
    for key in sorted(set(rows_a) | set(rows_b)):
        a = rows_a.get(key, {field: 0 for field in fields})
        b = rows_b.get(key, {field: 0 for field in fields})
        parts = []
        for field in fields:
            form = "{:.4f}" if field == "power" else "{:.0f}"
            parts.append(f"{form.format(a[field])} -> {form.format(b[field])} ({form.format(b[field] - a[field])})")
        print(f"  {key}: " + "; ".join(f"{f} {p}" for f, p in zip(fields, parts)))
    print()
    print("leaf area class (A -> B): leaves, sinks per leaf, leaf wire spanning um, routed um, leaf power mW")
    for key in classes_a:
        if key not in classes_b:
            fail(f"{path_b} has no class '{key}'")
        a, b = classes_a[key], classes_b[key]
        per_a = f"{a['sinks'] / a['leaves']:.1f}" if a["leaves"] and a["sinks"] else "-"
        per_b = f"{b['sinks'] / b['leaves']:.1f}" if b["leaves"] and b["sinks"] else "-"
        print(f"  {key}: {a['leaves']} -> {b['leaves']} ({b['leaves'] - a['leaves']:+d}); {per_a} -> {per_b}; "
              f"{a['spanning']:.0f} -> {b['spanning']:.0f} ({b['spanning'] - a['spanning']:+.0f}); "
              f"{a['routed']:.0f} -> {b['routed']:.0f} ({b['routed'] - a['routed']:+.0f}); "
              f"{a['power']:.4f} -> {b['power']:.4f} ({b['power'] - a['power']:+.4f})")


if __name__ == "__main__":
    main()
