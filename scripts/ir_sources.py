import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", *sys.argv])

# SOC GRID
# The SoC's TopMetal2 grid is assumed at a 200 um pitch in both directions,
# its first lines 100 um in from the die's lower-left corner. Each line that
# crosses one of the block's TopMetal1 straps feeds that strap's net there.
PITCH_UM = 200.0
OFFSET_UM = 100.0
STRAP_LAYER = "TopMetal1"
NETS = ("VDD", "VSS")


def fail(message):
    print(f"ir_sources: ERROR: {message}")
    sys.exit(1)


if len(sys.argv) != 3:
    fail("usage: ir_sources.py DB OUT_TOML")
db_path, out_path = sys.argv[1:]
if not os.path.isfile(db_path):
    fail(f"no database {db_path}")
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{db_path} holds no design")
um = block.getDbUnitsPerMicron()
die = block.getDieArea()


def grid_lines(low, high):
    lines = []
    position = low + OFFSET_UM * um
    while position <= high:
        lines.append(position)
        position += PITCH_UM * um
    return lines


columns = grid_lines(die.xMin(), die.xMax())
rows = grid_lines(die.yMin(), die.yMax())

# CROSSINGS
# A vertical strap is crossed by the horizontal lines, at its centre line, and
# a horizontal strap by the vertical ones. Lines parallel to a strap do not
# cross it.
sources = {}
for name in NETS:
    net = block.findNet(name)
    if net is None:
        fail(f"{db_path} has no net {name}")
    straps = [shape for wire in net.getSWires() for shape in wire.getWires()
              if not shape.isVia() and shape.getTechLayer().getName() == STRAP_LAYER]
    points = set()
    for strap in straps:
        if strap.getDY() >= strap.getDX():
            x = (strap.xMin() + strap.xMax()) // 2
            points |= {(x, y) for y in rows if strap.yMin() <= y <= strap.yMax()}
        else:
            y = (strap.yMin() + strap.yMax()) // 2
            points |= {(x, y) for x in columns if strap.xMin() <= x <= strap.xMax()}
    if not points:
        fail(f"no {STRAP_LAYER} strap of {name} ({len(straps)} straps) meets the SoC grid")
    sources[name] = sorted(points)
    print(f"{name}: {len(straps)} {STRAP_LAYER} straps, {len(points)} sources")

# TOML
with open(out_path, "w") as out:
    for name, points in sources.items():
        items = ", ".join(f'["{STRAP_LAYER}", {x / um:.3f}, {y / um:.3f}]' for x, y in points)
        out.write(f"sources.{name} = [{items}]\n")
print(f"ir_sources: {sum(len(points) for points in sources.values())} sources written to {out_path}")
