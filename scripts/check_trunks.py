import argparse
import glob
import os
import sys

try:
    import odb
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", "-threads", "2", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODES = ("func", "shift")
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_RULE = "mca_clock_trunk"
TRUNK_FACTOR = 2
DATA_TRANSITION_NS = 0.9
CLOCK_TRANSITION_NS = 0.45
# Below Metal4 a trunk may only reach its pins: vias of any layer, the
# router's minimum-area patches, and wire segments on Metal1 to Metal3 that lie
# wholly within this distance of a pin of the same net.
ACCESS_UM = 5.0
ACCESS_LAYERS = ("Metal1", "Metal2", "Metal3")

parser = argparse.ArgumentParser(description="Clock trunks on Metal4 and Metal5 at the doubled rule, and transitions at the slow corner.")
parser.add_argument("db", help="routed database (a placed one has no wires to judge)")
parasitics = parser.add_mutually_exclusive_group(required=True)
parasitics.add_argument("--spef", help="extracted parasitics of the slow corner")
parasitics.add_argument("--estimate", action="store_true", help="estimate parasitics from placement")
args = parser.parse_args()


def fail(message):
    print(f"check_trunks: ERROR: {message}")
    sys.exit(2)


for variable in ("PDK_ROOT", "FLOW_HOME"):
    if variable not in os.environ:
        fail(f"{variable} is not set")
for path in [args.db] + ([args.spef] if args.spef else []):
    if not os.path.isfile(path):
        fail(f"no file {path}")

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(args.db)
block = design.getBlock()
if block is None:
    fail(f"{args.db} holds no design")
um = block.getDbUnitsPerMicron()


def tcl(command):
    status = design.evalTclString(f"set ::trunk_status [catch {{{command}}} ::trunk_result]")
    result = design.evalTclString("set ::trunk_result")
    if status != "0":
        fail(f"{command.split()[0]}: {result}")
    return result


# TIMER
# Both modes at the slow corner, each a scene of its own.
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
libraries = glob.glob(f"{kit}/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_*.lib")[:1]
for macro in sorted({inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}):
    views = glob.glob(f"{kit}/sg13g2_sram/lib/{macro}_slow_1p08V_*.lib")
    if not views:
        fail(f"no slow Liberty for {macro}")
    libraries.append(views[0])
for library in libraries:
    tcl(f"read_liberty {library}")

os.environ.setdefault("MCA_ROOT", ROOT)
tcl("set ::clock_tree_built 1")
for mode in MODES:
    tcl(f"set_mode {mode}")
    tcl(f"read_sdc {ROOT}/constraints/mca_{mode}.sdc")
if args.spef:
    tcl(f"read_spef -name slow_rc {os.path.abspath(args.spef)}")
for mode in MODES:
    tcl(f"define_scene {mode}_slow -mode {mode} -liberty {{{' '.join(libraries)}}}" + (" -spef slow_rc" if args.spef else ""))
if args.estimate:
    tcl(f"source {os.environ['FLOW_HOME']}/platforms/ihp-sg13g2/setRC.tcl")
    tcl("estimate_parasitics -placement")

# CLOCK NETS
# A trunk is a clock net that feeds another clock net through a buffer,
# inverter or gate. The rest end on register and macro clock pins, or on the
# tree builder's dummy loads.
clock_names = set()
for mode in MODES:
    tcl(f"set_mode {mode}")
    clock_names |= set(tcl("join [lmap net [sta::find_all_clk_nets] {$net getName}] \\n").split("\n")) - {""}
clock_nets = [block.findNet(name) for name in sorted(clock_names)]
if not clock_nets or None in clock_nets:
    fail("the timer finds no clock network in the database")


def feeds_clock_net(net):
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        for output in iterm.getInst().getITerms():
            if output.isOutputSignal() and output.getNet() and output.getNet().getName() in clock_names:
                return True
    return False


trunks = [net for net in clock_nets if feeds_clock_net(net)]

# KIT RULE
layers = {name: tech.getDB().getTech().findLayer(name) for name in TRUNK_LAYERS}
min_width = {name: max(layer.getMinWidth(), layer.getWidth()) for name, layer in layers.items()}
min_spacing = {name: layer.getSpacing() for name, layer in layers.items()}
rule = block.findNonDefaultRule(TRUNK_RULE)
rule_doubles = rule is not None
if rule is not None:
    for name, layer in layers.items():
        layer_rule = rule.getLayerRule(layer)
        if layer_rule is None or layer_rule.getWidth() < TRUNK_FACTOR * min_width[name] \
                or layer_rule.getSpacing() < TRUNK_FACTOR * min_spacing[name]:
            rule_doubles = False

# TRUNK WIRES
failures = []
counts = dict.fromkeys(["unrouted", "rule", "wide", "neither", "trunk_shapes", "vias", "patches", "access_shapes", "other_shapes", "off_layer"], 0)


def pin_boxes(net):
    boxes = [iterm.getBBox() for iterm in net.getITerms()]
    boxes += [pin.getBBox() for bterm in net.getBTerms() for pin in bterm.getBPins()]
    return boxes


def near(box, pins):
    reach = int(ACCESS_UM * um)
    return any(box.xMin() >= pin.xMin() - reach and box.xMax() <= pin.xMax() + reach
               and box.yMin() >= pin.yMin() - reach and box.yMax() <= pin.yMax() + reach for pin in pins)


