#!/usr/bin/env python3
"""Write a copy of a partition DEF in which a few logic cells are renamed as spare cells."""

import argparse
import re

# cluster centres as fractions of the die, and the cells taken around each; the last two lie close
# together, so that one label has to move below its cluster or be left out
CENTRES = [(0.45, 0.9), (0.9, 0.1), (0.15, 0.15), (0.16, 0.15)]
CLUSTER_SIZE = 4

COMPONENT = re.compile(r"\s*- (\S+) (\S+) .*(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
DIE = re.compile(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PHYSICAL = ("FILLER", "TAP", "PHY_", "fakeram")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.layout) as source:
        text = source.read()

    left, bottom, right, top = (int(value) for value in DIE.search(text).groups())
    start = text.index("\nCOMPONENTS")
    end = text.index("\nEND COMPONENTS")
    cells = []
    for line in text[start:end].splitlines():
        match = COMPONENT.match(line)
        if match and not any(match.group(2).startswith(kind) or match.group(1).startswith(kind)
                             for kind in PHYSICAL):
            cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))

    # the layout's own spares are renamed out of the way, so that only the made-up ones are drawn
    renames = {cell[0]: "held_" + cell[0][len("spare_"):] for cell in cells if cell[0].startswith("spare_")}
    cells = [cell for cell in cells if not cell[0].startswith("spare_")]
    for number, (x, y) in enumerate(CENTRES):
        centre_x = left + x * (right - left)
        centre_y = bottom + y * (top - bottom)
        free = [cell for cell in cells if cell[0] not in renames]
        free.sort(key=lambda cell: (cell[2] - centre_x) ** 2 + (cell[3] - centre_y) ** 2)
        for index, (name, master, _, _) in enumerate(free[:CLUSTER_SIZE]):
            renames[name] = f"spare_c{number:02d}_{master.split('x')[0].lower()}{index}"

    # a spare cell outside any cluster, which the picture leaves out
    loose = next(cell for cell in cells if cell[0] not in renames)
    renames[loose[0]] = "spare_tie0"

    pattern = re.compile(r"(?<=\s)(" + "|".join(re.escape(name) for name in renames) + r")(?=\s)")
    with open(args.out, "w") as out:
        out.write(pattern.sub(lambda match: renames[match.group(1)], text))
    for old, new in sorted(renames.items(), key=lambda item: item[1]):
        if not new.startswith("held_"):
            print(f"{old} -> {new}")


if __name__ == "__main__":
    main()
