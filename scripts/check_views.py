import argparse
import csv
import os
import re
import sys

try:
    import openroad
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_init", "-no_splash", "-threads", "4", *sys.argv])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CORNERS = ("slow", "fast")
TOLERANCE_NS = 0.010
TOLERANCE_FRACTION = 0.02
SUPPLY_LAYER = "TopMetal1"
PINS_HEADER = ["name", "direction", "edge", "layer", "x_um", "y_um"]
POSITION_TOLERANCE_UM = 0.0006
WORST_SHOWN = 10

# REFERENCE TIMING
# The database is timed at both corners as the flow loads them, with the SDC
# as the Liberty view reads it: no driving cell on any input, so that neither
# the clock ports nor the data ports carry a driver's delay. The output loads
# stay, since the view's tables are read at them.
REFERENCE_TCL = r"""
set ::env(MCA_SCAN_EN_FREE) 0
set ::clock_tree_built 1
source $::env(MCA_ROOT)/flow/common.tcl
foreach corner {slow fast} {
  read_spef -corner $corner $::check_views_spef($corner)
}
proc set_driving_cell { args } {}
read_sdc $::check_views_sdc

namespace eval check_views {
  proc nanoseconds { seconds } {
    format %.5f [expr {$seconds * 1e9}]
  }

  proc merge { found key min_max time } {
    if { ![dict exists $found $key] || [tcl::mathfunc::$min_max $time [dict get $found $key]] != [dict get $found $key] } {
      dict set found $key $time
    }
    return $found
  }

  # {clock edge rf min_max} to the earliest or latest arrival after the
  # launching clock edge, over the corner's clock or data paths at a vertex
  proc arrivals { vertex corner clock_paths } {
    set found {}
    foreach rf {rise fall} {
      foreach min_max {min max} {
        set paths [$vertex path_iterator $rf $min_max]
        while { [$paths has_next] } {
          set path [$paths next]
          set tag [$path tag]
          set is_clock [regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock (?:prop|ideal)\)} $tag -> scene clock mark]
          if { $clock_paths != $is_clock || [regexp { Filter } $tag] } {
            continue
          }
          if { !$clock_paths && ![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) clk_src } $tag -> scene clock mark] } {
            if { [regexp {^\S+ \S+ \S+ unclocked } $tag] } {
              continue
            }
            error "unexpected path tag at [get_full_name [$vertex pin]]: $tag"
          }
          if { $scene != $corner } {
            continue
          }
          set edge [expr {$mark == "^" ? "rise" : "fall"}]
          set time [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
          set found [merge $found [list $clock $edge $rf $min_max] $min_max $time]
        }
        $paths finish
      }
    }
    return $found
  }

  # CLOCK INSERTION
  proc clock_trees { corner } {
    set found {}
    foreach pin [all_registers -clock_pins] {
      dict for {key time} [arrivals [lindex [$pin vertices] 0] $corner 1] {
        set found [merge $found $key [lindex $key 3] $time]
      }
    }
    set records {}
    dict for {key time} $found {
      lappend records [join [list tree $corner {*}$key [nanoseconds $time]]]
    }
    return $records
  }

  # CLOCK TO OUTPUT
  proc outputs { corner } {
    set records {}
    foreach port [all_outputs] {
      set name [get_full_name $port]
      set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
      set found [arrivals [lindex [[sta::get_port_pin $port] vertices] 0] $corner 0]
      dict for {key time} $found {
        lassign $key clock edge rf min_max
        lappend records [join [list output $corner $name $clock $edge $rf $min_max [nanoseconds $time] [format %.6f [expr {$load * 1e12}]]]]
      }
    }
    return $records
  }

  # SETUP AND HOLD
  # The requirement of write_timing_model: the data delay from the port
  # plus the check's margin less the capture clock latency for setup, and
  # the reverse for hold, the worst over every endpoint.
  proc constraints { port corner } {
    set name [get_full_name $port]
    set records {}
    foreach rf {rise fall} {
      foreach {check min_max} {setup max hold min} {
        set worst {}
        set ends [find_timing_paths -${rf}_from $port -path_delay $min_max -scenes $corner \
          -group_path_count 1000000 -endpoint_path_count 4]
        foreach end $ends {
          if { [$end is_output_delay] } {
            error "$name reaches output [get_full_name [$end pin]], an arc the check does not compare"
          }
          set edge [$end target_clk_edge]
          if { $edge == "NULL" } {
            continue
          }
          set path [$end path]
          set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          if { $check == "setup" } {
            set value [expr {$delay - $latency + [$end margin]}]
          } else {
            set value [expr {$latency - $delay + [$end margin]}]
          }
          set key [list [get_name [$edge clock]] [expr {[$edge transition] == "^" ? "rise" : "fall"}]]
          if { ![dict exists $worst $key] || $value > [lindex [dict get $worst $key] 0] } {
            dict set worst $key [list $value [get_full_name [$end pin]]]
          }
        }
        dict for {key entry} $worst {
          lassign $entry value endpoint
          lappend records [join [list $check $corner $name {*}$key $rf [nanoseconds $value] $endpoint]]
        }
      }
    }
    return $records
  }

  proc reference {} {
    sta::worst_slack -max
    sta::worst_slack -min
    set records {}
    foreach library [get_libs *] {
      lappend records [join [list library [get_name $library] [get_property $library filename]]]
    }
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach pin [get_property $clock sources] {
        lappend clock_ports [get_full_name $pin]
        lappend records [join [list clock [get_name $clock] [get_full_name $pin]]]
      }
    }
    foreach corner {slow fast} {
      lappend records {*}[clock_trees $corner] {*}[outputs $corner]
    }
    foreach corner {slow fast} {
      foreach port [all_inputs] {
        if { [get_full_name $port] ni $clock_ports } {
          lappend records {*}[constraints $port $corner]
        }
      }
    }
    return [join $records "\n"]
  }
}
"""


