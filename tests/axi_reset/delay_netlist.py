#!/usr/bin/env python3
# Flop netlists with clock delays

import argparse
import os
import re
import subprocess
import sys

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_BLACK_BOXES = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog",
                                "sky130_fd_sc_hd__blackbox.v")
SUBMODULES = ("csm_clock_gate.v", "csm_sync.v")
YOSYS_SECONDS = 120

# Clock-to-output and clear-to-output of every flop, and the launch delay given to every input
# Both exceed the largest clock delay of the table (200 ps), so every synchronous path keeps its hold.
OUTPUT_DELAY_NS = 0.3
INPUT_DELAY_NS = 0.3

ALWAYS = re.compile(r"^(\s*)always @\((.*)\)\s*$")
EDGE = re.compile(r"^(posedge|negedge) (.+?)\s*$")
PLAIN = re.compile(r"^\s*(?!if\b)(.+?) <= (.+);\s*$")
CLEAR = re.compile(r"^\s*if \((!?)(.+?)\) (.+?) <= (.+);\s*$")
OTHERWISE = re.compile(r"^\s*else (?!if\b)(.+?) <= (.+);\s*$")
HEADER = re.compile(r"^module (\S+)\((.*)\);\s*$")
PORT = re.compile(r"^  (input|output|inout)\s+(\[[^\]]+\]\s+)?(\S+);\s*$")


def flop_key(target):
    return target.replace("\\", "").replace(" ", "")


def synthesize(rtl, module, netlist, log):
    sources = [os.path.join(rtl, module + ".v")] + [os.path.join(rtl, name) for name in SUBMODULES]
    for path in sources + [CELL_BLACK_BOXES]:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} not found")
    script = (f"read_verilog -lib {CELL_BLACK_BOXES}; read_verilog -sv -I{rtl} {' '.join(sources)}; "
              f"hierarchy -check -top {module}; proc; flatten; opt_clean; "
              f"simplemap t:$dff t:$adff; opt_clean; "
              f"write_verilog -noattr {netlist}")
    if os.path.exists(netlist):
        os.remove(netlist)
    with open(log, "w") as handle:
        try:
            status = subprocess.run(["yosys", "-q", "-p", script], stdout=handle,
                                    stderr=subprocess.STDOUT, timeout=YOSYS_SECONDS).returncode
        except subprocess.TimeoutExpired:
            raise RuntimeError(f"yosys timed out on {module}, see {log}")
    if status != 0 or not os.path.isfile(netlist):
        raise RuntimeError(f"yosys failed on {module}, see {log}")


def read_table(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path}:{number}: expected module, flop and delay in ps")
            delay = int(fields[2])
            if not 0 <= delay <= 200:
                raise ValueError(f"{path}:{number}: delay {delay} ps outside 0 to 200 ps")
            table[(fields[0], fields[1])] = delay
    return table


# Find every flop of a Yosys netlist written after simplemap
# Each is one always block on one bit, with or without an asynchronous clear; any other block is refused.
def parse_flops(lines):
    flops = []
    index = 0
    while index < len(lines):
        match = ALWAYS.match(lines[index])
        if not match:
            index += 1
            continue
        events = [EDGE.match(part.strip()) for part in match.group(2).split(",")]
        if not events or not all(events):
            raise ValueError(f"netlist line {index + 1}: block without clock edge: {lines[index].strip()}")
        clock_edge, clock = events[0].groups()
        if len(events) == 1:
            plain = PLAIN.match(lines[index + 1])
            if not plain:
                raise ValueError(f"netlist line {index + 2}: unexpected flop body: {lines[index + 1].strip()}")
            flops.append({"start": index, "end": index + 2, "indent": match.group(1), "edge": clock_edge,
                          "clock": clock, "target": plain.group(1), "data": plain.group(2), "clear": None})
            index += 2
            continue
        if len(events) != 2:
            raise ValueError(f"netlist line {index + 1}: flop with set and clear: {lines[index].strip()}")
        clear_edge, clear = events[1].groups()
        first = CLEAR.match(lines[index + 1])
        second = OTHERWISE.match(lines[index + 2])
        if not first or not second or first.group(2).strip() != clear or first.group(3) != second.group(1):
            raise ValueError(f"netlist line {index + 2}: unexpected flop body: {lines[index + 1].strip()}")
        if (first.group(1) == "!") != (clear_edge == "negedge"):
            raise ValueError(f"netlist line {index + 2}: clear polarity differs from its edge")
        flops.append({"start": index, "end": index + 3, "indent": match.group(1), "edge": clock_edge,
                      "clock": clock, "target": second.group(1), "data": second.group(2),
                      "clear": (clear_edge, clear, first.group(1), first.group(4))})
        index += 3
    return flops


def parse_ports(lines):
    start = next((index for index, line in enumerate(lines) if line.startswith("module ")), None)
    end = next((index for index in range(start or 0, len(lines)) if lines[index].rstrip().endswith(");")), None)
    header = HEADER.match("".join(lines[start:end + 1])) if start is not None and end is not None else None
    if header is None:
        raise ValueError("no module header in the netlist")
    order = [name.strip() for name in header.group(2).split(",")]
    ports = {}
    for line in lines:
        match = PORT.match(line)
        if match:
            ports[match.group(3)] = (match.group(1), (match.group(2) or "").strip())
    if sorted(order) != sorted(ports):
        raise ValueError("the netlist's port list and declarations differ")
    return header.group(1), order, ports


