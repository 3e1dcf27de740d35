#!/usr/bin/env python3
"""Draw the routed top as a floorplan picture, with nothing above M7."""

import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import floorplan_picture as picture  # noqa: E402

PARTITION_MASTER = "field_tree"
MACRO_MASTER = "fakeram7_256x256"
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

STYLE = dict(picture.COLORS)
STYLE.update({"partition": "#1e3a78", "partition frame": "#9cc0ff", "over partition": "#2c4c90"})


def label(name):
    # every rule macro's own leaf is u_ram, so it goes by its wrapper's name
    parts = name.split(".")
    return parts[-2] if len(parts) > 1 else parts[0]


def main():
    lefs = picture.kit_lefs(os.environ["FLOW_HOME"], [MACRO_MASTER])
    lefs.append(os.path.abspath(os.environ["PARTITION_LEF"]))
    layout = picture.read_layout(os.environ["LAYOUT_DEF"], lefs)
    top = layout.top_cell()

    drawn = {name: layout.layer(1000 + number, 0, name) for number, name in
             enumerate(["die", "partition", "macro", "over partition", "over macro",
                        "partition label", "macro label"])}
    die = picture.die_box(layout, top)
    top.shapes(drawn["die"]).insert(die)

    # partitions and rule macros
    blocks = {"partition": db.Region(), "macro": db.Region()}
    labels = []
    for inst in top.each_inst():
        master = inst.cell.name
        if master not in (PARTITION_MASTER, MACRO_MASTER):
            continue
        kind = "partition" if master == PARTITION_MASTER else "macro"
        box = inst.bbox()
        top.shapes(drawn[kind]).insert(box)
        blocks[kind].insert(box)
        labels.append((kind, label(inst.property(picture.INSTANCE_NAME)), box))

    # top-level wires over a block are drawn in one shade of its fill, so the block reads as one piece
    picture.shade_wires(layout, top, METALS, blocks, drawn)

    for kind, text, box in labels:
        picture.add_label(top.shapes(drawn[kind + " label"]), text, box, layout.dbu)

    view = picture.Picture(layout)

    # drawing order, bottom first
    for name in METALS:
        view.show(picture.find_layer(layout, name, picture.POWER_DATATYPE), STYLE["power"])
    for name in METALS:
        view.show(picture.find_layer(layout, name, picture.SIGNAL_DATATYPE), STYLE[name])
    for kind in blocks:
        view.show(drawn[kind], STYLE[kind])
        view.show(drawn["over " + kind], STYLE["over " + kind])
        view.show(drawn[kind], STYLE[kind], STYLE[kind + " frame"], dither=1, width=3)
    view.show(drawn["die"], STYLE["background"], STYLE["die frame"], dither=1)

    # a text's origin mark takes the frame colour, so it is given the block's fill to hide it
    for kind in blocks:
        view.show(drawn[kind + " label"], STYLE["label"], STYLE[kind])

    view.save(os.environ["LAYOUT_PNG"], die)


if __name__ == "__main__":
    main()
