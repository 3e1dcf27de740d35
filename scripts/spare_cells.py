#!/usr/bin/env python3
"""Spare-cell clusters: where they go, and whether the layout kept them as placed."""

import argparse
import csv
import heapq
import math
import re
import sys

import numpy as np

# one cluster, row by row from the bottom: (kind, master without the library suffix, count)
CLUSTER = [
    [("flop", "SDFHx1", "R", 1), ("tielo", "TIELOx1", "L", 1)],
    [("xor2", "XOR2x1", "L", 1), ("aoi21", "AOI21x1", "L", 1), ("oai21", "OAI21x1", "L", 1)],
    [("inv", "INVx2", "L", 2), ("buf", "BUFx2", "L", 1), ("nand2", "NAND2x1", "L", 1), ("nor2", "NOR2x1", "L", 1),
     ("tiehi", "TIEHIx1", "L", 1)],
]
TIE_PINS = {"tielo": "L", "tiehi": "H"}
PREFIX = "spare_c"
SAMPLE_STEP = 2.0

# cells that the placed-cell count leaves out, as Plan, section Size, counts
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)")


def master_name(base, vt):
    return f"{base}_ASAP7_75t_{vt}"


def cluster_cells():
    cells = []
    for row, kinds in enumerate(CLUSTER):
        for kind, base, vt, count in kinds:
            for index in range(count):
                cells.append((row, kind, master_name(base, vt), index))
    return cells


def read_lef_sizes(paths):
    sizes = {}
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, pins


