import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PORT = re.compile(r"^\s*(input|output|inout)\s*(?:wire\s*)?(\[[^\]]*\])?\s*(\w+)\s*;", re.M)
CHECKED = ["dma_cmd_valid", "dma_rd_ready", "dma_wr_valid", "dma_wr_last", "axi_awready", "axi_wready", "axi_bvalid",
           "axi_arready", "axi_rvalid", "irq", "scan_out"]
DRIVEN = ["core_clk", "ctrl_clk", "sensor_clk", "core_rst_n", "ctrl_rst_n", "sensor_rst_n"]


def fail(message):
    print(f"fourstate: ERROR: {message}")
    sys.exit(2)


def kit_files(cells):
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    stdcell = f"{kit}/sg13g2_stdcell/verilog"
    sram = f"{kit}/sg13g2_sram/verilog"
    files = [f"{stdcell}/sg13g2_stdcell.v", f"{stdcell}/sg13g2_udp.v"]
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    files += [f"{sram}/{macro}.v" for macro in macros]
    files += [f"{sram}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"] if any("_1P_" in macro for macro in macros) else []
    files += [f"{sram}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"] if any("_2P_" in macro for macro in macros) else []
    return files


parser = argparse.ArgumentParser(description="Four-state reset simulation of a netlist: no control output unknown after reset.")
parser.add_argument("netlist", help="synthesized or final Verilog netlist")
parser.add_argument("--work", default="build/fourstate", help="folder for the generated files and the simulation")
args = parser.parse_args()
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")
if not os.path.isfile(args.netlist):
    fail(f"no file {args.netlist}")
os.makedirs(args.work, exist_ok=True)
work = os.path.abspath(args.work)
text = open(args.netlist).read()
top = re.search(r"^\s*module\s+(\w+)", text, re.M)
if not top:
    fail(f"{args.netlist} is not a Verilog netlist")
top = top.group(1)

# DUT PORTS
# Clocks and resets come from the testbench, scan mode and scan enable are
# low, and every other input is held low too.
ports = PORT.findall(text)
names = {name for _, _, name in ports}
missing = [name for name in CHECKED + DRIVEN if name not in names]
if missing:
    fail(f"module {top} has no port {' '.join(missing)}")
connections = []
for direction, _, name in ports:
    if name in CHECKED or name in DRIVEN:
        connections.append(f"    .{name}({name})")
    elif direction == "input":
        connections.append(f"    .{name}('0)")
    else:
        connections.append(f"    .{name}()")
with open(os.path.join(work, "fourstate_dut.vh"), "w") as out:
    out.write(f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n")

# FLOP DELAYS
# Each flop's Q gets 100 ps, so that a flop late on a zero-delay clock tree
# still takes the old value of a flop early on it.
cells = set()
flops = []
for cell, name, body in STATEMENT.findall(text):
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    cells.add(cell)
    if re.search(r"\.CLK\s*\(", body) and re.search(r"\.Q\s*\(", body):
        flops.append((cell, name[1:] if name.startswith("\\") else name))
if not flops:
    fail(f"{args.netlist} has no flops")
with open(os.path.join(work, "fourstate_flops.vh"), "w") as out:
    for cell, name in flops:
        out.write(f'$sdf_annotate("{work}/flop_{cell}.sdf", dut.\\{name} );\n')
for cell in {cell for cell, _ in flops}:
    with open(os.path.join(work, f"flop_{cell}.sdf"), "w") as out:
        out.write(f'(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1ns)\n (CELL (CELLTYPE "{cell}") (INSTANCE)\n'
                  "  (DELAY (ABSOLUTE (IOPATH CLK Q (0.1) (0.1))))))\n")

# SIMULATION
simulation = os.path.join(work, "fourstate_tb.vvp")
result = subprocess.run(["iverilog", "-g2012", "-gspecify", "-DFUNCTIONAL", "-o", simulation, "-s", "fourstate_tb",
                         "-I", work, os.path.join(HERE, "fourstate_tb.sv"), os.path.abspath(args.netlist), *kit_files(cells)],
                        capture_output=True, text=True)
errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
if result.returncode or errors:
    fail("iverilog: " + "\n".join(errors[:10] or result.stderr.splitlines()[-10:]))
result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, cwd=work)
lines = [line for line in result.stdout.splitlines() if line.startswith(("output", "FOURSTATE")) or " passed, " in line]
print(f"{len(flops)} flops, starting at X")
print("\n".join(lines))
closing = [line for line in lines if re.fullmatch(r"\d+ passed, \d+ failed", line)]
if result.returncode or not closing:
    print(result.stdout[-2000:], result.stderr[-2000:])
    fail("the simulation did not finish")
sys.exit(0 if closing[-1].endswith(" 0 failed") else 1)
