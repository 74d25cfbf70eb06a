"""Copy the grid's feed points into the sign-off configuration, or check them.

The power grid hook writes power_sources.toml with the met5 strap ends. The
[power] table of the sign-off configuration must list exactly those points.
"""
import re
import sys
import tomllib

HEADER = """[power]
# Written by scripts/power_sources.py from the feed points that the power grid
# finds at both ends of every met5 strap, where the SoC feeds the block at its
# west and east edges (make power-sources)
"""


def main():
    mode, grid_file, config_file = sys.argv[1:4]
    with open(grid_file, "rb") as handle:
        grid = tomllib.load(handle)["sources"]
    with open(config_file, "rb") as handle:
        config = tomllib.load(handle)
    if mode == "--check":
        listed = config.get("power", {}).get("sources")
        if listed != grid:
            print(f"{config_file}: [power] sources differ from {grid_file}; run make power-sources")
            return 1
        counts = ", ".join(f"{net} {len(points)}" for net, points in grid.items())
        print(f"{config_file}: [power] sources match the grid ({counts})")
        return 0
    text = open(config_file).read()
    start = re.search(r"^\[power\]\n", text, re.M)
    if start is None:
        print(f"{config_file} has no [power] table")
        return 1
    rest = text[start.end():]
    following = re.search(r"^\[", rest, re.M)
    tail = rest[following.start():] if following else ""
    body = HEADER
    for net, points in grid.items():
        body += f"sources.{net} = [\n"
        for index in range(0, len(points), 2):
            pair = ", ".join(f'["{layer}", {x:.2f}, {y:.2f}]' for layer, x, y in points[index:index + 2])
            comma = "," if index + 2 < len(points) else ""
            body += f"  {pair}{comma}\n"
        body += "]\n"
    if tail:
        body += "\n"
    with open(config_file, "w") as handle:
        handle.write(text[:start.start()] + body + tail)
    return 0


if __name__ == "__main__":
    sys.exit(main())
