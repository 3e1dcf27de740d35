#!/usr/bin/env python3
"""Slack at chosen endpoints and the worst slack, from two sign-off runs' timing tables."""

import argparse
import os
import sys


def read(run, mode, corner, kind):
    path = os.path.join(run, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(path):
        sys.exit(f"no timing table {path}")
    rows = []
    with open(path) as table:
        for line in table:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[2] == kind:
                rows.append((float(fields[4]), fields[5], fields[6] if len(fields) > 6 else ""))
    if not rows:
        sys.exit(f"no {kind} slack in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--endpoint", action="append", default=[])
    parser.add_argument("--mode", default="func")
    args = parser.parse_args()
    print("check   corner  endpoint                              before (ps)  after (ps)")
    for kind, corner in (("setup", "SS"), ("hold", "FF")):
        before = read(args.before, args.mode, corner, kind)
        after = read(args.after, args.mode, corner, kind)
        print(f"{kind:7s} {corner:7s} {'worst of the level':37s} {1000 * min(before)[0]:11.1f} {1000 * min(after)[0]:11.1f}")
        for endpoint in args.endpoint:
            old = [row[0] for row in before if row[1] == endpoint]
            new = [row[0] for row in after if row[1] == endpoint]
            if not old or not new:
                sys.exit(f"{endpoint}: no {kind} slack at {corner} in one of the runs")
            print(f"{kind:7s} {corner:7s} {endpoint:37s} {1000 * min(old):11.1f} {1000 * min(new):11.1f}")


if __name__ == "__main__":
    main()
