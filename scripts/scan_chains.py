#!/usr/bin/env python3
"""Scan chains of a stitched netlist: trace, shift stimulus, the check of a shift simulation and the chain list."""

import argparse
import csv
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB[0-9]|INV|CKINV)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = defaultdict(list)
        self.drivers = {}


def split_bits(text):
    text = text.strip()
    if text.startswith("{"):
        return [part.strip() for part in text[1:-1].split(",")]
    return [text]


def parse(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, re.S):
            statements = [s.strip() for s in body.split(";")]
            module = Module(statements[0].split("(")[0].strip())
            modules[module.name] = module
            for statement in statements[1:]:
                declaration = re.match(r"^(input|output|inout)\s+(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
                if declaration:
                    direction, _, high, low, names = declaration.groups()
                    for name in names.split(","):
                        name = name.strip()
                        if high is None:
                            module.ports[name] = direction
                        else:
                            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                                module.ports[f"{name}[{bit}]"] = direction
                    continue
                assign = re.match(r"^assign\s+(\S+)\s*=\s*(\S+)$", statement)
                if assign:
                    name = f"assign:{assign.group(1)}"
                    module.instances[name] = ("assign", {"A": [assign.group(2)], "Y": [assign.group(1)]})
                    continue
                instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
                if not instance or instance.group(1) in ("wire", "reg", "supply0", "supply1"):
                    continue
                master, name, connections = instance.groups()
                pins = {pin: split_bits(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)",
                                                                         connections, re.S)}
                module.instances[name] = (master, pins)
    for module in modules.values():
        for name, (master, pins) in module.instances.items():
            child = modules.get(master)
            for pin, nets in pins.items():
                if child:
                    bits = child_bits(child, pin, len(nets))
                    for bit, net in zip(bits, nets):
                        if child.ports.get(bit) == "output":
                            module.drivers[net] = (name, bit)
                        else:
                            module.loads[net].append((name, bit))
                elif pin in OUTPUT_PINS:
                    module.drivers[nets[0]] = (name, pin)
                else:
                    module.loads[nets[0]].append((name, pin))
    return modules


def child_bits(child, pin, width):
    if pin in child.ports:
        return [pin]
    # a bus connected by concatenation lists its most significant bit first
    return [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]


def connection(module, instance, pin):
    master, pins = module.instances[instance]
    if pin in pins:
        return pins[pin][0]
    bus, bit = re.match(r"^(\w+)\[(\d+)\]$", pin).groups()
    nets = pins[bus]
    return nets[len(nets) - 1 - int(bit)]


class Netlist:
    def __init__(self, modules, top):
        self.modules = modules
        self.top = top

    def module(self, path):
        name = self.top
        for instance in path:
            name = self.modules[name].instances[instance][0]
        return self.modules[name]

    def next_hops(self, path, net):
        """Scan hops from a net: (kind, path, instance or port, inversions), through buffers and hierarchy."""
        found = []
        todo = [(path, net, 0)]
        while todo:
            path, net, inversions = todo.pop()
            module = self.module(path)
            if module.ports.get(net) == "output":
                if path:
                    parent = self.module(path[:-1])
                    todo.append((path[:-1], connection(parent, path[-1], net), inversions))
                elif net.startswith("scan_out["):
                    found.append(("port", path, net, inversions))
            for instance, pin in module.loads.get(net, []):
                master, pins = module.instances[instance]
                if master in self.modules:
                    todo.append((path + (instance,), pin, inversions))
                elif SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", path, instance, inversions))
                elif (master == "assign" or BUFFER.match(master)) and pin == "A":
                    todo.append((path, pins["Y"][0], inversions + bool(INVERTER.match(master))))
        return found

    def clock_root(self, path, net):
        while True:
            module = self.module(path)
            if module.ports.get(net) == "input":
                if not path:
                    return net
                parent = self.module(path[:-1])
                net = connection(parent, path[-1], net)
                path = path[:-1]
                continue
            instance, pin = module.drivers.get(net, (None, None))
            if instance is None:
                return "undriven"
            master, pins = module.instances[instance]
            if master in self.modules:
                path = path + (instance,)
                net = pin
            elif CLOCK_GATE.match(master):
                net = pins["CLK"][0]
            elif master == "assign" or BUFFER.match(master):
                net = pins["A"][0]
            else:
                return f"{master} output"

    def trace(self, chain):
        """A chain from scan_in[chain] to scan_out[chain]: its flops with their clock roots, and its inversions."""
        flops = []
        inversions = 0
        path, net = (), f"scan_in[{chain}]"
        while True:
            hops = self.next_hops(path, net)
            if len(hops) != 1:
                raise SystemExit(f"chain {chain}: {len(hops)} scan hops after {flops[-1][1] if flops else net}")
            kind, path, name, count = hops[0]
            inversions += count
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise SystemExit(f"chain {chain} ends at {name}")
                return flops, inversions
            module = self.module(path)
            flops.append((path, name, self.clock_root(path, connection(module, name, "CLK"))))
            # every scan flop drives only QN, so each one inverts the shifted bit
            inversions += 1
            net = connection(module, name, "QN")
            if len(flops) > 100000:
                raise SystemExit(f"chain {chain} does not end")


