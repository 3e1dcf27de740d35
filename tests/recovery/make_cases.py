#!/usr/bin/env python3
"""Write the small made-up levels that the recovery scripts' self-tests run on, good and bad."""

import json
import shutil
from pathlib import Path

HERE = Path(__file__).resolve().parent
CASES = HERE / "cases"
STAMP = "written by tests/recovery/make_cases.py"
LEVEL = "tiny"
PARTITION = "tiny_part"

PORTS = [("input", "clk"), ("input", "ring_clk"), ("input", "rst_n"), ("input", "key_in_data[0]"),
         ("input", "key_in_data[1]"), ("input", "pay_in_data"), ("input", "scan_in"), ("input", "scan_en"),
         ("output", "pay_out_data"), ("output", "scan_out")]


def flop(clock, data, scan_in, out):
    return "SDFHx1_ASAP7_75t_R", {"CLK": clock, "D": data, "SE": "scan_en", "SI": scan_in, "QN": out}


def buffer(source, out, cell="BUFx2_ASAP7_75t_R"):
    return cell, {"A": source, "Y": out}


# a top with one of every hold class, each path through its own hold buffer
INSTANCES = {
    "clkbuf_0_clk": buffer("clk", "clknet_0_clk", "BUFx4f_ASAP7_75t_R"),
    "clkbuf_0_ring_clk": buffer("ring_clk", "clknet_0_ring_clk", "BUFx4f_ASAP7_75t_R"),
    "u_gate.u_icg": ("ICGx1_ASAP7_75t_R", {"CLK": "clknet_0_clk", "ENA": "enable", "SE": "scan_en",
                                           "GCLK": "gated_clk"}),
    "u_ram_clock1": buffer("clknet_0_clk", "ram_clk", "BUFx4f_ASAP7_75t_R"),
    "u_part_clock_delay1": buffer("clknet_0_clk", "part_clk", "BUFx4f_ASAP7_75t_R"),
    "u_key.buffer[0]$_DFF_P_": flop("clknet_0_clk", "key_held", "scan_held", "key_q0"),
    "u_key.buffer[1]$_DFF_P_": flop("clknet_0_clk", "mix_held", "key_q0", "key_q1"),
    "u_payload.stage1[0]$_DFF_P_": flop("clknet_0_clk", "pay_held", "key_q1", "pay_q1"),
    "u_payload.stage2[0]$_DFF_P_": flop("clknet_0_clk", "stage_held", "pay_q1", "pay_q2"),
    "u_rule.entry[0]$_DFF_P_": flop("gated_clk", "part_held", "pay_q2", "entry_q"),
    "u_ring.word[0]$_DFF_P_": flop("clknet_0_ring_clk", "ring_d", "entry_q", "ring_q"),
    "u_command.copy[0]$_DFF_P_": flop("clknet_0_clk", "ring_held", "ring_q", "copy_q"),
    "u_core_reset_sync.sync_stage1$_DFF_P_": flop("clknet_0_clk", "reset_held", "copy_q", "sync_q"),
    "hold1": buffer("key_in_data[0]", "key_held"),
    "hold2": buffer("pay_in_data", "pay_held"),
    "hold3": buffer("pay_q1", "stage_held"),
    "hold4": buffer("scan_in", "scan_held"),
    "hold5": buffer("part_q", "part_held"),
    "hold6": buffer("ring_q", "ring_held"),
    "hold7": buffer("mix", "mix_held"),
    "hold8": buffer("rst_n", "reset_held"),
    "hold9": buffer("copy_q", "ram_held"),
    "_101_": ("AND2x2_ASAP7_75t_R", {"A": "key_q0", "B": "key_in_data[1]", "Y": "mix"}),
    "_102_": ("INVx1_ASAP7_75t_R", {"A": "entry_q", "Y": "enable"}),
    "_103_": ("INVx1_ASAP7_75t_R", {"A": "sync_q", "Y": "ring_d"}),
    "rebuffer1": buffer("sync_q", "sync_buffered"),
    "output1": buffer("sync_buffered", "scan_out"),
    "output2": buffer("pay_q2", "pay_out_data"),
    "u_part": (PARTITION, {"clk": "part_clk", "d_in": "key_q1", "q_out": "part_q"}),
    "u_ram": ("fakeram7_64x256", {"clk": "ram_clk", "we_in": "ram_held"}),
    "spare_c0_tielo_0": ("TIELOx1_ASAP7_75t_R", {"L": "spare_low"}),
    "spare_c0_flop_0": ("SDFHx1_ASAP7_75t_R", {"CLK": "spare_low", "D": "spare_low", "SE": "spare_low",
                                               "SI": "spare_low", "QN": ""}),
    "spare_c0_inv_0": ("INVx1_ASAP7_75t_R", {"A": "spare_low", "Y": ""}),
    "FILLER_0_1": ("FILLERxp5_ASAP7_75t_R", {}),
    "FILLER_0_2": ("DECAPx1_ASAP7_75t_R", {}),
    "TAP_TAPCELL_ROW_0_1": ("TAPCELL_ASAP7_75t_R", {}),
}
CLOCK_NETS = ["clk", "ring_clk", "clknet_0_clk", "clknet_0_ring_clk", "gated_clk", "ram_clk", "part_clk"]
OUTPUT_PINS = {"Y", "QN", "GCLK", "L", "q_out"}

