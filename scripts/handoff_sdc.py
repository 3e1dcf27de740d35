#!/usr/bin/env python3
"""Mode constraints of a level with constraints of its own (the speed grade), for the hand-off package.

Such a level's files set the period and source the shared file of the same name. In the package the shared
files stand in base/, unchanged, and each of the level's files is copied with its source line pointed there, so
that the package reads as it stands, without the project. A source line of another form, a shared file that is
missing or a level file that sources nothing stops the copy.
"""

import argparse
import re
import shutil
import sys
from pathlib import Path

# the two forms that the level's files use: beside the file, or from the project's root
SOURCE = re.compile(r"^source \[file join (?:\[file dirname \[info script\]\] \.\./|\$::env\(PROJECT_ROOT\) constraints/)"
                    r"(?P<level>[a-z_0-9]+)/(?P<name>[a-z_0-9]+\.sdc)\]\s*$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the level's constraints folder")
    parser.add_argument("--shared", required=True, help="the shared constraints folder that it sources")
    parser.add_argument("--out", required=True, help="the package's folder of the level")
    parser.add_argument("names", nargs="+", help="file names to copy")
    args = parser.parse_args()

    level, shared, out = Path(args.level), Path(args.shared), Path(args.out)
    (out / "base").mkdir(parents=True, exist_ok=True)
    for name in args.names:
        text = (level / name).read_text()
        lines, sourced = [], 0
        for line in text.splitlines(keepends=True):
            if line.startswith("source "):
                match = SOURCE.match(line)
                if not match or match["level"] != shared.name:
                    sys.exit(f"{level / name}: a source line that the package can't carry: {line.strip()}")
                if not (shared / match["name"]).is_file():
                    sys.exit(f"{level / name}: {shared / match['name']} is missing")
                shutil.copyfile(shared / match["name"], out / "base" / match["name"])
                line = f"source [file join [file dirname [info script]] base/{match['name']}]\n"
                base = match["name"]
                sourced += 1
            lines.append(line)
        if sourced != 1:
            sys.exit(f"{level / name}: sources {sourced} shared files, not one")
        (out / name).write_text("".join(lines))
        print(f"{out / name}: sources base/{base}")


if __name__ == "__main__":
    main()
