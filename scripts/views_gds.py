#!/usr/bin/env python3
"""Hand-off GDS of the block from the flow's merged GDS.

    python3 scripts/views_gds.py FLOW_GDS OUTPUT_GDS TOP
"""
import sys

import klayout.db

METALS = range(67, 73)           # li1 to met5
DRAWING = 20
PIN = 16

source, target, top_name = sys.argv[1:4]
layout = klayout.db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"{source} has no cell {top_name}")

# PIN SHAPES
# The flow writes the block's pins on the pin datatype alone, so a chip's
# wire that ends on a pin would not join the block's metal. Each pin shape
# is copied onto the drawing datatype of its layer.
copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer in METALS and info.datatype == PIN and not top.shapes(index).is_empty():
        top.shapes(layout.layer(info.layer, DRAWING)).insert(top.shapes(index))
        copied += top.shapes(index).size()

layout.write(target)
print(f"{target}: {copied} pin shapes copied onto the drawing datatype")
