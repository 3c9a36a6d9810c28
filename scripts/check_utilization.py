import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", *sys.argv])

# The outline is frozen (specification, section RTL freeze), so this reports
# the starting utilization that the current netlist gives on it. The
# requirement states 52% to the whole percent, so the rounding allowance is
# half a point either way.
UTILIZATION_PCT = 52.0
TOLERANCE_PCT = 0.5
# Synthesis leaves ABC's buffers in the netlist, and the floorplan removes them
# before it sizes the core, so they count for neither.
BUFFER = re.compile(r"sg13g2_buf_\d+$")
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter", "localparam"}


def fail(message):
    print(f"check_utilization: ERROR: {message}")
    sys.exit(2)


if len(sys.argv) != 3:
    fail("usage: check_utilization.py SYNTH_NETLIST FLOORPLAN_DB")
netlist_path, db_path = sys.argv[1:]
for path in (netlist_path, db_path):
    if not os.path.isfile(path):
        fail(f"no file {path}")

# FLOORPLAN
db = odb.dbDatabase.create()
odb.read_db(db, db_path)
block = db.getChip().getBlock() if db.getChip() else None
if block is None:
    fail(f"{db_path} holds no design")
um = block.getDbUnitsPerMicron()
core = block.getCoreArea()
core_area = core.dx() * core.dy() / um ** 2
if core_area <= 0:
    fail(f"{db_path} has no core area")

# KEEP-OUT
# Hard placement blockages are the keep-out; the channels' soft ones are not.
keepout_area = 0.0
for blockage in block.getBlockages():
    if blockage.isSoft():
        continue
    box = blockage.getBBox()
    dx = min(box.xMax(), core.xMax()) - max(box.xMin(), core.xMin())
    dy = min(box.yMax(), core.yMax()) - max(box.yMin(), core.yMin())
    if dx > 0 and dy > 0:
        keepout_area += dx * dy / um ** 2
if keepout_area == 0:
    fail(f"{db_path} has no hard placement blockage in the core, so no keep-out")

# SYNTHESIZED NETLIST
masters = {master.getName(): master for library in db.getLibs() for master in library.getMasters()}
with open(netlist_path) as netlist:
    text = netlist.read()
if not re.search(r"^\s*module\s", text, re.M):
    fail(f"{netlist_path} is not a Verilog netlist")
counts = {}
for cell, _ in INSTANCE.findall(text):
    if cell not in KEYWORDS:
        counts[cell] = counts.get(cell, 0) + 1
unknown = sorted(cell for cell in counts if cell not in masters)
if unknown:
    fail(f"{len(unknown)} cell types of the netlist are not in the database's libraries: {' '.join(unknown[:5])}")

cell_area = macro_area = buffer_area = 0.0
cells = buffers = macros = 0
for name, count in counts.items():
    master = masters[name]
    area = count * master.getWidth() * master.getHeight() / um ** 2
    if master.isBlock():
        macro_area += area
        macros += count
    elif BUFFER.match(name):
        buffer_area += area
        buffers += count
    else:
        cell_area += area
        cells += count
if macros == 0 or cells == 0:
    fail(f"{netlist_path} has {cells} standard cells and {macros} macros")

# UTILIZATION
utilization = 100 * (cell_area + macro_area) / (core_area - keepout_area)
print(f"standard cells   {cells:7d}  {cell_area:12.0f} um2  ({buffers} buffers, {buffer_area:.0f} um2, left out)")
print(f"macros           {macros:7d}  {macro_area:12.0f} um2")
print(f"core                       {core_area:12.0f} um2")
print(f"keep-out in core           {keepout_area:12.0f} um2")
print(f"utilization      {utilization:.2f}% (target {UTILIZATION_PCT:g}% +/- {TOLERANCE_PCT:g}, the rounding allowance)")
passed = abs(utilization - UTILIZATION_PCT) <= TOLERANCE_PCT
print("check_utilization:", "PASS" if passed else "FAIL")
sys.exit(0 if passed else 1)
