#!/usr/bin/env python3
import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

# AEC-Q100 GRADE 1 RULES
OCV = 0.05
AGEING = 0.04
DATA_TRANSITION_NS = 0.9
CLOCK_TRANSITION_NS = 0.45
TRUNK_LAYERS = ("Metal4", "Metal5")
TRUNK_FACTOR = 2
TRUNK_RULE = "mca_clock_trunk"

# KIT
MACROS = ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist")
CORNERS = ("slow_1p08V", "typ_1p20V", "fast_1p32V")
STDCELL_CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")


class Loosens(Exception):
    """The overlay would replace a kit value with a looser one."""


def kit_files(pdk, platform, macros):
    """The kit's Liberty files, technology LEFs and flow settings that the overlay reads."""
    stdcell = pdk / "libs.ref/sg13g2_stdcell"
    sram = pdk / "libs.ref/sg13g2_sram/lib"
    libraries = []
    for corner in STDCELL_CORNERS:
        libraries += [stdcell / f"lib/sg13g2_stdcell_{corner}.lib", platform / f"lib/sg13g2_stdcell_{corner}.lib"]
    for macro in macros:
        for corner in CORNERS:
            found = sorted(sram.glob(f"{macro}_{corner}_*.lib"))
            if not found:
                raise FileNotFoundError(f"no {corner} Liberty for {macro} in {sram}")
            libraries += found + sorted(platform.glob(f"lib/{macro}_{corner}_*.lib"))
    files = {
        "liberty": libraries,
        "tech_lef": [stdcell / "lef/sg13g2_tech.lef", platform / "lef/sg13g2_tech.lef"],
        "config": [platform / "config.mk"],
    }
    for path in (path for paths in files.values() for path in paths):
        if not path.is_file():
            raise FileNotFoundError(f"kit file {path} is missing")
    return files


# LIBERTY
LIBERTY_STATEMENT = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<name>[^(){};]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"[^"]*"|[^;{}"\n]*?)\s*;)
  | "[^"]*"
""", re.X)
LIBERTY_KEYS = {"max_transition", "default_max_transition", "default_max_fanout", "max_fanout", "clock"}


def read_liberty(path):
    """Transition and fanout limits: the library's defaults, and every pin or bus that sets its own."""
    text = re.sub(r"/\*.*?\*/", " ", path.read_text(errors="replace"), flags=re.S).replace("\\\n", " ")
    stack, library, pins = [], {}, []
    for match in LIBERTY_STATEMENT.finditer(text):
        if match["open"]:
            stack.append({"group": match["group"], "name": match["name"].strip().strip('"'), "attributes": {}})
        elif match["close"]:
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            group = stack.pop()
            own = group["attributes"]
            if group["group"] in ("pin", "bus", "bundle") and ("max_transition" in own or "max_fanout" in own):
                cell = next((outer["name"] for outer in reversed(stack) if outer["group"] == "cell"), "")
                pins.append({"cell": cell, "pin": group["name"], "clock": own.get("clock") == "true",
                             **{key: float(own[key]) for key in ("max_transition", "max_fanout") if key in own}})
            elif group["group"] == "library":
                library = {key: float(own[key]) for key in ("default_max_transition", "default_max_fanout") if key in own}
        elif match["attribute"] and match["key"] in LIBERTY_KEYS and stack:
            stack[-1]["attributes"][match["key"]] = match["value"].strip().strip('"')
    return library, pins


def transition_limits(libraries):
    """Each kit limit against the overlay's: the overlay tightens it, or the kit's lower value stays."""
    tightened, kept = 0, {}
    for path in libraries:
        corner = next(corner for corner in CORNERS if f"_{corner}_" in path.name)
        library, pins = read_liberty(path)
        limits = [("data", "(library default)", library["default_max_transition"])] if "default_max_transition" in library else []
        limits += [("clock" if pin["clock"] else "data", f"{pin['cell']}/{pin['pin']}", pin["max_transition"])
                   for pin in pins if "max_transition" in pin]
        for kind, where, value in limits:
            if value < (CLOCK_TRANSITION_NS if kind == "clock" else DATA_TRANSITION_NS):
                own = kept.setdefault(f"{where} ({kind})", {})
                own[corner] = min(value, own.get(corner, value))
            else:
                tightened += 1
    return tightened, dict(sorted(kept.items()))


def kit_fanout(libraries):
    """The kit's fanout limit: the lowest default or pin limit of the standard cells."""
    values = []
    for path in (path for path in libraries if "stdcell" in path.name):
        library, pins = read_liberty(path)
        values += [library["default_max_fanout"]] if "default_max_fanout" in library else []
        values += [pin["max_fanout"] for pin in pins if "max_fanout" in pin]
    if not values:
        raise ValueError("the standard-cell Liberty gives no max_fanout")
    return min(values)