def wire_shapes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            yield item.shape


def patch_count(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    count = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return count
        count += opcode == odb.dbWireDecoder.RECT


for net in trunks:
    has_rule = net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE and rule_doubles
    wire = net.getWire()
    if wire is None:
        counts["unrouted"] += 1
        counts["rule"] += has_rule
        failures.append(f"{net.getName()} has no routed wires")
        continue
    pins = pin_boxes(net)
    narrow = []
    outside = []
    counts["patches"] += patch_count(wire)
    for shape in wire_shapes(wire):
        if shape.isVia():
            counts["vias"] += 1
            continue
        layer = shape.getTechLayer().getName()
        box = shape.getBox()
        if layer in TRUNK_LAYERS:
            counts["trunk_shapes"] += 1
            if min(box.dx(), box.dy()) < TRUNK_FACTOR * min_width[layer]:
                narrow.append(layer)
        elif layer in ACCESS_LAYERS and near(box, pins):
            counts["access_shapes"] += 1
        else:
            counts["other_shapes"] += 1
            outside.append(f"{layer} at ({box.xMin() / um:.2f}, {box.yMin() / um:.2f}), {max(box.dx(), box.dy()) / um:.2f} um long")
    if outside:
        counts["off_layer"] += 1
        failures.append(f"{net.getName()} has {len(outside)} wires off Metal4 and Metal5 away from its pins, the first on {outside[0]}")
    if has_rule:
        counts["rule"] += 1
    elif not narrow:
        counts["wide"] += 1
    else:
        counts["neither"] += 1
        failures.append(f"{net.getName()} has no {TRUNK_RULE} rule and {len(narrow)} {narrow[0]} wires under "
                        f"{TRUNK_FACTOR * min_width[narrow[0]] / um:g} um")
    if narrow and has_rule:
        failures.append(f"{net.getName()} has {len(narrow)} {narrow[0]} wires narrower than its {TRUNK_RULE} rule")

# TRANSITIONS
# Every pin and port: 0.45 ns on the nets of the clock network, 0.9 ns on all
# others, at the worst of both modes.
tcl(f"""proc trunk_transitions {{}} {{
  set clock_pins {{}}
  foreach mode {{{' '.join(MODES)}}} {{
    set_mode $mode
    foreach db_net [sta::find_all_clk_nets] {{
      set net [sta::find_net [$db_net getName]]
      foreach object [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {{
        dict set clock_pins [get_full_name $object] 1
      }}
    }}
  }}
  set lines {{}}
  foreach object [concat [get_pins -hierarchical *] [get_ports *]] {{
    set name [get_full_name $object]
    set limit [expr {{[dict exists $clock_pins $name] ? {CLOCK_TRANSITION_NS} : {DATA_TRANSITION_NS}}}]
    set slew [get_property $object slew_max]
    lappend lines [format "%s %g %.4f" $name $limit $slew]
  }}
  return [join $lines \\n]
}}""")
slews = [line.rsplit(" ", 2) for line in tcl("trunk_transitions").splitlines()]
if not slews:
    fail("the timer gives no slews")
over = [(float(slew) - float(limit), float(limit), name) for name, limit, slew in slews if float(slew) > float(limit)]
clock_over = [item for item in over if item[1] == CLOCK_TRANSITION_NS]
data_over = [item for item in over if item[1] == DATA_TRANSITION_NS]
transition_failures = [f"{pin} transition over its {limit:g} ns limit by {excess:.3f} ns"
                       for excess, limit, pin in sorted(over, reverse=True)]

# VERDICT
parasitics_note = f"parasitics from {os.path.basename(args.spef)}" if args.spef else "parasitics estimated from placement"
print(f"clock nets {len(clock_nets)}, trunks {len(trunks)}, last stage {len(clock_nets) - len(trunks)}")
print(f"trunk wires: {counts['trunk_shapes']} segments on Metal4 and Metal5; allowed below: {counts['vias']} vias, "
      f"{counts['patches']} patches, {counts['access_shapes']} segments within {ACCESS_UM:g} um of a pin; "
      f"{counts['other_shapes']} segments elsewhere, on {counts['off_layer']} trunks; {counts['unrouted']} trunks unrouted")
rule_text = ", ".join(f"{name} {TRUNK_FACTOR * min_width[name] / um:g}/{TRUNK_FACTOR * min_spacing[name] / um:g} um" for name in TRUNK_LAYERS)
print(f"doubled rule ({rule_text}): {counts['rule']} trunks with {TRUNK_RULE}"
      + ("" if rule_doubles else f" (the database has no {TRUNK_RULE} rule at that width and spacing)")
      + f", {counts['wide']} routed with wide wires only, {counts['neither']} with neither")
print(f"transitions at slow, modes {' and '.join(MODES)}, {parasitics_note}: {len(slews)} pins, "
      f"{len(data_over)} data pins over {DATA_TRANSITION_NS:g} ns, {len(clock_over)} clock pins over {CLOCK_TRANSITION_NS:g} ns")
for message in failures[:10] + transition_failures[:10]:
    print("FAIL", message)
failed = len(failures) + len(transition_failures)
if failed > 20:
    print(f"... {failed} failures in all")
print("check_trunks:", "FAIL" if failed else "PASS")
sys.exit(1 if failed else 0)