class CantRun(Exception):
    pass


failures = []
KINDS = ("setup", "hold", "clock-to-output", "clock-to-output early", "clock tree min", "clock tree max")


def fail(message, count=1):
    failures.extend([message] * count)
    print(f"FAIL {message}")


def microns(dbu, value):
    return f"{value / dbu:.3f}"


# DATABASE
def read_database(design):
    block = design.getBlock()
    if block is None:
        raise CantRun("the database holds no design")
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        shapes = set()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                shapes.add((box.getTechLayer().getName(), box.xMin() - die.xMin(), box.yMin() - die.yMin(),
                            box.xMax() - die.xMin(), box.yMax() - die.yMin()))
        pins[bterm.getName()] = {
            "direction": bterm.getIoType().lower(),
            "supply": bterm.getNet().getSigType() in ("POWER", "GROUND"),
            "use": bterm.getNet().getSigType().lower(),
            "shapes": shapes,
        }
    return block.getDbUnitsPerMicron(), die.dx(), die.dy(), pins


def edge_of(shape, width, height):
    _, x_min, y_min, x_max, y_max = shape
    if y_max == height:
        return "north", (x_min + x_max) / 2
    if y_min == 0:
        return "south", (x_min + x_max) / 2
    if x_max == width:
        return "east", (y_min + y_max) / 2
    if x_min == 0:
        return "west", (y_min + y_max) / 2
    return "inside", None


def describe(shapes, dbu, width, height):
    if len(shapes) > 2:
        layers = sorted({shape[0] for shape in shapes})
        return f"{len(shapes)} shapes on {','.join(layers)}"
    return "; ".join(f"{shape[0]} {edge_of(shape, width, height)[0]} ({' '.join(microns(dbu, v) for v in shape[1:])})"
                     for shape in sorted(shapes))


