#!/usr/bin/env python3
"""Power grid and bump pads as routed: strap and via tables from a DEF, and the bump plan checked against it."""

import argparse
import csv
import os
import re
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

# the bump script is imported for its pad geometry, and no bytecode is left beside it
sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import bump_plan  # noqa: E402

POINT = r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)"
WIRE = re.compile(rf"^(?:\+\s+ROUTED|NEW)\s+(\S+)\s+(\d+)(?:\s+\+\s+SHAPE\s+(\w+))?\s+{POINT}\s*(.*?)\s*;?\s*$")
SECOND = re.compile(rf"^{POINT}$")


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.vias = {}
        self.components = {}
        self.wires = []
        self.via_uses = []


def statements(lines, first):
    """The ';'-terminated statements of a DEF section, with their first line numbers."""
    text, start = [], first
    for number, line in enumerate(lines, first):
        if not text:
            start = number
        text.append(line.strip())
        if line.rstrip().endswith(";"):
            yield start, " ".join(text)
            text = []
    if text:
        raise ValueError(f"line {start}: statement without ';'")


def via_definition(text):
    fields = {}
    for key, count in (("LAYERS", 3), ("CUTSIZE", 2), ("CUTSPACING", 2), ("ROWCOL", 2)):
        found = re.search(rf"\+ {key}((?:\s+\S+){{{count}}})", text)
        if found:
            fields[key] = found.group(1).split()
    if "LAYERS" in fields:
        if "CUTSIZE" not in fields or "CUTSPACING" not in fields or "ROWCOL" not in fields:
            raise ValueError(f"generated via without its cut array: {text[:80]}")
        bottom, cut, top = fields["LAYERS"]
        size = [int(value) for value in fields["CUTSIZE"]]
        spacing = [int(value) for value in fields["CUTSPACING"]]
        rows, columns = (int(value) for value in fields["ROWCOL"])
        return {"bottom": bottom, "cut": cut, "top": top, "size": tuple(size),
                "pitch": (size[0] + spacing[0], size[1] + spacing[1]), "array": (rows, columns)}
    rects = defaultdict(list)
    for layer, *box in re.findall(r"\+ RECT (\S+) \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text):
        rects[layer].append(tuple(int(value) for value in box))
    cuts = [layer for layer in rects if layer.startswith("V")]
    metals = sorted((layer for layer in rects if layer.startswith("M")), key=lambda name: int(name[1:]))
    if len(cuts) != 1 or len(metals) != 2:
        raise ValueError(f"via without one cut layer and two metals: {text[:80]}")
    boxes = rects[cuts[0]]
    xs = sorted({box[0] for box in boxes})
    ys = sorted({box[1] for box in boxes})
    pitch = (min((b - a for a, b in zip(xs, xs[1:])), default=0), min((b - a for a, b in zip(ys, ys[1:])), default=0))
    return {"bottom": metals[0], "cut": cuts[0], "top": metals[1],
            "size": (boxes[0][2] - boxes[0][0], boxes[0][3] - boxes[0][1]), "pitch": pitch,
            "array": (len(ys), len(xs))}


def tech_vias(path, dbu):
    """The fixed vias of the technology LEF, in the DEF's units."""
    if not Path(path).is_file():
        raise SystemExit(f"missing {path}")
    vias = {}
    for name, body in re.findall(r"^VIA (\S+).*?$(.*?)^END \1\s*$", Path(path).read_text(), re.M | re.S):
        text = []
        layer = None
        for line in body.splitlines():
            fields = line.replace(";", " ").split()
            if fields[:1] == ["LAYER"]:
                layer = fields[1]
            elif fields[:1] == ["RECT"] and layer:
                corners = [round(float(value) * dbu) for value in fields[1:5]]
                text.append(f"+ RECT {layer} ( {corners[0]} {corners[1]} ) ( {corners[2]} {corners[3]} )")
        # a via of another build stays out, and a wire that uses it fails as undefined
        try:
            vias[name] = via_definition(" ".join(text))
        except ValueError:
            continue
    return vias


def read_def(path, cells=(), tech_lef=None):
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"missing {path}")
    layout = Layout()
    lines = path.read_text().splitlines()
    sections = {}
    for number, line in enumerate(lines):
        word = line.split(" ", 1)[0]
        if word in ("VIAS", "COMPONENTS", "SPECIALNETS"):
            sections[word] = [number + 1]
        elif word == "END" and line.split()[1:2] and line.split()[1] in sections:
            sections[line.split()[1]].append(number)
        elif word == "UNITS":
            layout.dbu = int(line.split()[3])
        elif word == "DIEAREA":
            layout.die = tuple(int(value) for value in re.findall(r"-?\d+", line))
    for name in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if len(sections.get(name, [])) != 2:
            raise SystemExit(f"{path}: no complete {name} section")
    if layout.dbu is None or layout.die is None or len(layout.die) != 4:
        raise SystemExit(f"{path}: no UNITS or DIEAREA")

    if tech_lef:
        layout.vias.update(tech_vias(tech_lef, layout.dbu))
    try:
        first, last = sections["VIAS"]
        for number, text in statements(lines[first:last], first + 1):
            name = text.split()[1]
            layout.vias[name] = via_definition(text)

        first, last = sections["COMPONENTS"]
        for number, text in statements(lines[first:last], first + 1):
            fields = text.split()
            if len(fields) > 2 and fields[2] in cells:
                place = re.search(r"\+ (?:FIXED|PLACED) \( (\S+) (\S+) \) (\S+)", text)
                if not place:
                    raise ValueError(f"line {number}: {fields[1]} is not placed")
                layout.components[fields[1]] = (fields[2], int(place.group(1)), int(place.group(2)), place.group(3))

        first, last = sections["SPECIALNETS"]
        net = None
        for number, line in enumerate(lines[first:last], first + 1):
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1]
                continue
            if text.startswith("+ USE") or not text:
                continue
            found = WIRE.match(text)
            if not found or net is None:
                raise ValueError(f"line {number}: cannot read {text[:100]}")
            layer, width, shape, x0, y0, rest = found.groups()
            x0, y0 = int(x0), int(y0)
            second = SECOND.match(rest)
            if second:
                x1 = x0 if second.group(1) == "*" else int(second.group(1))
                y1 = y0 if second.group(2) == "*" else int(second.group(2))
                layout.wires.append((net, layer, int(width), shape or "", x0, y0, x1, y1))
            elif rest and " " not in rest:
                if rest not in layout.vias:
                    raise ValueError(f"line {number}: via {rest} is not defined")
                layout.via_uses.append((net, rest, x0, y0))
            else:
                raise ValueError(f"line {number}: cannot read {text[:100]}")
    except ValueError as error:
        raise SystemExit(f"{path}: {error}")
    if not layout.wires:
        raise SystemExit(f"{path}: no special wiring")
    return layout


