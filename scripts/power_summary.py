#!/usr/bin/env python3
"""Power of a level at its sign-off workload, from the sign-off report and its per-instance table."""

import argparse
import csv
import json
import sys
from pathlib import Path

GROUPS = [("internal_power_mw", "internal"), ("switching_power_mw", "switching"), ("leakage_power_mw", "leakage"),
          ("clock_power_mw", "clock network"), ("sequential_power_mw", "registers"),
          ("combinational_power_mw", "logic"), ("macro_power_mw", "macros"), ("pad_power_mw", "pads")]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="the sign-off output folder of one level")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    run = Path(args.run)
    report_path = run / "report.json"
    table_path = run / "power" / "instances.tsv"
    for path in (report_path, table_path):
        if not path.is_file():
            raise SystemExit(f"missing {path}")
    try:
        report = json.loads(report_path.read_text())
        check = report["checks"]["power"]
        figures = report["figures"]
        total = figures["power_mw"]
        basis = next(item["text"] for item in check["items"] if item["name"] == "total")
    except (ValueError, KeyError, StopIteration):
        raise SystemExit(f"{report_path}: no power figures")
    missing = [name for name, _ in GROUPS + [("workload_ns", ""), ("workload_energy_nj", "")] if name not in figures]
    if missing:
        raise SystemExit(f"{report_path}: missing {', '.join(missing)}")
    if check["status"] != "pass":
        raise SystemExit(f"{report_path}: the power check did not pass ({check['status']})")

    instances = 0
    cells_mw = 0.0
    with open(table_path, newline="") as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise SystemExit(f"{table_path}: unexpected columns {rows.fieldnames}")
        for row in rows:
            try:
                cells_mw += 1000 * float(row["total_w"])
            except (TypeError, ValueError):
                raise SystemExit(f"{table_path}:{rows.line_num}: cannot read {row}")
            instances += 1
    # the instance table carries the cells' own power, which the report splits into internal, switching and leakage
    split_mw = sum(figures[name] for name in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    if abs(cells_mw - split_mw) > 0.001 * max(split_mw, 1e-9):
        raise SystemExit(f"{table_path}: instances sum to {cells_mw:.3f} mW, the report to {split_mw:.3f} mW")

    lines = [f"Power of {report['top']} at the sign-off workload",
             "",
             f"basis: {basis}",
             f"workload: {figures['workload_ns']:.3f} ns, {figures['workload_energy_nj']:.3f} nJ",
             f"instances in the per-instance table: {instances}",
             "",
             f"{'group':<16} {'mW':>10} {'share':>7}",
             f"{'total':<16} {total:>10.3f} {100.0:>6.1f}%"]
    for name, label in GROUPS:
        lines.append(f"{label:<16} {figures[name]:>10.3f} {100 * figures[name] / total:>6.1f}%")
    lines += ["", "Internal, switching and leakage are the cells' own power; registers, logic and clock network split",
              "the same cells another way. Macros are added to both."]
    notes = check.get("notes", [])
    if notes:
        lines += ["", "notes of the power check:"] + [f"  {note}" for note in notes]

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print(f"{report['top']}: {total:.3f} mW at the workload, written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
