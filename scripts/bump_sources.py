"""Feed points of the top's static IR analysis, as [power] sources lines for sign-off.

Run as: openroad -python scripts/bump_sources.py DB PITCH_UM PAD_UM
Bumps stand on a square grid of PITCH_UM over the die, VDD and VSS alternating like a chess
board. A bump's pad, PAD_UM square, feeds every M9 strap of its net whose centre line runs
under it, at points along that line.
"""

import math
import sys

from openroad import Design, Tech

STEP_UM = 2.0


def m9_straps(block, net_name, dbu):
    boxes = []
    net = block.findNet(net_name)
    for swire in net.getSWires():
        boxes += [box for box in swire.getWires() if not box.isVia()]
    for bterm in net.getBTerms():
        for bpin in bterm.getBPins():
            boxes += list(bpin.getBoxes())
    straps = set()
    for box in boxes:
        if box.getTechLayer().getName() != "M9":
            continue
        straps.add((box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu))
    if not straps:
        raise SystemExit(f"FAIL bump_sources: no M9 strap on {net_name}")
    return sorted(straps)


def main():
    db_path, pitch, pad = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    tech = Tech()
    design = Design(tech)
    design.readDb(db_path)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.xMax() / dbu, die.yMax() / dbu
    straps = {net: m9_straps(block, net, dbu) for net in ("VDD", "VSS")}
    points = {"VDD": [], "VSS": []}

    columns = int(width // pitch)
    rows = int(height // pitch)
    x_start = (width - (columns - 1) * pitch) / 2
    y_start = (height - (rows - 1) * pitch) / 2
    steps = max(1, math.ceil(pad / STEP_UM))
    for row in range(rows):
        for column in range(columns):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            x = x_start + column * pitch
            y = y_start + row * pitch

            # M9 runs vertically: every strap whose centre line lies under the pad
            fed = 0
            for x_low, y_low, x_high, y_high in straps[net]:
                centre = (x_low + x_high) / 2
                if abs(centre - x) > pad / 2:
                    continue
                for step in range(steps):
                    point = y - pad / 2 + (step + 0.5) * pad / steps
                    if y_low <= point <= y_high:
                        points[net].append((round(centre, 3), round(point, 3)))
                        fed += 1
            if fed == 0:
                raise SystemExit(f"FAIL bump_sources: no {net} strap under the pad at {x:.2f} {y:.2f}")

    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["M9", {x}, {y}]' for x, y in points[net])
        print(f"sources.{net} = [{entries}]")


main()
