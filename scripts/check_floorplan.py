import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", *sys.argv])

UTILIZATION = 0.52
ASPECT = 1.5
KEEPOUT_UM = 250.0
CHANNEL_UM = (80.0, 130.0)
KEEPOUT_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
RING_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"
TILE_MASTER = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CHAIN_DOMAINS = ["core_clk"] * 6 + ["ctrl_clk", "sensor_clk"]
FACING = {"R0": "south", "MY": "south", "MX": "north", "R180": "north"}

failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def box(shape):
    return (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and outer[2] >= inner[2] and outer[3] >= inner[3]


def area(master):
    return master.getWidth() * master.getHeight()


def index(name, word):
    match = re.search(word + r"\D*(\d+)", name)
    return int(match.group(1)) if match else -1


placed_path = sys.argv[1]
mutation = sys.argv[2] if len(sys.argv) > 2 else ""
block = load(placed_path)
synth = load(os.path.join(os.path.dirname(placed_path), "1_synth.odb"))
um = block.getDbUnitsPerMicron()
die = box(block.getDieArea())
core = box(block.getCoreArea())
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
rings = {index(inst.getName(), "ring"): inst for inst in macros if inst.getMaster().getName() == RING_MASTER}
tiles = {index(inst.getName(), "tile"): inst for inst in macros if inst.getMaster().getName() == TILE_MASTER}
keepout = (die[2] - int(KEEPOUT_UM * um), die[1], die[2], die[1] + int(KEEPOUT_UM * um))

# A ring macro moved into the keep-out must fail the check.
if mutation == "keepout":
    rings[4].setPlacementStatus("PLACED")
    rings[4].setLocation(keepout[0], keepout[1])
    rings[4].setPlacementStatus("FIRM")

# OUTLINE AND UTILIZATION
width = die[2] - die[0]
height = die[3] - die[1]
check(abs(width / height - ASPECT) < 0.005, f"die {width / um:.2f} x {height / um:.2f} um is not 3:2")
cell_area = sum(area(inst.getMaster()) for inst in synth.getInsts()
                if not inst.getMaster().isBlock() and not inst.getMaster().getName().startswith("sg13g2_buf_"))
macro_area = sum(area(inst.getMaster()) for inst in synth.getInsts() if inst.getMaster().isBlock())
keepout_in_core = (min(keepout[2], core[2]) - max(keepout[0], core[0])) * (min(keepout[3], core[3]) - max(keepout[1], core[1]))
free_area = (core[2] - core[0]) * (core[3] - core[1]) - keepout_in_core
utilization = (cell_area + macro_area) / free_area
check(abs(utilization - UTILIZATION) < 0.005, f"starting utilization {100 * utilization:.2f}% is not 52%")

# KEEP-OUT
hard = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
check(any(contains(b, keepout) for b in hard), "no placement blockage covers the keep-out")
for layer in KEEPOUT_LAYERS:
    covered = any(obstruction.getBBox().getTechLayer().getName() == layer and contains(box(obstruction.getBBox()), keepout)
                  for obstruction in block.getObstructions())
    check(covered, f"no routing blockage on {layer} over the keep-out")
for inst in block.getInsts():
    if inst.isPlaced() and overlap(box(inst.getBBox()), keepout):
        check(False, f"{inst.getName()} lies in the keep-out")
for row in block.getRows():
    check(not overlap(box(row.getBBox()), keepout), f"row {row.getName()} reaches into the keep-out")
for net in block.getNets():
    for wire in net.getSWires():
        for shape in wire.getWires():
            check(not overlap(box(shape), keepout), f"{net.getName()} grid shape in the keep-out")
            if not shape.isVia():
                check(shape.getTechLayer().getName() != "TopMetal2", f"{net.getName()} grid shape on TopMetal2")

# MACROS
check(sorted(rings) == list(range(8)), f"ring macros found: {sorted(rings)}")
check(sorted(tiles) == [0, 1], f"tile macros found: {sorted(tiles)}")
for inst in macros:
    orient = inst.getOrient()
    check(orient in FACING, f"{inst.getName()} is placed {orient}")
    check(inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"), f"{inst.getName()} is not fixed")
    for other in macros:
        if other.getId() > inst.getId():
            check(not overlap(box(inst.getBBox()), box(other.getBBox())), f"{inst.getName()} overlaps {other.getName()}")


def facing_pair(lower, upper):
    a = box(lower.getBBox())
    b = box(upper.getBBox())
    channel = (b[1] - a[3]) / um
    check(FACING.get(lower.getOrient()) == "north" and FACING.get(upper.getOrient()) == "south",
          f"{lower.getName()} and {upper.getName()} do not face each other")
    check(CHANNEL_UM[0] <= channel <= CHANNEL_UM[1], f"channel {channel:.1f} um between {lower.getName()} and {upper.getName()}")
    check(a[0] == b[0], f"{lower.getName()} and {upper.getName()} are not aligned")


if sorted(rings) == list(range(8)) and sorted(tiles) == [0, 1]:
    for lower, upper in [(0, 1), (2, 3), (4, 5), (6, 7)]:
        facing_pair(rings[lower], rings[upper])
    facing_pair(tiles[0], tiles[1])
    for ring in range(4):
        check(rings[ring].getBBox().xMin() == core[0], f"ring{ring} is not flush with the west core edge")
        check(rings[ring + 4].getBBox().xMax() == core[2], f"ring{ring + 4} is not flush with the east core edge")
        check(rings[ring + 4].getBBox().yMin() >= keepout[3], f"ring{ring + 4} is not above the keep-out")
    for ring in (1, 2, 5, 6):
        check(rings[ring].getBBox().yMax() < rings[ring + 1].getBBox().yMin(), f"ring{ring + 1} is not above ring{ring}")
    check(tiles[0].getBBox().yMin() > rings[3].getBBox().yMax() and tiles[0].getBBox().xMin() == core[0],
          "the tiles are not above the west column")

# PINS
tile_east = max(tile.getBBox().xMax() for tile in tiles.values()) if tiles else 0
east_column = min(rings[ring].getBBox().xMin() for ring in range(4, 8)) if len(rings) == 8 else die[2]
channels = [(rings[lower].getBBox().yMax(), rings[lower + 1].getBBox().yMin()) for lower in (0, 2)] if len(rings) == 8 else []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(bterm.getBPins())
    if not check(len(pins) == 1 and pins[0].getPlacementStatus() != "NONE", f"port {name} is not placed"):
        continue
    shape = pins[0].getBoxes()[0]
    layer = shape.getTechLayer().getName()
    x = (shape.xMin() + shape.xMax()) // 2
    y = (shape.yMin() + shape.yMax()) // 2
    check(layer in SIGNAL_LAYERS, f"port {name} is on {layer}")
    if name.startswith("sensor_"):
        check(shape.xMin() == die[0] and any(low < y < high for low, high in channels),
              f"port {name} is not on the west edge opposite a ring channel")
        continue
    check(shape.yMax() == die[3], f"port {name} is not on the north edge")
    if name.startswith("dma_"):
        check(x < tile_east + int(CHANNEL_UM[1] * um), f"port {name} is not over the north-west")
    if name.startswith("axi_") or name == "irq":
        check(x >= east_column, f"port {name} is not over the north-east")

# ROUTING LAYERS
tech = block.getTech()
top_signal = tech.findLayer(SIGNAL_LAYERS[-1]).getRoutingLevel()
check(1 <= block.getMinRoutingLayer() and block.getMaxRoutingLayer() <= top_signal,
      f"signal routing layers {block.getMinRoutingLayer()} to {block.getMaxRoutingLayer()} leave Metal1 to Metal5")
check(1 <= block.getMinLayerForClock() and block.getMaxLayerForClock() <= top_signal,
      f"clock routing layers {block.getMinLayerForClock()} to {block.getMaxLayerForClock()} leave Metal1 to Metal5")
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        for pin in bterm.getBPins():
            for shape in pin.getBoxes():
                check(shape.getTechLayer().getName() == "TopMetal1", f"supply pin {bterm.getName()} on {shape.getTechLayer().getName()}")


# SCAN CHAINS
def loads(net):
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        master = iterm.getInst().getMaster().getName()
        if master.startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
            if output.getNet():
                found += loads(output.getNet())
        else:
            found.append(iterm)
    return found


def reaches_port(net, port):
    if any(bterm.getName() == port for bterm in net.getBTerms()):
        return True
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getInst().getMaster().getName().startswith(("sg13g2_buf_", "sg13g2_dlygate")):
            output = [term for term in iterm.getInst().getITerms() if term.isOutputSignal()][0]
            if output.getNet() and reaches_port(output.getNet(), port):
                return True
    return False


def clock_port(iterm):
    net = iterm.getNet()
    while net:
        ports = list(net.getBTerms())
        if ports:
            return ports[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return ""
        inst = drivers[0].getInst()
        source = inst.findITerm("CLK") or inst.findITerm("A")
        net = source.getNet() if source else None
    return ""


scan_flops = {inst.getId(): inst for inst in block.getInsts() if inst.findITerm("SCD")}
synth_flops = sum(1 for inst in synth.getInsts() if inst.getMaster().isSequential() and not inst.getMaster().isBlock()
                  and "gcp" not in inst.getMaster().getName())
scan_en = block.findBTerm("scan_en").getNet()
enabled = {term.getInst().getId() for term in loads(scan_en) if term.getMTerm().getName() == "SCE"}
check(set(scan_flops) <= enabled, f"{len(set(scan_flops) - enabled)} scan flops are not on scan_en")
check(len(scan_flops) == synth_flops, f"{len(scan_flops)} scan flops for {synth_flops} synthesized flops")

chained = set()
lengths = []
for chain, domain in enumerate(CHAIN_DOMAINS):
    net = block.findBTerm(f"scan_in[{chain}]").getNet()
    flops = []
    while net and not reaches_port(net, f"scan_out[{chain}]"):
        step = [term.getInst() for term in loads(net) if term.getMTerm().getName() == "SCD"]
        if not check(len(step) == 1 and step[0].getId() not in chained, f"chain {chain} breaks after {len(flops)} flops"):
            break
        flops.append(step[0])
        chained.add(step[0].getId())
        net = step[0].findITerm("Q").getNet()
    domains = {clock_port(flop.findITerm("CLK")) for flop in flops}
    check(domains == {domain}, f"chain {chain} is clocked by {sorted(domains)}, not {domain}")
    check(bool(flops) and "stage1_q" not in flops[-1].getName(), f"chain {chain} ends on a synchronizer's first stage")
    lengths.append(len(flops))
check(chained == set(scan_flops), f"{len(set(scan_flops) - chained)} scan flops are on no chain")
core_chains = lengths[:6]
check(max(core_chains) - min(core_chains) <= max(2, 0.01 * max(core_chains)), f"core chains are not balanced: {core_chains}")

# VERDICT
for message in failures[:40]:
    print("FAIL", message)
print(f"utilization {100 * utilization:.2f}%, die {width / um:.2f} x {height / um:.2f} um, chains {lengths}")
print("check_floorplan:", "FAIL" if failures else "PASS")
sys.exit(1 if failures else 0)
