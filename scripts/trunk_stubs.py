"""Where the clock trunks leave Metal4 and Metal5: a report, not a check.

Lists every wire segment on Metal1 to Metal3 of a net with the trunk rule
that does not lie wholly within 5 um of a pin of the same net (the wires
that scripts/check_trunks.py counts against the trunk rule), with its
length, its distance from the nearest pin and that pin, and sums them by
length. Used to find the causes recorded in runs/closure.rst.

    openroad -python -exit -no_init scripts/trunk_stubs.py DB.odb
"""
import sys

try:
    import odb
    import openroad
except ImportError:
    sys.exit("trunk_stubs: run it with openroad -python")

TRUNK_RULE = "mca_clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
ACCESS_UM = 5.0
BUCKETS = ((5.0, "under 5 um"), (7.2, "5 to 7.2 um"), (15.0, "7.2 to 15 um"), (float("inf"), "15 um and longer"))

if len(sys.argv) != 2:
    sys.exit(__doc__)
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
if block is None:
    sys.exit(f"trunk_stubs: {sys.argv[1]} holds no design")
um = block.getDbUnitsPerMicron()
reach = int(ACCESS_UM * um)


def shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def distance(box, pin):
    dx = max(pin.xMin() - box.xMax(), box.xMin() - pin.xMax(), 0)
    dy = max(pin.yMin() - box.yMax(), box.yMin() - pin.yMax(), 0)
    return max(dx, dy)


def within(box, pin):
    return (box.xMin() >= pin.xMin() - reach and box.xMax() <= pin.xMax() + reach
            and box.yMin() >= pin.yMin() - reach and box.yMax() <= pin.yMax() + reach)


trunks = 0
nets = 0
counts = dict.fromkeys([label for _, label in BUCKETS], 0)
near_pin = 0
for net in block.getNets():
    rule = net.getNonDefaultRule()
    if rule is None or rule.getName() != TRUNK_RULE:
        continue
    trunks += 1
    wire = net.getWire()
    if wire is None:
        print(f"{net.getName()}: no wires")
        continue
    pins = [(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}", iterm.getBBox()) for iterm in net.getITerms()]
    pins += [(bterm.getName(), bpin.getBBox()) for bterm in net.getBTerms() for bpin in bterm.getBPins()]
    found = 0
    for shape in shapes(wire):
        if shape.isVia() or shape.getTechLayer().getName() in TRUNK_LAYERS:
            continue
        box = shape.getBox()
        if any(within(box, pin) for _, pin in pins):
            continue
        found += 1
        length = max(box.dx(), box.dy()) / um
        name, pin = min(pins, key=lambda entry: distance(box, entry[1]))
        gap = distance(box, pin) / um
        near_pin += gap < 2.0
        counts[next(label for limit, label in BUCKETS if length < limit)] += 1
        print(f"{net.getName()} {shape.getTechLayer().getName()} ({box.xMin() / um:.2f}, {box.yMin() / um:.2f}) "
              f"{length:.2f} um long, {gap:.2f} um from {name}")
    nets += found > 0
total = sum(counts.values())
print(f"trunks {trunks}, with wires below Metal4 away from their pins {nets}, wires {total}, "
      f"starting within 2 um of a pin {near_pin}; " + ", ".join(f"{label} {count}" for label, count in counts.items()))
