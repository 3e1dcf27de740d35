#!/usr/bin/env python3
"""Peak window of a level's power run: the window check, and activity over the whole run beside the window."""

import argparse
import json
import pathlib
import re
import sys

MARKERS = ("peak_from_ns", "peak_to_ns")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\((.*)\);\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


class Failure(Exception):
    pass


def read_figures(run_log):
    if not run_log.is_file():
        raise Failure(f"no workload log {run_log}")
    figures = {}
    for line in run_log.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "FIGURE":
            if words[1] in figures:
                raise Failure(f"{run_log}: FIGURE {words[1]} printed twice")
            try:
                figures[words[1]] = float(words[2])
            except ValueError:
                raise Failure(f"{run_log}: FIGURE {words[1]} is not a number: {words[2]}")
    for marker in MARKERS:
        if marker not in figures:
            raise Failure(f"{run_log}: no FIGURE {marker}")
    return figures


def read_activity(path):
    if not path.is_file():
        raise Failure(f"no activity file {path}")
    activity = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        # the loop that applies the table closes the file
        if line.startswith("foreach {objects setter}"):
            break
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"{path}:{number}: unparsed line: {line[:80]}")
        name = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        raise Failure(f"{path}: no activity")
    return activity


def read_run(folder):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"no report {report_path}")
    figures = json.loads(report_path.read_text()).get("figures", {})
    if "workload_ns" not in figures:
        raise Failure(f"{report_path}: no workload_ns figure")
    return float(figures["workload_ns"]), figures


def check(arguments):
    folder = pathlib.Path(arguments.run)
    length, _ = read_run(folder)
    checks = json.loads((folder / "report.json").read_text()).get("checks", {})
    if checks.get("power", {}).get("status") != "pass":
        raise Failure(f"{folder}: the power check did not pass")
    markers = read_figures(folder / "activity" / "run.log")
    start, end = markers["peak_from_ns"], markers["peak_to_ns"]
    activity = read_activity(folder / "activity" / "activity.tcl")
    period = arguments.period
    failures = []

    print(f"window {start:.3f} to {end:.3f} ns: {end - start:.3f} ns, {(end - start) / period:.1f} periods")
    print(f"power run's workload {length:.3f} ns")
    if end <= start:
        failures.append("the window ends before it starts")
    if abs(length - (end - start)) > period:
        failures.append(f"workload {length:.3f} ns against a window of {end - start:.3f} ns, over one period apart")

    if arguments.valid not in activity:
        raise Failure(f"no activity of {arguments.valid}")
    density, duty = activity[arguments.valid]
    toggles = density * length * 1e-9
    low = (1.0 - duty) * length
    print(f"{arguments.valid}: high {duty * 100:.4f}% of the workload, low for {low:.3f} ns, {toggles:.1f} toggles")
    # one edge may fall on the window's last clock edge, as the keys stop there
    if low > period / 2 or toggles > 1.5:
        failures.append(f"{arguments.valid} is not high in every cycle of the window")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print("window check passed")
    return 0


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = text.split(");", 1)[1] if ");" in text else text
    drivers = {}
    inputs = {}
    cells = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split()[0] in ("input", "output", "wire", "assign", "endmodule", "inout"):
            continue
        match = INSTANCE.match(statement + ";")
        if not match:
            continue
        cell, name = match.group(1), match.group(2).lstrip("\\")
        cells[name] = cell
        for pin, net in CONNECTION.findall(match.group(3)):
            net = net.lstrip("\\").strip()
            if not net:
                continue
            if pin in OUTPUT_PINS or pin == "rd_out":
                drivers[net] = (name, pin)
            else:
                inputs.setdefault(name, []).append((pin, net))
    if not cells:
        raise Failure(f"{path}: no instances")
    return cells, drivers, inputs


def cone(netlist, endpoint):
    """Output pins of the logic between registers that feeds the D pins of the endpoint registers."""
    cells, drivers, inputs = netlist
    starts = [name for name in cells if re.fullmatch(endpoint, name)]
    if not starts:
        raise Failure(f"no register matches {endpoint}")
    pins = set()
    nets = [net for name in starts for pin, net in inputs.get(name, []) if pin == "D"]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        name, pin = drivers[net]
        if re.match(r"(S?DFF|SDF|ASYNC_DFF|ICG|fakeram)", cells[name]):
            continue
        pins.add(f"{name}.{pin}")
        nets.extend(net for _, net in inputs.get(name, []))
    return sorted(pins)