# TECHNOLOGY LEF
def read_lef_layers(path):
    """{layer: {'type', 'width', 'min_width', 'max_width', 'spacing': [(from width, to width, [spacings])]}},
    the routing layers in order, and the manufacturing grid."""
    text = re.sub(r"#[^\n]*", " ", path.read_text(errors="replace"))
    text = re.sub(r'"[^"]*"', '""', text)
    grid = re.search(r"^\s*MANUFACTURINGGRID\s+([\d.]+)\s*;", text, re.M)
    layers, order = {}, []
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
        name, layer = match[1], {"spacing": []}
        for statement in match[2].split(";"):
            words = statement.split()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH":
                layer["width"] = float(words[1])
            elif words[0] == "MINWIDTH":
                layer["min_width"] = float(words[1])
            elif words[0] == "MAXWIDTH":
                layer["max_width"] = float(words[1])
            elif words[0] == "SPACING" and (len(words) == 2 or words[2] == "RANGE"):
                low, high = (float(words[3]), float(words[4])) if len(words) > 2 else (0.0, math.inf)
                layer["spacing"].append((low, high, [float(words[1])]))
            elif words[0] == "SPACINGTABLE" and "PARALLELRUNLENGTH" in words:
                rows = " ".join(words[words.index("WIDTH"):]).split("WIDTH")
                for row in filter(str.strip, rows):
                    numbers = [float(word) for word in row.split()]
                    layer["spacing"].append((numbers[0], math.inf, numbers[1:]))
        layers[name] = layer
        if layer.get("type") == "ROUTING":
            order.append(name)
    return layers, order, float(grid[1]) if grid else 0.0


def on_grid(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 6) if grid else value


