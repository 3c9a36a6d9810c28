import argparse
import os
import sys

try:
    import odb
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", *sys.argv])

TRUNK_RULE = "mca_clock_trunk"
TRUNK_LAYERS = ("Metal4", "Metal5")
# Pin groups by name prefix
PIN_GROUPS = (
    ("sensor", ("sensor_",), 0x8e44ad),
    ("dma", ("dma_",), 0x1a9850),
    ("core/scan", ("core_", "scan_"), 0xe69500),
    ("ctrl/axi/irq", ("ctrl_", "axi_", "irq"), 0x0097a7),
)
OTHER_PIN_COLOR = 0x808080
MARGIN_PX = 18
PIN_MARK_PX = 12
LEGEND_ROW_PX = 20
CHARACTER_PX = 8

parser = argparse.ArgumentParser(description="Picture of the block: macros, standard-cell rows, keep-out, pins and clock trunks.")
parser.add_argument("db", help="routed database")
parser.add_argument("png")
parser.add_argument("--width", type=int, default=900, help="pixels")
args = parser.parse_args()


# OpenROAD can crash at exit after a failed read, so this leaves at once.
def fail(message):
    print(f"layout_picture: ERROR: {message}", flush=True)
    os._exit(2)


try:
    import klayout.db as kdb
    import klayout.lay as lay
except ImportError:
    fail("the klayout module is not importable by the Python of openroad")

if not os.path.isfile(args.db):
    fail(f"no file {args.db}")
if args.width < 800:
    fail("the legend needs a picture at least 800 pixels wide")

# DATABASE
tech = openroad.Tech()
design = openroad.Design(tech)
try:
    design.readDb(args.db)
except RuntimeError as error:
    fail(f"cannot read {args.db}: {error}")
block = design.getBlock()
if block is None:
    fail(f"{args.db} holds no design")
um = block.getDbUnitsPerMicron()