def load(args):
    for path in args.netlist:
        if not Path(path).is_file():
            raise SystemExit(f"no netlist {path}")
    modules = parse(args.netlist)
    if args.top not in modules:
        raise SystemExit(f"no module {args.top} in {' '.join(args.netlist)}")
    top = modules[args.top]
    chains = sum(1 for port in top.ports if port.startswith("scan_in["))
    if chains == 0:
        raise SystemExit("no scan_in port")
    return modules, Netlist(modules, args.top), top, chains


def trace_command(args):
    modules, netlist, top, chains = load(args)

    rows = []
    for chain in range(chains):
        flops, inversions = netlist.trace(chain)
        if not flops:
            raise SystemExit(f"chain {chain} holds no flop")
        level = "/".join(flops[0][0]) or args.top
        clocks = sorted({flop[2] for flop in flops})
        rows.append((chain, len(flops), inversions % 2, level, ",".join(clocks)))

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "chains.txt", "w") as table:
        table.write("chain length inverting level clocks\n")
        for row in rows:
            table.write(" ".join(str(value) for value in row) + "\n")

    # shift stimulus: a different random sequence on each chain, two chain lengths and a margin long
    cycles = 2 * max(row[1] for row in rows) + 32
    generators = [random.Random(chain * 7919 + 1) for chain in range(chains)]
    streams = [[generator.randrange(2) for _ in range(cycles)] for generator in generators]
    with open(out / "stimulus.txt", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(streams[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    # the bench's instance of the netlist: clocks on the shift clock, scan_en high, other inputs low
    lines = [f"localparam int CHAINS = {chains};", f"localparam int CYCLES = {cycles};", f"{args.top} dut ("]
    ports = sorted({re.sub(r"\[\d+\]$", "", port) for port in top.ports})
    bindings = []
    for port in ports:
        if port in args.clocks:
            bindings.append(f"  .{port}(clk)")
        elif port in ("scan_in", "scan_out", "scan_en"):
            bindings.append(f"  .{port}({port})")
        elif any(top.ports.get(name) == "input" for name in (port, f"{port}[0]")):
            bindings.append(f"  .{port}('0)")
        else:
            bindings.append(f"  .{port}()")
    lines += [",\n".join(bindings), ");"]
    (out / "scan_dut.svh").write_text("\n".join(lines) + "\n")
    print(f"traced {chains} chains, {sum(row[1] for row in rows)} flops, {cycles} shift cycles")


def first_flops(modules, name):
    """The chain that starts at each first flop of a module's own chains, for chains that pass through it."""
    module = modules[name]
    netlist = Netlist(modules, name)
    chains = sum(1 for port in module.ports if port.startswith("scan_in["))
    return {netlist.trace(chain)[0][0][1]: chain for chain in range(chains)}


def list_command(args):
    modules, netlist, top, chains = load(args)
    inner = {}
    rows = []
    for chain in range(chains):
        flops, inversions = netlist.trace(chain)
        if not flops:
            raise SystemExit(f"chain {chain} holds no flop")
        paths = {flop[0] for flop in flops}
        path = flops[0][0]
        level_in = level_out = ""
        if len(paths) > 1:
            level = "several"
        elif not path:
            level = args.top
        else:
            level = "/".join(path)
            module = netlist.module(path).name
            if module not in inner:
                inner[module] = first_flops(modules, module)
            if flops[0][1] not in inner[module]:
                raise SystemExit(f"chain {chain}: {level} has no chain of its own that starts at {flops[0][1]}")
            own = inner[module][flops[0][1]]
            level_in, level_out = f"{level}/scan_in[{own}]", f"{level}/scan_out[{own}]"
        domain = ",".join(sorted({flop[2] for flop in flops}))
        rows.append([chain, domain, len(flops), f"scan_in[{chain}]", f"scan_out[{chain}]", level, level_in, level_out,
                     inversions % 2])

    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    with open(out, "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["chain", "domain", "length", "scan_in", "scan_out", "level", "level_scan_in",
                        "level_scan_out", "inverting"])
        table.writerows(rows)
    print(f"{args.top}: {chains} chains, {sum(row[2] for row in rows)} flops, written to {out}")


def check_command(args):
    out = Path(args.out)
    rows = [line.split() for line in (out / "chains.txt").read_text().splitlines()[1:]]
    stimulus = [line.strip() for line in (out / "stimulus.txt").read_text().splitlines()]
    observed = [line.strip() for line in (out / "scan_out.txt").read_text().splitlines()]
    if len(observed) != len(stimulus):
        raise SystemExit(f"{len(observed)} cycles observed, {len(stimulus)} shifted")
    chains = len(rows)
    failures = []

    def bit(lines, cycle, chain):
        return lines[cycle][chains - 1 - chain]

    print(f"{'chain':>5} {'level':>12} {'clocks':>16} {'traced':>6} {'seen':>6} {'inverts':>7} {'errors':>6}")
    groups = defaultdict(list)
    for chain, length, inverting, level, clocks in rows:
        chain, length, inverting = int(chain), int(length), int(inverting)
        groups[(level, clocks)].append(length)

        # length seen in simulation: the shortest delay that explains every known output bit
        seen = None
        for delay in range(1, len(stimulus) // 2 + 1):
            for polarity in (0, 1):
                known = [cycle for cycle in range(delay, len(stimulus)) if bit(observed, cycle, chain) in "01"]
                if len(known) > len(stimulus) - delay - 2 and all(
                        int(bit(observed, cycle, chain)) == int(bit(stimulus, cycle - delay, chain)) ^ polarity
                        for cycle in known):
                    seen = (delay, polarity)
                    break
            if seen:
                break

        errors = sum(1 for cycle in range(length, len(stimulus))
                     if bit(observed, cycle, chain) != str(int(bit(stimulus, cycle - length, chain)) ^ inverting))
        print(f"{chain:>5} {level:>12} {clocks:>16} {length:>6} {seen[0] if seen else '-':>6} "
              f"{'yes' if inverting else 'no':>7} {errors:>6}")
        if errors:
            failures.append(f"chain {chain}: {errors} bits differ from the traced chain")
        if seen != (length, inverting):
            failures.append(f"chain {chain}: simulation shows {seen}, the netlist ({length}, {inverting})")
        if length > args.limit:
            failures.append(f"chain {chain}: {length} flops, over {args.limit}")
        if len(clocks.split(",")) != 1:
            failures.append(f"chain {chain}: flops of several clocks ({clocks})")

    for (level, clocks), lengths in sorted(groups.items()):
        spread = (max(lengths) - min(lengths)) / max(lengths)
        print(f"{level} {clocks}: {len(lengths)} chains, {min(lengths)} to {max(lengths)} flops, "
              f"spread {100 * spread:.1f}%")
        if spread > args.balance:
            failures.append(f"{level} {clocks}: spread {100 * spread:.1f}% over {100 * args.balance:.0f}%")

    for failure in failures:
        print(f"error: {failure}")
    print(f"scan_shift_sim: {'fail' if failures else 'pass'}, {chains} chains")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    trace.add_argument("--out", required=True)
    trace.add_argument("netlist", nargs="+")
    listing = commands.add_parser("list")
    listing.add_argument("--top", required=True)
    listing.add_argument("--out", required=True)
    listing.add_argument("netlist", nargs="+")
    check = commands.add_parser("check")
    check.add_argument("--out", required=True)
    check.add_argument("--limit", type=int, default=300)
    check.add_argument("--balance", type=float, default=0.10)
    args = parser.parse_args()
    if args.command == "trace":
        trace_command(args)
        return 0
    if args.command == "list":
        list_command(args)
        return 0
    return check_command(args)


if __name__ == "__main__":
    sys.exit(main())