class Def:
    """Rows, regions, components and the nets of chosen instances, read from a DEF."""

    def __init__(self, path, net_instances=None):
        self.units = 1000
        self.rows = []
        self.regions = []
        self.components = {}
        self.nets = {}
        section = None
        net = None
        collecting = False
        with open(path) as text:
            statement = ""
            for line in text:
                stripped = line.strip()
                if section == "NETS":
                    if stripped.startswith("END NETS"):
                        section = None
                        continue
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                        self.nets[net] = []
                        collecting = True
                    if not collecting:
                        continue
                    head = stripped.split("+", 1)[0]
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        self.nets[net].append((inst.replace("\\", ""), pin))
                    if "+" in stripped or stripped.endswith(";"):
                        collecting = False
                    continue
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    self.units = int(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y, orient, count, step = int(words[3]), int(words[4]), words[5], int(words[7]), int(words[11])
                    self.rows.append((x, y, x + count * step, orient, step))
                elif stripped.startswith("REGIONS"):
                    section = "REGIONS"
                elif stripped.startswith("END REGIONS"):
                    section = None
                elif section == "REGIONS" and stripped.startswith("-"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", stripped.split(None, 2)[2])]
                    for index in range(0, len(numbers) - 3, 4):
                        self.regions.append(tuple(numbers[index:index + 4]))
                elif stripped.startswith("COMPONENTS"):
                    section = "COMPONENTS"
                elif stripped.startswith("END COMPONENTS"):
                    section = None
                elif section == "COMPONENTS":
                    statement += " " + stripped
                    if stripped.endswith(";"):
                        self._component(statement)
                        statement = ""
                elif stripped.startswith("NETS"):
                    section = "NETS"
        if not self.rows:
            raise SystemExit(f"{path}: no rows")
        if not self.components:
            raise SystemExit(f"{path}: no components")
        self.row_height = None
        heights = sorted({row[1] for row in self.rows})
        if len(heights) > 1:
            self.row_height = min(b - a for a, b in zip(heights, heights[1:]) if b > a)

    def _component(self, statement):
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement)
        if not match:
            raise SystemExit(f"unreadable component: {statement.strip()[:120]}")
        name, master, rest = match.groups()
        placed = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if placed:
            status, x, y, orient = placed.group(1), int(placed.group(2)), int(placed.group(3)), placed.group(4)
        else:
            status, x, y, orient = "UNPLACED", None, None, None
        self.components[name.replace("\\", "")] = (master, status, x, y, orient)


def row_samples(layout, margin=0.0, step=SAMPLE_STEP):
    """Points along every row, outside the regions, margin um in from the row ends."""
    units = layout.units
    step = int(step * units)
    edge = int(margin * units)
    points = []
    for x0, y, x1, _, _ in layout.rows:
        xs = np.arange(x0 + edge + step // 2, x1 - edge, step) if not edge else np.arange(x0 + edge, x1 - edge + 1, step)
        if xs.size:
            points.append(np.column_stack([xs, np.full(xs.size, y + (layout.row_height or 270) // 2)]))
    points = np.vstack(points).astype(float)
    for rx0, ry0, rx1, ry1 in layout.regions:
        inside = (points[:, 0] >= rx0) & (points[:, 0] <= rx1) & (points[:, 1] >= ry0) & (points[:, 1] <= ry1)
        points = points[~inside]
    return points / units


def nearest_distance(points, centres):
    best = np.full(len(points), np.inf)
    for centre in centres:
        best = np.minimum(best, np.hypot(points[:, 0] - centre[0], points[:, 1] - centre[1]))
    return best


def plan(args):
    layout = Def(args.def_file)
    sizes, _ = read_lef_sizes(args.lef)
    units = layout.units
    row_height = layout.row_height / units
    cells = cluster_cells()
    widths = []
    for row in range(len(CLUSTER)):
        widths.append(sum(sizes[master][0] for r, _, master, _ in cells if r == row))
    width = max(widths)
    height = len(CLUSTER) * row_height

    samples = row_samples(layout)
    candidates = row_samples(layout, margin=args.edge + width / 2, step=1.0)
    rows_by_y = {}
    for x0, y, x1, orient, step in layout.rows:
        rows_by_y.setdefault(y, []).append((x0, x1, orient, step))

    def fits(x, y):
        """A cluster with its lower-left corner at (x, y) lies on rows over its whole height."""
        for level in range(len(CLUSTER) + 2):
            row_y = int(round((y + (level - 1) * row_height) * units))
            spans = rows_by_y.get(row_y, [])
            if not any(x0 <= (x - args.edge) * units and (x + width + args.edge) * units <= x1 for x0, x1, _, _ in spans):
                return False
        return True

    # every candidate is a cluster's centre on a row, with the rows above and below free over its width
    keep = []
    for x, y in candidates:
        left = x - width / 2
        bottom = y - row_height / 2
        keep.append(fits(left, bottom))
    candidates = candidates[np.array(keep)]
    if len(candidates) == 0:
        raise SystemExit("no place for a cluster")

    # few clusters that reach every row area (lazy greedy cover), then more at the free places farthest from any
    # cluster, up to the count asked for
    bucket = args.reach
    cells_of = {}
    for index, (x, y) in enumerate(samples):
        cells_of.setdefault((int(x // bucket), int(y // bucket)), []).append(index)
    cells_of = {key: np.array(value) for key, value in cells_of.items()}
    covers = []
    for x, y in candidates:
        column, row = int(x // bucket), int(y // bucket)
        near = [cells_of[(column + i, row + j)] for i in (-1, 0, 1) for j in (-1, 0, 1) if (column + i, row + j) in cells_of]
        near = np.concatenate(near) if near else np.array([], dtype=int)
        inside = (samples[near, 0] - x) ** 2 + (samples[near, 1] - y) ** 2 <= args.reach ** 2
        covers.append(near[inside])
    uncovered = np.ones(len(samples), dtype=bool)
    heap = [(-len(cover), index) for index, cover in enumerate(covers)]
    heapq.heapify(heap)
    placed = []
    while uncovered.any() and heap:
        stale, index = heapq.heappop(heap)
        gain = int(uncovered[covers[index]].sum())
        if gain == 0:
            continue
        if heap and gain < -heap[0][0]:
            heapq.heappush(heap, (-gain, index))
            continue
        placed.append(candidates[index])
        uncovered[covers[index]] = False
    if uncovered.any():
        far = samples[uncovered][0]
        print(f"row area at ({far[0]:.1f}, {far[1]:.1f}) um is beyond {args.reach} um of any free place")

    # a greedy cover keeps sites that others made redundant, often side by side: drop those, first chosen first,
    # with 0.5 um of slack so that a sliver at the edge of a reach does not keep a site
    loose = args.reach + 0.5
    reaches = [np.flatnonzero(np.hypot(samples[:, 0] - site[0], samples[:, 1] - site[1]) <= loose) for site in placed]
    depth = np.zeros(len(samples), dtype=int)
    for reached in reaches:
        depth[reached] += 1
    kept = []
    for site, reached in zip(placed, reaches):
        if np.all(depth[reached] >= 2):
            depth[reached] -= 1
        else:
            kept.append(site)
    placed = kept
    covering = len(placed)
    while len(placed) < args.clusters:
        placed.append(candidates[int(nearest_distance(candidates, placed).argmax())])

    placed.sort(key=lambda p: (round(p[1] / 10.0), p[0]))
    site = layout.rows[0][4]
    with open(args.out, "w") as out:
        out.write("cluster,cell,kind,master,x,y,orient\n")
        for number, (cx, cy) in enumerate(placed):
            bottom = int(round((cy - row_height / 2) * units))
            left = int(round((cx - width / 2) * units)) // site * site
            for row, kinds in enumerate(CLUSTER):
                y = bottom + row * layout.row_height
                spans = [span for span in rows_by_y[y] if span[0] <= left < span[1]]
                orient = spans[0][2]
                x = left
                for kind, base, vt, count in kinds:
                    master = master_name(base, vt)
                    for index in range(count):
                        name = f"{PREFIX}{number:02d}_{kind}_{index}"
                        out.write(f"{number},{name},{kind},{master},{x},{y},{orient}\n")
                        x += int(round(sizes[master][0] * units))
    reach = nearest_distance(samples, placed)
    print(f"spare plan: {len(placed)} clusters of {len(cells)} cells ({args.clusters} asked, {covering} to reach "
          f"every row area within {args.reach} um), "
          f"{len(placed) * len(cells)} cells, farthest row area {reach.max():.1f} um from a cluster")


def spares_of(layout):
    spares = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        match = re.match(rf"{PREFIX}(\d+)_([a-z0-9]+)_(\d+)$", name)
        if match:
            spares[name] = (int(match.group(1)), match.group(2), master, status, x, y, orient)
    return spares


def check(args):
    final = Def(args.def_file)
    placed = Def(args.placed_def)
    _, pins = read_lef_sizes(args.lef)
    with open(args.plan) as plan_file:
        planned = {row["cell"]: row for row in csv.DictReader(plan_file)}
    failures = []
    spares = spares_of(final)
    locked = spares_of(placed)
    if not planned:
        raise SystemExit("empty plan")

    # the plan's cells, as detailed placement left them
    for name, row in planned.items():
        if name not in spares:
            failures.append(f"{name}: missing from the layout")
            continue
        cluster, kind, master, status, x, y, orient = spares[name]
        if master != row["master"]:
            failures.append(f"{name}: master {master}, planned {row['master']}")
        if name not in locked:
            failures.append(f"{name}: missing after placement")
        elif locked[name][2:] != (master, status, x, y, orient):
            failures.append(f"{name}: moved or changed after placement: {locked[name][2:]} -> {(master, status, x, y, orient)}")
        if status not in ("FIRM", "FIXED", "COVER"):
            failures.append(f"{name}: placement status {status}")
    for name in spares:
        if name not in planned:
            failures.append(f"{name}: not in the plan")

    # inputs on their own cluster's tie cell, outputs unloaded
    pin_net = {}
    for net, connections in final.nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net

    def own_input(connection, cluster):
        inst, pin = connection
        return inst in spares and spares[inst][0] == cluster and spares[inst][1] not in TIE_PINS \
            and pins.get(spares[inst][2], {}).get(pin) == "INPUT"

    for name, (cluster, kind, master, *_rest) in spares.items():
        if master not in pins:
            failures.append(f"{name}: no LEF for {master}")
            continue
        for pin, direction in pins[master].items():
            if pin in ("VDD", "VSS"):
                continue
            net = pin_net.get((name, pin))
            others = [c for c in final.nets.get(net, []) if c != (name, pin)]
            if direction == "OUTPUT" and kind in TIE_PINS:
                bad = [c for c in others if not own_input(c, cluster)]
                if bad:
                    failures.append(f"{name}/{pin}: tie cell drives {bad[0][0]}/{bad[0][1]}")
            elif direction == "OUTPUT" and others:
                failures.append(f"{name}/{pin}: drives {others[0][0]}/{others[0][1]}")
            elif direction == "INPUT":
                ties = [c for c in others if c[0] in spares and spares[c[0]][0] == cluster
                        and spares[c[0]][1] in TIE_PINS and c[1] == TIE_PINS[spares[c[0]][1]]]
                strangers = [c for c in others if c not in ties and not own_input(c, cluster)]
                if net is None:
                    failures.append(f"{name}/{pin}: floating")
                elif len(ties) != 1 or strangers:
                    culprit = strangers[0] if strangers else ("no tie cell", "")
                    failures.append(f"{name}/{pin}: on net {net} with {culprit[0]}/{culprit[1]}")

    # reach of the clusters over the row area
    units = final.units
    boxes = {}
    for name, (cluster, kind, master, status, x, y, orient) in spares.items():
        if x is None:
            continue
        box = boxes.setdefault(cluster, [x, y, x, y])
        box[0], box[1] = min(box[0], x), min(box[1], y)
        box[2], box[3] = max(box[2], x), max(box[3], y)
    centres = [((b[0] + b[2]) / 2 / units, (b[1] + b[3]) / 2 / units) for b in boxes.values()]
    samples = row_samples(final)
    reach = nearest_distance(samples, centres) if centres else np.array([np.inf])
    if reach.max() > args.reach:
        far = samples[int(reach.argmax())]
        failures.append(f"row area at ({far[0]:.1f}, {far[1]:.1f}) um is {reach.max():.1f} um from the nearest cluster")

    logic = [name for name, (master, *_rest) in final.components.items()
             if name not in spares and master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))
             and not PHYSICAL_ONLY.match(master)]
    share = 100.0 * len(spares) / len(logic) if logic else 0.0
    print(f"spare cells: {len(spares)} in {len(boxes)} clusters, {share:.2f}% of {len(logic)} placed logic cells")
    print(f"reach: every sampled row point within {reach.max():.1f} um of a cluster centre (limit {args.reach})")
    if args.list:
        with open(args.list, "w") as out:
            out.write("cell,kind,master,x_um,y_um,orient,cluster\n")
            for name in sorted(spares):
                cluster, kind, master, status, x, y, orient = spares[name]
                out.write(f"{name},{kind},{master},{x / units:.3f},{y / units:.3f},{orient},{cluster}\n")
    for failure in failures[:40]:
        print(f"FAIL: {failure}")
    if failures:
        print(f"spare check failed: {len(failures)} problems")
        sys.exit(1)
    print("spare check passed")


def selftest(args):
    """The check on two spoilt copies of a layout: a spare moved by one site, and a spare input on a logic net."""
    import os
    import shutil
    import tempfile
    folder = tempfile.mkdtemp(prefix="spare_selftest_")
    text = open(args.def_file).read()
    spare = re.search(r"^\s*- (spare_c\d+_inv_0) (\S+)(?: \+ SOURCE \S+)? \+ (FIRM|FIXED|PLACED) \( (\d+) (\d+) \)", text, re.M)
    if not spare:
        raise SystemExit("selftest: no spare inverter in the layout")
    name, x = spare.group(1), int(spare.group(4))
    moved = text.replace(spare.group(0), spare.group(0).replace(f"( {x} ", f"( {x + 54} "), 1)
    logic_net = re.search(r"^\s*- (\S+) \( (?!spare_c)(\S+) (\S+) \)", text.split("\nNETS", 1)[1], re.M)
    foreign = re.sub(rf"\( {name} A \)", "", text, count=1)
    foreign = foreign.replace(logic_net.group(0), logic_net.group(0) + f" ( {name} A )", 1)
    cases = [("moved", moved, f"{name}: moved or changed after placement"),
             ("tied to a logic net", foreign, f"{name}/A: on net")]
    failed = False
    for label, content, expected in cases:
        path = os.path.join(folder, "bad.def")
        with open(path, "w") as out:
            out.write(content)
        args.def_file = path
        args.list = None
        import contextlib
        import io
        captured = io.StringIO()
        try:
            with contextlib.redirect_stdout(captured):
                check(args)
            status = 0
        except SystemExit as exit_code:
            status = exit_code.code
        report = captured.getvalue()
        if status == 1 and expected in report:
            print(f"selftest passed: {label} spare fails the check ({expected})")
        else:
            print(f"selftest failed: {label} spare, exit {status}, expected '{expected}' in:\n{report[-600:]}")
            failed = True
    shutil.rmtree(folder)
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    plan_parser = commands.add_parser("plan")
    plan_parser.add_argument("--def", dest="def_file", required=True)
    plan_parser.add_argument("--lef", nargs="+", required=True)
    plan_parser.add_argument("--clusters", type=int, required=True)
    plan_parser.add_argument("--reach", type=float, default=18.0)
    plan_parser.add_argument("--edge", type=float, default=1.0)
    plan_parser.add_argument("--out", required=True)
    check_parser = commands.add_parser("check")
    check_parser.add_argument("--def", dest="def_file", required=True)
    check_parser.add_argument("--placed-def", required=True)
    check_parser.add_argument("--plan", required=True)
    check_parser.add_argument("--lef", nargs="+", required=True)
    check_parser.add_argument("--reach", type=float, default=20.0)
    check_parser.add_argument("--list")
    selftest_parser = commands.add_parser("selftest")
    for action in check_parser._actions[1:]:
        selftest_parser._add_action(action)
    args = parser.parse_args()
    {"plan": plan, "check": check, "selftest": selftest}[args.command](args)


if __name__ == "__main__":
    main()