def trunk_rule(lefs, config):
    """Twice the kit's minimum width and spacing on the trunk layers, checked against every rule the kit has for such a wire."""
    read = [(path, *read_lef_layers(path)) for path in lefs]
    grid = max(grid for _, _, _, grid in read)
    rule = {}
    for layer in TRUNK_LAYERS:
        if missing := [str(path) for path, layers, _, _ in read if layer not in layers]:
            raise ValueError(f"{layer} is missing from {', '.join(missing)}")
        found = [(path, layers[layer]) for path, layers, _, _ in read]
        min_width = max(own.get("min_width", own["width"]) for _, own in found)
        min_spacing = max(min(value for _, _, row in own["spacing"] for value in row) for _, own in found)
        width, spacing = on_grid(TRUNK_FACTOR * min_width, grid), on_grid(TRUNK_FACTOR * min_spacing, grid)
        for path, own in found:
            # The kit's spacing for a wire of the trunk's width, at the longest parallel run.
            rows = [row for low, high, row in own["spacing"] if low <= width <= high]
            needed = max(max(row) for row in rows) if rows else min_spacing
            if spacing < needed:
                raise Loosens(f"{layer}: the trunk spacing of {spacing:g} um is below the {needed:g} um that {path} "
                              f"requires between wires {width:g} um wide, so the overlay would loosen it")
            if width > own.get("max_width", math.inf):
                raise Loosens(f"{layer}: the trunk width of {width:g} um is above the maximum width of {own['max_width']:g} um in {path}")
        rule[layer] = {"min_width_um": min_width, "min_spacing_um": min_spacing, "width_um": width, "spacing_um": spacing}

    # The flow's routing layers, in the order of its own technology LEF.
    order = read[-1][2]
    text = config.read_text()
    bounds = [re.search(rf"^\s*export\s+{key}\s*\??=\s*(\S+)", text, re.M) for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER")]
    if not all(bounds) or not all(bound[1] in order for bound in bounds):
        raise ValueError(f"{config} sets no MIN_ROUTING_LAYER and MAX_ROUTING_LAYER among {' '.join(order)}")
    allowed = order[order.index(bounds[0][1]):order.index(bounds[1][1]) + 1]
    if outside := [layer for layer in TRUNK_LAYERS if layer not in allowed]:
        raise ValueError(f"trunk layers {' '.join(outside)} lie outside the flow's routing layers {allowed[0]} to {allowed[-1]} ({config})")
    return rule, [layer for layer in order if layer not in TRUNK_LAYERS]


# OUTPUT
def number(value):
    return f"{round(value, 6):g}"


def write(out, derates, fanout, rule, other_layers, summary):
    out.mkdir(parents=True, exist_ok=True)
    timing = [
        "# Written by scripts/grade_overlay.py from the installed kit",
        "",
        "# OCV early, OCV late on nets, OCV and ageing late on cells",
        f"set_timing_derate -early {number(derates['early'])}",
        f"set_timing_derate -late -net_delay {number(derates['late_net'])}",
        f"set_timing_derate -late -cell_delay {number(derates['late_cell'])}",
        "",
        "# Transition and fanout limits (the timer keeps any lower Liberty limit)",
        f"set_max_transition {number(DATA_TRANSITION_NS)} [current_design]",
        f"set_max_transition -clock_path {number(CLOCK_TRANSITION_NS)} [all_clocks]",
        f"set_max_fanout {number(fanout)} [current_design]",
        "",
    ]
    widths = " ".join(f"{layer} {number(rule[layer]['width_um'])}" for layer in TRUNK_LAYERS)
    spacings = " ".join(f"{layer} {number(rule[layer]['spacing_um'])}" for layer in TRUNK_LAYERS)
    defaults = " ".join(f"{layer} *1" for layer in other_layers)
    routing = [
        "# Written by scripts/grade_overlay.py from the installed kit",
        "",
        "# Clock trunks: Metal4 and Metal5 only, at twice the kit's minimum width and spacing",
        f"set ::grade_trunk_rule {TRUNK_RULE}",
        f"set ::grade_trunk_layers {{{' '.join(TRUNK_LAYERS)}}}",
        f"if {{[[ord::get_db_block] findNonDefaultRule {TRUNK_RULE}] eq \"NULL\"}} {{",
        f"    create_ndr -name {TRUNK_RULE} -width {{{defaults} {widths}}} -spacing {{{spacings}}}",
        "}",
        "",
    ]
    (out / "grade_timing.tcl").write_text("\n".join(timing))
    (out / "grade_routing.tcl").write_text("\n".join(routing))
    (out / "grade_overlay.json").write_text(json.dumps(summary, indent=2) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description="Build the AEC-Q100 Grade 1 overlay from the installed IHP SG13G2 kit.")
    parser.add_argument("--out", required=True, type=Path, help="folder for grade_timing.tcl, grade_routing.tcl and grade_overlay.json")
    parser.add_argument("--pdk-root", type=Path, default=os.environ.get("PDK_ROOT"), help="default: $PDK_ROOT")
    parser.add_argument("--flow-home", type=Path, default=os.environ.get("FLOW_HOME"), help="default: $FLOW_HOME")
    parser.add_argument("--macro", action="append", help=f"macro whose Liberty is read (default: {' '.join(MACROS)})")
    args = parser.parse_args(argv)
    if not args.pdk_root or not args.flow_home:
        parser.error("set PDK_ROOT and FLOW_HOME, or give --pdk-root and --flow-home")
    pdk, platform = args.pdk_root / "ihp-sg13g2", args.flow_home / "platforms/ihp-sg13g2"

    try:
        files = kit_files(pdk, platform, args.macro or MACROS)
        derates = {"early": 1 - OCV, "late_net": 1 + OCV, "late_cell": (1 + OCV) * (1 + AGEING)}
        tightened, kept = transition_limits(files["liberty"])
        fanout = kit_fanout(files["liberty"])
        rule, other_layers = trunk_rule(files["tech_lef"], files["config"][0])
    except Loosens as error:
        print(f"grade_overlay: ERROR: {error}", file=sys.stderr)
        return 1
    except (OSError, ValueError) as error:
        print(f"grade_overlay: ERROR: cannot read the kit: {error}", file=sys.stderr)
        return 2

    summary = {
        "kit": {kind: [str(path) for path in paths] for kind, paths in files.items()},
        "derate": {"ocv": OCV, "ageing": AGEING, **{key: round(value, 6) for key, value in derates.items()}},
        "max_transition_ns": {"data": DATA_TRANSITION_NS, "clock": CLOCK_TRANSITION_NS,
                              "kit_limits_tightened": tightened, "kit_limits_kept": kept},
        "max_fanout": fanout,
        "trunk": {"rule": TRUNK_RULE, "layers": list(TRUNK_LAYERS), **rule},
    }
    write(args.out, derates, fanout, rule, other_layers, summary)
    print(f"grade_overlay: late cell derate {number(derates['late_cell'])}, transition {DATA_TRANSITION_NS:g}/{CLOCK_TRANSITION_NS:g} ns "
          f"({len(kept)} tighter kit limits kept), fanout {number(fanout)}, trunk rule "
          + ", ".join(f"{layer} {number(rule[layer]['width_um'])}/{number(rule[layer]['spacing_um'])} um" for layer in TRUNK_LAYERS)
          + f", written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