def list_flops(netlist):
    with open(netlist) as handle:
        lines = handle.read().splitlines()
    return [flop_key(flop["target"]) for flop in parse_flops(lines)]


# Find the inputs of each module that another module of the list drives, from the instances in the top level
def links(top_source, modules):
    with open(top_source) as handle:
        text = re.sub(r"//[^\n]*", "", handle.read())
    instances = {}
    for match in re.finditer(r"\b(\w+)\s+(\w+)\s*\((.*?)\);", text, re.S):
        if match.group(1) in modules:
            connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
            instances[match.group(1)] = connections
    missing = [module for module in modules if module not in instances]
    if missing:
        raise ValueError(f"{top_source}: no instance of {' '.join(missing)}")
    return instances


# Give every flop its own clock delay and an output delay, and every input a launch delay
# An input driven by another delayed module keeps no launch delay, since its flops already give one.
def delay(netlist, table, output, linked=()):
    with open(netlist) as handle:
        lines = handle.read().splitlines()
    module, order, ports = parse_ports(lines)
    flops = parse_flops(lines)
    if sum(1 for line in lines if re.match(r"^\s*always\b", line)) != len(flops):
        raise ValueError(f"{module}: an always block is not a flop")
    missing = [flop_key(flop["target"]) for flop in flops if (module, flop_key(flop["target"])) not in table]
    if missing:
        raise ValueError(f"{module}: {len(missing)} flops have no clock delay in the table, first {missing[0]}; "
                         f"regenerate it with tests/axi_reset/make_skew_table.py")
    core = module + "_flops"
    clocks = sorted({flop["clock"] for flop in flops} |
                    {match.group(1) for line in lines for match in [re.search(r"\.CLK\((\S+?)\s*\)", line)] if match})
    clock_ports = [name for name in order if name in clocks]

    body = []
    position = 0
    delays = []
    for number, flop in enumerate(flops):
        body += lines[position:flop["start"]]
        indent = flop["indent"]
        skew = table[(module, flop_key(flop["target"]))]
        delays.append(skew)
        wire = f"clock_delayed_{number}"
        body.append(f"{indent}wire {wire};")
        body.append(f"{indent}assign #{skew / 1000.0:.3f} {wire} = {flop['clock']} ;")
        if flop["clear"] is None:
            body.append(f"{indent}always @({flop['edge']} {wire})")
            body.append(f"{indent}  {flop['target']} <= #{OUTPUT_DELAY_NS} {flop['data']};")
        else:
            clear_edge, clear, invert, value = flop["clear"]
            body.append(f"{indent}always @({flop['edge']} {wire}, {clear_edge} {clear} )")
            body.append(f"{indent}  if ({invert}{clear} ) {flop['target']} <= #{OUTPUT_DELAY_NS} {value};")
            body.append(f"{indent}  else {flop['target']} <= #{OUTPUT_DELAY_NS} {flop['data']};")
        position = flop["end"]
    body += lines[position:]
    body = [re.sub(r"^module " + re.escape(module) + r"\(", f"module {core}(", line) for line in body]

    # Wrap the netlist under the module's own name
    wrapper = [f"module {module}({', '.join(order)});"]
    connections = []
    for name in order:
        direction, width = ports[name]
        wrapper.append(f"  {direction} {width + ' ' if width else ''}{name};")
        if direction == "input" and name not in clock_ports and name not in linked:
            wrapper.append(f"  wire {width + ' ' if width else ''}{name}_launched;")
            wrapper.append(f"  assign #{INPUT_DELAY_NS} {name}_launched = {name};")
            connections.append(f"    .{name}({name}_launched)")
        else:
            connections.append(f"    .{name}({name})")
    wrapper.append(f"  {core} u_flops (")
    wrapper.append(",\n".join(connections))
    wrapper.append("  );")
    wrapper.append("endmodule")

    with open(output, "w") as handle:
        handle.write("`timescale 1ns/1ps\n")
        handle.write("\n".join(body) + "\n\n")
        handle.write("\n".join(wrapper) + "\n")
    return {"module": module, "flops": len(flops), "clocks": clock_ports, "least": min(delays),
            "most": max(delays)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--module", required=True)
    parser.add_argument("--table", default="tests/cases/axi_reset_clock_skew.txt")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    netlist = os.path.join(args.work, args.module + "_yosys.v")
    synthesize(args.rtl, args.module, netlist, os.path.join(args.work, args.module + "_yosys.log"))
    output = os.path.join(args.work, args.module + "_delayed.v")
    summary = delay(netlist, read_table(args.table), output)
    print(f"{output}: {summary['flops']} flops, clock delays {summary['least']} to {summary['most']} ps, "
          f"clocks {' '.join(summary['clocks'])}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ValueError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)
