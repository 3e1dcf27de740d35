#!/usr/bin/env python3
"""Windows, verdict and markers by rule of sign-off drc runs, from each run's report and marker list."""

import argparse
import collections
import json
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("runs", nargs="+", help="NAME=FOLDER of a sign-off run")
    args = parser.parse_args()
    counts = {}
    rules = set()
    for entry in args.runs:
        name, folder = entry.split("=", 1)
        report = json.load(open(os.path.join(folder, "report.json")))
        drc = report["checks"].get("drc")
        if drc is None:
            sys.exit(f"{folder}: no drc check in the report")
        windows = [re.search(r"ran on (\d+) of the die's (\d+) windows", note) for note in drc.get("notes", [])]
        windows = [match.groups() for match in windows if match]
        if not windows:
            sys.exit(f"{folder}: no window count in the drc notes")
        markers = collections.Counter()
        path = os.path.join(folder, "drc", "violations.txt")
        with open(path) as listing:
            for line in listing:
                fields = line.split()
                if len(fields) != 5:
                    sys.exit(f"{path}: unparsed line: {line.strip()}")
                markers[fields[0]] += 1
        judged = drc.get("figures", {}).get("drc_violations", {}).get("value")
        counts[name] = (drc["status"], windows[0], judged, markers)
        rules.update(markers)
    print("run," + ",".join(counts))
    print("verdict," + ",".join(value[0] for value in counts.values()))
    print("windows," + ",".join(f"{value[1][0]} of {value[1][1]}" for value in counts.values()))
    print("judged markers," + ",".join(str(value[2]) for value in counts.values()))
    for rule in sorted(rules, key=lambda rule: -sum(value[3][rule] for value in counts.values())):
        print(rule + "," + ",".join(str(value[3][rule]) for value in counts.values()))
    print("all markers," + ",".join(str(sum(value[3].values())) for value in counts.values()))


if __name__ == "__main__":
    main()
