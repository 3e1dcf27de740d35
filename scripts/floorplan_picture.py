"""Floorplan pictures of routed DEF layouts in KLayout, shared by the top's and the partition's drawings."""

import os

import klayout.db as db
import klayout.lay as lay

WIDTH = 1200
MARGIN = 3.0
LINE_WIDTH = 3
OVERSAMPLING = 2

INSTANCE_NAME = 1
LABEL_SIZE = 12.0
LABEL_FONT = 2

SIGNAL_DATATYPE = 0
POWER_DATATYPE = 5

COLORS = {
    "background": "#101418",
    "power": "#4a5664",
    "M1": "#7a8490", "M2": "#4f7fc0", "M3": "#4fa060", "M4": "#c05a5a",
    "M5": "#c0a040", "M6": "#40a8a8", "M7": "#9a6ac0",
    "macro": "#7a4a10", "macro frame": "#ffc060", "over macro": "#94601c",
    "die frame": "#808890",
    "label": "#ffffff",
}


def kit_lefs(flow_home, macros=()):
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    lefs = [os.path.join(folder, "asap7_tech_1x_201209.lef")]
    lefs += [os.path.join(folder, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")]
    return lefs + [os.path.join(folder, f"{macro}.lef") for macro in macros]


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


def color(value):
    return int(value.lstrip("#"), 16)


def die_box(layout, top):
    return top.bbox_per_layer(layout.find_layer("OUTLINE"))


def shade_wires(layout, top, metals, blocks, drawn):
    """Move the wires over each block's region to the block's "over" layer."""
    for name in metals:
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


def add_label(shapes, text, box, dbu):
    # across wide blocks and down tall ones
    tall = box.height() > 1.5 * box.width()
    length, breadth = (box.height(), box.width()) if tall else (box.width(), box.height())
    shape = db.Text(text, db.Trans(db.Trans.R270 if tall else db.Trans.R0, box.center().to_v()))
    shape.size = round(min(LABEL_SIZE / dbu, 0.5 * breadth, 0.85 * length / len(text)))
    shape.halign = db.HAlign.HAlignCenter
    shape.valign = db.VAlign.VAlignCenter
    shapes.insert(shape)


class Picture:
    def __init__(self, layout):
        self.layout = layout
        self.view = lay.LayoutView()
        self.view.set_config("background-color", COLORS["background"])
        self.view.set_config("grid-visible", "false")
        self.view.set_config("text-font", str(LABEL_FONT))
        self.view.set_config("text-color", COLORS["label"])
        self.view.show_layout(layout, False)
        self.view.max_hier()
        self.view.clear_layers()

    def show(self, layer, fill, frame=None, dither=0, width=1):
        if layer is None:
            return
        info = self.layout.get_info(layer)
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = color(fill)
        node.frame_color = color(frame or fill)
        node.dither_pattern = dither
        node.width = width
        self.view.insert_layer(self.view.end_layers(), node)

    def save(self, path, die):
        dbu = self.layout.dbu
        area = db.DBox(die.to_dtype(dbu)).enlarged(MARGIN, MARGIN)
        height = round(WIDTH * area.height() / area.width())
        self.view.save_image_with_options(path, WIDTH, height, LINE_WIDTH, OVERSAMPLING, 0, area, False)
