#!/usr/bin/env python3
"""Draw the routed top as a floorplan picture, with nothing above M7."""

import os

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
MARGIN = 3.0
LINE_WIDTH = 3
OVERSAMPLING = 2

PARTITION_MASTER = "field_tree"
MACRO_MASTER = "fakeram7_256x256"

INSTANCE_NAME = 1
LABEL_SIZE = 12.0
LABEL_FONT = 2

SIGNAL_DATATYPE = 0
POWER_DATATYPE = 5
METALS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]

STYLE = {
    "background": "#101418",
    "power": "#4a5664",
    "M1": "#7a8490", "M2": "#4f7fc0", "M3": "#4fa060", "M4": "#c05a5a",
    "M5": "#c0a040", "M6": "#40a8a8", "M7": "#9a6ac0",
    "partition": "#1e3a78", "partition frame": "#9cc0ff", "over partition": "#2c4c90",
    "macro": "#7a4a10", "macro frame": "#ffc060", "over macro": "#94601c",
    "die frame": "#808890",
    "label": "#ffffff",
}


def read_layout(def_path, lefs):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.instance_property_name = INSTANCE_NAME
    config.special_routing_datatype = POWER_DATATYPE
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def find_layer(layout, name, datatype):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name and info.datatype == datatype:
            return index
    return None


def label(name):
    # every rule macro's own leaf is u_ram, so it goes by its wrapper's name
    parts = name.split(".")
    return parts[-2] if len(parts) > 1 else parts[0]


def color(value):
    return int(value.lstrip("#"), 16)


def main():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    lefs += [os.path.join(platform, f"{MACRO_MASTER}.lef"), os.path.abspath(os.environ["PARTITION_LEF"])]
    layout = read_layout(os.environ["LAYOUT_DEF"], lefs)
    top = layout.top_cell()
    dbu = layout.dbu

    drawn = {name: layout.layer(1000 + number, 0, name) for number, name in
             enumerate(["die", "partition", "macro", "over partition", "over macro",
                        "partition label", "macro label"])}
    outline = layout.find_layer("OUTLINE")
    die = top.bbox_per_layer(outline)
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
        labels.append((kind, label(inst.property(INSTANCE_NAME)), box))

    # top-level wires over a block are drawn in one shade of its fill, so the block reads as one piece
    for name in METALS:
        for datatype in (SIGNAL_DATATYPE, POWER_DATATYPE):
            layer = find_layer(layout, name, datatype)
            if layer is None:
                continue
            shapes = top.shapes(layer)
            wires = db.Region(shapes)
            shapes.clear()
            for kind, region in blocks.items():
                top.shapes(drawn["over " + kind]).insert(wires & region)
                wires -= region
            shapes.insert(wires)

    # labels across wide blocks and down tall ones
    for kind, text, box in labels:
        tall = box.height() > 1.5 * box.width()
        length, breadth = (box.height(), box.width()) if tall else (box.width(), box.height())
        shape = db.Text(text, db.Trans(db.Trans.R270 if tall else db.Trans.R0, box.center().to_v()))
        shape.size = round(min(LABEL_SIZE / dbu, 0.5 * breadth, 0.85 * length / len(text)))
        shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(drawn[kind + " label"]).insert(shape)

    view = lay.LayoutView()
    view.set_config("background-color", STYLE["background"])
    view.set_config("grid-visible", "false")
    view.set_config("text-font", str(LABEL_FONT))
    view.set_config("text-color", STYLE["label"])
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    def show(layer, fill, frame=None, dither=0, width=1):
        if layer is None:
            return
        info = layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = color(fill)
        node.frame_color = color(frame or fill)
        node.dither_pattern = dither
        node.width = width
        view.insert_layer(view.end_layers(), node)

    # drawing order, bottom first
    for name in METALS:
        show(find_layer(layout, name, POWER_DATATYPE), STYLE["power"])
    for name in METALS:
        show(find_layer(layout, name, SIGNAL_DATATYPE), STYLE[name])
    for kind in blocks:
        show(drawn[kind], STYLE[kind])
        show(drawn["over " + kind], STYLE["over " + kind])
        show(drawn[kind], STYLE[kind], STYLE[kind + " frame"], dither=1, width=3)
    show(drawn["die"], STYLE["background"], STYLE["die frame"], dither=1)

    # a text's origin mark takes the frame colour, so it is given the block's fill to hide it
    for kind in blocks:
        show(drawn[kind + " label"], STYLE["label"], STYLE[kind])

    area = db.DBox(die.to_dtype(dbu)).enlarged(MARGIN, MARGIN)
    height = round(WIDTH * area.height() / area.width())
    view.save_image_with_options(os.environ["LAYOUT_PNG"], WIDTH, height, LINE_WIDTH, OVERSAMPLING, 0, area, False)


if __name__ == "__main__":
    main()
