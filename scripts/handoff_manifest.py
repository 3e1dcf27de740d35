#!/usr/bin/env python3
"""Manifest of the hand-off package: each file's size and sha256, the commit, the run and the sign-off verdicts."""

import argparse
import hashlib
import json
import os
import subprocess
import sys
from pathlib import Path


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def git(*args):
    result = subprocess.run(["git", *args], capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit(f"git {' '.join(args)}: {result.stderr.strip()}")
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--package", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", action="append", default=[], metavar="LEVEL=REPORT",
                        help="a level's sign-off report, whose inputs have to be unchanged")
    args = parser.parse_args()

    package = Path(args.package)
    if not package.is_dir():
        raise SystemExit(f"missing {package}")
    commit = git("rev-parse", "HEAD").strip()
    changed = git("status", "--porcelain").splitlines()
    state = f"with uncommitted changes in {len(changed)} paths" if changed else "clean"

    verdicts = []
    stale = []
    for entry in args.report:
        level, _, path = entry.partition("=")
        if not Path(path).is_file():
            raise SystemExit(f"missing {path}")
        try:
            report = json.loads(Path(path).read_text())
            verdict, inputs = report["verdict"], report["inputs"]
        except (ValueError, KeyError):
            raise SystemExit(f"{path}: no verdict or inputs")
        # the package has to carry what sign-off read, not a layout or view rebuilt since
        for source, sha in inputs.items():
            if not Path(source).is_file() or digest(source) != sha:
                stale.append(f"{source} differs from what the {level} sign-off read")
        verdicts.append(f"{level} {verdict}, report {os.path.relpath(path)} sha256 {digest(path)}")
    for line in stale:
        print(f"error: {line}")
    if stale:
        raise SystemExit("handoff: the sign-off reports do not match the files in the tree")

    files = sorted(path for path in package.rglob("*") if path.is_file() and path.name != "MANIFEST")
    if not files:
        raise SystemExit(f"{package}: no files")
    lines = [f"commit: {commit} ({state})",
             f"run: {args.run}",
             *[f"sign-off: {verdict}" for verdict in verdicts],
             f"files: {len(files)}",
             "",
             f"{'bytes':>12}  {'sha256':<64}  path"]
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {digest(path)}  {path.relative_to(package)}")
    (package / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"{package / 'MANIFEST'}: {len(files)} files, commit {commit[:12]} ({state}), run {args.run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
