import argparse
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
EXTRA_BITS = 64
# Buffers, delay cells and inverters may stand between two scan flops.
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "Z", "L_HI", "L_LO"}
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]*)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", re.M)


def fail(message):
    print(f"scan_shift: ERROR: {message}")
    sys.exit(2)


def net_name(text):
    return text[1:] if text.startswith("\\") else text


# NETLIST
def read_netlist(path):
    text = open(path).read()
    top = re.search(r"^\s*module\s+(\w+)", text, re.M)
    if not top:
        fail(f"{path} is not a Verilog netlist")
    alias = {}

    def find(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in ASSIGN.findall(text):
        if "'" not in right:
            alias[find(net_name(left))] = find(net_name(right))
    instances = {}
    for cell, name, body in STATEMENT.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: find(net_name(net)) for pin, net in CONNECTION.findall(body) if net}
        instances[net_name(name)] = (cell, pins)
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads.setdefault(net, []).append((name, pin))
    return top.group(1), instances, loads, find


# CHAINS
# From scan_in[k], through buffers and inverters, to the one flop whose SCD
# it reaches, then on from that flop's Q, until scan_out[k] is reached.
def fan_out(net, loads, instances, inverted):
    reached = [(net, inverted)]
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        output = pins.get("X") or pins.get("Y")
        if pin == "A" and output and (BUFFER.match(cell) or INVERTER.match(cell)):
            reached += fan_out(output, loads, instances, inverted ^ bool(INVERTER.match(cell)))
    return reached


def trace(chain, instances, loads, find):
    net = find(f"scan_in[{chain}]")
    end = find(f"scan_out[{chain}]")
    flops = []
    inverted = False
    seen = set()
    while True:
        reached = fan_out(net, loads, instances, inverted)
        ends = [parity for reached_net, parity in reached if reached_net == end]
        steps = [(name, parity) for reached_net, parity in reached for name, pin in loads.get(reached_net, []) if pin == "SCD"]
        if ends and not steps:
            return flops, ends[0]
        if len(steps) != 1:
            fail(f"chain {chain} breaks after {len(flops)} flops: {len(steps)} scan inputs on the path, "
                 f"{'with' if ends else 'without'} scan_out[{chain}]")
        name, inverted = steps[0]
        if name in seen:
            fail(f"chain {chain} loops at {name}")
        seen.add(name)
        flops.append(name)
        pins = instances[name][1]
        if "Q" not in pins:
            fail(f"scan flop {name} drives nothing from Q")
        net = pins["Q"]


# DUT PORTS
# Shift mode: every clock port on the shift clock, resets released, scan mode
# and scan enable high, all other inputs low.
def dut_instance(netlist, top):
    text = open(netlist).read()
    ports = re.findall(r"^\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", text, re.M)
    tied = {"core_clk": "clock", "ctrl_clk": "clock", "sensor_clk": "clock", "core_rst_n": "1'b1", "ctrl_rst_n": "1'b1",
            "sensor_rst_n": "1'b1", "scan_mode": "1'b1", "scan_en": "1'b1", "scan_in": "scan_in", "scan_out": "scan_out"}
    missing = sorted(set(tied) - {name for _, _, name in ports})
    if missing:
        fail(f"module {top} has no port {' '.join(missing)}")
    low = "'0"
    connections = [f"    .{name}({tied.get(name, low if direction == 'input' else '')})" for direction, _, name in ports]
    return f"  {top} dut (\n" + ",\n".join(connections) + "\n  );\n"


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


