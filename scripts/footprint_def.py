#!/usr/bin/env python3
"""Writes a layout's footprint: the die, rows, pins and SRAMs of its final DEF."""
import sys

DROPPED_SECTIONS = ("NETS", "SPECIALNETS", "VIAS", "BLOCKAGES", "NONDEFAULTRULES", "REGIONS", "GROUPS", "FILLS",
                    "PROPERTYDEFINITIONS")
DROPPED_LINES = ("TRACKS", "GCELLGRID")


def fail(text):
    print(f"FOOTPRINT FAIL: {text}")
    sys.exit(1)


def main():
    if len(sys.argv) != 6:
        fail("arguments are FINAL_DEF RESERVED_TRACKS MACRO OUTPUT FIRST_LINE")
    source, tracks_file, macro, output, first_line = sys.argv[1:]
    try:
        lines = open(source).read().splitlines()
        tracks = [line.split()[2] for line in open(tracks_file) if line.strip() and not line.startswith("#")]
    except (OSError, IndexError) as error:
        fail(f"cannot read {source} or {tracks_file}: {error}")

    # Sign-off's frozen check refuses a start without cells, so the SRAMs,
    # whose places are part of the footprint, stand in it as components.
    kept = [f"# {first_line}", f"# reserved met4 tracks, x in um: {' '.join(tracks)}"]
    section = None
    macros = []
    counts = {"DIEAREA": 0, "ROW": 0, "PINS": 0}
    for line in lines:
        words = line.split()
        word = words[0] if words else ""
        if section:
            if words[:2] == ["END", section]:
                if section == "PINS":
                    kept.append(line)
                section = None
            elif section == "PINS":
                kept.append(line)
                counts["PINS"] += word == "-"
            elif section == "COMPONENTS" and word == "-" and words[2:3] == [macro]:
                macros.append(line)
            continue
        if word in DROPPED_SECTIONS + ("PINS", "COMPONENTS"):
            section = word
            if word == "PINS":
                kept += [f"COMPONENTS {len(macros)} ;", *macros, "END COMPONENTS", line]
            continue
        if word in DROPPED_LINES or word.startswith("#"):
            continue
        if word in counts:
            counts[word] += 1
        kept.append(line)

    if section:
        fail(f"section {section} of {source} does not end")
    if kept[-1].strip() != "END DESIGN":
        fail(f"{source} does not end with END DESIGN")
    if not macros or not tracks:
        fail(f"no {macro} or no reserved track")
    for name, count in counts.items():
        if count == 0:
            fail(f"{source} has no {name}")
    with open(output, "w") as handle:
        handle.write("\n".join(kept) + "\n")
    print(f"footprint: die, {counts['ROW']} rows, {counts['PINS']} pins, {len(macros)} SRAMs and "
          f"{len(tracks)} reserved tracks from {source}")


main()
