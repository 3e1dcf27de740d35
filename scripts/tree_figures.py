#!/usr/bin/env python3
"""Clock tree figures of a level: the tree builder's levels and latency, and the clock check's arrivals."""

import argparse
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
TREE_COLUMNS = ["net", "levels", "latency_min_ps", "latency_max_ps", "skew_ps"]
# row kinds of the clock check's figures, and the fields that a row of that kind has
CHECK_ROWS = {"flops": 7, "gates": 7, "macros": 9, "partition": 6, "block": 5, "setup": 9, "hold": 9,
              "setup_internal": 9, "hold_internal": 9}


class Failure(Exception):
    pass


def read_tree(path):
    if not path.is_file():
        raise Failure(f"no tree table {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != TREE_COLUMNS:
        raise Failure(f"{path}: the first line is not {' '.join(TREE_COLUMNS)}")
    trees = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(TREE_COLUMNS):
            raise Failure(f"{path}:{number}: {len(fields)} fields where the table has {len(TREE_COLUMNS)}")
        try:
            values = [float(value) for value in fields[1:]]
        except ValueError:
            raise Failure(f"{path}:{number}: cannot read {line.strip()}")
        if fields[0] in trees:
            raise Failure(f"{path}:{number}: a second row for {fields[0]}")
        trees[fields[0]] = {"levels": values[:1], "latency": values[1:]}
    if not trees:
        raise Failure(f"{path}: no clock net")
    return trees


def read_check(path):
    if not path.is_file():
        raise Failure(f"no clock check figures {path}")
    rows = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] not in CHECK_ROWS or len(fields) != CHECK_ROWS[fields[0]]:
            raise Failure(f"{path}:{number}: cannot read {line.strip()}")
        if fields[0] in ("flops", "block"):
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read {line.strip()}")
            if (fields[0], fields[1]) in rows:
                raise Failure(f"{path}:{number}: {fields[0]} of {fields[1]} listed twice")
            rows[(fields[0], fields[1])] = values
        elif fields[0] == "partition":
            rows[("partition", "any")] = True
    return rows


def figures(tree_path, clock_folder, design):
    trees = read_tree(Path(tree_path))
    checks = {corner: read_check(Path(clock_folder) / f"{design}_{corner}.tsv") for corner in CORNERS}

    clocks = sorted(trees)
    for corner, rows in checks.items():
        found = sorted(clock for kind, clock in rows if kind == "flops")
        if found != clocks:
            raise Failure(f"{corner}: the clock check has flops on {', '.join(found) or 'no clock'}, "
                          f"the tree table has {', '.join(clocks)}")
    block = any(("partition", "any") in rows for rows in checks.values())
    if block:
        for corner, rows in checks.items():
            if ("block", "clk") not in rows:
                raise Failure(f"{corner}: partitions but no block row in the clock check")
    return clocks, trees, checks, block


def span(low, high):
    return f"{low:.1f} to {high:.1f}"


def write(level, clocks, trees, checks, block, out):
    table = [("tree levels (tree builder)", [f"{trees[clock]['levels'][0]:.0f}" for clock in clocks]),
             ("sink latency, tree builder (ps)", [span(*trees[clock]["latency"][:2]) for clock in clocks]),
             ("sink skew, tree builder (ps)", [f"{trees[clock]['latency'][2]:.1f}" for clock in clocks]),
             ("flops", [f"{checks['SS'][('flops', clock)][0]:,.0f}" for clock in clocks])]
    for corner in CORNERS:
        rows = checks[corner]
        table.append((f"flop insertion delay at {corner} (ps)",
                      [span(*rows[("flops", clock)][1:3]) for clock in clocks]))
        table.append((f"flop skew at {corner} (ps)", [f"{rows[('flops', clock)][4]:.1f}" for clock in clocks]))
    if block:
        for corner in CORNERS:
            low, high, skew = checks[corner][("block", "clk")]
            table.append((f"every flop of the block at {corner}, insertion delay and skew (ps)",
                          [f"{span(low, high)}, skew {skew:.1f}" if clock == "clk" else "" for clock in clocks]))

    out.write(f".. list-table:: Clock tree of {level}\n   :header-rows: 1\n\n")
    out.write("   * - Figure\n" + "".join(f"     - ``{clock}``\n" for clock in clocks))
    for name, cells in table:
        out.write(f"   * - {name}\n" + "".join(f"     - {cell}\n".replace(" \n", "\n") for cell in cells))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tree", required=True, help="the tree builder's figures of the level, one row a clock net")
    parser.add_argument("--clock", required=True, help="the clock check's output folder of the build")
    parser.add_argument("--design", required=True, help="design name of the clock check's figures")
    parser.add_argument("--level", help="level name of the table's title (default: the design)")
    args = parser.parse_args()
    try:
        result = figures(args.tree, args.clock, args.design)
    except Failure as error:
        sys.exit(f"tree_figures: FAIL: {error}")
    write(args.level or args.design, *result, sys.stdout)


if __name__ == "__main__":
    main()
