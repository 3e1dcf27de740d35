#!/usr/bin/env python3
"""Table of the clock tree figures for the plan, from the clock tree check's figures at SS and FF."""

import argparse
import os
import sys
from pathlib import Path

# the block skew bound that the clock check was run with, as in the check
BLOCK_SKEW_BUDGET = float(os.environ.get("CLOCK_BLOCK_SKEW_BUDGET", "30"))

CORNERS = ("SS", "FF")
LEVELS = ("field_tree", "classifier")


def read(folder, level, corner):
    path = Path(folder) / f"{level}_{corner}.tsv"
    if not path.is_file():
        sys.exit(f"clock_table: no figures {path}")
    rows = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "partition":
            rows.setdefault(("partition", fields[1]), []).append(fields[3:])
        else:
            rows[(fields[0], fields[1])] = fields[2:]
    return rows


def number(text):
    return f"{float(text):.1f}"


def pin_kind(pin):
    if pin.endswith("u_icg/CLK"):
        return "clock gate"
    if pin.endswith("u_ram/clk"):
        return "memory"
    if pin.startswith("u_field_"):
        return "partition pin"
    return "flop"


def insertion(rows, kind, clock):
    values = rows[(kind, clock)]
    return f"{number(values[1])} to {number(values[2])}"


def skew(rows, kind, clock):
    return number(rows[(kind, clock)][4])


def after_mean(rows, clock):
    values = rows[("macros", clock)]
    return f"{number(values[5])} to {number(values[6])}"


def partition_pins(rows, clock):
    latencies = [float(entry[0]) for entry in rows[("partition", clock)]]
    return f"{min(latencies):.1f} to {max(latencies):.1f}"


def partition_flops(rows, clock):
    entries = rows[("partition", clock)]
    return f"{min(float(entry[1]) for entry in entries):.1f} to {max(float(entry[2]) for entry in entries):.1f}"


def block(rows, clock):
    values = rows[("block", clock)]
    return number(values[2])


def timed(rows, kind, clock):
    values = rows[(kind, clock)]
    return f"{number(values[0])} ({pin_kind(values[2])} to {pin_kind(values[4])})"


# figure, budget, level, function of (rows, clock), clock
FIGURES = [
    ("partition flops, insertion delay", "", "field_tree", lambda r, c: insertion(r, "flops", c), "clk"),
    ("partition flops, skew", "at most 30", "field_tree", lambda r, c: skew(r, "flops", c), "clk"),
    ("partition memories, insertion delay", "", "field_tree", lambda r, c: insertion(r, "macros", c), "clk"),
    ("partition memories, after the mean of the flops", "0 to 70", "field_tree", after_mean, "clk"),
    ("partition clock gates, insertion delay", "", "field_tree", lambda r, c: insertion(r, "gates", c), "clk"),
    ("partition setup skew of timed paths", "", "field_tree", lambda r, c: timed(r, "setup", c), "clk"),
    ("partition hold skew of timed paths", "", "field_tree", lambda r, c: timed(r, "hold", c), "clk"),
    ("top flops on ``clk``, insertion delay", "", "classifier", lambda r, c: insertion(r, "flops", c), "clk"),
    ("top flops on ``clk``, skew", "at most 30", "classifier", lambda r, c: skew(r, "flops", c), "clk"),
    ("top flops on ``ring_clk``, insertion delay", "", "classifier", lambda r, c: insertion(r, "flops", c),
     "ring_clk"),
    ("top flops on ``ring_clk``, skew", "at most 30", "classifier", lambda r, c: skew(r, "flops", c), "ring_clk"),
    ("rule memories, insertion delay", "", "classifier", lambda r, c: insertion(r, "macros", c), "clk"),
    ("rule memories, after the mean of the top's flops", "0 to 70", "classifier", after_mean, "clk"),
    ("top clock gates on ``clk``, insertion delay", "", "classifier", lambda r, c: insertion(r, "gates", c), "clk"),
    ("top clock gates on ``ring_clk``, insertion delay", "", "classifier", lambda r, c: insertion(r, "gates", c),
     "ring_clk"),
    ("partition clock pins ``u_field_0`` to ``u_field_3``", "", "classifier", partition_pins, "clk"),
    ("partition flops at the top (pin and own insertion delay)", "", "classifier", partition_flops, "clk"),
    ("every flop of the block on ``clk``, skew", f"at most {BLOCK_SKEW_BUDGET:g}", "classifier", block, "clk"),
    ("top setup skew of timed paths on ``clk``", "", "classifier", lambda r, c: timed(r, "setup", c), "clk"),
    ("the same with the partition's internal latency", "", "classifier",
     lambda r, c: timed(r, "setup_internal", c), "clk"),
    ("top hold skew of timed paths on ``clk``", "", "classifier", lambda r, c: timed(r, "hold", c), "clk"),
    ("the same with the partition's internal latency", "", "classifier",
     lambda r, c: timed(r, "hold_internal", c), "clk"),
    ("top setup skew of timed paths on ``ring_clk``", "", "classifier", lambda r, c: timed(r, "setup", c),
     "ring_clk"),
    ("top hold skew of timed paths on ``ring_clk``", "", "classifier", lambda r, c: timed(r, "hold", c),
     "ring_clk"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name for the table's last column")
    parser.add_argument("folder")
    args = parser.parse_args()

    figures = {(level, corner): read(args.folder, level, corner) for level in LEVELS for corner in CORNERS}
    print(".. list-table:: Clock arrival (ps)")
    print("   :header-rows: 1")
    print()
    for cell in ("Figure", "Budget", "SS", "FF", "Run"):
        print(f"   {'*' if cell == 'Figure' else ' '} - {cell}")
    for name, budget, level, value, clock in FIGURES:
        try:
            cells = [value(figures[(level, corner)], clock) for corner in CORNERS]
        except (KeyError, IndexError, ValueError) as error:
            sys.exit(f"clock_table: {name}: no figure in the {level} figures ({error})")
        for marker, cell in zip("*    ", [name, budget, *cells, args.run]):
            print(f"   {marker} - {cell}".rstrip())


if __name__ == "__main__":
    main()
