#!/usr/bin/env python3
"""Bump plan of the classifier top: pad shapes for the grid, sources for static IR and for sign-off."""

import argparse
import os
import pathlib
import re

FIRST = 25.0


def config_text(path):
    """A flow configuration's text, after the other levels' configurations that it includes from flow/."""
    root = pathlib.Path(__file__).resolve().parents[1]
    text = pathlib.Path(path).read_text()
    parts = []
    for name in re.findall(r"^include (.+?)\s*$", text, re.M):
        included = pathlib.Path(name.replace("$(PROJECT_ROOT)", str(root))).resolve()
        if included.parent.parent == root / "flow" and included.is_file():
            parts.append(config_text(included))
    return "\n".join(parts + [text])


def settings(config, outline):
    values = {}
    for path in (config, outline):
        text = config_text(path) if path == config else pathlib.Path(path).read_text()
        values.update(re.findall(r"^export (\w+)\s*\??=\s*(.*?)\s*$", text, re.M))
    needed = ["DIE_AREA", "BUMP_PITCH", "BUMP_PAD_SIZE", "BUMP_PAD_STRIPES", "BUMP_PAD_STRIPE_WIDTH",
              "M8_STRAP_WIDTH", "M8_STRAP_SPACING", "M8_PAIR_PITCH", "M8_PAIR_OFFSET"]
    missing = [name for name in needed if name not in values]
    if missing:
        raise SystemExit(f"{config}, {outline}: missing {', '.join(missing)}")
    plan = {name: float(values[name]) for name in needed[1:]}
    if plan["BUMP_PAD_STRIPES"] < 2:
        raise SystemExit("BUMP_PAD_STRIPES: a pad needs at least two stripes")
    x0, y0, x1, y1 = (float(value) for value in values["DIE_AREA"].split())
    plan["width"], plan["height"] = x1 - x0, y1 - y0
    return plan


def bumps(plan):
    pitch, pad = plan["BUMP_PITCH"], plan["BUMP_PAD_SIZE"]
    rows = int((plan["height"] - FIRST) // pitch) + 1
    columns = int((plan["width"] - FIRST) // pitch) + 1
    for j in range(rows):
        for i in range(columns):
            x = FIRST + pitch * i
            y = FIRST + pitch * j
            if x + pad / 2 > plan["width"] or y + pad / 2 > plan["height"]:
                continue
            net = "VDD" if (i + j) % 2 == 0 else "VSS"
            yield f"bump_{i}_{j}", net, x, y


def own_straps(plan, net, y):
    # centre lines of the pad's own M8 straps under it; the pair offset is the centre line of the VDD strap
    width, spacing = plan["M8_STRAP_WIDTH"], plan["M8_STRAP_SPACING"]
    half = plan["BUMP_PAD_SIZE"] / 2
    first = plan["M8_PAIR_OFFSET"] + (0 if net == "VDD" else width + spacing)
    centres = []
    k = 0
    while first + k * plan["M8_PAIR_PITCH"] - width / 2 < y + half:
        centre = first + k * plan["M8_PAIR_PITCH"]
        if centre - width / 2 >= y - half and centre + width / 2 <= y + half:
            centres.append(round(centre, 3))
        k += 1
    return centres


def stripe_edges(plan, x):
    # left edges of the pad's upright stripes, the outer two on the footprint's edges
    count, width, pad = int(plan["BUMP_PAD_STRIPES"]), plan["BUMP_PAD_STRIPE_WIDTH"], plan["BUMP_PAD_SIZE"]
    pitch = (pad - width) / (count - 1)
    return [round(x - pad / 2 + pitch * k, 3) for k in range(count)]


def pad_shapes(plan, x, y):
    # stripes over the full height, and bars only in the slots, so that no two shapes overlap
    width, half = plan["BUMP_PAD_STRIPE_WIDTH"], plan["BUMP_PAD_SIZE"] / 2
    edges = stripe_edges(plan, x)
    shapes = [("stripe", left, y - half, left + width, y + half) for left in edges]
    for left, right in zip(edges, edges[1:]):
        shapes.append(("bar", left + width, y - half, right, y - half + width))
        shapes.append(("bar", left + width, y + half - width, right, y + half))
    return [(kind,) + tuple(round(value, 3) for value in box) for kind, *box in shapes]


def source_points(plan, net, x, y):
    # one point where each stripe crosses each of the pad's own M8 straps, on the pad vias
    width = plan["BUMP_PAD_STRIPE_WIDTH"]
    return [(round(left + width / 2, 3), centre)
            for centre in own_straps(plan, net, y) for left in stripe_edges(plan, x)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", default="flow/classifier/config.mk")
    parser.add_argument("--outline", default="build/classifier/outline/outline.mk")
    parser.add_argument("--out", default="build/classifier/bumps")
    parser.add_argument("--toml", default="signoff/classifier_bumps.toml")
    parser.add_argument("--volts", type=float, default=0.70)
    args = parser.parse_args()

    plan = settings(args.config, args.outline)
    width, height = plan["width"], plan["height"]
    pad = plan["BUMP_PAD_SIZE"]
    bump_list = list(bumps(plan))
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    with open(out / "bumps.csv", "w") as handle:
        handle.write("name,net,x,y,pad\n")
        for name, net, x, y in bump_list:
            handle.write(f"{name},{net},{x:.3f},{y:.3f},{pad:.3f}\n")

    with open(out / "pads.csv", "w") as handle:
        handle.write("name,net,kind,x0,y0,x1,y1\n")
        for name, net, x, y in bump_list:
            for kind, x0, y0, x1, y1 in pad_shapes(plan, x, y):
                handle.write(f"{name},{net},{kind},{x0:.3f},{y0:.3f},{x1:.3f},{y1:.3f}\n")

    # solver sources, as wide as a stripe
    size = plan["BUMP_PAD_STRIPE_WIDTH"]
    for net, volts in (("VDD", args.volts), ("VSS", 0.0)):
        with open(out / f"{net}.vsrc", "w") as handle:
            for _, bump_net, x, y in bump_list:
                if bump_net == net:
                    for px, py in source_points(plan, net, x, y):
                        handle.write(f"{px:.3f},{py:.3f},{size:.3f},{volts:.3f}\n")

    outline = os.path.relpath(args.outline)
    lines = [f"# Generated by scripts/bump_plan.py from {args.config} and the die in {outline}; do not edit.",
             f"# {len(bump_list)} bumps at a {plan['BUMP_PITCH']:g} um pitch, each a {pad:g} um M9 pad of "
             f"{int(plan['BUMP_PAD_STRIPES'])} stripes, fed where each stripe crosses its own M8 straps.",
             "[power]"]
    for net in ("VDD", "VSS"):
        points = [point for _, bump_net, x, y in bump_list if bump_net == net
                  for point in source_points(plan, net, x, y)]
        body = ",\n".join(f'  ["M9", {px}, {py}]' for px, py in points)
        lines.append(f"sources.{net} = [\n{body},\n]")
    pathlib.Path(args.toml).write_text("\n".join(lines) + "\n")
    print(f"die {width:.3f} x {height:.3f} um, {len(bump_list)} bumps "
          f"({sum(1 for b in bump_list if b[1] == 'VDD')} VDD, {sum(1 for b in bump_list if b[1] == 'VSS')} VSS)")


if __name__ == "__main__":
    main()
