#!/usr/bin/env python3
"""Census of the cells that the layout flow adds and resizes, by stage, kind and reason."""

import argparse
import collections
import csv
import re
import statistics
import sys
from pathlib import Path

STAGES = [
    "2_floorplan", "3_1_place_gp_skip_io", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
    "4_1_cts", "5_1_grt", "5_2_route", "5_3_fillcell", "6_1_fill", "6_final",
]
OPTIONAL_STAGES = {"5_3_fillcell", "6_1_fill"}
STAGE_LOGS = {
    "2_floorplan": "2_1_floorplan", "3_1_place_gp_skip_io": "3_1_place_gp_skip_io", "3_3_place_gp": "3_3_place_gp",
    "3_4_place_resized": "3_4_place_resized", "3_5_place_dp": "3_5_place_dp", "4_1_cts": "4_1_cts",
    "5_1_grt": "5_1_grt", "5_2_route": "5_2_route", "5_3_fillcell": "5_3_fillcell", "6_1_fill": "6_1_fill",
    "6_final": "6_report",
}
KINDS = [
    "logic", "register", "clock gate", "clock tree", "port buffer", "repair buffer", "repair inverter",
    "hold buffer", "repair logic", "antenna diode", "tie", "spare", "tap/fill/decap", "macro", "other",
]
# Kinds left out of the cell area figure
OUT_OF_AREA = {"tap/fill/decap", "macro"}

# Reasons by the name that each step gives its cells. The same prefix at
# another stage than those named here is reported as it stands.
REASONS = {
    "load_slew": "slew (repair_design)",
    "max_cap": "capacitance (repair_design)",
    "fanout": "fanout (repair_design)",
    "max_length": "wire length (repair_design)",
    "wire": "wire length (repair_design)",
    "split": "setup, load split (repair_timing)",
    "clone": "setup, gate copy (repair_timing)",
    "remap": "setup, logic rebuilt (repair_timing)",
    "hold": "hold (repair_timing)",
    "antbuf": "antenna, repeater (repair_antennas)",
    "antload": "antenna, gate with an open output (repair_antennas)",
    "ANTENNA": "antenna diode",
    ("rebuffer", "2_floorplan"): "setup, rebuffering (repair_timing)",
    ("rebuffer", "3_1_place_gp_skip_io"): "design repair of the timing-driven placement (no reason logged)",
}


class CensusError(Exception):
    pass


def short(master):
    return master.replace("sky130_fd_sc_hd__", "")


def is_buffer(master):
    return re.search(r"__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf)", master) is not None


def is_inverter(master):
    return re.search(r"__(inv|clkinv|clkinvlp|bufinv)_", master) is not None


def repeater(master):
    return is_buffer(master) or is_inverter(master)


def is_register(master):
    return re.search(r"__(sdf|sedf|df|edf|dlx|dlr)", master) is not None


def prefix(name):
    match = re.match(r"^([A-Za-z_]+?)_?\d+$", name)
    return match.group(1) if match else re.sub(r"\d+", "N", name)


def reason(name, stage):
    key = prefix(name)
    return REASONS.get((key, stage), REASONS.get(key, f"{key} (see the log)"))


def fmt(value, digits=1):
    return f"{value:.{digits}f}"


def table(rows, header):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(row, widths))) for row in [header] + rows]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def spread(values):
    if not values:
        raise CensusError("no values to take a spread of")
    return [len(values), fmt(statistics.fmean(values), 3), fmt(min(values), 3), fmt(max(values), 3),
            fmt(max(values) - min(values), 3), fmt(statistics.pstdev(values), 3)]


def write_csv(path, header, rows):
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(header)
        writer.writerows(rows)


