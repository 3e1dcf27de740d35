#!/usr/bin/env python3
"""Static IR drop at each partition instance: the top's drop at its M5 pins plus the partition's own."""

# split-lef writes a run-time copy of the partition's abstract in which every M5 power strap is cut into
# segments, each a pin of its own (VDD, VDD_1, ...). The solver then gives a voltage for each segment where the
# top's straps feed it, in place of one voltage for the whole instance. report reads the solver's voltage files
# and fails where a drop is over the limit.

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

SEGMENT_LENGTH = 12.0
SUPPLY = 0.70
NETS = {"VDD": "POWER", "VSS": "GROUND"}


def split_lef(source, target):
    text = pathlib.Path(source).read_text()
    for net, use in NETS.items():
        match = re.search(rf"^(\s*)PIN {net}\n.*?^\s*END {net}\n", text, re.M | re.S)
        if not match:
            raise SystemExit(f"{source}: no pin {net}")
        indent = match.group(1)
        straps = []
        layer = None
        for line in match.group(0).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer == "M5":
                straps.append(words[1:5])
        if not straps:
            raise SystemExit(f"{source}: pin {net} has no M5 straps")

        # the abstract repeats each strap's ends as slivers: keep whole straps only
        straps = [tuple(map(float, strap)) for strap in straps]
        straps = [strap for strap in straps
                  if not any(other != strap and other[0] <= strap[0] and other[1] <= strap[1]
                             and other[2] >= strap[2] and other[3] >= strap[3] for other in straps)]
        pins = []
        for x0, y0, x1, y1 in sorted(set(straps)):
            count = max(1, int((y1 - y0) // SEGMENT_LENGTH))
            step = (y1 - y0) / count
            for k in range(count):
                name = net if not pins else f"{net}_{len(pins)}"
                low, high = y0 + k * step, y0 + (k + 1) * step
                pins.append(f"{indent}PIN {name}\n{indent}  DIRECTION INOUT ;\n{indent}  USE {use} ;\n"
                            f"{indent}  PORT\n{indent}    LAYER M5 ;\n"
                            f"{indent}      RECT {x0:.3f} {low:.3f} {x1:.3f} {high:.3f} ;\n"
                            f"{indent}  END\n{indent}END {name}\n")
        text = text[:match.start()] + "".join(pins) + text[match.end():]
    pathlib.Path(target).write_text(text)
    print(f"{target}: M5 power straps cut into segments of about {SEGMENT_LENGTH:g} um")


def partition_figures(path):
    """The partition's own worst drop on each net and its power, from its sign-off report."""
    checks = json.loads(pathlib.Path(path).read_text())["checks"]
    drops = {}
    for item in checks["ir"]["items"]:
        match = re.fullmatch(r"drop/(\w+)", item["name"])
        volts = re.search(r"([0-9.]+) mV", item["text"])
        if match and volts:
            drops[match.group(1)] = float(volts.group(1)) * 1e-3
    if set(drops) != set(NETS):
        raise SystemExit(f"{path}: no drop of {' and '.join(sorted(set(NETS) - set(drops)))} in its ir check")
    power = checks["power"]["figures"]["power_mw"]["value"]
    return drops, power


def report(folder, limit_pct, partition_report, scale, runs):
    failed = []
    own_drops, partition_mw = partition_figures(partition_report)
    power_path = pathlib.Path(folder) / "power.rpt"
    if not power_path.exists():
        raise SystemExit(f"{power_path}: missing")
    lines = [f"static drop at each partition instance, at {scale:g} times the peak workload's power",
             "",
             "power fed to the top's grid (mW, already multiplied):",
             power_path.read_text().rstrip(),
             "",
             f"partition's own drop: its sign-off run ({runs['partition']}) at {partition_mw:.2f} mW, "
             f"multiplied by {scale:g}, since a static drop scales with current",
             f"top's drop at the pins: solved here with the powers above, the top's cells from its sign-off run "
             f"({runs['top']}) and each partition at {scale:g} x {partition_mw:.2f} mW",
             "",
             f"{'net':4} {'instance':10} {'top mV':>7} {'own mV':>7} {'sum mV':>7} {'sum %':>6} {'limit mV':>8}  "
             f"worst top pin at (um)"]
    limit_mv = 1e3 * SUPPLY * limit_pct / 100
    profiles = []
    for net in NETS:
        path = pathlib.Path(folder) / f"{net}.voltage.csv"
        if not path.exists():
            raise SystemExit(f"{path}: missing")
        pins = collections.defaultdict(list)
        with open(path) as handle:
            for row in csv.DictReader(handle):
                instance = row["Instance"]
                if not re.fullmatch(r"u_field_\d+", instance) or not row["Terminal"].startswith(net):
                    continue
                volts = float(row["Voltage"])
                drop = SUPPLY - volts if net == "VDD" else volts
                pins[instance].append((drop, float(row["X location"]), float(row["Y location"])))
        if len(pins) != 4:
            raise SystemExit(f"{path}: {len(pins)} partition instances found, 4 expected")
        own = own_drops[net] * scale
        for instance in sorted(pins):
            drops = pins[instance]
            if len(drops) < 2:
                raise SystemExit(f"{path}: {instance} has one {net} pin; run split-lef on its abstract first")
            worst = max(drops)
            total = worst[0] + own
            pct = 100 * total / SUPPLY
            lines.append(f"{net:4} {instance:10} {1e3 * worst[0]:7.2f} {1e3 * own:7.2f} {1e3 * total:7.2f} "
                         f"{pct:6.2f} {limit_mv:8.2f}  ({worst[1]:.1f}, {worst[2]:.1f})")
            if pct > limit_pct:
                failed.append(f"{net} {instance}: {1e3 * total:.2f} mV, {pct:.2f}% over {limit_pct:.2f}%")

            # worst drop in each fifth of the instance's height, south to north
            low = min(y for _, _, y in drops)
            high = max(y for _, _, y in drops)
            bands = [0.0] * 5
            for drop, _, y in drops:
                band = min(4, int(5 * (y - low) / max(high - low, 1e-9)))
                bands[band] = max(bands[band], drop)
            profiles.append(f"{net:4} {instance:10} " + " ".join(f"{1e3 * drop:6.2f}" for drop in bands))
    print("\n".join(lines))
    print("\ntop's worst drop along the M5 pins in mV, by fifth of the partition height, south to north")
    print("\n".join(profiles))
    if failed:
        print("\nFAIL: " + "; ".join(failed))
        return 1
    print(f"\nPASS: every instance's sum within {limit_pct:.2f}% of {SUPPLY} V ({limit_mv:.2f} mV)")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    split = commands.add_parser("split-lef")
    split.add_argument("source")
    split.add_argument("target")
    check = commands.add_parser("report")
    check.add_argument("--dir", required=True)
    check.add_argument("--limit-pct", type=float, required=True)
    check.add_argument("--partition-report", required=True)
    check.add_argument("--scale", type=float, required=True)
    check.add_argument("--top-run", default="not named")
    check.add_argument("--partition-run", default="not named")
    power = commands.add_parser("partition-power")
    power.add_argument("report")
    args = parser.parse_args()
    if args.command == "split-lef":
        split_lef(args.source, args.target)
        return 0
    if args.command == "partition-power":
        print(f"{partition_figures(args.report)[1]:.4f}")
        return 0
    return report(args.dir, args.limit_pct, args.partition_report, args.scale,
                  {"top": args.top_run, "partition": args.partition_run})


if __name__ == "__main__":
    sys.exit(main())
