#!/usr/bin/env python3
"""Netlist with one inverter or two-input gate turned into its SLVT xp33 cell, which the kit update bans."""
# fails: banned_cells

import re
import sys
from pathlib import Path

GATE = re.compile(r"^(\s*)(INV|NAND2|NOR2)x[0-9p]+_ASAP7_75t_(?:R|L|SL)(\s)", re.M)


def main():
    source, target = Path(sys.argv[1]), Path(sys.argv[2])
    text, count = GATE.subn(r"\1\2xp33_ASAP7_75t_SL\3", source.read_text(), count=1)
    if count != 1:
        sys.exit(f"no inverter or two-input gate in {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text)
    print(f"one banned cell in {target}")


if __name__ == "__main__":
    main()