# LEF
def read_lef(path, dbu):
    macro = None
    size = None
    pins = {}
    pin = None
    in_port = in_obs = False
    layer = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ").split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                macro = words[1]
            elif keyword == "SIZE":
                size = (round(float(words[1]) * dbu), round(float(words[3]) * dbu))
            elif keyword == "ORIGIN" and (float(words[1]), float(words[2])) != (0.0, 0.0):
                raise CantRun(f"{path}:{number}: an abstract with a non-zero origin is not compared")
            elif keyword == "PIN":
                pin = pins.setdefault(words[1], {"direction": None, "use": None, "shapes": set()})
            elif keyword == "DIRECTION" and pin is not None:
                pin["direction"] = words[1].lower()
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1].lower()
            elif keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and in_port:
                if len(words) != 5 or layer is None:
                    raise CantRun(f"{path}:{number}: unparsed line: {line.strip()}")
                x_min, y_min, x_max, y_max = (round(float(word) * dbu) for word in words[1:])
                pin["shapes"].add((layer, x_min, y_min, x_max, y_max))
            elif keyword == "RECT" and in_obs:
                continue
            elif keyword == "END":
                if in_port:
                    in_port = False
                elif in_obs:
                    in_obs = False
                elif pin is not None and len(words) > 1 and words[1] in pins:
                    pin = None
                layer = None
            elif keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "DATABASE", "FOREIGN", "CLASS",
                             "SYMMETRY", "SITE", "SHAPE", "ORIGIN") or keyword.startswith("ANTENNA"):
                continue
            else:
                raise CantRun(f"{path}:{number}: unparsed line: {line.strip()}")
    if macro is None or size is None:
        raise CantRun(f"{path} has no macro with a size")
    return macro, size, pins


def check_lef(path, dbu, width, height, database_pins):
    macro, size, lef_pins = read_lef(path, dbu)
    count = len(failures)
    if macro != "mca":
        fail(f"lef macro {macro}, not mca")
    if size != (width, height):
        fail(f"lef size {microns(dbu, size[0])} x {microns(dbu, size[1])} um, database die {microns(dbu, width)} x {microns(dbu, height)} um")
    for name in sorted(set(database_pins) - set(lef_pins)):
        fail(f"lef has no pin {name}")
    for name in sorted(set(lef_pins) - set(database_pins)):
        fail(f"lef pin {name} is not in the database")
    for name in sorted(set(lef_pins) & set(database_pins)):
        abstract, database = lef_pins[name], database_pins[name]
        if abstract["direction"] != database["direction"]:
            fail(f"lef pin {name} direction {abstract['direction']}, database {database['direction']}")
        if (abstract["use"] in ("power", "ground")) != database["supply"] \
                or (database["supply"] and abstract["use"] != database["use"]):
            fail(f"lef pin {name} use {abstract['use']}, database {database['use']}")
        if abstract["shapes"] != database["shapes"]:
            fail(f"lef pin {name}: {describe(abstract['shapes'], dbu, *size)}, "
                 f"database {describe(database['shapes'], dbu, width, height)}")
        if database["supply"] and not any(shape[0] == SUPPLY_LAYER for shape in abstract["shapes"]):
            fail(f"lef supply pin {name} has no shape on {SUPPLY_LAYER}")
    supplies = sorted(name for name, pin in database_pins.items() if pin["supply"])
    if not supplies:
        fail("the database has no supply pin")
    print(f"lef: die {microns(dbu, size[0])} x {microns(dbu, size[1])} um, {len(lef_pins)} pins "
          f"(supplies {' '.join(supplies)}), {len(failures) - count} mismatches")


# PIN ORDER
def expected_rows(dbu, width, height, database_pins):
    rows = []
    for name, pin in database_pins.items():
        if pin["supply"]:
            continue
        if len(pin["shapes"]) != 1:
            fail(f"pins: {name} has {len(pin['shapes'])} shapes in the database, the pin order lists one")
            continue
        shape = next(iter(pin["shapes"]))
        edge, position = edge_of(shape, width, height)
        x = (shape[1] + shape[3]) / 2 / dbu
        y = (shape[2] + shape[4]) / 2 / dbu
        rows.append((edge, position, name, pin["direction"], shape[0], x, y))
    return [row[2:] for row in sorted(rows, key=lambda row: (row[0], row[1]))], {row[2]: row[0] for row in rows}


