#!/usr/bin/env python3
"""Draw the routed partition as a floorplan picture, with nothing above M3."""

import os
import re
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import floorplan_picture as picture  # noqa: E402

MACRO_MASTERS = ["fakeram7_64x256", "fakeram_256x128"]
METALS = ["M1", "M2", "M3"]
SPARE = re.compile(r"spare_c(\d+)_")
SPARE_LABEL_SIZE = 4.0
SPARE_LABEL_GAP = 1.0

STYLE = dict(picture.COLORS)
STYLE.update({"rows": "#b8c2cc", "power over rows": "#a4aeb8",
              "M1 over rows": "#c8ced4", "M2 over rows": "#a8c0e4", "M3 over rows": "#a8d4b0",
              "spare": "#ff40e0"})

ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?")
SITE = re.compile(r"^SITE\s+(\S+)(.*?)^END\s+\1", re.MULTILINE | re.DOTALL)
SITE_SIZE = re.compile(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def site_sizes(lefs):
    sizes = {}
    for path in lefs:
        with open(path) as lef:
            for match in SITE.finditer(lef.read()):
                size = SITE_SIZE.search(match.group(2))
                if size:
                    sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def row_region(def_path, sites, dbu):
    # the DEF reader keeps no rows, so they are read from the DEF text
    region = db.Region()
    units = 1000.0
    with open(def_path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("ROW "):
                site, x, y, columns, lines, step_x, step_y = ROW.match(line).groups()
                width, height = sites[site]
                scale = 1.0 / (units * dbu)
                left, bottom = int(x) * scale, int(y) * scale
                right = left + ((int(columns) - 1) * int(step_x or 0) * scale) + width / dbu
                top = bottom + ((int(lines) - 1) * int(step_y or 0) * scale) + height / dbu
                region.insert(db.Box(round(left), round(bottom), round(right), round(top)))
            elif line.startswith("COMPONENTS"):
                break
    return region.merged()


def tint_wires(layout, top, metals, area):
    """Move the wires over area to new layers and return them by their old layer."""
    tinted = {}
    for name in metals:
        for datatype in (picture.SIGNAL_DATATYPE, picture.POWER_DATATYPE):
            layer = picture.find_layer(layout, name, datatype)
            if layer is None:
                continue
            shapes = top.shapes(layer)
            wires = db.Region(shapes)
            tinted[layer] = layout.layer(1100 + len(tinted), 0)
            top.shapes(tinted[layer]).insert(wires & area)
            shapes.clear()
            shapes.insert(wires - area)
    return tinted


def place_label(text, box, taken, dbu):
    # above the cluster, else below it; a label that would cover another cluster or label is left out
    gap = round(SPARE_LABEL_GAP / dbu)
    for y in (box.top + gap, box.bottom - gap - text.bbox().height()):
        placed = text.moved(box.left, y)
        if not any(placed.bbox().overlaps(other) for other in taken):
            return placed
    return None


def main():
    def_path = os.environ["LAYOUT_DEF"]
    lefs = picture.kit_lefs(os.environ["FLOW_HOME"], MACRO_MASTERS)
    layout = picture.read_layout(def_path, lefs)
    top = layout.top_cell()
    dbu = layout.dbu

    drawn = {name: layout.layer(1000 + number, 0, name) for number, name in
             enumerate(["die", "rows", "macro", "over macro", "macro label", "spare", "spare label"])}
    die = picture.die_box(layout, top)
    top.shapes(drawn["die"]).insert(die)

    # macros and spare-cell clusters
    macros = db.Region()
    labels = []
    clusters = {}
    loose_spares = 0
    for inst in top.each_inst():
        name = inst.property(picture.INSTANCE_NAME) or ""
        if inst.cell.name in MACRO_MASTERS:
            macros.insert(inst.bbox())
            labels.append((name, inst.bbox()))
        elif name.startswith("spare_"):
            match = SPARE.match(name)
            if match is None:
                loose_spares += 1
                continue
            box, count = clusters.get(int(match.group(1)), (db.Box(), 0))
            clusters[int(match.group(1))] = (box + inst.bbox(), count + 1)
    top.shapes(drawn["macro"]).insert(macros)

    rows = row_region(def_path, site_sizes(lefs), dbu) - macros
    top.shapes(drawn["rows"]).insert(rows)

    # spare clusters
    if clusters:
        print(f"spare clusters: {len(clusters)}, {sum(count for _, count in clusters.values())} cells")
    else:
        print("spare clusters: none found")
    if loose_spares:
        print(f"spare cells outside a spare_cNN_ cluster, not drawn: {loose_spares}")
    generator = db.TextGenerator.default_generator()
    magnification = SPARE_LABEL_SIZE / (generator.height() * generator.dbu())
    taken = [box for box, _ in clusters.values()]
    for number, (box, count) in sorted(clusters.items()):
        top.shapes(drawn["spare"]).insert(box)
        text = place_label(generator.text(f"{number:02d}", dbu, magnification), box, taken, dbu)
        if text is not None:
            top.shapes(drawn["spare label"]).insert(text)
            taken.append(text.bbox())
        outline = box.to_dtype(dbu)
        print(f"  c{number:02d}: {count} cells, ({outline.left:.2f}, {outline.bottom:.2f}) to "
              f"({outline.right:.2f}, {outline.top:.2f}) um{'' if text else ', not numbered'}")

    # wires over a macro are drawn in one shade of its fill, and wires over the rows in light tints of
    # their layer colours, so that the rows read as one light area
    picture.shade_wires(layout, top, METALS, {"macro": macros}, drawn)
    tinted = tint_wires(layout, top, METALS, rows)

    for name, box in labels:
        picture.add_label(top.shapes(drawn["macro label"]), name, box, dbu)

    view = picture.Picture(layout)

    # drawing order, bottom first
    view.show(drawn["rows"], STYLE["rows"])
    power = [picture.find_layer(layout, name, picture.POWER_DATATYPE) for name in METALS]
    signal = [picture.find_layer(layout, name, picture.SIGNAL_DATATYPE) for name in METALS]
    for layer in power:
        view.show(layer, STYLE["power"])
    for name, layer in zip(METALS, signal):
        view.show(layer, STYLE[name])
    for layer in power:
        view.show(tinted.get(layer), STYLE["power over rows"])
    for name, layer in zip(METALS, signal):
        view.show(tinted.get(layer), STYLE[name + " over rows"])
    view.show(drawn["macro"], STYLE["macro"])
    view.show(drawn["over macro"], STYLE["over macro"])
    view.show(drawn["macro"], STYLE["macro"], STYLE["macro frame"], dither=1, width=3)
    view.show(drawn["spare"], STYLE["spare"], dither=1, width=3)
    view.show(drawn["spare label"], STYLE["spare"])
    view.show(drawn["die"], STYLE["background"], STYLE["die frame"], dither=1)

    # a text's origin mark takes the frame colour, so it is given the macro's fill to hide it
    view.show(drawn["macro label"], STYLE["label"], STYLE["macro"])

    view.save(os.environ["LAYOUT_PNG"], die)


if __name__ == "__main__":
    main()
