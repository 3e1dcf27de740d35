#!/usr/bin/env python3
"""The window check on made-up power runs: one good, and each fault that it must fail on."""

import json
import pathlib
import subprocess
import sys
import tempfile

SCRIPT = pathlib.Path(__file__).resolve().parents[2] / "scripts" / "power_window.py"
PERIOD = 0.943


def make_run(folder, start, end, workload, valid, power="pass", markers=True):
    (folder / "activity").mkdir(parents=True)
    report = {"verdict": "PARTIAL", "figures": {"workload_ns": workload, "power_mw": 16.5},
              "checks": {"power": {"status": power}}}
    (folder / "report.json").write_text(json.dumps(report))
    lines = ["FIGURE lookups_per_cycle 1.000", "FIGURE latency_cycles 17"]
    if markers:
        lines += [f"FIGURE peak_from_ns {start:.3f}", f"FIGURE peak_to_ns {end:.3f}"]
    (folder / "activity" / "run.log").write_text("\n".join(lines + ["BENCH PASS"]) + "\n")
    density, duty = valid
    (folder / "activity" / "activity.tcl").write_text(
        f'set "::so::activity(clk)" {{2.12089e+09 0.5}}\n'
        f'set "::so::activity(key_in_valid)" {{{density} {duty}}}\n'
        "foreach {objects setter} [list] {}\n")


def run_check(folder):
    result = subprocess.run([sys.executable, SCRIPT, "check", "--run", folder, "--period", str(PERIOD)],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


CASES = [
    # name, start, end, workload, key_in_valid (density per s, duty), power status, markers, must pass
    ("the marked window", 328936.789, 332708.789, 3772.0, (0.0, 1.0), "pass", True, True),
    ("a window laid over the table load", 100000.0, 103772.0, 3772.0, (1.06e6, 0.002), "pass", True, False),
    ("markers in cycles read as ns", 185000.0, 189000.0, 4000.0, (0.0, 0.0), "pass", True, False),
    ("a power run over another length", 328936.789, 332708.789, 3780.0, (0.0, 1.0), "pass", True, False),
    ("one cycle without a key", 328936.789, 332708.789, 3772.0, (530.2e3, 0.99975), "pass", True, False),
    ("a power check that failed", 328936.789, 332708.789, 3772.0, (0.0, 1.0), "fail", True, False),
    ("no markers", 0.0, 0.0, 3772.0, (0.0, 1.0), "pass", False, False),
]


def main():
    failed = 0
    with tempfile.TemporaryDirectory() as scratch:
        for number, (name, start, end, workload, valid, power, markers, good) in enumerate(CASES):
            folder = pathlib.Path(scratch) / f"case{number}"
            make_run(folder, start, end, workload, valid, power, markers)
            code, output = run_check(folder)
            if (code == 0) != good:
                failed += 1
                print(f"selftest failed: {name} {'failed' if good else 'passed'}")
                print(output)
            else:
                print(f"{name}: {'passed' if good else 'failed'}, as it must")
    if failed:
        return 1
    print("selftest passed: the window check fails on every bad run")
    return 0


if __name__ == "__main__":
    sys.exit(main())
