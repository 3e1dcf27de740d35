#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# table entries for outlines and text, not drawn layers
ANNOTATIONS = ("BOUNDARY", "TEXT", "Die Area")

# placement status may only become firmer in the ECO, because the ECO step can lock the placement so that its
# incremental placer and router leave every cell where it is. a looser status would let a later step move a cell.
FIRMNESS = {"PLACED": 1, "FIRM": 2, "FIXED": 3, "COVER": 4}


class CheckError(Exception):
    pass


class Part:
    def __init__(self, name):
        self.name = name
        self.lines = []
        self.notes = []
        self.differences = []
        self.error = None
        self.seconds = 0.0

    @property
    def verdict(self):
        return "PASS" if self.error is None and not self.differences else "FAIL"


# database

def read_components(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except (OSError, UnicodeDecodeError) as error:
        raise CheckError(f"cannot read {path}: {error}")

    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    if not units:
        raise CheckError(f"{path}: no UNITS DISTANCE MICRONS line")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS\b", text, re.M | re.S)
    if not section:
        raise CheckError(f"{path}: no COMPONENTS section")
    declared = int(section.group(1))

    components = {}
    tokens = section.group(2).split()
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        name, component = parse_component(path, statement)
        if name in components:
            raise CheckError(f"{path}: component {name} appears twice")
        components[name] = component
        statement = []
    if statement:
        raise CheckError(f"{path}: COMPONENTS ends inside a statement: {' '.join(statement[:8])}")
    if len(components) != declared:
        raise CheckError(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    return int(units.group(1)), components


def parse_component(path, statement):
    if len(statement) < 3 or statement[0] != "-":
        raise CheckError(f"{path}: cannot parse component statement: {' '.join(statement[:8])}")
    name, master = statement[1], statement[2]
    status, location, orientation = "UNPLACED", None, None
    index = 3
    while index < len(statement):
        if statement[index] == "+" and index + 1 < len(statement):
            keyword = statement[index + 1]
            if keyword in FIRMNESS:
                fields = statement[index + 2:index + 7]
                if len(fields) < 5 or fields[0] != "(" or fields[3] != ")":
                    raise CheckError(f"{path}: cannot parse the placement of {name}")
                try:
                    location = (int(fields[1]), int(fields[2]))
                except ValueError:
                    raise CheckError(f"{path}: cannot parse the placement of {name}")
                status, orientation = keyword, fields[4]
                index += 7
                continue
            if keyword == "UNPLACED":
                status = keyword
        index += 1
    return name, (master, status, location, orientation)


def microns(location, units):
    return "(%.3f %.3f)" % (location[0] / units, location[1] / units) if location else "(unplaced)"


def compare_databases(part, base_path, eco_path):
    base_units, base = read_components(base_path)
    eco_units, eco = read_components(eco_path)
    part.lines.append(f"base {base_path}: {len(base)} instances")
    part.lines.append(f"ECO  {eco_path}: {len(eco)} instances")

    def same_place(base_location, eco_location):
        if base_location is None or eco_location is None:
            return base_location == eco_location
        return all(b * eco_units == e * base_units for b, e in zip(base_location, eco_location))

    firmer = {}
    for name in sorted(base):
        master, status, location, orientation = base[name]
        if name not in eco:
            part.differences.append(f"removed: {name} ({master}) at {microns(location, base_units)}")
            continue
        eco_master, eco_status, eco_location, eco_orientation = eco[name]
        if eco_master != master:
            part.differences.append(f"master changed: {name} {master} -> {eco_master}")
        if not same_place(location, eco_location):
            part.differences.append(f"moved: {name} ({master}) "
                                    f"{microns(location, base_units)} -> {microns(eco_location, eco_units)}")
        if eco_orientation != orientation:
            part.differences.append(f"orientation changed: {name} ({master}) {orientation} -> {eco_orientation}")
        if eco_status != status:
            if FIRMNESS.get(eco_status, 0) > FIRMNESS.get(status, 0) and status != "UNPLACED":
                firmer[f"{status} -> {eco_status}"] = firmer.get(f"{status} -> {eco_status}", 0) + 1
            else:
                part.differences.append(f"placement status changed: {name} ({master}) {status} -> {eco_status}")
    for name in sorted(set(eco) - set(base)):
        master, status, location, orientation = eco[name]
        part.differences.append(f"added: {name} ({master}) at {microns(location, eco_units)}")

    for change, count in sorted(firmer.items()):
        part.notes.append(f"placement status {change} on {count} instances (allowed, the placement is locked)")
    part.lines.append(f"{len(base)} instances compared: master, location and orientation")


# layer table

def read_layer_table(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot parse the layer table {path}: {error}")
    entries = []
    for element in root.iter():
        source = element.find("source")
        if source is None or source.text is None:
            continue
        match = re.search(r"(\d+)/(\d+)", source.text)
        if not match:
            continue
        # the kit's names repeat the numbers, as in "19   / 0     M1 drawing"
        name = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", element.findtext("name") or "").strip()
        entries.append((int(match.group(1)), int(match.group(2)), name))
    if not entries:
        raise CheckError(f"the layer table {path} lists no layers")
    return entries


def read_metal_stack(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF {path}: {error}")
    stack = []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\w+)\s*;", text, re.M):
        name, kind = match.groups()
        if kind == "ROUTING" or (stack and kind == "CUT"):
            stack.append(name)
    if not stack:
        raise CheckError(f"the technology LEF {path} has no routing layer")
    return stack


def front_end_layers(table, stack):
    front, metal, other = {}, {}, {}
    for layer, datatype, name in table:
        key = (layer, datatype)
        label = f"{name or 'unnamed'} {layer}/{datatype}"
        if name.split()[:1] and name.split()[0] in stack:
            metal[key] = label
        elif not name or name.startswith(ANNOTATIONS):
            other[key] = label
        else:
            front[key] = label
    if not front:
        raise CheckError("the layer table lists no layer below the first metal")
    return front, metal, other


# layout

def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {str(error).splitlines()[0]}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path}: expected one top cell, found {len(tops)}")
    return layout, tops[0]


def where(top, box, dbu):
    names = []
    for instance in top.each_overlapping_inst(box.enlarged(-1, -1)):
        # vias carry no instance name and are left out
        if instance.property(1) is not None:
            names.append(str(instance.property(1)))
        if len(names) == 3:
            break
    micron = box.to_dtype(dbu)
    text = f"at ({micron.left:.4f} {micron.bottom:.4f}; {micron.right:.4f} {micron.top:.4f})"
    return f"{text} near {', '.join(names)}" if names else text


def layers_of(layout):
    return {(info.layer, info.datatype): index
            for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


def compare_layouts(part, base_path, eco_path, table_path, lef_path, threads):
    table = read_layer_table(table_path)
    stack = read_metal_stack(lef_path)
    front, metal, other = front_end_layers(table, stack)
    part.lines.append(f"layer table {table_path}, metal stack from {lef_path} ({stack[0]} and up)")

    base, base_top = read_layout(base_path)
    eco, eco_top = read_layout(eco_path)
    part.lines.append(f"base {base_path}: top {base_top.name}, {base.cells()} cells")
    part.lines.append(f"ECO  {eco_path}: top {eco_top.name}, {eco.cells()} cells")
    if base_top.name != eco_top.name:
        part.notes.append(f"top cells are named {base_top.name} and {eco_top.name}")

    # a differing database unit is scaled, and only the shapes are compared
    scale = db.ICplxTrans(eco.dbu / base.dbu)
    if eco.dbu != base.dbu:
        part.notes.append(f"database units differ ({base.dbu} and {eco.dbu} um); the ECO is scaled")

    base_layers = layers_of(base)
    eco_layers = layers_of(eco)
    store = db.DeepShapeStore()
    store.threads = threads

    part.lines.append(f"{'layer':<22} {'base shapes':>12} {'ECO shapes':>12} {'XOR shapes':>11}  result")
    compared = 0
    failing, missing_layers = [], []
    for key in sorted(front):
        label = front[key]
        in_base, in_eco = key in base_layers, key in eco_layers
        if not in_base and not in_eco:
            continue
        compared += 1
        base_region = db.Region(base_top.begin_shapes_rec(base_layers[key]), store) if in_base else db.Region()
        eco_region = (db.Region(eco_top.begin_shapes_rec(eco_layers[key]), store, scale)
                      if in_eco else db.Region())
        base_count, eco_count = base_region.count(), eco_region.count()
        if not in_base or not in_eco:
            missing = "ECO" if in_base else "base"
            part.lines.append(f"{label:<22} {base_count:>12} {eco_count:>12} {'-':>11}  FAIL")
            missing_layers.append(f"{label}: layer missing from the {missing} GDS")
            failing.append(label)
            continue
        difference = base_region ^ eco_region
        xor_count = difference.count()
        result = "pass"
        if xor_count:
            result = "FAIL"
            for polygon in itertools.islice(difference.each(), 2):
                part.differences.append(f"{label}: shape differs {where(base_top, polygon.bbox(), base.dbu)}")
        elif base_count != eco_count:
            result = "FAIL"
            part.differences.append(f"{label}: same area, but {base_count} and {eco_count} shapes")
        if result == "FAIL":
            failing.append(label)
        part.lines.append(f"{label:<22} {base_count:>12} {eco_count:>12} {xor_count:>11}  {result}")

    part.differences[:0] = missing_layers
    absent_labels = [front[key] for key in sorted(front) if key not in base_layers and key not in eco_layers]
    if compared == 0:
        raise CheckError("no layer below the first metal is present in either GDS")
    part.lines.append(f"{compared} layers compared, "
                      f"{len(absent_labels)} front-end layers of the table absent from both files")
    if failing:
        part.lines.append(f"layers that differ: {', '.join(failing)}")

    listed = set(front) | set(metal) | set(other)
    present = set(base_layers) | set(eco_layers)
    skipped = [metal[key] for key in sorted(present & set(metal))]
    skipped += [other[key] for key in sorted(present & set(other))]
    unlisted = [f"{layer}/{datatype}" for layer, datatype in sorted(present - listed)]
    part.notes.append("shapes are polygons, boxes and paths; texts are not compared")
    if absent_labels:
        part.notes.append(f"front-end layers of the table absent from both files: {', '.join(absent_labels)}")
    part.notes.append(f"not compared, metal stack and annotations: {', '.join(skipped) or 'none'}")
    if unlisted:
        part.notes.append(f"not compared, missing from the layer table: {', '.join(unlisted)}")


# report

def run_part(part, action):
    start = time.monotonic()
    try:
        action()
    except CheckError as error:
        part.error = str(error)
    # a crash fails the part like any other check that cannot run
    except Exception as error:
        part.error = f"{type(error).__name__}: {error}"
    part.seconds = time.monotonic() - start


def report(parts, shown):
    lines = ["metal-only check"]
    for part in parts:
        lines.append("")
        lines.append(f"{part.name}: {part.verdict} ({part.seconds:.1f} s)")
        lines.extend(f"  {line}" for line in part.lines)
        lines.extend(f"  note: {note}" for note in part.notes)
        if part.error:
            lines.append(f"  ERROR: {part.error}")
        if part.differences:
            lines.append(f"  {len(part.differences)} differences, the first {min(shown, len(part.differences))}:")
            lines.extend(f"    {difference}" for difference in part.differences[:shown])
    verdict = "PASS" if all(part.verdict == "PASS" for part in parts) else "FAIL"
    lines.append("")
    lines.append(f"metal-only: {verdict}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Compare an ECO layout with its base: every instance must keep its master, location and "
                    "orientation, and every GDS layer below the first metal must hold the same shapes. "
                    "Exit status 0 on a pass, 1 on any difference, 2 when the check cannot run.")
    parser.add_argument("--base-def", required=True, help="final DEF of the base layout")
    parser.add_argument("--eco-def", required=True, help="final DEF of the ECO layout")
    parser.add_argument("--base-gds", required=True, help="GDS of the base layout")
    parser.add_argument("--eco-gds", required=True, help="GDS of the ECO layout")
    parser.add_argument("--layer-table", default=os.path.join(KIT, "KLayout", "asap7.lyp"),
                        help="KLayout layer properties of the kit (default: %(default)s)")
    parser.add_argument("--tech-lef", default=os.path.join(KIT, "lef", "asap7_tech_1x_201209.lef"),
                        help="technology LEF, whose first routing layer starts the metal stack (default: %(default)s)")
    parser.add_argument("--threads", type=int, default=4, help="threads of the layer XOR (default: %(default)s)")
    parser.add_argument("--show", type=int, default=10, help="differences listed per part (default: %(default)s)")
    parser.add_argument("--out", help="report file, also printed")
    arguments = parser.parse_args()

    database = Part("database")
    run_part(database, lambda: compare_databases(database, arguments.base_def, arguments.eco_def))
    layout = Part("gds")
    run_part(layout, lambda: compare_layouts(layout, arguments.base_gds, arguments.eco_gds, arguments.layer_table,
                                             arguments.tech_lef, arguments.threads))
    text = report([database, layout], arguments.show)
    sys.stdout.write(text)
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as stream:
            stream.write(text)

    if database.error or layout.error:
        return 2
    return 0 if database.verdict == layout.verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
