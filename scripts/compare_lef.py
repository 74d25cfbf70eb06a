#!/usr/bin/env python3
"""compare_lef.py [--obstructions-free] [--antenna-free] BASE.lef NEW.lef: the
same macro, pin by pin and in its obstructions; the order in which the pins
are written is free, with --obstructions-free so are the obstructions, and
with --antenna-free so are the pins' ANTENNA lines, which describe the wiring
inside the block behind each pin (their count of differing pins is printed)."""
import re
import sys


def read(path):
    text = open(path).read()
    first = text.find("\n  PIN ")
    obstructions = re.search(r"\n  OBS\n(.*?)\n  END", text, re.S)
    if first < 0 or obstructions is None:
        raise SystemExit(f"{path}: no pin or no obstruction section")
    pins = dict(re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S))
    tail = text[obstructions.end():]
    return text[:first], pins, obstructions.group(1), tail


arguments = sys.argv[1:]
obstructions_free = "--obstructions-free" in arguments
if obstructions_free:
    arguments.remove("--obstructions-free")
antenna_free = "--antenna-free" in arguments
if antenna_free:
    arguments.remove("--antenna-free")
if len(arguments) != 2:
    raise SystemExit("usage: compare_lef.py [--obstructions-free] [--antenna-free] BASE.lef NEW.lef")


def without_antenna(pin):
    if pin is None:
        return None
    return "\n".join(line for line in pin.split("\n") if not line.strip().startswith("ANTENNA"))


base, new = read(arguments[0]), read(arguments[1])
misses = []
if base[0] != new[0]:
    misses.append("the header differs (outline, class, site or foreign)")
antenna_differs = 0
for name in sorted(set(base[1]) | set(new[1])):
    if base[1].get(name) == new[1].get(name):
        continue
    if antenna_free and without_antenna(base[1].get(name)) == without_antenna(new[1].get(name)):
        antenna_differs += 1
    else:
        misses.append(f"pin {name} differs or is missing in one")
if antenna_free:
    print(f"{antenna_differs} pins differ in their antenna figures alone, as they may")
if base[2] != new[2]:
    if obstructions_free:
        print("the obstructions differ, as they may")
    else:
        misses.append("the obstructions differ")
if base[3] != new[3]:
    misses.append("the end of the macro differs")
for miss in misses:
    print(f"MISS {miss}")
print(f"{len(base[1])} and {len(new[1])} pins compared")
print("LEF COMPARISON " + ("FAILED" if misses else "PASSED"))
sys.exit(1 if misses else 0)
