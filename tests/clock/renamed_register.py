"""Copy a SPEF with one instance renamed in its name map, for the clock check's spare-flop self-test."""

import argparse
import re
import sys


def spef_escape(name):
    plain = re.sub(r"\\(.)", r"\1", name)
    return re.sub(r"([\[\]$/:.\\])", r"\\\1", plain)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    old = spef_escape(args.old)
    changed = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            fields = line.split()
            if len(fields) == 2 and fields[0].startswith("*") and fields[0][1:].isdigit() and fields[1] == old:
                line = f"{fields[0]} {spef_escape(args.new)}\n"
                changed += 1
            out.write(line)
    if changed != 1:
        sys.exit(f"{args.old}: {changed} name map entries found, 1 expected")
    print(f"{args.old} renamed {args.new} in {args.out}")


if __name__ == "__main__":
    main()
