#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

CHAINS = 8
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__sdf")
FLOP = re.compile(r"^sky130_fd_sc_hd__s?e?df")
TIE = re.compile(r"^sky130_fd_sc_hd__conb")
CONSTANT = re.compile(r"^1'b[01]$")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf_|clkbuf_|bufbuf_|dlygate|clkdlybuf|dlymetal)")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|bufinv)")
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__(sd)?lclkp")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
DECLARATION = ("module", "endmodule", "wire", "input", "output", "inout", "assign", "//")

# The register of brx_sync and brx_reset_sync is the only one named stage
SYNC_FIRST_STAGE = re.compile(r"(^|\.)stage\[0\]\$")


def name(text):
    return text.strip().lstrip("\\")


def read_netlist(path):
    cells = {}
    sinks = defaultdict(list)
    drivers = {}
    with open(path) as netlist:
        text = re.sub(r"//[^\n]*", "", netlist.read())
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(DECLARATION):
            continue
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, instance = match.group(1), name(match.group(2))
        pins = {pin: name(net) for pin, net in PIN.findall(match.group(3))}
        cells[instance] = (cell, pins)
        for pin, net in pins.items():
            if pin in ("A", "SCD"):
                sinks[net].append((instance, pin))
            if pin in ("X", "Y", "GCLK", "HI", "LO"):
                drivers[net] = instance
    return cells, sinks, drivers


def clock_root(net, cells, drivers):
    """Port at the root of a clock net, through buffers, inverters and clock gates."""
    while net in drivers:
        cell, pins = cells[drivers[net]]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins.get("A", "")
        elif CLOCK_GATE.match(cell):
            net = pins.get("CLK", "")
        else:
            return f"{net} from {cell}"
    return net


def tied_clock(instance, cells, drivers):
    """Clock pin on a constant or a tie cell output, as a spare flop's is."""
    pins = cells[instance][1]
    net = pins.get("CLK", pins.get("CLK_N", ""))
    if CONSTANT.match(net):
        return True
    return net in drivers and TIE.match(cells[drivers[net]][0]) is not None


def scan_sinks(net, cells, sinks):
    """Scan data inputs and ports reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        net, inversions = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append((net, None, inversions))
        for instance, pin in sinks.get(net, []):
            cell, pins = cells[instance]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append((instance, cell, inversions))
            elif pin == "A" and BUFFER.match(cell):
                pending.append((pins.get("X", ""), inversions))
            elif pin == "A" and INVERTER.match(cell):
                pending.append((pins.get("Y", ""), inversions + 1))
    return found


def trace(index, cells, sinks, errors):
    chain = []
    inversions = 0
    net = f"scan_in[{index}]"
    seen = set()
    while True:
        found = scan_sinks(net, cells, sinks)
        if len(found) != 1:
            errors.append(f"chain {index}: {net} reaches {len(found)} scan inputs or ports after {len(chain)} flops")
            return chain, inversions, False
        target, cell, count = found[0]
        inversions += count
        if cell is None:
            if target != f"scan_out[{index}]":
                errors.append(f"chain {index}: ends at {target}")
                return chain, inversions, False
            return chain, inversions, True
        if target in seen:
            errors.append(f"chain {index}: loops back to {target}")
            return chain, inversions, False
        seen.add(target)
        chain.append(target)
        net = cells[target][1].get("Q", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("plusargs")
    arguments = parser.parse_args()

    cells, sinks, drivers = read_netlist(arguments.netlist)
    flops = {instance for instance, (cell, _) in cells.items() if FLOP.match(cell)}
    spares = {flop for flop in flops if tied_clock(flop, cells, drivers)}
    errors = []
    chains = []

    for index in range(CHAINS):
        chain, inversions, complete = trace(index, cells, sinks, errors)
        chains.append(chain)
        if inversions % 2:
            errors.append(f"chain {index}: inverts the data ({inversions} inverters)")
        clock = "pclk" if index == CHAINS - 1 else "clk"
        strays = [flop for flop in chain if clock_root(cells[flop][1].get("CLK", ""), cells, drivers) != clock]
        if strays:
            errors.append(f"chain {index}: {len(strays)} flops not on {clock}, first {strays[0]}")
        tied = [flop for flop in chain if flop in spares]
        if tied:
            errors.append(f"chain {index}: {len(tied)} flops with a tied clock, first {tied[0]}")
        if chain and SYNC_FIRST_STAGE.search(chain[-1]):
            errors.append(f"chain {index}: ends on the synchronizer stage {chain[-1]}")
        ending = chain[-1] if chain else "-"
        print(f"chain {index}: {len(chain)} flops, ends on {ending}{'' if complete else ' (broken)'}")

    chained = [flop for chain in chains for flop in chain]
    if len(set(chained)) != len(chained):
        errors.append("a flop sits in more than one chain")
    unchained = flops - spares - set(chained)
    if unchained:
        errors.append(f"{len(unchained)} flops are in no chain and their clock is not tied, first {sorted(unchained)[0]}")
    print(f"scan flops: {len(flops - spares)}, chained: {len(chained)}")
    print(f"spare flops: {len(spares - set(chained))} (clock tied), outside the chains")

    # Where the zeros pass the reset synchronizer outputs
    for index, chain in enumerate(chains):
        for position, flop in enumerate(chain):
            if re.search(r"reset_\w+\.stage\[\d+\]\$", flop):
                print(f"chain {index} position {position + 1}: {flop}")

    for error in errors:
        print(f"ERROR {error}")

    with open(arguments.plusargs, "w") as plusargs:
        plusargs.write(" ".join(f"+length{index}={len(chain)}" for index, chain in enumerate(chains)) + "\n")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