def check_pins(path, dbu, width, height, database_pins):
    count = len(failures)
    rows, edges = expected_rows(dbu, width, height, database_pins)
    with open(path, newline="") as file:
        lines = list(csv.reader(file))
    if not lines or lines[0] != PINS_HEADER:
        raise CantRun(f"{path}: header is not {','.join(PINS_HEADER)}")
    listed = []
    for number, line in enumerate(lines[1:], 2):
        if len(line) != len(PINS_HEADER):
            raise CantRun(f"{path}:{number}: unparsed line: {','.join(line)}")
        try:
            listed.append((line[0], line[1], line[2], line[3], float(line[4]), float(line[5])))
        except ValueError:
            raise CantRun(f"{path}:{number}: unparsed line: {','.join(line)}")
    by_name = {row[0]: row for row in listed}
    expected = {row[0]: row for row in rows}
    if len(by_name) != len(listed):
        fail("pins: a pin is listed twice")
    for name in sorted(set(expected) - set(by_name)):
        fail(f"pins: {name} is not listed")
    for name in sorted(set(by_name) - set(expected)):
        fail(f"pins: {name} is not a signal pin of the database")
    for name in sorted(set(by_name) & set(expected)):
        row = by_name[name]
        direction, layer, x, y = expected[name][1:]
        if (row[1], row[2], row[3]) != (direction, edges[name], layer) or abs(row[4] - x) > POSITION_TOLERANCE_UM \
                or abs(row[5] - y) > POSITION_TOLERANCE_UM:
            fail(f"pins: {name} listed {row[1]} {row[2]} {row[3]} ({row[4]:.3f}, {row[5]:.3f}), "
                 f"database {direction} {edges[name]} {layer} ({x:.3f}, {y:.3f})")
    order = [row[0] for row in listed]
    if len(failures) == count and order != [row[0] for row in rows]:
        first = next(index for index, (a, b) in enumerate(zip(order, [row[0] for row in rows])) if a != b)
        fail(f"pins: the order departs from edge and position at row {first + 2} ({order[first]})")
    print(f"pins: {len(listed)} rows, database {len(rows)} signal pins, {len(failures) - count} mismatches")


