"""Copy a SPEF with the capacitance of one clock leaf net multiplied, for the clock tree check's self-test."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--prefix", default="clknet_leaf_", help="the first mapped net with this prefix is loaded")
    parser.add_argument("--scale", type=float, default=100.0)
    parser.add_argument("spef")
    parser.add_argument("out")
    args = parser.parse_args()

    index = None
    net_name = None
    in_net = False
    in_caps = False
    changed = 0
    with open(args.spef) as source, open(args.out, "w") as out:
        for line in source:
            fields = line.split()
            if index is None and len(fields) == 2 and fields[0].startswith("*") and fields[1].startswith(args.prefix):
                index, net_name = fields
            elif fields[:1] == ["*D_NET"]:
                in_net = fields[1] == index
                if in_net:
                    line = f"*D_NET {index} {float(fields[2]) * args.scale:g}\n"
                    changed += 1
            elif in_net and fields[:1] == ["*CAP"]:
                in_caps = True
            elif in_net and fields[:1] in (["*RES"], ["*END"]):
                in_caps = False
                in_net = fields[0] != "*END"
            elif in_caps and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * args.scale:g}"
                line = " ".join(fields) + "\n"
                changed += 1
            out.write(line)

    if index is None or changed < 2:
        sys.exit(f"slow_leaf: no net with the prefix {args.prefix} and capacitance in {args.spef}")
    print(f"slow_leaf: {net_name} ({index}) at {args.scale:g} times its capacitance, {changed - 1} values")


if __name__ == "__main__":
    main()