# INPUTS
def read_table(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise CensusError(f"no file at {path}")
    with open(path) as handle:
        rows = list(csv.reader(handle, delimiter="\t", quoting=csv.QUOTE_NONE))
    if len(rows) < 2:
        raise CensusError(f"{path} has no rows")
    return rows


def read_list(path):
    rows = read_table(path)
    if rows[0] != ["instance", "master", "area_um2", "type", "status"]:
        raise CensusError(f"{path} has an unknown header: {rows[0]}")
    cells = {}
    for row in rows[1:]:
        if len(row) != 5:
            raise CensusError(f"{path}: unparsed line {row}")
        cells[row[0]] = (row[1], float(row[2]), row[3])
    return cells


def read_synth_netlist(path):
    """Instances of the synthesized netlist, named as the database names them."""
    pattern = re.compile(r"^\s+(sky130_\w+)\s+(\\\S+|[^\s(]+)\s*\(")
    cells = {}
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                name = match.group(2)
                if name.startswith("\\"):
                    name = name[1:].replace("[", "\\[").replace("]", "\\]")
                cells[name] = match.group(1)
    if not cells:
        raise CensusError(f"no instances read from {path}")
    return cells


def read_timing(path):
    """Sink, net and endpoint records of one timing session."""
    sections = collections.defaultdict(list)
    headers = {}
    for row in read_table(path):
        record = row[0]
        if record not in ("sink", "net", "endpoint"):
            raise CensusError(f"{path}: unparsed line {row}")
        if record not in headers:
            headers[record] = row[1:]
            continue
        if len(row) - 1 != len(headers[record]):
            raise CensusError(f"{path}: unparsed line {row}")
        sections[record].append(dict(zip(headers[record], row[1:])))
    for record in ("sink", "net", "endpoint"):
        if not sections[record]:
            raise CensusError(f"{path} has no {record} records")
    return sections


def number(text):
    return None if text in ("-", "") else float(text)


class Netlist:
    def __init__(self, path):
        rows = read_table(path)
        if rows[0] != ["net", "signal", "instance", "pin", "direction"]:
            raise CensusError(f"{path} has an unknown header: {rows[0]}")
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.pin_net = {}
        for row in rows[1:]:
            if len(row) != 5:
                raise CensusError(f"{path}: unparsed line {row}")
            net, signal, instance, pin, direction = row
            self.pin_net[(instance, pin)] = net
            if (direction == "OUTPUT") == (instance != "-"):
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def output_net(self, instance):
        return self.pin_net.get((instance, "X"), self.pin_net.get((instance, "Y")))


# STAGE HISTORY
def change(old, new, old_area, new_area, areas):
    """Kind of a master change and the part of the area change that is a resize."""
    old_family, old_drive = re.match(r"^(.*)_(\d+)$", short(old)).groups()
    new_family, new_drive = re.match(r"^(.*)_(\d+)$", short(new)).groups()
    delta = new_area - old_area
    if new_family == "s" + old_family:
        twin = f"sky130_fd_sc_hd__{new_family}_{old_drive}"
        if new_drive == old_drive or twin not in areas:
            return "scan", 0.0, delta
        return ("up" if int(new_drive) > int(old_drive) else "down"), new_area - areas[twin], areas[twin] - old_area
    if new_family == old_family:
        return ("up" if int(new_drive) > int(old_drive) else "down"), delta, 0.0
    if delta > 1e-6:
        return "up", delta, 0.0
    if delta < -1e-6:
        return "down", delta, 0.0
    return "swap", 0.0, 0.0


def history(base, lists):
    """Stage that added each instance, its master changes, and every event by stage."""
    areas = {}
    for _, cells in [("1_synth", base)] + lists:
        for master, area, _ in cells.values():
            areas.setdefault(master, area)
    added = {name: "synth" for name in base}
    changes = collections.defaultdict(list)
    events = []
    previous = base
    for stage, cells in lists:
        for name, (master, area, master_type) in cells.items():
            if name not in previous:
                added[name] = stage
                events.append(dict(event="added", stage=stage, name=name, master=master, type=master_type,
                                   area=area, scan=0.0))
                continue
            old_master, old_area, _ = previous[name]
            if old_master != master:
                direction, resize, scan = change(old_master, master, old_area, area, areas)
                changes[name].append((stage, direction + (" scan" if scan and direction != "scan" else ""),
                                      old_master, master))
                events.append(dict(event=direction, stage=stage, name=name, master=master, type=master_type,
                                   area=resize, scan=scan))
        for name, (old_master, old_area, old_type) in previous.items():
            if name not in cells:
                events.append(dict(event="removed", stage=stage, name=name, master=old_master, type=old_type,
                                   area=-old_area, scan=0.0))
                added.pop(name, None)
                changes.pop(name, None)
        previous = cells
    return added, changes, events


# KINDS
def kind_of(name, master, master_type, synth, clock_drivers):
    if master_type == "BLOCK":
        return "macro"
    # Spare groups, by the names that the flow gives them
    if re.match(r"^spare_(grid_\d+_\d+|near_[a-z]+_\d+|reach_\d+)_", name):
        return "spare"
    if master_type in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or re.search(r"__(fill|decap|tap)", master):
        return "tap/fill/decap"
    if master_type == "CORE_ANTENNACELL" or "__diode" in master:
        return "antenna diode"
    if "__conb" in master:
        return "tie"
    if "dlclkp" in master:
        return "clock gate"
    if is_register(master):
        return "register"
    if name.startswith("clkbuf_") or (name in clock_drivers and repeater(master)):
        return "clock tree"
    if name in synth:
        return "logic"
    if re.match(r"^(input|output)\d+$", name) or name.startswith("scan_out_buffer_"):
        return "port buffer"
    if re.match(r"^hold\d+$", name) and is_buffer(master):
        return "hold buffer"
    if is_buffer(master):
        return "repair buffer"
    if is_inverter(master):
        return "repair inverter"
    if master_type == "CORE":
        return "repair logic"
    return "other"


# LOGS
MESSAGES = re.compile(
    r"\[(INFO|WARNING) (RSZ-\d+|GPL-0018|GPL-0107|GPL-1002|GPL-1013|CTS-0018|CTS-0010|GRT-0015|GRT-0012|"
    r"ANT-\d+|FLW-097[1-4])\]")
COMMANDS = re.compile(r"^(repair_design|repair_timing|clock_tree_synthesis|global_placement|Repair tie|"
                      r"Perform port buffering|detailed_route|source \S+/(first_place|post_cts|eco|post_global_route)\.tcl)")


def read_log(logs, name):
    path = logs / f"{name}.log"
    if not path.is_file():
        raise CensusError(f"no log at {path}")
    return path.read_text(errors="replace").splitlines()


def repair_lines(lines):
    """Repair commands, their tables and the counts that they report, in log order."""
    keep = []
    in_table = False
    for line in lines:
        if re.match(r"^\s*(Iter|Iteration)\s+\|.*\b(Resized|Removed)\b", line):
            in_table = True
        if in_table:
            keep.append(line.rstrip())
            if re.match(r"^\s*final\s*\|", line) or not line.strip():
                in_table = False
            continue
        if COMMANDS.match(line) or MESSAGES.search(line) or re.match(r"^(worst slack|tns )", line):
            keep.append(line.rstrip()[:240])
    return keep


# HOLD CHAINS
def forward(netlist, final, name, seen):
    """Pins that a cell's output reaches through buffers and inverters."""
    reached = []
    for instance, pin in netlist.loads.get(netlist.output_net(name), []):
        if instance != "-" and repeater(final[instance][0]) and instance not in seen:
            seen.add(instance)
            reached.extend(forward(netlist, final, instance, seen))
        else:
            reached.append((instance, pin))
    return reached


def launch_of(netlist, final, instance, pin):
    """The cell or port that drives a pin through buffers and inverters, with those passed."""
    passed = []
    net = netlist.pin_net.get((instance, pin))
    while net is not None:
        driver = netlist.driver.get(net)
        if driver is None:
            return ("-", "-"), passed
        if driver[0] != "-" and repeater(final[driver[0]][0]):
            passed.append(driver[0])
            net = netlist.pin_net.get((driver[0], "A"))
            continue
        return driver, passed
    return ("-", "-"), passed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", type=Path, help="flow logs folder")
    parser.add_argument("out", type=Path, help="folder with the lists and timing files, and for the outputs")
    parser.add_argument("synth", type=Path, help="synthesized netlist")
    args = parser.parse_args()
    out = args.out
    report = []
    say = report.append

    # STAGE LISTS
    # The synthesized netlist names the logic and its database gives the areas
    synth = read_synth_netlist(args.synth)
    base = read_list(out / "lists" / "1_synth.tsv")
    if set(base) != set(synth):
        raise CensusError(f"1_synth.odb and {args.synth} hold different instances")
    lists = []
    for stage in STAGES:
        path = out / "lists" / f"{stage}.tsv"
        if stage in OPTIONAL_STAGES and not path.exists():
            continue
        lists.append((stage, read_list(path)))
    stages = [stage for stage, _ in lists]
    final = lists[-1][1]
    added, changes, events = history(base, lists)

    netlist = Netlist(out / "netlist.tsv")
    timing = {session: read_timing(out / f"clock_{session}.tsv") for session in ("ss", "ff", "ff_flow", "ff_routed")}
    clock_drivers = {net["driver"] for net in timing["ss"]["net"]}

    kinds = {name: kind_of(name, final[name][0], final[name][2], synth, clock_drivers) for name in final}
    fallen = {}
    for event in events:
        if event["name"] not in final:
            fallen[event["name"]] = kind_of(event["name"], event["master"], event["type"], synth, set())

    # CENSUS
    rows = []
    for name in sorted(final):
        master, area, _ = final[name]
        resized = ";".join(f"{stage} {direction} {short(old)}>{short(new)}"
                           for stage, direction, old, new in changes.get(name, []))
        rows.append([name, master, f"{area:.4f}", kinds[name], added[name], resized])
    write_csv(out / "census.csv", ["instance", "master", "area_um2", "kind", "stage_added", "resized"], rows)

    totals = collections.defaultdict(lambda: [0, 0.0])
    for name, (master, area, _) in final.items():
        totals[kinds[name]][0] += 1
        totals[kinds[name]][1] += area
    say(f"FINAL DATABASE BY KIND ({stages[-1]})")
    say(table([[kind, totals[kind][0], fmt(totals[kind][1])] for kind in KINDS if kind in totals],
              ["kind", "cells", "area_um2"]))
    cell_area = sum(area for kind, (count, area) in totals.items() if kind not in OUT_OF_AREA)
    cell_count = sum(count for kind, (count, area) in totals.items() if kind not in OUT_OF_AREA)
    say(f"cell area (every instance but macros, taps, fill and decaps): {fmt(cell_area)} um^2 in {cell_count} cells")
    timing_buffers = [name for name in final if kinds[name] in ("repair buffer", "hold buffer", "port buffer")
                      and not name.startswith(("antbuf", "antload", "scan_out_buffer_"))]
    say(f"repair, hold and port buffers without antenna repeaters and scan-out buffers: {len(timing_buffers)} cells, "
        f"{fmt(sum(final[name][1] for name in timing_buffers))} um^2")
    say("")

    # LEDGER BY STAGE AND KIND
    # Every event of the cell area: cells added, resized and removed. Scan
    # replacement keeps the name and is counted apart from resizing.
    ledger = collections.defaultdict(lambda: collections.defaultdict(float))
    for event in events:
        kind = kinds.get(event["name"]) or fallen[event["name"]]
        if kind in OUT_OF_AREA:
            continue
        entry = ledger[(event["stage"], kind)]
        entry[event["event"]] += 1
        entry[event["event"] + "_area"] += event["area"]
        if event["event"] == "scan" or event["scan"]:
            entry["scan_twin"] += 1
            entry["scan_twin_area"] += event["scan"]
        if event["event"] == "added" and event["name"] not in final:
            entry["gone"] += 1
    rows = []
    stage_areas = {stage: sum(area for name, (master, area, master_type) in cells.items()
                              if kind_of(name, master, master_type, synth, set()) not in OUT_OF_AREA)
                   for stage, cells in [("synth", base)] + lists}
    for stage in stages:
        for kind in KINDS:
            entry = ledger.get((stage, kind))
            if not entry:
                continue
            rows.append([stage, kind, int(entry["added"]), int(entry["gone"]), fmt(entry["added_area"]),
                         int(entry["up"]), fmt(entry["up_area"]), int(entry["down"]), fmt(entry["down_area"]),
                         int(entry["swap"]), int(entry["scan_twin"]), fmt(entry["scan_twin_area"]),
                         int(entry["removed"]), fmt(entry["removed_area"])])
    say("CELLS ADDED, RESIZED AND REMOVED BY STAGE AND KIND (no macros, taps, fill or decaps)")
    say("gone: of those added, removed by a later stage. swap: same drive, other family of equal area.")
    say(table(rows, ["stage", "kind", "added", "gone", "area", "upsized", "d_area", "downsized", "d_area", "swapped",
                     "scan", "d_area", "removed", "d_area"]))
    rows = []
    previous = stage_areas["synth"]
    for stage in stages:
        rows.append([stage, fmt(stage_areas[stage]), fmt(stage_areas[stage] - previous)])
        previous = stage_areas[stage]
    say("")
    say("CELL AREA AFTER EACH STAGE (um^2, no macros, taps, fill or decaps)")
    say(table([["synth", fmt(stage_areas["synth"]), ""]] + rows, ["stage", "area", "change"]))
    say("")

    # NAMES
    rows = []
    for stage in stages:
        names = collections.Counter()
        for event in events:
            if event["event"] == "added" and event["stage"] == stage:
                function = "buffer" if is_buffer(event["master"]) else "inverter" if is_inverter(event["master"]) \
                    else short(event["master"]).split("_")[0]
                names[(re.sub(r"\d+", "N", event["name"]) if "$" in event["name"] else prefix(event["name"]),
                       function)] += 1
        for (name, function), count in sorted(names.items(), key=lambda item: -item[1]):
            rows.append([stage, name, function, count])
    say("NAMES OF THE ADDED CELLS BY STAGE (digits as N)")
    say(table(rows, ["stage", "name", "function", "cells"]))
    say("")

    # REASONS
    rows = []
    for stage in stages:
        reasons = collections.defaultdict(lambda: [0, 0.0, 0])
        for event in events:
            if event["event"] != "added" or event["stage"] != stage:
                continue
            kind = kinds.get(event["name"]) or fallen[event["name"]]
            if kind not in ("repair buffer", "repair inverter", "hold buffer", "repair logic", "antenna diode"):
                continue
            entry = reasons[(kind, reason(event["name"], stage))]
            entry[0] += 1
            entry[1] += event["area"]
            entry[2] += event["name"] not in final
        for (kind, why), (count, area, gone) in sorted(reasons.items()):
            rows.append([stage, kind, why, count, gone, fmt(area)])
    say("REPAIR CELLS BY STAGE AND REASON (reason from the cell's name; gone: removed by a later stage)")
    say(table(rows, ["stage", "kind", "reason", "added", "gone", "area_um2"]))
    say("")

    excerpt = []
    for stage in stages:
        excerpt.append(f"==== {stage}: {STAGE_LOGS[stage]}.log")
        excerpt.extend(repair_lines(read_log(args.logs, STAGE_LOGS[stage])))
    (out / "repair_logs.txt").write_text("\n".join(excerpt) + "\n")

    # HOLD BUFFERS
    # A hold buffer's chain runs through buffers and inverters to register
    # and SRAM pins (its endpoints) and to logic inputs.
    hold = [name for name in final if kinds[name] == "hold buffer"]
    reach = {name: forward(netlist, final, name, {name}) for name in hold}
    rows = []
    for stage in stages:
        counts = collections.Counter()
        for name in hold:
            if added[name] != stage:
                continue
            pins = {pin for instance, pin in reach[name]
                    if instance != "-" and kinds[instance] in ("register", "macro")}
            others = [(instance, pin) for instance, pin in reach[name]
                      if instance == "-" or kinds[instance] not in ("register", "macro")]
            path = "scan" if pins == {"SCD"} and not others else "functional" if "SCD" not in pins else "mixed"
            counts[path] += 1
            counts["area"] += final[name][1]
        if counts:
            rows.append([stage, counts["scan"] + counts["functional"] + counts["mixed"], counts["scan"],
                         counts["functional"], counts["mixed"], fmt(counts["area"])])
    say("HOLD BUFFERS BY STAGE (scan: every pin that the chain reaches is an SCD pin; mixed: SCD and other pins)")
    say(table(rows, ["stage", "buffers", "scan", "functional", "mixed", "area_um2"]))
    say("")

    # ECO HOLD BUFFERS
    eco_stage = "6_1_fill" if "6_1_fill" in stages else stages[-1]
    eco = [name for name in hold if added[name] == eco_stage]
    served = collections.defaultdict(set)
    side_loads = collections.Counter()
    for name in eco:
        for instance, pin in reach[name]:
            if instance != "-" and kinds[instance] in ("register", "macro"):
                served[(instance, pin)].add(name)
            else:
                side_loads[name] += 1
    slack = {}
    for session in ("ff_routed", "ff_flow", "ff"):
        slack[session] = {(row["instance"], row["pin"]): number(row["hold_slack_ns"])
                          for row in timing[session]["endpoint"]}
    sinks = {"ff": {(row["instance"], row["pin"]): row for row in timing["ff"]["sink"]}}
    endpoint_rows = []
    scan_rows = []
    for (instance, pin), buffers in sorted(served.items()):
        (launch, launch_pin), passed = launch_of(netlist, final, instance, pin)
        before = slack["ff_routed"].get((instance, pin))
        after = slack["ff_flow"].get((instance, pin))
        row = [instance, pin, len(buffers), len(passed), launch if launch != "-" else f"port {launch_pin}",
               "-" if before is None else fmt(before, 3), "-" if after is None else fmt(after, 3),
               "-" if slack["ff"].get((instance, pin)) is None else fmt(slack["ff"][(instance, pin)], 3)]
        endpoint_rows.append(row)
        if pin == "SCD":
            capture = sinks["ff"].get((instance, "CLK"))
            source = sinks["ff"].get((launch, "CLK")) if launch != "-" else None
            if capture is None:
                raise CensusError(f"no clock arrival at ff for {instance}")
            if source is None:
                scan_rows.append(row[:5] + ["-", capture["leaf_driver"], "port", "-", "-", "-", row[5], row[6]])
                continue
            difference = float(capture["sink_min"]) - float(source["sink_min"])
            branch = "same leaf" if source["leaf_driver"] == capture["leaf_driver"] else \
                "other root" if source["root_gate"] != capture["root_gate"] else "other leaf"
            scan_rows.append(row[:5] + [source["leaf_driver"], capture["leaf_driver"], branch, source["root_gate"],
                                        capture["root_gate"], fmt(difference, 3), row[5], row[6]])
    write_csv(out / "eco_hold_endpoints.csv",
              ["endpoint", "pin", "eco_hold_buffers", "repeaters_from_launch", "launch", "hold_before_flow_ns",
               "hold_after_flow_ns", "hold_after_min_rc_ns"], endpoint_rows)
    write_csv(out / "eco_scan_endpoints.csv",
              ["capture", "pin", "eco_hold_buffers", "repeaters_from_launch", "launch", "launch_leaf", "capture_leaf",
               "branch", "launch_root", "capture_root", "capture_minus_launch_ff_ns", "hold_before_flow_ns",
               "hold_after_flow_ns"], scan_rows)

    sources = collections.defaultdict(lambda: [0, 0])
    for row, buffers in zip(endpoint_rows, (served[key] for key in sorted(served))):
        launch = row[4]
        source = "port" if launch.startswith("port ") else \
            (kinds[launch] if launch in kinds else "other")
        sources[(row[1], source)][0] += 1
        sources[(row[1], source)][1] += len(buffers)
    per_endpoint = collections.Counter(len(buffers) for buffers in served.values())
    pins = collections.Counter(pin for instance, pin in served)
    say(f"ECO HOLD BUFFERS ({eco_stage}): {len(eco)} buffers reach {len(served)} register and SRAM pins "
        f"({', '.join(f'{count} {pin}' for pin, count in pins.most_common())}); "
        f"{sum(1 for name in eco if side_loads[name])} buffers also reach logic inputs or ports")
    say("ECO hold buffers ahead of each pin: " + ", ".join(f"{size}: {count} pins" for size, count in sorted(per_endpoint.items())))
    say(table([[pin, source, count, buffers] for (pin, source), (count, buffers) in sorted(sources.items())],
              ["pin", "launched by", "pins", "eco_buffers"]))

    # Slack ahead of the ECO, flow's extraction at ff, for the pins that it padded
    before = [slack["ff_routed"][key] for key in served if slack["ff_routed"].get(key) is not None]
    after = [slack["ff_flow"][key] for key in served if slack["ff_flow"].get(key) is not None]
    all_before = [value for value in slack["ff_routed"].values() if value is not None]
    all_after = [value for value in slack["ff_flow"].values() if value is not None]
    rows = []
    for limit in (0.15, 0.16, 0.2, 0.25, 0.3, 0.35):
        rows.append([f"under {limit:.2f}", sum(value < limit for value in all_before),
                     sum(value < limit for value in before), sum(value < limit for value in all_after),
                     sum(value < limit for value in after)])
    say("Hold slack at ff (flow's extraction rules), register D/SCD and SRAM input pins: routed database ahead of "
        "the ECO and final database")
    say(table(rows, ["slack_ns", "all_before", "padded_before", "all_after", "padded_after"]))
    say(f"worst hold before the ECO {fmt(min(all_before), 3)} ns, after {fmt(min(all_after), 3)} ns; padded pins: "
        f"before {fmt(min(before), 3)} to {fmt(max(before), 3)} ns (mean {fmt(statistics.fmean(before), 3)}), "
        f"after {fmt(min(after), 3)} to {fmt(max(after), 3)} ns (mean {fmt(statistics.fmean(after), 3)})")
    say("")

    branches = collections.Counter(row[7] for row in scan_rows)
    differences = [float(row[10]) for row in scan_rows if row[10] != "-"]
    say(f"SCAN PINS PADDED BY THE ECO: {len(scan_rows)}; launching and capturing flop: "
        + ", ".join(f"{count} {branch}" for branch, count in branches.most_common()))
    if differences:
        say("capture minus launch clock arrival at ff (min RC, no derates): count mean min max spread stdev = "
            + " ".join(str(value) for value in spread(differences)))
    rows = []
    for branch in ("same leaf", "other leaf", "other root"):
        selected = [row for row in scan_rows if row[7] == branch]
        if selected:
            rows.append([branch, len(selected), sum(row[2] for row in selected)]
                        + spread([float(row[10]) for row in selected])[1:4]
                        + [fmt(statistics.fmean(float(row[11]) for row in selected if row[11] != "-"), 3)])
    say(table(rows, ["branch", "pins", "eco_buffers", "mean_diff_ns", "min_diff_ns", "max_diff_ns",
                     "mean_hold_before_ns"]))

    # Every scan pin for comparison, padded or not
    rows = []
    pairs = collections.defaultdict(list)
    for (instance, pin), before_slack in slack["ff_routed"].items():
        if pin != "SCD" or before_slack is None or (instance, "CLK") not in sinks["ff"]:
            continue
        (launch, launch_pin), passed = launch_of(netlist, final, instance, pin)
        if launch == "-" or (launch, "CLK") not in sinks["ff"]:
            continue
        source = sinks["ff"][(launch, "CLK")]
        capture = sinks["ff"][(instance, "CLK")]
        branch = "same leaf" if source["leaf_driver"] == capture["leaf_driver"] else \
            "other root" if source["root_gate"] != capture["root_gate"] else "other leaf"
        pairs[branch].append((before_slack, float(capture["sink_min"]) - float(source["sink_min"]),
                              (instance, pin) in served))
    for branch in ("same leaf", "other leaf", "other root"):
        values = pairs.get(branch, [])
        if values:
            rows.append([branch, len(values), sum(value[2] for value in values),
                         sum(value[0] < 0.2 for value in values),
                         fmt(statistics.fmean(value[0] for value in values), 3),
                         fmt(statistics.fmean(value[1] for value in values), 3),
                         fmt(min(value[1] for value in values), 3), fmt(max(value[1] for value in values), 3)])
    say("Every SCD pin driven by a flop, by clock branch (hold ahead of the ECO, flow's extraction at ff; arrivals "
        "at ff, min RC)")
    say(table(rows, ["branch", "pins", "padded", "under_0.20", "mean_hold_ns", "mean_diff_ns", "min_diff_ns",
                     "max_diff_ns"]))
    rows = [row for row in endpoint_rows if (slack["ff_routed"].get((row[0], row[1])) or 1.0) < 0.16]
    missed = [[instance, pin, 0, "-", "-", fmt(value, 3), fmt(slack["ff_flow"][(instance, pin)], 3)]
              for (instance, pin), value in slack["ff_routed"].items()
              if value is not None and value < 0.16 and (instance, pin) not in served]
    say("Pins under 0.16 ns ahead of the ECO (flow's extraction at ff)")
    say(table([row[:7] for row in sorted(rows + missed, key=lambda row: slack["ff_routed"][(row[0], row[1])])],
              ["endpoint", "pin", "eco_buffers", "repeaters", "launch", "before_ns", "after_ns"]))
    say("")

    # CLOCK INSERTION BY SEGMENT
    for session, corner, column in (("ss", "ss_100C_1v60, max RC", "max"), ("ff", "ff_n40C_1v95, min RC", "min")):
        groups = {"registers": [], "SRAM clock pins": []}
        rootless = collections.defaultdict(list)
        for sink in timing[session]["sink"]:
            if sink["port"] != "clk":
                continue
            group = "SRAM clock pins" if "sram" in sink["master"] else "registers"
            total = number(sink[f"sink_{column}"])
            if total is None:
                raise CensusError(f"no clock arrival at {sink['instance']}/{sink['pin']} at {corner}")
            if sink["root_gate"] == "-":
                rootless[group].append(total)
                continue
            root = number(sink[f"root_{column}"])
            trunk = number(sink[f"trunk_{column}"])
            if root is None or trunk is None:
                raise CensusError(f"no clock arrival on the path to {sink['instance']}/{sink['pin']} at {corner}")
            groups[group].append((root, trunk - root, total - trunk, total))
        rows = []
        for group, values in groups.items():
            if not values:
                continue
            for index, segment in enumerate(("clk to root gate", "root gate and trunk", "leaves", "total")):
                rows.append([group, segment] + spread([value[index] for value in values]))
        for group, values in rootless.items():
            rows.append([group, "no root gate, total"] + spread(values))
        say(f"CLOCK INSERTION DELAY OF clk BY SEGMENT, {corner} ({column} arrival, rising edge at the sink, no derates)")
        say(table(rows, ["sinks", "segment", "count", "mean_ns", "min_ns", "max_ns", "spread_ns", "stdev_ns"]))
        rows = []
        gates = collections.defaultdict(list)
        for sink in timing[session]["sink"]:
            if sink["port"] == "clk" and sink["root_gate"] != "-":
                group = "SRAM" if "sram" in sink["master"] else "registers"
                gates[(sink["root_gate"], group)].append(
                    [number(sink[f"root_{column}"]), number(sink[f"trunk_{column}"]), number(sink[f"sink_{column}"])])
        for (gate, group), values in sorted(gates.items()):
            rows.append([gate, group, len(values), fmt(statistics.fmean(value[0] for value in values), 3),
                         fmt(statistics.fmean(value[1] - value[0] for value in values), 3),
                         fmt(statistics.fmean(value[2] - value[1] for value in values), 3),
                         fmt(statistics.fmean(value[2] for value in values), 3),
                         fmt(max(value[2] for value in values) - min(value[2] for value in values), 3)])
        say(table(rows, ["root gate", "sinks", "count", "to_root_ns", "trunk_ns", "leaves_ns", "total_ns",
                         "spread_ns"]))
        say("")

    rows = []
    for session, corner in (("ss", "ss, max RC"), ("ff", "ff, min RC")):
        split = collections.defaultdict(lambda: [0, 0.0, 0.0])
        for net in timing[session]["net"]:
            split[net["class"]][0] += 1
            split[net["class"]][1] += float(net["wire_pf"])
            split[net["class"]][2] += float(net["pin_pf"])
        for name in ("to_root", "trunk", "leaf", "clk_other", "pclk_other", "none_other"):
            if name in split:
                rows.append([corner, name, split[name][0], fmt(split[name][1], 3), fmt(split[name][2], 3)])
    say("CLOCK NET CAPACITANCE BY CLASS (pF; to_root: clk to the root gates, trunk: root gate outputs and the "
        "first buffers below them, leaf: the rest below the root gates)")
    say(table(rows, ["corner", "class", "nets", "wire_pf", "pin_pf"]))

    (out / "summary.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    try:
        main()
    except CensusError as error:
        print(f"CELL CENSUS FAIL: {error}")
        sys.exit(1)
