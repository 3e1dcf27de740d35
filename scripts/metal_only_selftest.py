#!/usr/bin/env python3

import argparse
import os
import re
import shutil
import subprocess
import sys

import klayout.db as db

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import metal_only  # noqa: E402

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "metal_only.py")
DESIGN = "metal_only_test"
SITE = 54
ROW = 270
WIRE = 18

CELLS = [
    ("u_tap_0", "TAPCELL_ASAP7_75t_R", 0, 0, "N", "FIXED"),
    ("u_inv", "INVx1_ASAP7_75t_R", 2, 0, "N", "PLACED"),
    ("u_nand", "NAND2xp5_ASAP7_75t_R", 6, 0, "N", "PLACED"),
    ("u_buf", "BUFx2_ASAP7_75t_R", 11, 0, "N", "PLACED"),
    ("u_tap_1", "TAPCELL_ASAP7_75t_R", 0, 1, "FS", "FIXED"),
    ("u_flop", "DFFHQNx1_ASAP7_75t_L", 2, 1, "FS", "PLACED"),
    ("u_spare_inv", "INVx2_ASAP7_75t_R", 24, 1, "FS", "PLACED"),
    ("u_spare_nand", "NAND2xp5_ASAP7_75t_SL", 28, 1, "FS", "PLACED"),
]

# wires as (net, layer, x1, y1, x2, y2) in DEF units, vias as squares on their cut layer
WIRES = [
    ("n_inv", "M1", 243, 40, 243, 230),
    ("n_inv", "V1", 243, 135, 243, 135),
    ("n_inv", "M2", 243, 135, 460, 135),
    ("n_nand", "M2", 400, 405, 1200, 405),
    ("n_nand", "V2", 1200, 405, 1200, 405),
    ("n_nand", "M3", 1200, 405, 1200, 100),
]

# the ECO moves the M2 and M3 wires of n_nand and adds an M1 stub with its V1 at the spare inverter
ECO_WIRES = WIRES[:3] + [
    ("n_nand", "M2", 400, 441, 1400, 441),
    ("n_nand", "V2", 1400, 441, 1400, 441),
    ("n_nand", "M3", 1400, 441, 1400, 100),
    ("n_spare", "M1", 1350, 300, 1350, 500),
    ("n_spare", "V1", 1350, 441, 1350, 441),
]


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as stream:
            text = stream.read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*\n(?:.*\n)*?\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              text, re.M):
            sizes[name] = (round(float(width) * 1000), round(float(height) * 1000))
    return sizes