def main():
    parser = argparse.ArgumentParser(description="Scan shift through every chain of a scan-stitched netlist.")
    parser.add_argument("netlist", help="Verilog netlist, or an OpenROAD database to write one from")
    parser.add_argument("--work", default="build/scan", help="folder for the generated files and the simulation")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    if not os.path.isfile(args.netlist):
        fail(f"no file {args.netlist}")
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    netlist = os.path.abspath(args.netlist)
    if netlist.endswith(".odb"):
        verilog = os.path.join(work, "netlist.v")
        script = os.path.join(work, "write_netlist.tcl")
        with open(script, "w") as out:
            out.write(f"read_db {{{netlist}}}\nwrite_verilog {{{verilog}}}\n")
        if subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", script], capture_output=True).returncode:
            fail(f"openroad could not write a netlist from {netlist}")
        netlist = verilog

    top, instances, loads, find = read_netlist(netlist)
    chains = [trace(chain, instances, loads, find) for chain in range(CHAINS)]
    flops = {name for chain, _ in chains for name in chain}
    scan_flops = {name for name, (cell, pins) in instances.items() if "SCD" in pins}
    if flops != scan_flops:
        fail(f"{len(scan_flops - flops)} scan flops are on no chain")
    for chain, (names, inverted) in enumerate(chains):
        print(f"chain {chain}: {len(names)} flops, {names[0]} to {names[-1]}{', inverting' if inverted else ''}")

    # TESTBENCH INPUTS
    cycles = max(2 * len(names) for names, _ in chains) + EXTRA_BITS
    with open(os.path.join(work, "scan_chains.vh"), "w") as out:
        out.write(f"localparam integer CYCLES = {cycles};\nlocalparam integer SEED = {args.seed};\n")
    with open(os.path.join(work, "scan_lengths.vh"), "w") as out:
        for chain, (names, inverted) in enumerate(chains):
            out.write(f"length[{chain}] = {len(names)};\ninverts[{chain}] = 1'b{int(inverted)};\n")
    with open(os.path.join(work, "scan_dut.vh"), "w") as out:
        out.write(dut_instance(netlist, top))
    for cell in {instances[name][0] for name in scan_flops}:
        with open(os.path.join(work, f"flop_{cell}.sdf"), "w") as out:
            out.write(f'(DELAYFILE (SDFVERSION "3.0") (TIMESCALE 1ns)\n (CELL (CELLTYPE "{cell}") (INSTANCE)\n'
                      "  (DELAY (ABSOLUTE (IOPATH CLK Q (0.1) (0.1))))))\n")
    cells = {cell for cell, _ in instances.values()}

    # SIMULATION
    # The zero-delay run is six times faster. In it a flop late on the clock
    # tree can take its neighbour's new value, so a chain that fails there is
    # run again with 100 ps on every flop's Q before it counts as broken.
    lines = simulate(work, netlist, cells, scan_flops, instances, delays=False)
    failed = [line for line in lines if "intact" not in line]
    if failed:
        print("zero-delay run:\n" + "\n".join(failed))
        print("run again with 100 ps from each flop's clock to Q")
        lines = simulate(work, netlist, cells, scan_flops, instances, delays=True)
    print("\n".join(lines))
    print(f"shifted {cycles} cycles")
    passed = sum(1 for line in lines if "intact" in line)
    print(f"{passed} passed, {CHAINS - passed} failed")
    sys.exit(0 if passed == CHAINS else 1)


def simulate(work, netlist, cells, scan_flops, instances, delays):
    with open(os.path.join(work, "scan_flops.vh"), "w") as out:
        for name in sorted(scan_flops) if delays else []:
            out.write(f'$sdf_annotate("{work}/flop_{instances[name][0]}.sdf", dut.\\{name} );\n')
    simulation = os.path.join(work, "scan_tb.vvp")
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-o", simulation, "-s", "scan_tb", "-I", work,
                       *(["-gspecify"] if delays else []), os.path.join(HERE, "scan_tb.sv"), netlist, *kit_files(cells)]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode or errors:
        fail("iverilog: " + "\n".join(errors[:10] or result.stderr.splitlines()[-10:]))
    result = subprocess.run(["vvp", "-n", simulation], capture_output=True, text=True, cwd=work)
    lines = result.stdout.splitlines()
    if result.returncode or "SCAN DONE" not in lines:
        fail("the simulation did not finish:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    chains = [line for line in lines if line.startswith("chain")]
    if len(chains) != CHAINS:
        fail(f"the simulation reported {len(chains)} chains")
    return chains

if __name__ == "__main__":
    main()
