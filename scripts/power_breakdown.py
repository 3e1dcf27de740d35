#!/usr/bin/env python3
"""Power of a level at its sign-off workload, split by what the cells do in the layout."""

import argparse
import csv
import json
import os
import re
import sys
import tomllib
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOLERANCE_MW = 0.01

ROWS = [
    ("clock", "clock network"),
    ("registers", "registers"),
    ("hold", "hold buffers"),
    ("repair", "repair buffers"),
    ("ports", "port buffers"),
    ("logic", "other logic"),
    ("spares", "spare cells"),
    ("memories", "memories"),
    ("partitions", "partitions"),
    ("physical", "fill, decap and tap cells"),
]

PHYSICAL = re.compile(r"^(DECAP|FILLER|TAPCELL)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d|INV|CKINV)")
HOLD = re.compile(r"^hold\d*$")
SPARE = re.compile(r"^spare_")
SYNTHESIZED = re.compile(r"^_\d+_$")
# names the resizer gives the buffers and inverters of design and timing repair
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|max_cap|wire|fanout|split|remap)\d+$")
# port buffers of the flow, the reset port buffer that the top's clock hook puts back, and the routed ECO's buffer
# on a port wire that no driver could bring under the slew limit (eco_port_buffer)
PORT_BUFFER = re.compile(r"^(input|output)\d+$|_port\d*$|^eco_port_buffer\d*$")


class Failure(Exception):
    pass


def build_path(text, build):
    path = Path(text)
    if path.parts and path.parts[0] == "build":
        return Path(build).joinpath(*path.parts[1:])
    return REPO / path


def merge(base, extra):
    for key, value in extra.items():
        if isinstance(value, dict) and isinstance(base.get(key), dict):
            merge(base[key], value)
        elif isinstance(value, list) and isinstance(base.get(key), list):
            base[key] = base[key] + value
        else:
            base[key] = value
    return base


def read_config(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"no sign-off configuration {path}")
    with open(path, "rb") as stream:
        config = tomllib.load(stream)
    includes = config.pop("include", [])
    if isinstance(includes, str):
        includes = [includes]
    merged = {}
    for include in includes:
        merge(merged, read_config(REPO / include))
    return merge(merged, config)


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"no LEF {path}")
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1].rstrip(";")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
                    pin = None
    return pins


def level_lefs(config, build):
    paths = sorted((KIT / "lef").glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not paths:
        raise Failure(f"no standard-cell LEF under {KIT / 'lef'}")
    for macro in config.get("macro", []):
        if "lef" in macro:
            paths.append(build_path(macro["lef"], build))
        else:
            paths.append(KIT / "lef" / f"{macro['name']}.lef")
    return paths


def macro_power(config, build):
    """Power added to each instance of a macro, and where it comes from."""
    stated = config.get("power", {}).get("macro_mw", {})
    added = {}
    for macro in config.get("macro", []):
        name = macro["name"]
        if name in stated:
            added[name] = (float(stated[name]), "power.macro_mw of the sign-off configuration")
        elif "gds" in macro:
            report_path = build_path(macro.get("report", f"build/signoff/{name}/report.json"), build)
            if not report_path.is_file():
                raise Failure(f"{name}: no sign-off report {report_path}")
            try:
                power = float(json.loads(report_path.read_text())["figures"]["power_mw"])
            except (ValueError, KeyError, TypeError):
                raise Failure(f"{report_path}: no power_mw")
            added[name] = (power, f"power_mw of its own sign-off ({report_path})")
        else:
            added[name] = (0.0, "its Liberty view alone")
    return added


def read_def(path):
    cells = {}
    clock_nets = {}
    section = None
    tokens = []
    header = False
    clock = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and not tokens:
                if words[1:2] != [section]:
                    raise Failure(f"{path}:{number}: unexpected {line.strip()}")
                section = None
                continue
            if words[0] == "-" and not tokens:
                tokens = []
                header = True
                clock = False
                first = number
            elif not tokens:
                raise Failure(f"{path}:{number}: cannot read {line.strip()}")
            if header:
                tokens += words
                header = "+" not in words and words[-1] != ";"
            if "USE" in words[:-1] and words[words.index("USE") + 1] == "CLOCK":
                clock = True
            if words[-1] != ";":
                continue

            # one statement read
            if section == "COMPONENTS":
                if len(tokens) < 3:
                    raise Failure(f"{path}:{first}: cannot read the component")
                cells[tokens[1].replace("\\", "")] = tokens[2]
            elif clock:
                end = tokens.index("+") if "+" in tokens else len(tokens) - 1
                connections = " ".join(tokens[2:end])
                pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)
                if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", connections).strip():
                    raise Failure(f"{path}:{first}: cannot read the connections of {tokens[1]}")
                clock_nets[tokens[1].replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                                           for inst, pin in pairs if inst != "PIN"]
            tokens = []
    if section is not None or tokens:
        raise Failure(f"{path}: {section} never ends")
    if not cells:
        raise Failure(f"{path}: no components")
    return cells, clock_nets