class Builder:
    def __init__(self, kit, out):
        self.kit = kit
        self.out = out
        libraries = ("R", "L", "SL")
        self.gds = [os.path.join(kit, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in libraries]
        self.sizes = macro_sizes(os.path.join(kit, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in libraries)
        table = metal_only.read_layer_table(os.path.join(kit, "KLayout", "asap7.lyp"))
        self.layers = {name: (layer, datatype) for layer, datatype, name in table}

    def layer(self, name):
        return self.layers[f"{name} drawing"]

    def write_def(self, path, cells, wires):
        width = 40 * SITE
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {DESIGN} ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {width} {2 * ROW} ) ;",
                 f"ROW ROW_0 asap7sc7p5t 0 0 N DO 40 BY 1 STEP {SITE} 0 ;",
                 f"ROW ROW_1 asap7sc7p5t 0 {ROW} FS DO 40 BY 1 STEP {SITE} 0 ;",
                 f"COMPONENTS {len(cells)} ;"]
        for name, master, column, row, orientation, status in cells:
            lines.append(f"    - {name} {master} + {status} ( {column * SITE} {row * ROW} ) {orientation} ;")
        lines.append("END COMPONENTS")
        nets = {}
        for net, layer, x1, y1, x2, y2 in wires:
            if layer.startswith("M"):
                nets.setdefault(net, []).append(f"{layer} ( {x1} {y1} ) ( {x2} {y2} )")
        lines.append(f"NETS {len(nets)} ;")
        for net, segments in nets.items():
            lines.append(f"    - {net}")
            lines.append(f"      + ROUTED {segments[0]}")
            lines.extend(f"      NEW {segment}" for segment in segments[1:])
            lines.append("      ;")
        lines.extend(["END NETS", "END DESIGN", ""])
        with open(path, "w") as stream:
            stream.write("\n".join(lines))

    def layout(self, cells, wires):
        layout = db.Layout()
        layout.dbu = 0.00025
        for path in self.gds:
            layout.read(path)
        top = layout.create_cell(DESIGN)
        scale = round(0.001 / layout.dbu)
        for name, master, column, row, orientation, status in cells:
            width, height = (size * scale for size in self.sizes[master])
            x, y = column * SITE * scale, row * ROW * scale
            # the DEF point is the lower left corner of the turned cell
            transform = {"N": db.Trans(db.Trans.R0, x, y), "FS": db.Trans(db.Trans.M0, x, y + height),
                         "FN": db.Trans(db.Trans.M90, x + width, y),
                         "S": db.Trans(db.Trans.R180, x + width, y + height)}[orientation]
            instance = top.insert(db.CellInstArray(layout.cell(master).cell_index(), transform))
            instance.set_property(1, name)
        for net, layer, x1, y1, x2, y2 in wires:
            half = WIRE // 2
            box = db.Box((min(x1, x2) - half) * scale, (min(y1, y2) - half) * scale,
                         (max(x1, x2) + half) * scale, (max(y1, y2) + half) * scale)
            top.shapes(layout.layer(*self.layer(layer))).insert(box)
        return layout, top

    def write_gds(self, layout, top, path):
        options = db.SaveLayoutOptions()
        options.select_cell(top.cell_index())
        layout.write(path, options)

    def build(self, name, cells=CELLS, wires=WIRES, edit=None):
        folder = os.path.join(self.out, name)
        os.makedirs(folder, exist_ok=True)
        definition, stream = os.path.join(folder, f"{DESIGN}.def"), os.path.join(folder, f"{DESIGN}.gds")
        self.write_def(definition, cells, wires)
        layout, top = self.layout(cells, wires)
        if edit:
            edit(self, layout, top)
        self.write_gds(layout, top, stream)
        return definition, stream


# edits of the ECO layout

def replace(cells, name, **fields):
    order = ("name", "master", "column", "row", "orientation", "status")
    return [tuple(fields.get(key, value) for key, value in zip(order, cell)) if cell[0] == name else cell
            for cell in cells]


def widen_one_shape(layer_name):
    def edit(builder, layout, top):
        index = layout.find_layer(*builder.layer(layer_name))
        for instance in top.each_inst():
            if instance.property(1) == "u_nand":
                # the cell is flattened first, so that only this copy changes and the hierarchy differs too
                instance.flatten()
                break
        shape = next(iter(top.shapes(index).each()))
        polygon = shape.polygon
        shape.delete()
        top.shapes(index).insert(polygon.bbox().enlarged(8, 0))
    return edit


def drop_layer(layer_name):
    def edit(builder, layout, top):
        layout.delete_layer(layout.find_layer(*builder.layer(layer_name)))
    return edit


def outline_mismatches(gds, cells, builder):
    layout = db.Layout()
    layout.read(gds)
    outline = layout.find_layer(*builder.layer("BOUNDARY"))
    corners = {}
    for instance in layout.top_cell().each_inst():
        corner = instance.dbbox_per_layer(outline).p1
        corners[instance.property(1)] = (round(corner.x * 1000), round(corner.y * 1000))
    return [name for name, master, column, row, orientation, status in cells
            if corners.get(name) != (column * SITE, row * ROW)]


def metal_changes(base_gds, eco_gds, builder):
    base, eco = db.Layout(), db.Layout()
    base.read(base_gds)
    eco.read(eco_gds)
    changed = []
    for name in ("M1", "M2", "M3"):
        key = builder.layer(name)
        regions = [db.Region(layout.top_cell().begin_shapes_rec(layout.layer(*key))) for layout in (base, eco)]
        if not (regions[0] ^ regions[1]).is_empty():
            changed.append(name)
    return changed