def box(wire):
    """A special wire as a rectangle; special wires end flush with their end points."""
    _, _, width, _, x0, y0, x1, y1 = wire
    half = width // 2
    if x0 == x1:
        return (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
    if y0 == y1:
        return (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
    raise SystemExit(f"diagonal special wire {wire}")


def um(value, dbu):
    return f"{value / dbu:.3f}"


# grid tables

def period(centres):
    """The shortest shift that maps at least four fifths of the centre lines onto others."""
    present = set(centres)
    candidates = sorted({b - a for index, a in enumerate(centres) for b in centres[index + 1:index + 13]})
    for pitch in candidates:
        if pitch > (centres[-1] - centres[0]) / 2:
            break
        movable = [centre for centre in centres if centre + pitch <= centres[-1]]
        if sum(1 for centre in movable if centre + pitch in present) >= 0.8 * len(movable):
            return pitch
    return 0


def strap_rows(layout, skip):
    """One row a layer, net, width and direction: count, span, pitch and the centre lines modulo the pitch."""
    groups = defaultdict(list)
    for wire in layout.wires:
        net, layer, width, shape, x0, y0, x1, y1 = wire
        if width == 0 or shape == "DRCFILL" or skip(wire):
            continue
        direction = "vertical" if x0 == x1 else "horizontal"
        centre = x0 if x0 == x1 else y0
        groups[(layer, net, width, shape, direction)].append((centre, box(wire)))
    rows = []
    for (layer, net, width, shape, direction), items in sorted(groups.items(),
                                                                key=lambda item: (int(item[0][0][1:]), item[0][1:])):
        centres = sorted({centre for centre, _ in items})
        pitch = period(centres)
        origin = layout.die[0] if direction == "vertical" else layout.die[1]
        residues = Counter((centre - origin) % pitch for centre in centres) if pitch else Counter()
        boxes = [item[1] for item in items]
        low = min(b[1] if direction == "vertical" else b[0] for b in boxes)
        high = max(b[3] if direction == "vertical" else b[2] for b in boxes)
        main = [residue for residue, count in residues.most_common() if count >= max(2, len(centres) // 20)]
        rows.append({
            "layer": layer, "net": net, "shape": shape.lower(), "direction": direction,
            "width_um": um(width, layout.dbu), "segments": len(items), "lines": len(centres),
            "pitch_um": um(pitch, layout.dbu),
            "offsets_um": " ".join(um(residue, layout.dbu) for residue in sorted(main)),
            "off_pitch_lines": sum(count for residue, count in residues.items() if residue not in main),
            "first_um": um(centres[0] - origin, layout.dbu), "last_um": um(centres[-1] - origin, layout.dbu),
            "span_um": f"{um(low, layout.dbu)} {um(high, layout.dbu)}"})
    return rows


def via_rows(layout, skip):
    groups = defaultdict(lambda: [0, Counter()])
    for net, name, x, y in layout.via_uses:
        if skip((net, name, x, y)):
            continue
        via = layout.vias[name]
        key = (via["bottom"], via["top"], net, via["size"], via["pitch"])
        groups[key][0] += 1
        groups[key][1][via["array"]] += 1
    rows = []
    for (bottom, top, net, size, pitch), (count, arrays) in sorted(
            groups.items(), key=lambda item: (int(item[0][0][1:]), item[0][2], item[0][3:])):
        rows.append({"layers": f"{bottom}-{top}", "net": net, "count": count,
                     "cut_um": f"{um(size[0], layout.dbu)} x {um(size[1], layout.dbu)}",
                     "cut_pitch_um": " x ".join(um(value, layout.dbu) if value else "-" for value in pitch),
                     "cuts_rows_by_columns": " ".join(f"{cut_rows}x{cut_columns}" for (cut_rows, cut_columns), _ in
                                                      sorted(arrays.items(), key=lambda item: -item[1])[:4])
                     + (" ..." if len(arrays) > 4 else "")})
    return rows


def macro_size(lef, cell):
    if not Path(lef).is_file():
        raise SystemExit(f"missing {lef}")
    found = re.search(rf"MACRO {re.escape(cell)}\b.*?SIZE (\S+) BY (\S+) ;", Path(lef).read_text(), re.S)
    if not found:
        raise SystemExit(f"{lef}: no SIZE of {cell}")
    return float(found.group(1)), float(found.group(2))


def instance_rows(layout, cell, size):
    """The grid's reach into each instance of a block: the top's straps over it and the via arrays onto its pins."""
    width, height = (round(value * layout.dbu) for value in size)
    rows = []
    for name, (master, x, y, orient) in sorted(layout.components.items()):
        if master != cell:
            continue
        if orient not in ("N", "S", "FN", "FS"):
            raise SystemExit(f"{name}: orientation {orient} turns the block")
        inside = (x, y, x + width, y + height)
        row = {"instance": name, "origin_um": f"{um(x, layout.dbu)} {um(y, layout.dbu)}", "orient": orient}
        for net in sorted({wire[0] for wire in layout.wires}):
            crossing = [wire for wire in layout.wires if wire[0] == net and wire[1] == "M6" and wire[2] > 0
                        and wire[5] == wire[7] and inside[1] < wire[5] < inside[3]
                        and box(wire)[0] <= inside[0] and box(wire)[2] >= inside[2]]
            vias = [use for use in layout.via_uses if use[0] == net and layout.vias[use[1]]["bottom"] == "M5"
                    and layout.vias[use[1]]["top"] == "M6"
                    and inside[0] <= use[2] <= inside[2] and inside[1] <= use[3] <= inside[3]]
            row[f"{net}_M6_straps"] = len(crossing)
            row[f"{net}_M5_M6_vias"] = len(vias)
        rows.append(row)
    if not rows:
        raise SystemExit(f"no instance of {cell} in the layout")
    return rows


def write_csv(path, rows):
    with open(path, "w", newline="") as handle:
        table = csv.DictWriter(handle, fieldnames=list(rows[0]))
        table.writeheader()
        table.writerows(rows)


def grid_command(args):
    cells = [args.block] if args.block else []
    layout = read_def(args.def_file, cells, args.tech_lef)
    pads = []
    if args.bumps:
        plan = bump_plan.settings(args.config, args.outline)
        pads = [pad_box(layout, plan, x, y) for _, _, x, y in bump_plan.bumps(plan)]

    def on_pad(wire):
        return any(contains(pad, box(wire)) for pad in pads) if wire[2] else False

    def pad_via(use):
        return any(contains(pad, (use[2], use[3], use[2], use[3])) for pad in pads) and \
            layout.vias[use[1]]["top"] == "M9"

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    straps = strap_rows(layout, on_pad)
    vias = via_rows(layout, pad_via)
    write_csv(out / f"{args.prefix}_straps.csv", straps)
    write_csv(out / f"{args.prefix}_vias.csv", vias)
    written = [f"{args.prefix}_straps.csv", f"{args.prefix}_vias.csv"]
    if args.block:
        instances = instance_rows(layout, args.block, macro_size(args.block_lef, args.block))
        write_csv(out / f"{args.prefix}_{args.block}.csv", instances)
        written.append(f"{args.prefix}_{args.block}.csv")
        for row in instances:
            if any(value == 0 for key, value in row.items() if key.endswith(("_straps", "_vias"))):
                raise SystemExit(f"{row['instance']}: a supply net has no M6 strap or no via onto the block's pins")

    # the settings that the grid script takes from the configuration have to be what was routed
    if args.config:
        check_settings(args, layout, straps)
    print(f"{args.def_file}: {len(straps)} strap groups, {len(vias)} via groups, written {', '.join(written)}")
    return 0


def config_values(path):
    if not Path(path).is_file():
        raise SystemExit(f"missing {path}")
    return dict(re.findall(r"^export (\w+)\s*\??=\s*(.*?)\s*$", bump_plan.config_text(path), re.M))


def check_settings(args, layout, straps):
    values = config_values(args.config)
    failures = []
    for layer in ("M6", "M7", "M8", "M9"):
        width = values.get(f"{layer}_STRAP_WIDTH")
        if width is None:
            failures.append(f"{args.config}: no {layer}_STRAP_WIDTH")
            continue
        rows = [row for row in straps if row["layer"] == layer and row["shape"] == "stripe"]
        nets = {row["net"]: row for row in rows if row["width_um"] == f"{float(width):.3f}"}
        if set(nets) != {"VDD", "VSS"}:
            failures.append(f"{layer}: no straps of {float(width):.3f} um on both nets")
            continue
        spacing = float(values[f"{layer}_STRAP_SPACING"])
        pitch = float(values.get(f"{layer}_PAIR_PITCH", values.get("BUMP_PITCH", 0)))
        offsets = values.get(f"{layer}_PAIR_OFFSETS", values.get(f"{layer}_PAIR_OFFSET"))
        for net, row in nets.items():
            if row["pitch_um"] != f"{pitch:.3f}":
                failures.append(f"{layer} {net}: pitch {row['pitch_um']} um, the configuration {pitch:.3f}")
            if offsets is not None:
                shift = 0.0 if net == "VDD" else float(width) + spacing
                expected = sorted(f"{(float(offset) + shift) % pitch:.3f}" for offset in offsets.split())
                if sorted(row["offsets_um"].split()) != expected or row["off_pitch_lines"]:
                    failures.append(f"{layer} {net}: centre lines at {row['offsets_um']} um modulo the pitch "
                                    f"and {row['off_pitch_lines']} elsewhere, the configuration {' '.join(expected)}")
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        raise SystemExit(f"{args.def_file}: the routed grid differs from {args.config}")


# bump plan

def pad_box(layout, plan, x, y):
    half = plan["BUMP_PAD_SIZE"] / 2
    return tuple(round(value * layout.dbu) for value in (x - half, y - half, x + half, y + half))


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def bumps_command(args):
    plan = bump_plan.settings(args.config, args.outline)
    layout = read_def(args.def_file, (), args.tech_lef)
    dbu = layout.dbu
    origin = layout.die[:2]
    planned = list(bump_plan.bumps(plan))
    if not planned:
        raise SystemExit("no bumps in the plan")

    # the bump list that the layout was built with
    if not Path(args.bumps).is_file():
        raise SystemExit(f"missing {args.bumps}")
    with open(args.bumps, newline="") as handle:
        built = [(row["name"], row["net"], float(row["x"]), float(row["y"])) for row in csv.DictReader(handle)]
    if built != [(name, net, round(x, 3), round(y, 3)) for name, net, x, y in planned]:
        raise SystemExit(f"{args.bumps} differs from the bumps that {args.config} gives")

    m9 = [wire for wire in layout.wires if wire[1] == "M9" and wire[2] > 0]
    rows, shapes, failures = [], [], []
    for name, net, x, y in planned:
        footprint = pad_box(layout, plan, x, y)
        expected = sorted((kind, tuple(round(value * dbu) for value in rect))
                          for kind, *rect in bump_plan.pad_shapes(plan, x, y))
        found = sorted(box(wire) for wire in m9 if wire[0] == net and contains(footprint, box(wire)))
        if sorted(rect for _, rect in expected) != found:
            failures.append(f"{name}: the routed M9 shapes differ from the plan")
        strangers = [wire for wire in m9 if wire[0] != net and overlaps(footprint, box(wire))]
        if strangers:
            failures.append(f"{name}: {len(strangers)} M9 shapes of another net cross the pad")
        arrays = [use for use in layout.via_uses if use[0] == net and use[1].startswith(f"{name}_via_")]
        cuts = sum(layout.vias[use[1]]["array"][0] * layout.vias[use[1]]["array"][1] for use in arrays)
        if not arrays:
            failures.append(f"{name}: no vias under the pad")
        rows.append({"bump": name, "net": net,
                     "x_um": f"{(round(x * dbu) - origin[0]) / dbu:.3f}",
                     "y_um": f"{(round(y * dbu) - origin[1]) / dbu:.3f}",
                     "layer": "M9", "pad_um": f"{plan['BUMP_PAD_SIZE']:.3f}",
                     "stripes": int(plan["BUMP_PAD_STRIPES"]), "via_arrays": len(arrays), "via_cuts": cuts})
        for kind, rect in expected:
            shapes.append({"bump": name, "net": net, "layer": "M9", "kind": kind,
                           **{key: f"{(value - origin[index % 2]) / dbu:.3f}"
                              for index, (key, value) in enumerate(zip(("x0_um", "y0_um", "x1_um", "y1_um"), rect))}})
    for failure in failures:
        print(f"error: {failure}")
    if failures:
        raise SystemExit(f"{args.def_file}: {len(failures)} pads differ from the bump plan")

    pad_vias = {(layout.vias[name]["cut"], layout.vias[name]["size"], layout.vias[name]["pitch"])
                for name in layout.vias if re.match(r"bump_\d+_\d+_via_", name)}
    if len(pad_vias) != 1:
        raise SystemExit(f"{args.def_file}: the pads' vias differ in cut or pitch")
    via = next(layout.vias[name] for name in layout.vias if re.match(r"bump_\d+_\d+_via_", name))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_csv(out / "bump_plan.csv", rows)
    write_csv(out / "bump_pads.csv", shapes)

    pad = plan["BUMP_PAD_SIZE"]
    stripes = int(plan["BUMP_PAD_STRIPES"])
    stripe = plan["BUMP_PAD_STRIPE_WIDTH"]
    edges = bump_plan.stripe_edges(plan, 0.0)
    stripe_pitch = edges[1] - edges[0]
    slot = stripe_pitch - stripe
    nets = Counter(row["net"] for row in rows)
    columns = sorted({row["x_um"] for row in rows}, key=float)
    bump_rows = sorted({row["y_um"] for row in rows}, key=float)
    paragraphs = [
        f"{len(rows)} bumps ({nets['VDD']} VDD, {nets['VSS']} VSS) stand in {len(bump_rows)} rows and {len(columns)} "
        f"columns at a {plan['BUMP_PITCH']:.3f} um pitch. Their centres in bump_plan.csv are measured from the "
        f"lower-left corner of the block ({(layout.die[2] - origin[0]) / dbu:.3f} x "
        f"{(layout.die[3] - origin[1]) / dbu:.3f} um). The first centre is at ({columns[0]}, {bump_rows[0]}) um.",
        f"Each pad is a {pad:.3f} um square footprint on M9, centred on its bump and slotted so that no M9 shape is "
        f"wider than a stripe. It is drawn as {stripes} vertical stripes, {stripe:.3f} um wide and {pad:.3f} um long, "
        f"at a {stripe_pitch:.3f} um pitch, with the outer two on the footprint's edges and {slot:.3f} um slots "
        f"between them. Bars of {slot:.3f} x {stripe:.3f} um fill the slots along the bottom and top edges and join "
        f"the stripes. The stripes meet the pad's own M8 straps through {via['cut']} arrays of "
        f"{via['size'][0] / dbu:.3f} um cuts at a {via['pitch'][0] / dbu:.3f} um pitch. No cuts are placed under the "
        f"bars. bump_pads.csv lists every shape of every pad, and bump_plan.csv the via arrays and cuts under each pad.",
        f"The plan was computed from {os.path.relpath(args.config)} and {os.path.relpath(args.outline)} with the bump "
        f"script's pad geometry, and each pad was found shape for shape on its own net in the routed layout "
        f"{os.path.relpath(args.def_file)}.",
    ]
    text = [f"Bump plan of {args.top}"] + [f"\n{textwrap.fill(paragraph, 100)}" for paragraph in paragraphs]
    (out / "bump_plan.txt").write_text("\n".join(text) + "\n")
    print(f"{len(rows)} bumps and {len(shapes)} pad shapes match the routed layout, written to {out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    grid = commands.add_parser("grid")
    grid.add_argument("--def", dest="def_file", required=True)
    grid.add_argument("--prefix", required=True)
    grid.add_argument("--block", help="a hardened block whose instances the grid feeds")
    grid.add_argument("--block-lef")
    grid.add_argument("--config", help="the level's configuration, whose strap settings are checked")
    grid.add_argument("--outline")
    grid.add_argument("--bumps", action="store_true", help="leave the bump pads out of the strap table")
    grid.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for its fixed vias")
    grid.add_argument("--out", required=True)
    bumps = commands.add_parser("bumps")
    bumps.add_argument("--def", dest="def_file", required=True)
    bumps.add_argument("--top", default="classifier")
    bumps.add_argument("--config", default="flow/classifier/config.mk")
    bumps.add_argument("--outline", default="build/classifier/outline/outline.mk")
    bumps.add_argument("--bumps", default="build/classifier/bumps/bumps.csv")
    bumps.add_argument("--tech-lef", required=True, help="the kit's technology LEF, for its fixed vias")
    bumps.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "grid":
        if args.block and not args.block_lef:
            parser.error("--block needs --block-lef")
        if args.bumps and not (args.config and args.outline):
            parser.error("--bumps needs --config and --outline")
        return grid_command(args)
    return bumps_command(args)


if __name__ == "__main__":
    sys.exit(main())
