#!/usr/bin/env python3
"""check_footprint.py FOOTPRINT FINAL_DEF RESERVED_TRACKS: the parts of the footprint that sign-off's frozen
check does not compare, the supply pins and the reserved met4 tracks."""
import sys


def fail(text):
    print(f"MISS {text}")
    print("FOOTPRINT CHECK FAILED")
    sys.exit(1)


def supply_pins(path):
    """Each supply pin's DEF lines, from its name to its last shape or place."""
    pins = {}
    current = None
    inside = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words[:1] == ["PINS"]:
            inside = True
            continue
        if words[:2] == ["END", "PINS"]:
            break
        if not inside or not words:
            continue
        if words[0] == "-":
            current = words[1] if "SPECIAL" in words and ("POWER" in words or "GROUND" in words) else None
            if current:
                pins[current] = [" ".join(words)]
        elif current:
            pins[current].append(" ".join(words))
    if not inside:
        fail(f"{path} has no PINS section")
    return pins


def reserved_tracks(footprint, tracks_file):
    heading = "# reserved met4 tracks, x in um:"
    recorded = None
    for line in open(footprint):
        if line.startswith(heading):
            recorded = line[len(heading):].split()
    if not recorded:
        fail(f"{footprint} records no reserved tracks")
    try:
        built = [line.split()[2] for line in open(tracks_file) if line.strip() and not line.startswith("#")]
    except (OSError, IndexError) as error:
        fail(f"cannot read {tracks_file}: {error}")
    return recorded, built


def main():
    if len(sys.argv) != 4:
        fail("arguments are FOOTPRINT FINAL_DEF RESERVED_TRACKS")
    footprint, final, tracks_file = sys.argv[1:]

    # SUPPLY PINS
    kept = supply_pins(footprint)
    built = supply_pins(final)
    if not kept:
        fail(f"{footprint} has no supply pin")
    misses = 0
    for name in sorted(set(kept) | set(built)):
        if kept.get(name) != built.get(name):
            print(f"MISS supply pin {name} differs from the footprint")
            misses += 1
    shapes = sum(sum(line.startswith("+ LAYER") for line in lines) for lines in kept.values())
    print(f"supply pins: {len(kept)} with {shapes} shapes in the footprint, {len(built)} in the layout")

    # RESERVED TRACKS
    recorded, found = reserved_tracks(footprint, tracks_file)
    if recorded != found:
        print(f"MISS reserved met4 tracks: {len(found)} in the layout, {len(recorded)} in the footprint, "
              f"first difference at index {next((i for i, (a, b) in enumerate(zip(recorded, found)) if a != b), min(len(recorded), len(found)))}")
        misses += 1
    print(f"reserved met4 tracks: {len(found)}")

    print("FOOTPRINT CHECK FAILED" if misses else "FOOTPRINT CHECK PASSED")
    sys.exit(1 if misses else 0)


main()
