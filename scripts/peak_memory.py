#!/usr/bin/env python3
"""Run a command and record its peak memory.

Every two seconds the resident memory of the command and all its descendants is summed from /proc, and the
machine's memory in use (MemTotal less MemAvailable) is read. The peaks of both, the command's wall time and its
exit status go to the file named by --out, one 'key value' a line; the command's own exit status is returned.
The sum counts pages that processes share once for each process, so it reads high where many processes of one
program run at once; the machine's figure includes everything else that runs beside the command.

A /proc that cannot be read, or a command that cannot be started, ends the run with status 2 and no figures.
"""
import argparse
import os
import subprocess
import sys
import time

INTERVAL_S = 2.0


def read_kb(path, key):
    with open(path) as handle:
        for line in handle:
            if line.startswith(key + ":"):
                return int(line.split()[1])
    raise ValueError(f"{key} not found in {path}")


def children_map():
    parents = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            parents[int(name)] = int(fields[1])
        except (FileNotFoundError, ProcessLookupError, IndexError, ValueError):
            continue
    children = {}
    for pid, parent in parents.items():
        children.setdefault(parent, []).append(pid)
    return children


def tree_rss_kb(root):
    children = children_map()
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        stack.extend(children.get(pid, []))
        try:
            total += read_kb(f"/proc/{pid}/status", "VmRSS")
        except (FileNotFoundError, ProcessLookupError):
            continue
        except ValueError:
            continue  # a zombie or kernel thread has no VmRSS line
    return total


def machine_used_kb():
    return read_kb("/proc/meminfo", "MemTotal") - read_kb("/proc/meminfo", "MemAvailable")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="file for the figures")
    parser.add_argument("--label", default="", help="name of the run in the file")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- then the command")
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        parser.error("no command given")
    try:
        base_used = machine_used_kb()
    except (OSError, ValueError) as error:
        print(f"peak_memory: cannot read /proc/meminfo: {error}", file=sys.stderr)
        return 2
    start = time.time()
    try:
        process = subprocess.Popen(command)
    except OSError as error:
        print(f"peak_memory: cannot start {command[0]}: {error}", file=sys.stderr)
        return 2
    peak_tree = peak_used = 0
    samples = 0
    while True:
        try:
            peak_tree = max(peak_tree, tree_rss_kb(process.pid))
            peak_used = max(peak_used, machine_used_kb())
            samples += 1
        except (OSError, ValueError) as error:
            print(f"peak_memory: cannot read /proc: {error}", file=sys.stderr)
            process.wait()
            return 2
        try:
            status = process.wait(timeout=INTERVAL_S)
            break
        except subprocess.TimeoutExpired:
            continue
    elapsed = time.time() - start
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(f"label {args.label}\n")
        handle.write(f"command {' '.join(command)}\n")
        handle.write(f"exit_status {status}\n")
        handle.write(f"wall_s {elapsed:.0f}\n")
        handle.write(f"samples {samples}\n")
        handle.write(f"peak_tree_rss_gb {peak_tree / 1048576:.2f}\n")
        handle.write(f"peak_machine_used_gb {peak_used / 1048576:.2f}\n")
        handle.write(f"machine_used_at_start_gb {base_used / 1048576:.2f}\n")
    print(f"peak_memory: {args.label or command[0]}: peak {peak_tree / 1048576:.2f} GB in the command's processes, "
          f"{peak_used / 1048576:.2f} GB in use on the machine, {elapsed:.0f} s, exit status {status}")
    return status


if __name__ == "__main__":
    sys.exit(main())
