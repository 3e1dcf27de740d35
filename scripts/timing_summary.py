#!/usr/bin/env python3
"""Worst slack, total negative slack and endpoint counts of each mode and corner of a sign-off run."""

import argparse
import csv
import json
import math
import sys
from pathlib import Path

SIDES = {"max": "setup", "min": "hold"}


def read_slacks(path):
    if not path.is_file():
        raise SystemExit(f"missing {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        raise SystemExit(f"{path}: no end record, the timing run did not finish")
    worst = {}
    endpoints = {side: {} for side in SIDES}
    for number, line in enumerate(lines, 1):
        fields = line.split("\t")
        try:
            if fields[0] == "slack":
                side, value, endpoint = fields[1], float(fields[4]), fields[5]
                if side not in SIDES or not math.isfinite(value) or len(fields) != 7:
                    raise ValueError
                # an endpoint reached from several clocks counts once, at its worst
                endpoints[side][endpoint] = min(value, endpoints[side].get(endpoint, value))
            elif fields[0] == "worst":
                if fields[1] not in SIDES:
                    raise ValueError
                worst[fields[1]] = float(fields[2])
        except (IndexError, ValueError):
            raise SystemExit(f"{path}:{number}: cannot read {line[:120]!r}")
    row = {}
    for side, check in SIDES.items():
        if side not in worst or not endpoints[side]:
            raise SystemExit(f"{path}: no {check} slack")
        slacks = endpoints[side].values()
        # the run's own worst figure has to agree with the endpoints listed
        if abs(min(slacks) - worst[side]) > 1e-6:
            raise SystemExit(f"{path}: worst {check} slack {worst[side]} but the endpoints give {min(slacks)}")
        row[f"{check}_wns_ns"] = f"{worst[side]:.6f}"
        row[f"{check}_tns_ns"] = f"{sum(min(0.0, value) for value in slacks):.6f}"
        row[f"{check}_endpoints"] = len(slacks)
        row[f"{check}_failing"] = sum(1 for value in slacks if value < 0)
    return row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off output folder of one level")
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "bist"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    report_path = run / "report.json"
    if not report_path.is_file():
        raise SystemExit(f"missing {report_path}")
    try:
        figures = json.loads(report_path.read_text())["figures"]
    except (ValueError, KeyError):
        raise SystemExit(f"{report_path}: no figures")

    rows = []
    for mode in args.modes:
        for corner in args.corners:
            row = {"mode": mode, "corner": corner}
            row.update(read_slacks(run / "timing" / mode / corner / "sta.tsv"))
            # the timing folder and the report have to come from the same run
            for check in SIDES.values():
                figure = figures.get(f"{check}_slack_{mode}_{corner}_ns")
                if figure is None or abs(figure - float(row[f"{check}_wns_ns"])) > 1e-6:
                    raise SystemExit(f"{report_path}: {check} slack of {mode} {corner} is {figure}, "
                                     f"the timing folder gives {row[f'{check}_wns_ns']}")
            rows.append(row)

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        table = csv.DictWriter(handle, fieldnames=list(rows[0]))
        table.writeheader()
        table.writerows(rows)
    worst = min(rows, key=lambda row: float(row["setup_wns_ns"]))
    print(f"{run.name}: {len(rows)} mode and corner pairs, worst setup {worst['setup_wns_ns']} ns "
          f"({worst['mode']} {worst['corner']}), written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