RAM_MW = 2.2
PARTITION_MW = 1.5


def power(name, cell):
    """Made-up internal, switching and leakage power in W."""
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")) or name == PARTITION or cell == PARTITION:
        return 0.0, 0.0, 0.0
    if cell.startswith("fakeram"):
        return 0.0, 2e-7, 0.0
    if name.startswith("clkbuf") or "clock" in name or cell.startswith("ICG"):
        return 4e-6, 6e-6, 2e-9
    if cell.startswith("SDFH"):
        return 3e-6, 1e-6, 3e-9
    return 5e-7, 5e-7, 1e-9


def verilog(instances):
    lines = [f"// {STAMP}", f"module {LEVEL} ({', '.join(sorted({port.split('[')[0] for _, port in PORTS}))});"]
    for direction, port in PORTS:
        if port == "key_in_data[0]":
            lines.append(" input [1:0] key_in_data;")
        elif "[" not in port:
            lines.append(f" {direction} {port};")
    wires = sorted({net for _, pins in instances.values() for net in pins.values() if net}
                   - {port for _, port in PORTS})
    lines += [f" wire {net};" for net in wires]
    lines.append("")
    for name, (cell, pins) in instances.items():
        escaped = f"\\{name} " if any(mark in name for mark in "[].$") else name
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {cell} {escaped} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def def_text(instances):
    def escape(name):
        return name.replace("[", "\\[").replace("]", "\\]")

    lines = [f"# {STAMP}", "VERSION 5.8 ;", f"DESIGN {LEVEL} ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(instances)} ;"]
    for index, (name, (cell, _)) in enumerate(instances.items()):
        lines.append(f"    - {escape(name)} {cell} + PLACED ( {index * 1080} 0 ) N ;")
    lines.append("END COMPONENTS")
    nets = {}
    for name, (_, pins) in instances.items():
        for pin, net in pins.items():
            if net:
                nets.setdefault(net, []).append((escape(name), pin))
    for _, port in PORTS:
        nets.setdefault(port, []).insert(0, ("PIN", escape(port)))
    lines.append(f"NETS {len(nets)} ;")
    for net, connections in nets.items():
        use = "CLOCK" if net in CLOCK_NETS else "SIGNAL"
        joined = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
        lines.append(f"    - {escape(net)} {joined} + USE {use}")
        lines.append("      + ROUTED M2 ( 0 0 ) ( 1000 * ) ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def partition_lef():
    lines = [f"# {STAMP}", "VERSION 5.8 ;", f"MACRO {PARTITION}", "  CLASS BLOCK ;", "  SIZE 10 BY 10 ;"]
    for pin, direction in (("clk", "INPUT"), ("d_in", "INPUT"), ("q_out", "OUTPUT")):
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    lines += [f"END {PARTITION}", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def config():
    return "\n".join([
        f"# {STAMP}",
        "[files]",
        f'def = "build/{LEVEL}/final/{LEVEL}.def"',
        "",
        "[power]",
        f"macro_mw.fakeram7_64x256 = {RAM_MW}",
        "",
        "[[macro]]",
        f'name = "{PARTITION}"',
        f'lef = "build/views/{PARTITION}.lef"',
        f'gds = "build/views/{PARTITION}.gds"',
        "",
        "[[macro]]",
        'name = "fakeram7_64x256"',
        'lib = "build/views/fakeram7_64x256.lib"',
    ]) + "\n"


def instance_table(instances):
    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, (cell, _) in instances.items():
        internal, switching, leakage = power(name, cell)
        rows.append(f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}")
    return "\n".join(rows) + "\n"


def report(instances, offset=0.0):
    cells_mw = sum(1000 * sum(power(name, cell)) for name, (cell, _) in instances.items())
    total = cells_mw + RAM_MW + PARTITION_MW + offset
    return json.dumps({"name": LEVEL, "top": LEVEL, "figures": {"power_mw": total}}, indent=1) + "\n"


def tree_table(missing_field=False):
    rows = ["net\tlevels\tlatency_min_ps\tlatency_max_ps\tskew_ps"]
    for net, levels, low, high, skew in (("clk", 2, 40.1, 52.3, 12.2), ("ring_clk", 1, 30.0, 30.0, 0.0)):
        fields = [net, str(levels), str(low), str(high), str(skew)]
        if missing_field and net == "clk":
            del fields[1]
        rows.append("\t".join(fields))
    return "\n".join(rows) + "\n"


def clock_check(corner, ring_row=True):
    scale = 1.0 if corner == "SS" else 0.6
    rows = [f"flops\tclk\t7\t{50 * scale}\t{60 * scale}\t{55 * scale}\t{10 * scale}",
            f"gates\tclk\t1\t{40 * scale}\t{40 * scale}\t{40 * scale}\t0.0",
            f"partition\tclk\tu_part\t{30 * scale}\t{50 * scale}\t{58 * scale}",
            f"block\tclk\t{50 * scale}\t{60 * scale}\t{10 * scale}"]
    if ring_row:
        rows.insert(1, f"flops\tring_clk\t1\t{45 * scale}\t{45 * scale}\t{45 * scale}\t0.0")
    return "\n".join(rows) + "\n"


def good_files(instances=None):
    instances = instances or INSTANCES
    return {
        f"{LEVEL}.toml": config(),
        f"views/{PARTITION}.lef": partition_lef(),
        f"signoff/{PARTITION}/report.json": json.dumps({"name": PARTITION,
                                                        "figures": {"power_mw": PARTITION_MW}}) + "\n",
        f"signoff/{LEVEL}/report.json": report(instances),
        f"signoff/{LEVEL}/power/instances.tsv": instance_table(instances),
        f"signoff/{LEVEL}/layout/final.v": verilog(instances),
        f"{LEVEL}/final/{LEVEL}.def": def_text(instances),
        f"recovery/{LEVEL}/tree.tsv": tree_table(),
        f"clock/{LEVEL}_SS.tsv": clock_check("SS"),
        f"clock/{LEVEL}_FF.tsv": clock_check("FF"),
    }


def without_line(text, start):
    return "".join(line for line in text.splitlines(True) if not line.startswith(start))


def cases():
    found = {"good": good_files()}

    # power: a row missing, a buffer nobody named, a cell in no library, a total the rows miss, a garbled row
    files = good_files()
    files[f"signoff/{LEVEL}/power/instances.tsv"] = without_line(files[f"signoff/{LEVEL}/power/instances.tsv"],
                                                                 "rebuffer1\t")
    found["power_row_missing"] = files

    stray = dict(INSTANCES, mystery1=buffer("copy_q", "stray"))
    found["power_unknown_buffer"] = good_files(stray)

    foreign = dict(INSTANCES, _104_=("NOSUCHx1_ASAP7_75t_R", {"A": "copy_q", "Y": "foreign"}))
    files = good_files(foreign)
    files[f"signoff/{LEVEL}/layout/final.v"] = verilog(INSTANCES)
    found["power_unknown_cell"] = files

    files = good_files()
    files[f"signoff/{LEVEL}/report.json"] = report(INSTANCES, offset=0.05)
    found["power_total_off"] = files

    files = good_files()
    files[f"signoff/{LEVEL}/power/instances.tsv"] = files[f"signoff/{LEVEL}/power/instances.tsv"].replace(
        "hold3\tBUFx2_ASAP7_75t_R\t5e-07", "hold3\tBUFx2_ASAP7_75t_R\tn/a")
    found["power_garbled_row"] = files

    files = good_files()
    del files[f"signoff/{LEVEL}/power/instances.tsv"]
    found["power_no_table"] = files

    # hold: a buffer whose output reaches nothing, a buffer fed by nothing, a line that is not Verilog
    dangling = dict(INSTANCES, hold10=buffer("copy_q", "nowhere"))
    found["hold_dangling"] = good_files(dangling)

    undriven = dict(INSTANCES, hold10=buffer("floating", "ram_held_too"),
                    u_ram=("fakeram7_64x256", {"clk": "ram_clk", "we_in": "ram_held", "ce_in": "ram_held_too"}))
    found["hold_undriven"] = good_files(undriven)

    files = good_files()
    files[f"signoff/{LEVEL}/layout/final.v"] = files[f"signoff/{LEVEL}/layout/final.v"].replace(
        " BUFx2_ASAP7_75t_R hold5 (", " BUFx2_ASAP7_75t_R hold5 [")
    found["hold_garbled_line"] = files

    # tree: a row without its levels, no ring_clk flops at FF, no FF figures at all
    files = good_files()
    files[f"recovery/{LEVEL}/tree.tsv"] = tree_table(missing_field=True)
    found["tree_missing_field"] = files

    files = good_files()
    files[f"clock/{LEVEL}_FF.tsv"] = clock_check("FF", ring_row=False)
    found["tree_no_ring_flops"] = files

    files = good_files()
    del files[f"clock/{LEVEL}_FF.tsv"]
    found["tree_no_ff_figures"] = files
    return found


def write():
    if CASES.exists():
        shutil.rmtree(CASES)
    for case, files in cases().items():
        for relative, text in files.items():
            path = CASES / case / relative
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    (CASES / "README.rst").write_text(
        "Self-test levels\n================\n\n"
        "Every file in this folder is written by ``tests/recovery/make_cases.py``; edit that script, not the "
        "files. Each folder is a made-up build of one small top level (``tiny``) with a partition, a memory and "
        "one hold buffer for each path class. The folder ``good`` must pass every recovery script, and each "
        "other folder breaks one input so that its script must fail.\n")
    return sorted(cases())


if __name__ == "__main__":
    for case in write():
        print(f"{CASES / case}")
