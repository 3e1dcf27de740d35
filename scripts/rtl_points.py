#!/usr/bin/env python3
"""Compare points that sign-off's rtl check left to random cycles, grouped by the logic that they lie in."""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

# point name pattern, logic (module, function)
GROUPS = [
    (r"^level0_copy(_corrected|_uncorrectable)?(\[|$)",
     "``field_tree``, ``secded_decode`` of the level-0 word or the write codeword, into the corrected copy"),
    (r"^(word1|corrected|error)_e4(\[|$)", "``field_tree``, ``secded_decode`` of the level-1 word (E3 to E4)"),
    (r"^(word2|corrected|error)_e7(\[|$)", "``field_tree``, ``secded_decode`` of the level-2 word (E6 to E7)"),
    (r"^(word3|corrected|error)_e10(\[|$)", "``field_tree``, ``secded_decode`` of the level-3 word (E9 to E10)"),
    (r"^(child0_e2|child1_e5|child2_e8|label_out_label)\[[0-2]\]$",
     "``field_child``, the count of the seven 32-bit boundary compares, into the child registers"),
    (r"u_ram/addr_in\[[0-2]\]$",
     "``field_child``, the count of the seven 32-bit boundary compares, straight into a memory address"),
    (r"^u_rule\.(entry|corrected|uncorrectable)_e14(\[|$)",
     "``rule_unit``, ``secded_decode`` of the four candidate entries (E13 to E14)"),
    (r"^u_command\.write_word\[",
     "``command_core``, check bits of ``secded_encode`` for a node or two entries, with the ``INJECT`` mask"),
]


def unproven(report):
    notes = json.loads(Path(report).read_text())["checks"]["rtl"]["notes"]
    for note in notes:
        found = re.search(r"([\d,]+) of ([\d,]+) compare points rest on ([\d,]+) random cycles", note)
        if found:
            return [int(value.replace(",", "")) for value in found.groups()]
    sys.exit(f"rtl_points: no note on random cycles in {report}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="run name for the table")
    parser.add_argument("levels", nargs="+", help="sign-off output folder of each level, such as build/signoff/field_tree")
    args = parser.parse_args()

    rows = []
    for folder in args.levels:
        level = Path(folder).name
        count, total, cycles = unproven(Path(folder) / "report.json")
        points = Path(folder) / "rtl" / "points.txt"
        groups = defaultdict(list)
        for line in points.read_text().splitlines():
            fields = line.split()
            if len(fields) != 3 or fields[0] != "undecided":
                sys.exit(f"rtl_points: {points}: unread line: {line}")
            name = fields[2]
            logic = next((text for pattern, text in GROUPS if re.search(pattern, name)), None)
            groups[logic or f"not grouped: ``{name}``"].append(name)
        listed = sum(len(names) for names in groups.values())
        if listed != count:
            sys.exit(f"rtl_points: {points} lists {listed} points, the report {count}")
        print(f"{level}: {count:,} of {total:,} compare points on {cycles:,} random cycles", file=sys.stderr)
        order = [text for _, text in GROUPS]
        for logic, names in sorted(groups.items(), key=lambda item: order.index(item[0]) if item[0] in order else len(order)):
            bases = sorted({re.sub(r"\[\d+\]", "", name) for name in names})
            rows.append((f"``{level}``", logic, f"{len(names):,}", ", ".join(f"``{base}``" for base in bases)))
        rows.append((f"``{level}``", "all", f"{count:,} of {total:,}", ""))

    print(f".. list-table:: Compare points left to random cycles ({args.run})")
    print("   :header-rows: 1")
    print()
    for row in [("Level", "Logic", "Points", "Registers and pins")] + rows:
        for marker, cell in zip("*   ", row):
            print(f"   {marker} - {cell}".rstrip())


if __name__ == "__main__":
    main()
