# Layout picture of a level as SVG, with each hardened slice drawn from its own database
# usage: openroad -python scripts/layout_picture.py TOP.odb OUT.svg [BLOCK.odb ...]
import sys
import odb

top_path = sys.argv[1]
svg_path = sys.argv[2]
block_paths = sys.argv[3:]

# Unit colours, by the instance name's first level; cells that synthesis renamed stay grey
colours = {
    "u_ingress": "#4e79a7", "u_egress_merge": "#f28e2b", "u_spill_engine": "#e15759",
    "u_refill_engine": "#76b7b2", "u_spill_index": "#59a14f", "u_ahb_slave": "#edc948",
    "u_reg_bridge": "#edc948", "u_regs": "#b07aa1",
    "u_in": "#4e79a7", "u_flow_ctx": "#f28e2b", "u_holes_track": "#e15759",
    "u_alloc": "#76b7b2", "u_index": "#59a14f", "u_drain": "#edc948",
}
other = "#9c9c9c"


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def unit_colour(name):
    first = name.replace("\\", "").split(".")[0].split("/")[0]
    return colours.get(first, other)


def cell_rects(block):
    rects = []
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP_PRE", "ENDCAP_POST"):
            continue
        box = inst.getBBox()
        rects.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), unit_colour(inst.getName())))
    return rects


def macro_rects(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock() and inst.isPlaced()]


top = load(top_path)
scale = top.getDbUnitsPerMicron()
die = top.getDieArea()
width = die.xMax() - die.xMin()
height = die.yMax() - die.yMin()
pixels = 1000.0 / width
blocks = {}
for path in block_paths:
    block = load(path)
    blocks[block.getName()] = block

out = []


def rect(x0, y0, x1, y1, fill, stroke="none", opacity=1.0):
    x = (x0 - die.xMin()) * pixels
    y = (die.yMax() - y1) * pixels
    out.append('<rect x="%.2f" y="%.2f" width="%.2f" height="%.2f" fill="%s" stroke="%s" '
               'stroke-width="0.6" fill-opacity="%.2f"/>'
               % (x, y, max((x1 - x0) * pixels, 0.3), max((y1 - y0) * pixels, 0.3), fill, stroke, opacity))


rect(die.xMin(), die.yMin(), die.xMax(), die.yMax(), "#ffffff", "#000000")

# Hardened blocks with their own cells, turned as placed
for inst in macro_rects(top):
    box = inst.getBBox()
    master = inst.getMaster()
    inner = blocks.get(master.getName())
    if inner is None:
        colour = "#c8c8c8" if master.getName().startswith("fakeram") else "#e8e8e8"
        rect(box.xMin(), box.yMin(), box.xMax(), box.yMax(), colour, "#404040")
        continue
    rect(box.xMin(), box.yMin(), box.xMax(), box.yMax(), "#f4f4f4", "#404040")
    inner_die = inner.getDieArea()
    orient = inst.getOrient()
    flip_x = orient in ("MY", "R180")
    flip_y = orient in ("MX", "R180")

    def place(x0, y0, x1, y1):
        u0 = x0 - inner_die.xMin()
        u1 = x1 - inner_die.xMin()
        v0 = y0 - inner_die.yMin()
        v1 = y1 - inner_die.yMin()
        if flip_x:
            u0, u1 = box.getDX() - u1, box.getDX() - u0
        if flip_y:
            v0, v1 = box.getDY() - v1, box.getDY() - v0
        return box.xMin() + u0, box.yMin() + v0, box.xMin() + u1, box.yMin() + v1

    for sub in macro_rects(inner):
        sub_box = sub.getBBox()
        rect(*place(sub_box.xMin(), sub_box.yMin(), sub_box.xMax(), sub_box.yMax()), "#c8c8c8", "#404040")
    for x0, y0, x1, y1, colour in cell_rects(inner):
        rect(*place(x0, y0, x1, y1), colour, opacity=0.85)

for x0, y0, x1, y1, colour in cell_rects(top):
    rect(x0, y0, x1, y1, colour, opacity=0.85)

svg_height = height * pixels
with open(svg_path, "w") as handle:
    handle.write('<svg xmlns="http://www.w3.org/2000/svg" width="1000" height="%d">\n' % round(svg_height))
    handle.write("\n".join(out))
    handle.write("\n</svg>\n")
print("layout picture: %s, %d shapes" % (svg_path, len(out)))
