#!/usr/bin/env python3
"""Instances of the kit update's banned cells in a gate-level netlist."""

import argparse
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def fail(message):
    print(f"FAIL banned_cells: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--banned", required=True, type=Path)
    arguments = parser.parse_args()

    for path in (arguments.netlist, arguments.banned):
        if not path.is_file():
            fail(f"no file {path}")
    banned = {line.split()[0] for line in arguments.banned.read_text().splitlines()
              if line.strip() and not line.startswith("#")}
    if not banned:
        fail(f"no banned cell listed in {arguments.banned}")

    found = {}
    instances = 0
    for cell, name in INSTANCE.findall(arguments.netlist.read_text()):
        if cell in KEYWORDS:
            continue
        instances += 1
        if cell in banned:
            found.setdefault(cell, []).append(name)
    if instances == 0:
        fail(f"no instance read from {arguments.netlist}")

    if found:
        count = sum(len(names) for names in found.values())
        for cell in sorted(found):
            print(f"  {cell:32s} {len(found[cell]):6d}  {' '.join(found[cell][:3])}")
        fail(f"{count} banned instances of {len(found)} cells among {instances} in {arguments.netlist}")
    print(f"PASS banned_cells: none of {len(banned)} banned cells among {instances} instances in {arguments.netlist}")


if __name__ == "__main__":
    main()