# LIBERTY
GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
SIMPLE = re.compile(r'^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
COMPLEX = re.compile(r'^(\w+)\s*\((.*)\)\s*;?$')


def read_liberty(path):
    root = {"kind": None, "name": None, "attributes": {}, "groups": []}
    stack = [root]
    with open(path) as file:
        for number, line in enumerate(file, 1):
            text = line.strip()
            if not text:
                continue
            if text == "}":
                stack.pop()
                if not stack:
                    raise CantRun(f"{path}:{number}: unbalanced brace")
                continue
            match = GROUP.match(text)
            if match:
                group = {"kind": match[1], "name": match[2], "attributes": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                continue
            match = SIMPLE.match(text) or COMPLEX.match(text)
            if not match:
                raise CantRun(f"{path}:{number}: unparsed line: {text}")
            stack[-1]["attributes"].setdefault(match[1], []).append(match[2])
    if len(stack) != 1 or len(root["groups"]) != 1 or root["groups"][0]["kind"] != "library":
        raise CantRun(f"{path} is not one Liberty library")
    return root["groups"][0]


def attribute(group, name, default=None):
    values = group["attributes"].get(name)
    return values[-1] if values else default


def numbers(text):
    return [float(value) for value in text.strip().strip('"').replace('"', "").split(",")]


def table(group, templates, path):
    values = numbers(attribute(group, "values", ""))
    if group["name"] == "scalar":
        if len(values) != 1:
            raise CantRun(f"{path}: scalar {group['kind']} with {len(values)} values")
        return lambda load: values[0]
    template = templates.get(group["name"])
    index = attribute(group, "index_1") or (template and template["index"])
    if not template or template["variable"] != "total_output_net_capacitance" or not index:
        raise CantRun(f"{path}: {group['kind']} table {group['name']} is not indexed by output load alone")
    loads = numbers(index)
    if len(loads) != len(values) or len(loads) < 2:
        raise CantRun(f"{path}: {group['kind']} table with {len(loads)} loads and {len(values)} values")

    # Linear between the two nearest loads and beyond the ends, as the timer reads it
    def lookup(load):
        upper = next((i for i in range(1, len(loads) - 1) if load < loads[i]), len(loads) - 1)
        x0, x1, y0, y1 = loads[upper - 1], loads[upper], values[upper - 1], values[upper]
        return y0 + (y1 - y0) * (load - x0) / (x1 - x0)
    return lookup


ARC_TYPES = {
    "setup_rising": ("setup", "rise"), "setup_falling": ("setup", "fall"),
    "hold_rising": ("hold", "rise"), "hold_falling": ("hold", "fall"),
    "rising_edge": ("output", "rise"), "falling_edge": ("output", "fall"),
    "min_clock_tree_path": ("tree", "min"), "max_clock_tree_path": ("tree", "max"),
}
TABLE_RF = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def view_arcs(library, path, corner, database_pins, clock_of_port, suffix=""):
    if library["name"] != f"mca_{corner}{suffix}":
        fail(f"{corner}{suffix}: library {library['name']}, not mca_{corner}{suffix}")
    if attribute(library, "time_unit") != "1ns" or attribute(library, "capacitive_load_unit", "").replace(" ", "") != "1,pF":
        raise CantRun(f"{path}: units are not ns and pF")
    templates = {group["name"]: {"variable": attribute(group, "variable_1"), "index": attribute(group, "index_1")}
                 for group in library["groups"] if group["kind"] == "lu_table_template"}
    cells = [group for group in library["groups"] if group["kind"] == "cell"]
    if len(cells) != 1 or cells[0]["name"] != "mca":
        raise CantRun(f"{path} does not hold the one cell mca")
    pins = [group for group in cells[0]["groups"] if group["kind"] in ("pin", "pg_pin")]
    for bus in (group for group in cells[0]["groups"] if group["kind"] == "bus"):
        pins += [group for group in bus["groups"] if group["kind"] == "pin"]

    arcs = {}
    seen = {}
    for pin in pins:
        name = pin["name"]
        seen[name] = "supply" if pin["kind"] == "pg_pin" else attribute(pin, "direction")
        capacitance = float(attribute(pin, "capacitance", "0"))
        for timing in (group for group in pin["groups"] if group["kind"] == "timing"):
            timing_type = attribute(timing, "timing_type")
            if timing_type not in ARC_TYPES:
                raise CantRun(f"{path}: pin {name} has a {timing_type} arc, which the check does not compare")
            kind, side = ARC_TYPES[timing_type]
            for group in timing["groups"]:
                if group["kind"] not in TABLE_RF:
                    continue
                rf = TABLE_RF[group["kind"]]
                lookup = table(group, templates, path)
                if kind == "tree":
                    if clock_of_port.get(name) is None:
                        raise CantRun(f"{path}: clock-tree arc on {name}, which is no clock port")
                    sense = attribute(timing, "timing_sense", "positive_unate")
                    edge = rf if sense == "positive_unate" else {"rise": "fall", "fall": "rise"}[rf]
                    arcs[(f"clock tree {side}", name, clock_of_port[name], edge, rf)] = (lookup(0.0), None)
                    continue
                related = attribute(timing, "related_pin")
                if related not in clock_of_port:
                    raise CantRun(f"{path}: pin {name} has an arc from {related}, which is no clock port")
                key = (name, clock_of_port[related], side, rf)
                # A timer reads a library's one clock-to-output table at the
                # pin's capacitance plus the load: the late paths' from the
                # library, the early paths' from the min library.
                if kind == "output":
                    arcs[("clock-to-output early" if suffix == "_min" else "clock-to-output",) + key] = (lookup, capacitance)
                else:
                    arcs[(kind,) + key] = (lookup(0.0), None)

    for name, pin in database_pins.items():
        wanted = "supply" if pin["supply"] else pin["direction"]
        if seen.get(name) != wanted:
            fail(f"{corner}: liberty pin {name} is {seen.get(name, 'missing')}, database {wanted}")
    for name in sorted(set(seen) - set(database_pins)):
        fail(f"{corner}: liberty pin {name} is not in the database")
    return arcs


# TIMING
def reference(design, database_path, spef_dir, sdc):
    os.environ.setdefault("MCA_ROOT", ROOT)
    spef = {corner: os.path.abspath(os.path.join(spef_dir, f"9_final_{corner}.spef")) for corner in CORNERS}
    script = "".join(f"set ::check_views_spef({corner}) {{{path}}}\n" for corner, path in spef.items())
    script += f"set ::check_views_sdc {{{os.path.abspath(sdc)}}}\n" + REFERENCE_TCL
    status = design.evalTclString(f"set ::check_views_status [catch {{{script}}} ::check_views_result]")
    if status == "0":
        status = design.evalTclString("set ::check_views_status [catch check_views::reference ::check_views_result]")
    result = design.evalTclString("set ::check_views_result")
    if status != "0":
        raise CantRun(f"reference timing of {database_path}: {result}")
    records = {}
    clocks = {}
    ports = {}
    libraries = {}
    for line in result.splitlines():
        words = line.split() or [""]
        if words[0] == "library" and len(words) == 3:
            libraries[words[1]] = words[2]
        elif words[0] == "clock" and len(words) == 3:
            clocks.setdefault(words[2], []).append(words[1])
            ports[words[1]] = words[2]
        elif words[0] == "tree" and len(words) == 7 and words[2] in ports:
            _, corner, clock, edge, rf, side, value = words
            records.setdefault(corner, {})[(f"clock tree {side}", ports[clock], clock, edge, rf)] = (float(value), None)
        elif words[0] == "output" and len(words) == 9:
            _, corner, port, clock, edge, rf, side, value, load = words
            kind = "clock-to-output" if side == "max" else "clock-to-output early"
            records.setdefault(corner, {})[(kind, port, clock, edge, rf)] = (float(value), float(load))
        elif words[0] in ("setup", "hold") and len(words) == 8:
            check, corner, port, clock, edge, rf, value, endpoint = words
            records.setdefault(corner, {})[(check, port, clock, edge, rf)] = (float(value), endpoint)
        else:
            raise CantRun(f"unparsed reference record: {line}")
    for port, names in clocks.items():
        if len(names) != 1:
            raise CantRun(f"port {port} carries clocks {' '.join(names)}, which one model arc cannot tell apart")
    return {port: names[0] for port, names in clocks.items()}, records, libraries


def operating_point(text, path):
    point = []
    for name in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{name}\s*:\s*([-+0-9.eE]+)", text, re.M)
        if not match:
            raise CantRun(f"{path} has no {name}")
        point.append(float(match[1]))
    return tuple(point)


# The view takes its voltage and temperature from the first library of its
# session, so a model written beside another corner carries that corner's.
def check_operating_point(corner, path, libraries):
    names = [name for name in libraries if name.startswith(f"sg13g2_stdcell_{corner}_")]
    if len(names) != 1:
        raise CantRun(f"the flow loads {len(names)} standard-cell libraries for the {corner} corner")
    with open(libraries[names[0]]) as file:
        expected = operating_point(file.read(20000), libraries[names[0]])
    with open(path) as file:
        found = operating_point(file.read(20000), path)
    print(f"liberty {os.path.basename(path)}: {found[0]:g} V {found[1]:g} C, {names[0]} {expected[0]:g} V {expected[1]:g} C")
    if found != expected:
        fail(f"{corner}: view at {found[0]:g} V {found[1]:g} C, the corner's library at {expected[0]:g} V {expected[1]:g} C")


def check_timing(corner, arcs, records):
    compared = {}
    for key in sorted(set(arcs) | set(records)):
        kind, port, clock, edge, rf = key
        where = f"{port} {rf}" + ("" if kind.startswith("clock tree") else f" from {clock} {edge}")
        label = f"{corner} {kind} {where}"
        if key not in records:
            fail(f"{label}: arc in the view, no such path in the database")
            continue
        if key not in arcs:
            fail(f"{label}: path in the database, no arc in the view")
            continue
        database, detail = records[key]
        view, capacitance = arcs[key]
        if capacitance is not None:
            view = view(capacitance + detail)
            detail = f"load {capacitance:.4f} + {detail:.4f} pF"
        elif detail is not None:
            detail = f"endpoint {detail}"
        difference = view - database
        allowed = max(TOLERANCE_NS, TOLERANCE_FRACTION * abs(database))
        compared.setdefault(kind, []).append((abs(difference) - allowed, difference, where, view, database, detail))

    for kind in sorted(compared, key=KINDS.index):
        entries = sorted(compared[kind], key=lambda entry: abs(entry[1]), reverse=True)
        over = [entry for entry in entries if entry[0] > 0]
        _, difference, where, view, database, detail = entries[0]
        print(f"timing {corner} {kind}: {len(entries)} arcs, {len(over)} over tolerance, worst difference "
              f"{difference:+.4f} ns at {where} (view {view:.4f}, database {database:.4f} ns)")
        for _, difference, where, view, database, detail in over[:WORST_SHOWN]:
            fail(f"{corner} {kind} {where}: view {view:.4f} ns, database {database:.4f} ns, difference {difference:+.4f} ns"
                 + (f" ({detail})" if detail else ""))
        if len(over) > WORST_SHOWN:
            fail(f"{corner} {kind}: {len(over) - WORST_SHOWN} more arcs over tolerance", len(over) - WORST_SHOWN)


def main():
    parser = argparse.ArgumentParser(description="Hand-off views against the final database: timing models, abstract and pin order.")
    parser.add_argument("--db", default=os.path.join(ROOT, "build/mca/9_final.odb"), help="final routed database")
    parser.add_argument("--views", default=os.path.join(ROOT, "build/mca/views"), help="folder of the hand-off views")
    parser.add_argument("--spef-dir", help="folder of 9_final_slow.spef and 9_final_fast.spef (default: the database's)")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/mca_func.sdc"), help="constraints of the views")
    args = parser.parse_args()
    spef_dir = args.spef_dir or os.path.dirname(os.path.abspath(args.db))

    views = {name: os.path.join(args.views, name) for name in ("mca.lef", "mca.pins.csv", "mca_slow.lib", "mca_fast.lib",
                                                                "mca_slow_min.lib", "mca_fast_min.lib")}
    inputs = [args.db, args.sdc, *views.values(), *(os.path.join(spef_dir, f"9_final_{corner}.spef") for corner in CORNERS)]
    for path in inputs:
        if not os.path.isfile(path):
            raise CantRun(f"no file {path}")
    for variable in ("PDK_ROOT", "FLOW_HOME"):
        if variable not in os.environ:
            raise CantRun(f"{variable} is not set")

    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(args.db)
    dbu, width, height, database_pins = read_database(design)

    # ABSTRACT AND PIN ORDER
    check_lef(views["mca.lef"], dbu, width, height, database_pins)
    check_pins(views["mca.pins.csv"], dbu, width, height, database_pins)

    # TIMING MODELS
    # Each corner has a library for late paths and a min library for early
    # paths. Both hold the setup, hold and clock-tree arcs; the library's
    # clock-to-output tables are compared with the late arrivals, the min
    # library's with the early ones.
    clock_of_port, records, libraries = reference(design, args.db, spef_dir, args.sdc)
    for corner in CORNERS:
        for suffix, left_out in (("", "clock-to-output early"), ("_min", "clock-to-output")):
            path = views[f"mca_{corner}{suffix}.lib"]
            check_operating_point(corner, path, libraries)
            arcs = view_arcs(read_liberty(path), path, corner, database_pins, clock_of_port, suffix)
            wanted = {key: value for key, value in records.get(corner, {}).items() if key[0] != left_out}
            check_timing(f"{corner}{suffix}", arcs, wanted)

    if failures:
        print(f"check_views: FAIL ({len(failures)} mismatches)")
        return 1
    print("check_views: PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_views: ERROR: {error}")
        sys.exit(2)
