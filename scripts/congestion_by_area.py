"""Overflow of a global route by area of the floorplan.

It serves the arrangement of two rows of three SRAMs, the candidate of
runs/floorplan_two_rows.rst, and stops on any other. It reads the router's
congestion report (one entry per congested gcell edge, with its capacity,
usage and box) and the placed macros of a DEF, and sums
the overflow over the outer channels, the band, the gaps and margins beside
each row, and the die margin. Given the route guides too, it counts the nets
whose guides cross the middle of each row in each channel.
"""
import re
import sys
from collections import defaultdict


def macro_boxes(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    boxes = []
    for match in re.finditer(r"- (\S+) sky130_sram_\S+ .*?\+ (?:FIXED|FIRM|PLACED) \( (\S+) (\S+) \) (\S+)", text):
        x, y = int(match.group(2)) / units, int(match.group(3)) / units
        boxes.append((x, y, x + 683.1, y + 416.54))
    return die, boxes


def area_of(x, y, die, boxes, margin):
    if x < die[0] + margin or x > die[2] - margin or y < die[1] + margin or y > die[3] - margin:
        return "die margin"
    rows = sorted({(b[1], b[3]) for b in boxes})
    columns = sorted({(b[0], b[2]) for b in boxes})
    for box in boxes:
        if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
            return "over an SRAM"
    if y < rows[0][0]:
        return "south channel"
    if y > rows[-1][1]:
        return "north channel"
    for index, (y0, y1) in enumerate(rows):
        if y0 <= y <= y1:
            row = "bottom" if index == 0 else "top"
            edges = [die[0]] + [edge for column in columns for edge in column] + [die[2]]
            names = ["west margin", "gap 1", "gap 2", "east margin"]
            for name, x0, x1 in zip(names, edges[0::2], edges[1::2]):
                if x0 <= x <= x1:
                    return f"{name}, {row} row"
    return "band"


def channel_crossings(guide_path, die, boxes):
    columns = sorted({(b[0], b[2]) for b in boxes})
    rows = sorted({(b[1], b[3]) for b in boxes})
    edges = [die[0]] + [edge for column in columns for edge in column] + [die[2]]
    channels = list(zip(["west margin", "gap 1", "gap 2", "east margin"], edges[0::2], edges[1::2]))
    cuts = [("bottom", (rows[0][0] + rows[0][1]) / 2), ("top", (rows[-1][0] + rows[-1][1]) / 2)]
    nets = {(name, row): set() for name, _, _ in channels for row, _ in cuts}
    net = None
    for line in open(guide_path):
        fields = line.split()
        if len(fields) == 1 and fields[0] not in "()":
            net = fields[0]
        elif len(fields) == 5:
            x0, y0, x1, y1 = (int(value) / 1000 for value in fields[:4])
            for row, y in cuts:
                if y0 < y < y1:
                    for name, left, right in channels:
                        if x0 < right and x1 > left:
                            nets[(name, row)].add(net)
    print(f"\n{'channel':14s} {'width':>7s} {'nets at the bottom row':>23s} {'at the top row':>15s}")
    for name, left, right in channels:
        print(f"{name:14s} {right - left:7.2f} {len(nets[(name, 'bottom')]):23d} {len(nets[(name, 'top')]):15d}")


def main():
    report, def_path = sys.argv[1:3]
    guide_path = sys.argv[3] if len(sys.argv) > 3 else None
    margin = 6.0
    die, boxes = macro_boxes(def_path)
    rows = {(box[1], box[3]) for box in boxes}
    columns = {(box[0], box[2]) for box in boxes}
    if len(boxes) != 6 or len(rows) != 2 or len(columns) != 3:
        print(f"expected 6 SRAMs in two rows of three in {def_path}, found {len(boxes)} in "
              f"{len(rows)} rows and {len(columns)} columns")
        return 1
    totals = defaultdict(lambda: [0, 0, 0, 0])
    entries = 0
    kind = None
    overflow = None
    for line in open(report):
        if line.startswith("violation type:"):
            kind = "H" if "Horizontal" in line else "V"
        elif "capacity:" in line:
            overflow = int(re.search(r"congestion:(-?\d+)", line).group(1))
        elif line.strip().startswith("bbox"):
            x0, y0, x1, y1 = map(float, re.findall(r"[\d.]+", line)[:4])
            area = area_of((x0 + x1) / 2, (y0 + y1) / 2, die, boxes, margin)
            column = 0 if kind == "H" else 2
            totals[area][column] += 1
            totals[area][column + 1] += overflow
            entries += 1
    if entries == 0:
        print(f"{report}: no congested edge")
    print(f"{'area':28s} {'H edges':>8s} {'H over':>7s} {'V edges':>8s} {'V over':>7s}")
    for area in sorted(totals, key=lambda name: -(totals[name][1] + totals[name][3])):
        h_edges, h_over, v_edges, v_over = totals[area]
        print(f"{area:28s} {h_edges:8d} {h_over:7d} {v_edges:8d} {v_over:7d}")
    all_over = sum(value[1] + value[3] for value in totals.values())
    print(f"{'total':28s} {sum(v[0] for v in totals.values()):8d} {sum(v[1] for v in totals.values()):7d} "
          f"{sum(v[2] for v in totals.values()):8d} {sum(v[3] for v in totals.values()):7d}  ({all_over} tracks)")
    if guide_path:
        channel_crossings(guide_path, die, boxes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
