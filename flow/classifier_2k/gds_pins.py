#!/usr/bin/env python3
"""Copy the pin shapes of the merged GDS onto drawn metal, outside the partition's own cell."""

# The derivative partition leaves cfg_node[8], the level-3 bank bit, unconnected inside, so that pin has no
# drawn metal under it. The partition's cell is kept exactly as its own sign-off judged it, and every other cell
# gets its pin shapes copied to the drawing datatype as in the 4,096 top.

import sys

import klayout.db as db

METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
DRAWING_DATATYPE = 0
PARTITION = "field_tree"


def main():
    source, target = sys.argv[1:3]
    layout = db.Layout()
    layout.read(source)
    if not layout.has_cell(PARTITION):
        sys.exit(f"{source}: no cell {PARTITION}")
    copied = 0
    for layer in METALS.values():
        pin = layout.find_layer(layer, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(layer, DRAWING_DATATYPE)
        for cell in layout.each_cell():
            if cell.name == PARTITION:
                continue
            shapes = cell.shapes(pin)
            copied += shapes.size()
            cell.shapes(drawing).insert(shapes)
    layout.write(target)
    print(f"{target}: {copied} pin shapes copied to drawn metal, {PARTITION} left as drawn")


if __name__ == "__main__":
    main()