def main():
    parser = argparse.ArgumentParser(
        description="Build small base and ECO layouts from the kit's cells and run the metal-only check on each "
                    "pair; exit status 1 when any case does not end as expected.")
    parser.add_argument("--kit", default=metal_only.KIT, help="ASAP7 platform folder (default: %(default)s)")
    parser.add_argument("--out", required=True, help="work folder, emptied first")
    parser.add_argument("--threads", type=int, default=2, help="threads of the check (default: %(default)s)")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.out, ignore_errors=True)
    builder = Builder(arguments.kit, arguments.out)
    table = os.path.join(arguments.kit, "KLayout", "asap7.lyp")
    base_def, base_gds = builder.build("base")

    def copy(name):
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        shutil.copy(base_def, folder)
        shutil.copy(base_gds, folder)
        return os.path.join(folder, f"{DESIGN}.def"), os.path.join(folder, f"{DESIGN}.gds")

    def write(name, file_name, text):
        path = os.path.join(arguments.out, name, file_name)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as stream:
            stream.write(text)
        return path

    with open(base_def) as stream:
        base_text = stream.read()
    with open(table) as stream:
        table_text = stream.read()
    metal_table = ('<?xml version="1.0" encoding="utf-8"?>\n<layer-properties>\n'
                   + "".join(f" <properties><source>{layer}/{datatype}@1</source><name>{name} drawing</name>"
                             "</properties>\n" for name, (layer, datatype) in
                             ((name, builder.layer(name)) for name in ("M1", "M2", "M3")))
                   + "</layer-properties>\n")

    # each case: name, ECO DEF and GDS, layer table, expected exit status, texts the report must hold
    cases = [
        ("identical copies", *copy("identical"), table, 0, ["database: PASS", "gds: PASS"]),
        ("cell moved by one site", *builder.build("moved", replace(CELLS, "u_nand", column=7)), table, 1,
         ["moved: u_nand (NAND2xp5_ASAP7_75t_R) (0.324 0.000) -> (0.378 0.000)", "gds: FAIL",
          "Gate drawing 7/0: shape differs"]),
        ("cell resized to another drive", *builder.build("resized_drive", replace(CELLS, "u_inv",
                                                         master="INVx2_ASAP7_75t_R")), table, 1,
         ["master changed: u_inv INVx1_ASAP7_75t_R -> INVx2_ASAP7_75t_R", "gds: FAIL"]),
        ("cell swapped to another threshold", *builder.build("resized_threshold", replace(CELLS, "u_buf",
                                                             master="BUFx2_ASAP7_75t_L")), table, 1,
         ["master changed: u_buf BUFx2_ASAP7_75t_R -> BUFx2_ASAP7_75t_L", "LVT drawing 98/0: shape differs",
          "layers that differ: LVT drawing 98/0\n"]),
        ("cell turned", *builder.build("turned", replace(CELLS, "u_nand", orientation="FN")), table, 1,
         ["orientation changed: u_nand (NAND2xp5_ASAP7_75t_R) N -> FN"]),
        ("cell added", *builder.build("added", CELLS + [("u_added", "INVx1_ASAP7_75t_R", 16, 0, "N", "PLACED")]),
         table, 1, ["added: u_added (INVx1_ASAP7_75t_R)", "gds: FAIL"]),
        ("cell removed", *builder.build("removed", [cell for cell in CELLS if cell[0] != "u_spare_nand"]), table, 1,
         ["removed: u_spare_nand (NAND2xp5_ASAP7_75t_SL)", "SLVT drawing 97/0: layer missing from the ECO GDS"]),
        ("one gate shape widened", *builder.build("gate_shape", edit=widen_one_shape("Gate")), table, 1,
         ["database: PASS", "Gate drawing 7/0: shape differs", "layers that differ: Gate drawing 7/0\n"]),
        ("one active shape widened", *builder.build("active_shape", edit=widen_one_shape("Active")), table, 1,
         ["database: PASS", "Active drawing 11/0: shape differs", "layers that differ: Active drawing 11/0\n"]),
        ("implant layer missing", *builder.build("missing_layer", edit=drop_layer("Nselect")), table, 1,
         ["Nselect drawing 12/0: layer missing from the ECO GDS"]),
        ("wiring changed on M1 to M3", *builder.build("metal", wires=ECO_WIRES), table, 0,
         ["database: PASS", "gds: PASS", "M3 drawing 30/0"]),
        ("placement locked", write("locked", f"{DESIGN}.def", base_text.replace("+ PLACED", "+ FIXED")), base_gds,
         table, 0, ["placement status PLACED -> FIXED on 6 instances"]),
        ("tap cell unlocked", write("unlocked", f"{DESIGN}.def", base_text.replace(
            "u_tap_0 TAPCELL_ASAP7_75t_R + FIXED", "u_tap_0 TAPCELL_ASAP7_75t_R + PLACED")), base_gds, table, 1,
         ["placement status changed: u_tap_0 (TAPCELL_ASAP7_75t_R) FIXED -> PLACED"]),
        ("unparsed placement", write("unparsed", f"{DESIGN}.def", base_text.replace(
            "u_inv INVx1_ASAP7_75t_R + PLACED ( 108 0 )", "u_inv INVx1_ASAP7_75t_R + PLACED ( 108 )")), base_gds,
         table, 2, ["ERROR: ", "cannot parse the placement of u_inv"]),
        ("unreadable GDS", base_def, write("unreadable", f"{DESIGN}.gds", "not a stream file\n"), table, 2,
         ["gds: FAIL", "ERROR: cannot read"]),
        ("layer table without front-end layers", base_def, base_gds, write("metal_table", "metal.lyp", metal_table),
         2, ["ERROR: the layer table lists no layer below the first metal"]),
        ("layer table cut short", base_def, base_gds, write("cut_table", "cut.lyp", table_text[:len(table_text) // 2]),
         2, ["ERROR: cannot parse the layer table"]),
    ]

    # the base has to match its DEF, and the wiring case passes only if its metal really changed
    misplaced = outline_mismatches(base_gds, CELLS, builder)
    if misplaced:
        print(f"miss  base layout: the GDS places {', '.join(misplaced)} away from the DEF")
        return 1
    changed = metal_changes(base_gds, os.path.join(arguments.out, "metal", f"{DESIGN}.gds"), builder)

    misses = []
    for name, eco_def, eco_gds, layer_table, expected, texts in cases:
        folder = os.path.dirname(eco_def) if eco_def != base_def else os.path.dirname(eco_gds)
        report = os.path.join(folder, "report.txt")
        run = subprocess.run([sys.executable, CHECK, "--base-def", base_def, "--eco-def", eco_def,
                              "--base-gds", base_gds, "--eco-gds", eco_gds, "--layer-table", layer_table,
                              "--tech-lef", os.path.join(arguments.kit, "lef", "asap7_tech_1x_201209.lef"),
                              "--threads", str(arguments.threads), "--out", report],
                             capture_output=True, text=True)
        output = run.stdout + run.stderr
        problems = []
        if run.returncode != expected:
            problems.append(f"exit status {run.returncode}, expected {expected}")
        problems += [f"report lacks {text.strip()!r}" for text in texts if text not in output]
        if name.startswith("wiring") and changed != ["M1", "M2", "M3"]:
            problems.append(f"the ECO wiring differs on {', '.join(changed) or 'no metal'}, not on M1, M2 and M3")
        verdict = "FAIL" if expected else "PASS"
        if problems:
            misses.append(name)
            print(f"miss  {name}: {'; '.join(problems)}")
            print("\n".join(f"      {line}" for line in output.splitlines()[-25:]))
        else:
            print(f"ok    {name}: {verdict}, exit {run.returncode}, report holds "
                  f"{' | '.join(text.strip() for text in texts)}")

    print(f"metal-only selftest: {len(cases) - len(misses)} of {len(cases)} cases as expected")
    if misses:
        print(f"misses: {', '.join(misses)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