# Rectangles of odb left alive at exit make SWIG warn of leaks, so each is
# copied at once.
def box(rect):
    return kdb.Box(rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


die = box(block.getDieArea())
if die.empty() or die.area() == 0:
    fail(f"{args.db} has no die area")

# Macros
macros = [(inst.getName().replace("\\", ""), box(inst.getBBox())) for inst in block.getInsts() if inst.getMaster().isBlock()]
if not macros:
    fail(f"{args.db} has no macros")
# Names drop the hierarchy levels that all macros end in.
levels = [name.split(".") for name, _ in macros]
while all(len(parts) > 1 for parts in levels) and len({parts[-1] for parts in levels}) == 1:
    levels = [parts[:-1] for parts in levels]
macros = [(".".join(parts), macro) for parts, (_, macro) in zip(levels, macros)]

# Standard-cell rows
rows = kdb.Region([box(row.getBBox()) for row in block.getRows()])
rows.merge()
if rows.is_empty():
    fail(f"{args.db} has no placement rows")

# Keep-out
# The soft blockages are the channels between the macros, not the keep-out.
keepouts = [box(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]

# Pins
pins = []
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    color = OTHER_PIN_COLOR
    for _, prefixes, group_color in PIN_GROUPS:
        if bterm.getName().startswith(prefixes):
            color = group_color
            break
    for bpin in bterm.getBPins():
        pins.append((color, box(bpin.getBBox())))

# Clock trunks
trunk_nets = [net for net in block.getNets()
              if net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE]
if not trunk_nets:
    fail(f"{args.db} has no nets with the {TRUNK_RULE} rule")
trunk_wires = []
paths = odb.dbWirePathItr()
path = odb.dbWirePath()
item = odb.dbWirePathShape()
for net in trunk_nets:
    wire = net.getWire()
    if wire is None:
        continue
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if not shape.isVia() and shape.getTechLayer().getName() in TRUNK_LAYERS:
                trunk_wires.append(box(shape.getBox()))
if not trunk_wires:
    fail(f"the {len(trunk_nets)} {TRUNK_RULE} nets of {args.db} have no routed wires on {' or '.join(TRUNK_LAYERS)}")

# FRAME
pixel = die.width() / (args.width - 2 * MARGIN_PX)
margin = round(MARGIN_PX * pixel)
legend_height = round(2 * LEGEND_ROW_PX * pixel)
frame = kdb.Box(die.left - margin, die.bottom - margin - legend_height, die.right + margin, die.top + margin)
height = round(frame.height() / pixel)

# LAYOUT
layout = kdb.Layout()
layout.dbu = 1 / um
top = layout.create_cell("picture")
styles = []


def layer(name, fill, frame_color, pattern=0, width=1):
    index = layout.layer(len(styles) + 1, 0, name)
    styles.append((len(styles) + 1, fill, frame_color, pattern, width))
    return top.shapes(index)


def label(text, x, y, halign, shapes=None):
    shape = kdb.Text(text, kdb.Trans(x, y))
    shape.halign = halign
    shape.valign = kdb.VAlign.VAlignCenter
    (labels if shapes is None else shapes).insert(shape)


# The view paints each layer over the ones before it.
row_layer = layer("standard-cell rows", 0xdcebd3, 0xdcebd3)
die_layer = layer("die", 0x000000, 0x000000, 1)
keepout_layer = layer("keep-out", 0xe07b00, 0xb35f00, 5)
macro_layer = layer("macros", 0x4a7ab5, 0x23466e)
pin_layers = {color: layer(f"pins {name}", color, color) for name, _, color in PIN_GROUPS}
pin_layers[OTHER_PIN_COLOR] = layer("pins other", OTHER_PIN_COLOR, OTHER_PIN_COLOR)
trunk_layer = layer("clock trunks", 0xd7191c, 0xd7191c, 0, 1)
# At line width 0 the texts lose the dot at their origin.
macro_names = layer("macro names", 0xffffff, 0xffffff, 1, 0)
labels = layer("labels", 0x000000, 0x000000, 1, 0)

for name, macro in macros:
    macro_layer.insert(macro)
    label(name, macro.center().x, macro.center().y, kdb.HAlign.HAlignCenter, macro_names)
row_layer.insert(rows)
for keepout in keepouts:
    keepout_layer.insert(keepout)
    label("keep-out", keepout.center().x, keepout.center().y, kdb.HAlign.HAlignCenter)
die_layer.insert(die)
for wire in trunk_wires:
    trunk_layer.insert(wire)

# Pin marks
# A pin is a fraction of a pixel, so each gets a mark outside its edge.
mark = round(PIN_MARK_PX * pixel)
half = round(pixel / 2)
for color, pin in pins:
    x, y = (pin.left + pin.right) // 2, (pin.bottom + pin.top) // 2
    distances = {
        "west": pin.left - die.left, "east": die.right - pin.right,
        "south": pin.bottom - die.bottom, "north": die.top - pin.top,
    }
    side = min(distances, key=distances.get)
    if side == "west":
        pin_layers[color].insert(kdb.Box(die.left - mark, y - half, die.left, y + half))
    elif side == "east":
        pin_layers[color].insert(kdb.Box(die.right, y - half, die.right + mark, y + half))
    elif side == "south":
        pin_layers[color].insert(kdb.Box(x - half, die.bottom - mark, x + half, die.bottom))
    else:
        pin_layers[color].insert(kdb.Box(x - half, die.top, x + half, die.top + mark))

# LEGEND
swatch = round(12 * pixel)
gap = round(8 * pixel)


def legend_text(text, x, y):
    label(text, x, y, kdb.HAlign.HAlignLeft)
    return x + round((len(text) * CHARACTER_PX + 18) * pixel)


def legend_entry(shapes, text, x, y, line=False):
    if line:
        shapes.insert(kdb.Box(x, y - half, x + swatch, y + half))
    else:
        shapes.insert(kdb.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    return legend_text(text, x + swatch + gap // 2, y)


y = die.bottom - margin - round(LEGEND_ROW_PX * pixel / 2)
x = die.left
x = legend_entry(macro_layer, "SRAM macro", x, y)
x = legend_entry(row_layer, "standard-cell rows", x, y)
x = legend_entry(keepout_layer, "keep-out", x, y)
legend_entry(trunk_layer, f"clock trunks ({TRUNK_RULE}, {'/'.join(TRUNK_LAYERS)})", x, y, line=True)
y -= round(LEGEND_ROW_PX * pixel)
x = legend_text("pins:", die.left, y)
for name, _, color in PIN_GROUPS:
    x = legend_entry(pin_layers[color], name, x, y)
if any(color == OTHER_PIN_COLOR for color, _ in pins):
    legend_entry(pin_layers[OTHER_PIN_COLOR], "other", x, y)

# PICTURE
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
view.set_config("text-font", "0")
view.show_layout(layout, False)
view.clear_layers()
for number, fill, frame_color, pattern, width in styles:
    properties = lay.LayerProperties()
    properties.source = f"{number}/0"
    properties.fill_color = fill
    properties.frame_color = frame_color
    properties.dither_pattern = pattern
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.save_image_with_options(args.png, args.width, height, 0, 1, 0, kdb.DBox(frame) * layout.dbu, False)
if not os.path.isfile(args.png):
    fail(f"no picture written to {args.png}")
print(f"{args.png}: {args.width} x {height} pixels of {die.width() / um:.1f} x {die.height() / um:.1f} um; "
      f"{len(macros)} macros, {len(keepouts)} keep-out blockages, {len(pins)} pins, "
      f"{len(trunk_wires)} trunk segments on {len(trunk_nets)} {TRUNK_RULE} nets")
