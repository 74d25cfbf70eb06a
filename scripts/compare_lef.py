#!/usr/bin/env python3
"""compare_lef.py [--obstructions-free] BASE.lef NEW.lef: the same macro, pin
by pin and in its obstructions; the order in which the pins are written is
free, and with --obstructions-free so are the obstructions."""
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
if len(arguments) != 2:
    raise SystemExit("usage: compare_lef.py [--obstructions-free] BASE.lef NEW.lef")
base, new = read(arguments[0]), read(arguments[1])
misses = []
if base[0] != new[0]:
    misses.append("the header differs (outline, class, site or foreign)")
for name in sorted(set(base[1]) | set(new[1])):
    if base[1].get(name) != new[1].get(name):
        misses.append(f"pin {name} differs or is missing in one")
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
