#!/usr/bin/env python3
"""Hold buffers of a level, counted by the class of the paths they delay, from the routed netlist."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from power_breakdown import REPO, Failure, level_lefs, read_config, read_lef_pins  # noqa: E402

CLASSES = [
    ("inputs", "key and payload inputs"),
    ("other_inputs", "other input ports"),
    ("payload", "payload stages"),
    ("partition", "partition outputs into the top"),
    ("scan", "scan shift"),
    ("ring", "ring crossings"),
    ("other", "other register paths"),
]
LABELS = dict(CLASSES)

# top ports and registers, as rtl/classifier.sv and rtl/payload_stages.sv name them
KEY_PAYLOAD_PORTS = {"key_in_valid", "key_in_data", "pay_in_data"}
PAYLOAD_REGISTER = re.compile(r"^u_payload\.stage[12]\[")
SCAN_PORT = re.compile(r"^scan_(in|out)$")

HOLD = re.compile(r"^hold\d*$")
BUFFER = re.compile(r"^(BUF|HB\d)")
CLOCK_PATH = re.compile(r"^(BUF|HB\d|INV|CKINV)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
TIE = re.compile(r"^TIE")
CLOCK_PINS = {"CLK", "clk"}
SCAN_IN_PIN = "SI"


def bus(name):
    return re.sub(r"\[\d+\]$", "", name)


def identifier(text):
    text = text.strip()
    return text[1:].rstrip() if text.startswith("\\") else text


class Netlist:
    def __init__(self, path, pins):
        self.path = path
        self.pins = pins
        self.ports = {}
        self.cells = {}
        self.connections = {}
        self.widths = {}
        self.read()
        self.drivers = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(list)
        self.connect()

    def bits(self, text):
        text = text.strip()
        if not text:
            return []
        if text.startswith("{"):
            if not text.endswith("}"):
                raise Failure(f"{self.path}: cannot read {text[:60]}")
            result = []
            for part in re.findall(r"\\\S+\s|[^\s,]+", text[1:-1]):
                result += self.bits(part)
            return result
        constant = re.fullmatch(r"(\d+)'b([01]+)", text)
        if constant:
            return [f"constant{bit}" for bit in constant.group(2)]
        if text.startswith("\\"):
            return [identifier(text)]
        part = re.fullmatch(r"([A-Za-z_][\w$.]*)\[(\d+):(\d+)\]", text)
        if part:
            high, low = int(part.group(2)), int(part.group(3))
            step = -1 if high >= low else 1
            return [f"{part.group(1)}[{bit}]" for bit in range(high, low + step, step)]
        if not re.fullmatch(r"[A-Za-z_][\w$.]*(\[\d+\])?", text):
            raise Failure(f"{self.path}: cannot read the net {text[:60]}")
        if text in self.widths:
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return [f"{text}[{bit}]" for bit in range(high, low + step, step)]
        return [text]

    def read(self):
        if not Path(self.path).is_file():
            raise Failure(f"no routed netlist {self.path}")
        text = Path(self.path).read_text()
        text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", text), flags=re.S)
        modules = re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S)
        if len(modules) != 1:
            raise Failure(f"{self.path}: {len(modules)} modules, one flat module expected")
        statements = [statement.strip() for statement in modules[0].split(";")]
        self.name = statements[0].split("(")[0].strip()
        for statement in statements[1:]:
            if not statement:
                continue
            declaration = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(.+)", statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in re.findall(r"\\\S+\s|[^\s,]+", names):
                    name = identifier(name)
                    if high is not None:
                        self.widths[name] = (int(high), int(low))
                    if kind == "inout":
                        raise Failure(f"{self.path}: inout port {name}")
                    if kind == "wire":
                        continue
                    if high is None:
                        self.ports[name] = kind
                    else:
                        step = -1 if int(high) >= int(low) else 1
                        for bit in range(int(high), int(low) + step, step):
                            self.ports[f"{name}[{bit}]"] = kind
                continue
            assign = re.fullmatch(r"assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
            if assign:
                targets, sources = self.bits(assign.group(1)), self.bits(assign.group(2))
                if len(targets) != len(sources):
                    raise Failure(f"{self.path}: cannot read {' '.join(statement.split())[:60]}")
                for target, source in zip(targets, sources):
                    name = f"assign {target}"
                    self.cells[name] = "assign"
                    self.connections[name] = {"A": [source], "Y": [target]}
                continue
            instance = re.fullmatch(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)", statement, re.S)
            if not instance:
                raise Failure(f"{self.path}: cannot read {' '.join(statement.split())[:80]}")
            cell, name, body = instance.group(1), identifier(instance.group(2)), instance.group(3)
            pins = {}
            rest = body
            for match in re.finditer(r"\.(\w+)\s*\(((?:\{[^}]*\})|(?:\\\S+\s)|[^()]*)\)", body):
                pins[match.group(1)] = self.bits(match.group(2))
                rest = rest.replace(match.group(0), "", 1)
            if rest.replace(",", "").strip():
                raise Failure(f"{self.path}: cannot read the pins of {name}")
            self.cells[name] = cell
            self.connections[name] = pins
        if not self.cells:
            raise Failure(f"{self.path}: no instances")

    def direction(self, cell, pin):
        if cell == "assign":
            return "OUTPUT" if pin == "Y" else "INPUT"
        if cell not in self.pins:
            raise Failure(f"{cell} is in no LEF of the level")
        return self.pins[cell].get(pin)

    def connect(self):
        for name, kind in self.ports.items():
            if kind == "input":
                self.drivers[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for inst, pins in self.connections.items():
            cell = self.cells[inst]
            for pin, nets in pins.items():
                if len(nets) == 1 and self.direction(cell, pin):
                    named = [(pin, nets[0])]
                else:
                    indices = sorted((int(key[len(pin) + 1:-1]) for key in self.pins.get(cell, {})
                                      if re.fullmatch(re.escape(pin) + r"\[\d+\]", key)), reverse=True)
                    if len(indices) != len(nets):
                        raise Failure(f"{inst}: {len(nets)} nets on {cell} pin {pin}, LEF has {len(indices)} bits")
                    named = [(f"{pin}[{index}]", net) for index, net in zip(indices, nets)]
                for bit, net in named:
                    direction = self.direction(cell, bit)
                    if direction is None:
                        raise Failure(f"{inst}: {cell} has no pin {bit} in its LEF")
                    if direction == "OUTPUT":
                        if net in self.drivers:
                            raise Failure(f"net {net} has two drivers")
                        self.drivers[net] = (inst, bit)
                        self.outputs[inst].append(net)
                    else:
                        self.loads[net].append((inst, bit))
                        self.inputs[inst][bit] = net


class Classifier:
    def __init__(self, netlist, blocks, memories):
        self.netlist = netlist
        self.blocks = blocks
        self.memories = memories
        self.top = any(cell in blocks for cell in netlist.cells.values())
        self.domains = {}
        self.ahead = {}
        self.behind = {}

    def kind(self, inst):
        cell = self.netlist.cells[inst]
        if cell == "assign" or BUFFER.match(cell):
            return "buffer"
        if SEQUENTIAL.match(cell):
            return "register"
        if CLOCK_GATE.match(cell):
            return "gate"
        if cell in self.blocks:
            return "partition"
        if cell in self.memories:
            return "memory"
        if TIE.match(cell):
            return "tie"
        return "logic"

    def domain(self, inst):
        if inst in self.domains:
            return self.domains[inst]
        clock = [net for pin, net in self.netlist.inputs[inst].items() if pin in CLOCK_PINS]
        root = None
        if len(clock) == 1:
            net = clock[0]
            for _ in range(256):
                driver = self.netlist.drivers.get(net)
                if driver is None:
                    break
                source, pin = driver
                if source == "port":
                    root = pin
                    break
                cell = self.netlist.cells[source]
                inputs = self.netlist.inputs[source]
                if cell == "assign" or CLOCK_PATH.match(cell):
                    net = inputs.get("A")
                elif CLOCK_GATE.match(cell):
                    net = inputs.get("CLK")
                else:
                    break
        self.domains[inst] = root
        return root

    def register(self, inst):
        root = self.domain(inst)
        if root is None:
            raise Failure(f"{inst} ({self.netlist.cells[inst]}) has no clock from a port")
        return root

    def endpoint(self, inst, pin):
        if inst == "port":
            if SCAN_PORT.match(bus(pin)):
                return ("scan", bus(pin), None, False)
            return ("output", bus(pin), None, False)
        kind = self.kind(inst)
        if kind in ("register", "gate", "memory", "partition"):
            if pin in CLOCK_PINS:
                raise Failure(f"a data path reaches the clock pin {inst}/{pin}")
            if (kind == "register" and pin == SCAN_IN_PIN) or (kind == "partition" and bus(pin) == "scan_in"):
                return ("scan", bus(pin), None, False)
            payload = kind == "register" and bool(PAYLOAD_REGISTER.match(inst))
            return (kind, bus(pin), self.register(inst), payload)
        return None

    def start(self, inst, pin):
        if inst == "port":
            return ("input", bus(pin), None, False)
        kind = self.kind(inst)
        if kind in ("register", "memory"):
            return (kind, bus(pin), self.register(inst), bool(PAYLOAD_REGISTER.match(inst)))
        if kind == "partition":
            return ("partition", bus(pin), None, False)
        if kind in ("tie", "gate"):
            raise Failure(f"a data path starts at {inst}/{pin} ({self.netlist.cells[inst]})")
        return None

    def forward(self, net):
        if net in self.ahead:
            if self.ahead[net] is None:
                raise Failure(f"a combinational loop through {net}")
            return self.ahead[net]
        self.ahead[net] = None
        found = set()
        for inst, pin in self.netlist.loads.get(net, []):
            tag = self.endpoint(inst, pin)
            if tag:
                found.add(tag)
                continue
            for output in self.netlist.outputs[inst]:
                found |= self.forward(output)
        self.ahead[net] = frozenset(found)
        return self.ahead[net]

    def backward(self, net):
        if net in self.behind:
            if self.behind[net] is None:
                raise Failure(f"a combinational loop through {net}")
            return self.behind[net]
        self.behind[net] = None
        driver = self.netlist.drivers.get(net)
        found = set()
        if driver is not None:
            tag = self.start(*driver)
            if tag:
                found.add(tag)
            else:
                for source in self.netlist.inputs[driver[0]].values():
                    found |= self.backward(source)
        self.behind[net] = frozenset(found)
        return self.behind[net]

    def path_class(self, start, end):
        start_kind, start_name, start_domain, start_payload = start
        end_kind, _, end_domain, end_payload = end
        if end_kind == "scan":
            return "scan"
        if start_kind == "input":
            if not self.top or start_name in KEY_PAYLOAD_PORTS:
                return "inputs"
            return "other_inputs"
        if start_kind == "partition":
            return "partition"
        if start_payload or end_payload:
            return "payload"
        if end_domain is not None and start_domain != end_domain:
            return "ring"
        return "other"

    def buffer(self, inst):
        cell = self.netlist.cells[inst]
        if not BUFFER.match(cell):
            raise Failure(f"{inst} is a {cell}, not a buffer")
        outputs = self.netlist.outputs[inst]
        source = self.netlist.inputs[inst].get("A")
        if len(outputs) != 1 or source is None:
            raise Failure(f"{inst}: not connected as a buffer")
        ends = self.forward(outputs[0])
        if not ends:
            raise Failure(f"{inst} reaches no endpoint")
        starts = self.backward(source)
        if not starts:
            raise Failure(f"{inst} is reached from no start point")
        classes = {}
        for start in starts:
            for end in ends:
                classes.setdefault(self.path_class(start, end), set()).add(end[0])
        return classes

    def ports(self, inst):
        return {name for kind, name, _, _ in self.backward(self.netlist.inputs[inst]["A"]) if kind == "input"}


def count(netlist_path, config_path, build):
    config = read_config(config_path)
    pins = read_lef_pins(level_lefs(config, build))
    blocks = {macro["name"] for macro in config.get("macro", []) if "gds" in macro}
    memories = {macro["name"] for macro in config.get("macro", []) if "gds" not in macro}
    netlist = Netlist(netlist_path, pins)
    classifier = Classifier(netlist, blocks, memories)

    holds = sorted(inst for inst in netlist.cells if HOLD.match(inst))
    only = Counter()
    shared = Counter()
    pairs = Counter()
    other_ends = Counter()
    input_ports = Counter()
    for inst in holds:
        classes = classifier.buffer(inst)
        if len(classes) == 1:
            (name, found), = classes.items()
            only[name] += 1
            if name == "other":
                other_ends[" and ".join(sorted(found))] += 1
            if name in ("inputs", "other_inputs"):
                input_ports[", ".join(sorted(classifier.ports(inst)))] += 1
        else:
            for name in classes:
                shared[name] += 1
            pairs[" + ".join(LABELS[name] for name, _ in CLASSES if name in classes)] += 1
    distinct = sum(pairs.values())
    if sum(only.values()) + distinct != len(holds):
        raise Failure(f"{sum(only.values())} single-class and {distinct} shared buffers, "
                      f"{len(holds)} hold buffers in the netlist")
    return {"level": netlist.name, "top": classifier.top, "holds": len(holds), "only": only, "shared": shared,
            "distinct": distinct, "pairs": pairs, "other_ends": other_ends,
            "input_ports": input_ports}


ENDPOINT_NAMES = {"register": "registers", "memory": "memories", "partition": "partition pins",
                  "output": "output ports", "gate": "clock gates"}


def write_rst(result, title, out):
    out.write(f".. list-table:: Hold buffers of {title} by path class\n   :header-rows: 1\n\n")
    out.write("   * - Class\n     - This class only\n     - Shared with another class\n")
    for name, label in CLASSES:
        out.write(f"   * - {label}\n     - {result['only'][name]:,}\n     - {result['shared'][name]:,}\n")
    out.write(f"   * - buffers serving more than one class\n     -\n     - {result['distinct']:,}\n")
    out.write(f"   * - total, every hold* instance\n     - {result['holds']:,}\n     -\n\n")
    if not result["top"]:
        out.write("In the partition every input port counts as a key and payload input.\n")
    if result["input_ports"]:
        out.write("Start ports of the single-class buffers of both input classes: " + ", ".join(
            f"{ports} ({number:,})" for ports, number in result["input_ports"].most_common()) + ".\n")
    if result["pairs"]:
        out.write("Shared buffers: " + ", ".join(f"{label} ({number:,})" for label, number
                                                  in result["pairs"].most_common()) + ".\n")
    if result["other_ends"]:
        parts = []
        for ends, number in result["other_ends"].most_common():
            parts.append(f"{' and '.join(ENDPOINT_NAMES[end] for end in ends.split(' and '))} ({number:,})")
        out.write("Endpoints of the other register paths, single-class buffers: " + ", ".join(parts) + ".\n")


def write_tsv(result, out):
    out.write("class\tonly\tshared\n")
    for name, label in CLASSES:
        out.write(f"{label}\t{result['only'][name]}\t{result['shared'][name]}\n")
    out.write(f"more than one class\t\t{result['distinct']}\n")
    out.write(f"total\t{result['holds']}\t\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="the level's sign-off output folder")
    parser.add_argument("--config", help="sign-off configuration (default: signoff/LEVEL.toml)")
    parser.add_argument("--build", help="folder that the configuration's build/ stands for "
                                        "(default: two above the sign-off folder)")
    parser.add_argument("--netlist", help="routed netlist (default: layout/final.v in the sign-off folder)")
    parser.add_argument("--format", choices=("rst", "tsv"), default="rst")
    args = parser.parse_args()

    folder = Path(args.folder)
    level = folder.resolve().name
    config = Path(args.config) if args.config else REPO / "signoff" / f"{level}.toml"
    build = Path(args.build) if args.build else folder.resolve().parent.parent
    netlist = Path(args.netlist) if args.netlist else folder / "layout" / "final.v"
    sys.setrecursionlimit(100000)
    try:
        result = count(netlist, config, build)
    except Failure as error:
        sys.exit(f"hold_classes: FAIL: {error}")
    if args.format == "rst":
        write_rst(result, level, sys.stdout)
    else:
        write_tsv(result, sys.stdout)


if __name__ == "__main__":
    main()
