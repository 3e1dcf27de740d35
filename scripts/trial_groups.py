#!/usr/bin/env python3
"""Worst setup paths of a level grouped by cause, from the rows that scripts/worst_paths.tcl writes."""

import argparse
import csv
import re
import sys

# first match wins: (group, start pattern, end pattern)
GROUPS = {
    "field_tree": [
        ("scan ports", r"^scan_in", r""),
        ("scan ports", r"", r"^scan_out"),
        ("BIST engines", r"u_bist|bist_", r""),
        ("BIST engines", r"", r"u_bist|bist_"),
        ("level-3 bank mux into the raw word", r"u_level3_bank\d\..*u_ram/", r"raw3_e9"),
        ("level-3 word correction", r"raw3_e9|_e9\b|_e9\[", r"_e10\b|_e10\["),
        ("level-1 and level-2 word correction", r"raw[12]_e[36]", r""),
        ("level-2 read into the raw word", r"u_level2\.u_ram/", r""),
        ("compare into the next address", r"", r"u_ram/(addr_in|ce_in|we_in|wd_in|w_mask_in)"),
        ("level-0 compare into the child", r"", r"child0_e2"),
        ("level-3 compare into the label", r"", r"label_out|_e11\b|_e11\["),
        ("ports", r"^[a-z_]+(\[\d+\])?$", r""),
        ("ports", r"", r"^[a-z_]+(\[\d+\])?$"),
        ("configuration writes", r"cfg_|write_e", r""),
    ],
    "classifier": [
        ("scan ports", r"^scan_in|/scan_out", r""),
        ("scan ports", r"", r"^scan_out|/scan_in"),
        ("rule memories' BIST compare", r"u_rule\.g_ram\[\d\]\.u_bist", r""),
        ("rule memories' BIST compare", r"", r"u_rule\.g_ram\[\d\]\.u_bist"),
        ("rule memory read data", r"u_rule\.u_rule_ram\d\.u_ram/", r""),
        ("rule memory address", r"", r"u_rule\.u_rule_ram\d\.u_ram/"),
        ("key input into the key buffer", r"^key_in_", r"u_key\."),
        ("key input into the command core", r"^key_in_", r"u_command\."),
        ("key input, other", r"^key_in_", r""),
        ("payload stages", r"^pay_in|u_payload", r""),
        ("payload stages", r"", r"^pay_out|u_payload"),
        ("action output", r"", r"^act_out"),
        ("command core's write word", r"", r"u_command\.write_word"),
        ("configuration into the partitions", r"", r"u_field_\d/cfg_|u_field_\d/key_in|u_field_\d/"),
        ("partition outputs into the top", r"u_field_\d/", r""),
        ("rule words' correction and candidate compare", r"u_rule\.", r"u_rule\."),
        ("ring and crossings", r"u_ring|ring_in|u_ring_reset|u_core_reset", r""),
        ("ring and crossings", r"", r"u_ring|ring_out"),
        ("command core", r"u_command", r""),
    ],
}


def read_rows(path):
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != ["slack_ps", "start", "end", "stages", "cells"]:
            sys.exit(f"{path}: not a table of worst paths (columns {reader.fieldnames})")
        rows = []
        for line, row in enumerate(reader, 2):
            try:
                rows.append((float(row["slack_ps"]), row["start"], row["end"], int(row["stages"])))
            except (TypeError, ValueError):
                sys.exit(f"{path}:{line}: cannot read {row}")
    if not rows:
        sys.exit(f"{path}: no paths")
    return rows


PARTITION_INSIDE = re.compile(r"^(u_field_\d)/(.*/.*)$")


def classify(level, start, end):
    # in the flat block, a path inside one partition takes the partition's own groups
    if level == "classifier":
        inside_start, inside_end = PARTITION_INSIDE.match(start), PARTITION_INSIDE.match(end)
        if inside_start and inside_end and inside_start.group(1) == inside_end.group(1):
            return "partition: " + classify("field_tree", inside_start.group(2), inside_end.group(2))
    for name, start_pattern, end_pattern in GROUPS[level]:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(GROUPS))
    parser.add_argument("table")
    parser.add_argument("--examples", type=int, default=1, help="worst paths printed for each group")
    args = parser.parse_args()
    rows = read_rows(args.table)
    groups = {}
    for row in rows:
        groups.setdefault(classify(args.level, row[1], row[2]), []).append(row)
    unread = sum(1 for row in rows if row[3] < 0)
    if unread:
        print(f"{unread} rows without their points: grouped by start and end, stages not known")
    print(f"{len(rows)} endpoints, worst {rows[0][0]:.2f} ps, "
          f"{sum(1 for row in rows if row[0] < 0)} negative, tns {sum(min(row[0], 0) for row in rows):.1f} ps "
          f"(the table's endpoints only)")
    print("group\tendpoints\tnegative\tworst_ps\ttns_ps\tstart\tend\tstages")
    for name, members in sorted(groups.items(), key=lambda item: min(row[0] for row in item[1])):
        members.sort()
        worst = members[0]
        negative = [row for row in members if row[0] < 0]
        print(f"{name}\t{len(members)}\t{len(negative)}\t{worst[0]:.2f}\t{sum(row[0] for row in negative):.1f}\t"
              f"{worst[1]}\t{worst[2]}\t{worst[3]}")
        for row in members[1:args.examples]:
            print(f"\t\t\t{row[0]:.2f}\t\t{row[1]}\t{row[2]}\t{row[3]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