def read_instances(path):
    if not path.is_file():
        raise Failure(f"no per-instance power {path}")
    rows = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected columns {header}")
        for fields in reader:
            if len(fields) != 6:
                raise Failure(f"{path}:{reader.line_num}: cannot read {fields}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise Failure(f"{path}:{reader.line_num}: cannot read {fields}")
            if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
                raise Failure(f"{path}:{reader.line_num}: parts do not add up to total_w")
            if fields[0] in rows:
                raise Failure(f"{path}:{reader.line_num}: {fields[0]} listed twice")
            rows[fields[0]] = (fields[1], 1000 * (internal + switching), 1000 * leakage)
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def classify(name, cell, clock_drivers, macros, pins):
    if cell not in pins:
        raise Failure(f"{name}: cell {cell} is in no LEF of the level")
    if PHYSICAL.match(cell):
        return "physical"
    if name in clock_drivers or CLOCK_GATE.match(cell):
        return "clock"
    if SPARE.match(name):
        return "spares"
    if cell in macros:
        return "partitions" if macros[cell] else "memories"
    if HOLD.match(name):
        return "hold"
    if SEQUENTIAL.match(cell):
        return "registers"
    if BUFFER.match(cell):
        if REPAIR.match(name):
            return "repair"
        if PORT_BUFFER.search(name):
            return "ports"
        if SYNTHESIZED.match(name):
            return "logic"
        raise Failure(f"{name}: buffer or inverter {cell} of no known origin")
    return "logic"


def breakdown(folder, config_path, build, def_path):
    report_path = folder / "report.json"
    if not report_path.is_file():
        raise Failure(f"no sign-off report {report_path}")
    try:
        report = json.loads(report_path.read_text())
        total_mw = float(report["figures"]["power_mw"])
        level = report["name"]
    except (ValueError, KeyError, TypeError):
        raise Failure(f"{report_path}: no power_mw")

    config = read_config(config_path)
    if def_path is None:
        try:
            def_path = build_path(config["files"]["def"], build)
        except KeyError:
            raise Failure(f"{config_path}: no files.def")
    if not Path(def_path).is_file():
        raise Failure(f"no routed DEF {def_path}")

    pins = read_lef_pins(level_lefs(config, build))
    added = macro_power(config, build)
    macros = {macro["name"]: "gds" in macro for macro in config.get("macro", [])}
    cells, clock_nets = read_def(def_path)
    instances = read_instances(folder / "power" / "instances.tsv")

    missing = sorted(set(cells) - set(instances))
    extra = sorted(set(instances) - set(cells))
    if missing or extra:
        raise Failure(f"the per-instance power and the DEF differ: not in the table {len(missing)} "
                      f"({', '.join(missing[:3])}), not in the DEF {len(extra)} ({', '.join(extra[:3])})")
    for name, (cell, _, _) in instances.items():
        if cells[name] != cell:
            raise Failure(f"{name}: {cell} in the per-instance power, {cells[name]} in the DEF")

    clock_drivers = set()
    for net, connections in clock_nets.items():
        for inst, pin in connections:
            cell = cells.get(inst)
            if cell is None:
                raise Failure(f"clock net {net}: no component {inst}")
            direction = pins.get(cell, {}).get(pin)
            if direction is None:
                raise Failure(f"clock net {net}: {cell} has no pin {pin} in its LEF")
            if direction == "OUTPUT":
                clock_drivers.add(inst)

    power = {key: 0.0 for key, _ in ROWS}
    count = {key: 0 for key, _ in ROWS}
    leakage = 0.0
    spare_flops = [0, 0.0]
    for name, (cell, dynamic, leak) in instances.items():
        row = classify(name, cell, clock_drivers, macros, pins)
        power[row] += dynamic
        count[row] += 1
        leakage += leak
        if row in ("memories", "partitions"):
            power[row] += added[cell][0]
        if row == "spares" and SEQUENTIAL.match(cell):
            spare_flops[0] += 1
            spare_flops[1] += dynamic

    rows = [(label, count[key], power[key]) for key, label in ROWS if key != "partitions" or count[key]]
    rows.append(("leakage, every instance", len(instances), leakage))
    measured = sum(value for _, _, value in rows)
    if abs(measured - total_mw) > TOLERANCE_MW:
        raise Failure(f"the rows add up to {measured:.4f} mW, the sign-off report has {total_mw:.4f} mW")

    used = sorted({cell for cell, _, _ in instances.values() if cell in added})
    sources = [f"{cell} {added[cell][0]:.2f} mW from {added[cell][1]}" for cell in used]
    return {"level": level, "rows": rows, "total": total_mw, "measured": measured, "instances": len(instances),
            "clock_drivers": len(clock_drivers), "clock_nets": len(clock_nets), "spare_flops": spare_flops,
            "sources": sources, "def": str(def_path), "folder": str(folder)}


def write_rst(result, out):
    out.write(f".. list-table:: Power of {result['level']} at the sign-off workload\n")
    out.write("   :header-rows: 1\n\n")
    out.write("   * - Part\n     - Instances\n     - mW\n")
    for label, count, value in result["rows"]:
        out.write(f"   * - {label}\n     - {count:,}\n     - {value:.2f}\n")
    out.write(f"   * - total\n     - {result['instances']:,}\n     - {result['total']:.2f}\n\n")
    flops, flop_mw = result["spare_flops"]
    out.write(f"Every row but leakage holds internal and switching power, and leakage is the leakage of every "
              f"instance. The clock network is the {result['clock_drivers']} cells that drive the "
              f"{result['clock_nets']} clock nets of the DEF. Spare cells include {flops} spare flops "
              f"({flop_mw:.2f} mW).")
    if result["sources"]:
        out.write(f" Each macro instance adds {', '.join(result['sources'])}.")
    out.write(f" The rows add up to {result['measured']:.3f} mW against {result['total']:.3f} mW in the "
              f"sign-off report.\n")


def write_tsv(result, out):
    out.write("part\tinstances\tmW\n")
    for label, count, value in result["rows"]:
        out.write(f"{label}\t{count}\t{value:.2f}\n")
    out.write(f"total\t{result['instances']}\t{result['total']:.2f}\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's sign-off output folder")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/LEVEL.toml)")
    parser.add_argument("--build", help="folder that the configuration's build/ stands for "
                                        "(default: two above the sign-off folder)")
    parser.add_argument("--def", dest="def_path", help="routed DEF (default: the configuration's files.def)")
    parser.add_argument("--format", choices=("rst", "tsv"), default="rst")
    args = parser.parse_args()

    folder = Path(args.folder)
    config = Path(args.config) if args.config else REPO / "signoff" / f"{folder.resolve().name}.toml"
    build = Path(args.build) if args.build else folder.resolve().parent.parent
    try:
        result = breakdown(folder, config, build, args.def_path)
    except Failure as error:
        sys.exit(f"power_breakdown: FAIL: {error}")
    (write_rst if args.format == "rst" else write_tsv)(result, sys.stdout)


if __name__ == "__main__":
    main()