def compare(arguments):
    whole, window = pathlib.Path(arguments.whole), pathlib.Path(arguments.window)
    whole_length, _ = read_run(whole)
    window_length, _ = read_run(window)
    whole_activity = read_activity(whole / "activity" / "activity.tcl")
    window_activity = read_activity(window / "activity" / "activity.tcl")
    markers = read_figures(window / "activity" / "run.log")
    period = arguments.period

    print(f"window {markers['peak_from_ns']:.3f} to {markers['peak_to_ns']:.3f} ns of a {whole_length:.3f} ns "
          f"workload run: {window_length / whole_length * 100:.2f}% of it, {window_length / period:.0f} cycles")
    groups = []
    for group in arguments.group:
        label, pattern = group.split("=", 1)
        names = [name for name in whole_activity if re.fullmatch(pattern, name)]
        groups.append((label, names, pattern))
    if arguments.netlist:
        netlist = read_netlist(pathlib.Path(arguments.netlist))
        for group in arguments.cone:
            label, pattern = group.split("=", 1)
            groups.append((label, cone(netlist, pattern), pattern))

    print(f"{'nets':34} {'pins':>6}  {'toggles a cycle':>23}  {'high':>17}")
    print(f"{'':34} {'':>6}  {'whole run':>11} {'window':>11}  {'whole run':>8} {'window':>8}")
    failed = False
    for label, names, pattern in groups:
        missing = [name for name in names if name not in window_activity]
        if not names or missing:
            print(f"FAIL: {label}: {len(names)} pins match {pattern}, {len(missing)} without activity in the window")
            failed = True
            continue
        rate = [sum(activity[name][0] for name in names) / len(names) * period * 1e-9
                for activity in (whole_activity, window_activity)]
        high = [sum(activity[name][1] for name in names) / len(names) for activity in (whole_activity, window_activity)]
        print(f"{label:34} {len(names):6d}  {rate[0]:11.4f} {rate[1]:11.4f}  {high[0]:8.4f} {high[1]:8.4f}")
    return 1 if failed else 0


def other_design(arguments):
    design = json.loads(pathlib.Path(arguments.design).read_text())
    named = design.get("bench", {}).get("instance")
    pairs = {"dut.u_field_0": "dut.u_field_1", "dut.u_field_1": "dut.u_field_0"}
    if named not in pairs:
        raise Failure(f"{arguments.design}: the bench names {named}, not one of the 32-bit fields")
    design["bench"]["instance"] = pairs[named]
    out = pathlib.Path(arguments.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"{out}: {pairs[named]} in place of {named}")
    return 0


def larger(arguments):
    powers = []
    for folder in (arguments.named, arguments.other):
        folder = pathlib.Path(folder)
        _, figures = read_run(folder)
        if "power_mw" not in figures:
            raise Failure(f"{folder}: no power_mw figure")
        powers.append(float(figures["power_mw"]))
    print(f"named instance {powers[0]:.3f} mW, the other 32-bit field {powers[1]:.3f} mW")
    if powers[1] > powers[0] + arguments.tolerance:
        print("FAIL: the other field draws more; the design must name it, so that every instance takes the larger")
        return 1
    print("the named instance draws the larger power")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    one = commands.add_parser("check", help="the window check of one power run")
    one.add_argument("--run", required=True, help="sign-off folder of the level")
    one.add_argument("--period", type=float, required=True, help="clock period in ns")
    one.add_argument("--valid", default="key_in_valid")
    both = commands.add_parser("compare", help="activity over the whole run beside the window")
    both.add_argument("--whole", required=True)
    both.add_argument("--window", required=True)
    both.add_argument("--period", type=float, required=True)
    both.add_argument("--group", action="append", default=[], help="LABEL=REGEX of pin names")
    both.add_argument("--netlist", help="netlist for --cone")
    both.add_argument("--cone", action="append", default=[], help="LABEL=REGEX of registers whose D cone counts")
    other = commands.add_parser("other-design", help="copy of a partition's design naming the other 32-bit field")
    other.add_argument("--design", required=True)
    other.add_argument("--out", required=True)
    pair = commands.add_parser("larger", help="the named field's power run draws at least the other's")
    pair.add_argument("--named", required=True, help="sign-off folder of the partition as configured")
    pair.add_argument("--other", required=True, help="sign-off folder of the run on the other field")
    pair.add_argument("--tolerance", type=float, default=0.005, help="mW")
    arguments = parser.parse_args()
    commands = {"check": check, "compare": compare, "other-design": other_design, "larger": larger}
    try:
        return commands[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL: {failure}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
