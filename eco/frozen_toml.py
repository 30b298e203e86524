#!/usr/bin/env python3
# ============================================================================
# frozen_toml.py : the [frozen] exception list of an ECO sign-off file
# ============================================================================
# Writes the names that eco/size.py lists (the start's cells that the ECO
# removed and the ECO's new registers) into the sign-off configuration,
# between two marker lines, as the patterns that sign-off's frozen check
# takes: each removed cell by name, and the new registers by the pattern of
# their RTL names. The lines between the markers are generated; the rest of
# the file is not touched.

import argparse
import fnmatch
import re
import sys

BEGIN = "# ---- begin of the list that eco/frozen_toml.py writes"
END = "# ---- end of the list that eco/frozen_toml.py writes"


def main():
    parser = argparse.ArgumentParser(description="Write the [frozen] except list of an ECO sign-off file.")
    parser.add_argument("--names", required=True, help="frozen_except.txt of eco/size.py")
    parser.add_argument("--size", required=True, help="eco_size.txt of eco/size.py, for the kinds of cell")
    parser.add_argument("--registers", nargs="*", default=[],
                        help="patterns that cover the new registers, each given its place in the list")
    parser.add_argument("--run", required=True, help="the ECO layout run that the names come from")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    arguments = parser.parse_args()

    names = [line.strip() for line in open(arguments.names) if line.strip()]
    removed = set()
    added = set()
    for line in open(arguments.size):
        fields = line.rstrip("\n").split("\t")
        if len(fields) >= 2 and fields[0] == "removed":
            removed.add(fields[1].replace("\\", ""))
        elif len(fields) >= 2 and fields[0] == "added":
            added.add(fields[1].replace("\\", ""))
    registers = [n for n in names if n not in removed]
    for name in registers:
        if name not in added:
            sys.exit(f"frozen_toml: {name} is neither removed nor added in {arguments.size}")
        if not any(fnmatch.fnmatchcase(name, pattern) for pattern in arguments.registers):
            sys.exit(f"frozen_toml: new register {name} matches no --registers pattern")
    for pattern in arguments.registers:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in registers):
            sys.exit(f"frozen_toml: --registers pattern {pattern} matches no new register")
    dead = sorted(n for n in names if n in removed)

    lines = [BEGIN,
             f"# Generated from layout run {arguments.run}: {len(registers)} new registers (clock_tree)",
             f"# and {len(dead)} cells of the start that the ECO swept as dead (placement).",
             "except = ["]
    lines += [f'  "{pattern}",' for pattern in arguments.registers]
    for start in range(0, len(dead), 6):
        lines.append("  " + " ".join(f'"{name}",' for name in dead[start:start + 6]))
    lines += ["]", END]

    text = open(arguments.config).read()
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"frozen_toml: {arguments.config} has no single generated block")
    text = pattern.sub(lambda _: "\n".join(lines), text)
    open(arguments.config, "w").write(text)
    print(f"frozen_toml: {len(registers)} registers under {len(arguments.registers)} patterns, {len(dead)} removed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
