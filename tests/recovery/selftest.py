#!/usr/bin/env python3
"""Self-test of one recovery script: it must pass the made-up good level and fail each broken one."""

import argparse
import subprocess
import sys
from pathlib import Path

import make_cases

REPO = Path(__file__).resolve().parent.parent.parent
SCRIPTS = REPO / "scripts"

# case, and the words its failure must give
BROKEN = {
    "power": [("power_row_missing", "not in the table 1 (rebuffer1)"), ("power_unknown_buffer", "of no known origin"),
              ("power_unknown_cell", "in no LEF"), ("power_total_off", "add up to"),
              ("power_garbled_row", "cannot read"), ("power_no_table", "no per-instance power")],
    "hold": [("hold_dangling", "hold10 reaches no endpoint"), ("hold_undriven", "hold10 is reached from no start"),
             ("hold_garbled_line", "cannot read")],
    "tree": [("tree_missing_field", "tree.tsv:2: 4 fields where the table has 5"),
             ("tree_no_ring_flops", "flops on clk,"),
             ("tree_no_ff_figures", "no clock check figures")],
}

# what the good level must give: table lines of the TSV output, or lines of the RST output
EXPECTED = {
    "power": ["clock network\t5\t", "registers\t8\t", "hold buffers\t9\t", "repair buffers\t1\t",
              "port buffers\t2\t", "other logic\t3\t", "spare cells\t3\t", "memories\t1\t2.20",
              "partitions\t1\t1.50", "fill, decap and tap cells\t3\t0.00", "total\t36\t"],
    "hold": ["key and payload inputs\t2\t1", "other input ports\t1\t0", "payload stages\t1\t0",
             "partition outputs into the top\t1\t0", "scan shift\t1\t0", "ring crossings\t1\t0",
             "other register paths\t1\t1", "more than one class\t\t1", "total\t9\t"],
    "tree": ["     - 2\n     - 1\n", "     - 40.1 to 52.3\n     - 30.0 to 30.0\n",
             "   * - flop skew at FF (ps)\n     - 6.0\n"],
}


def command(script, case):
    folder = make_cases.CASES / case
    level = folder / "signoff" / make_cases.LEVEL
    config = folder / f"{make_cases.LEVEL}.toml"
    if script == "power":
        return [sys.executable, SCRIPTS / "power_breakdown.py", level, "--config", config, "--format", "tsv"]
    if script == "hold":
        return [sys.executable, SCRIPTS / "hold_classes.py", level, "--config", config, "--format", "tsv"]
    return [sys.executable, SCRIPTS / "tree_figures.py", "--tree", folder / "recovery" / make_cases.LEVEL / "tree.tsv",
            "--clock", folder / "clock", "--design", make_cases.LEVEL]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("script", choices=sorted(BROKEN))
    args = parser.parse_args()
    make_cases.write()

    failures = []
    run = subprocess.run(command(args.script, "good"), capture_output=True, text=True)
    if run.returncode != 0:
        failures.append(f"good: failed: {run.stderr.strip()}")
    else:
        missing = [line for line in EXPECTED[args.script] if line not in run.stdout]
        if missing:
            failures.append(f"good: output lacks {missing}:\n{run.stdout}")
        else:
            print("good: passed as expected")
    for case, words in BROKEN[args.script]:
        run = subprocess.run(command(args.script, case), capture_output=True, text=True)
        message = " ".join(run.stderr.split())
        if run.returncode == 0:
            failures.append(f"{case}: passed, must fail")
        elif words not in message:
            failures.append(f"{case}: failed for another reason: {message or run.returncode}")
        else:
            print(f"{case}: failed as expected ({message})")
    if failures:
        print("\n".join(failures))
        sys.exit(f"selftest failed: {args.script}")
    print(f"selftest passed: {args.script}, good level passed and {len(BROKEN[args.script])} broken ones failed")


if __name__ == "__main__":
    main()
