#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402
import sram_model  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
PLL_MODEL = "views/csm_pll/csm_pll_model.v"

PHYSICAL_CELL = re.compile(r"^sky130_(fd|ef)_sc_hd__(fill|tapvpwrvgnd|decap|diode|fakediode)")
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__(sdf|sedf)")
SPARE = re.compile(r"^spare_\d+_")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf|bufbuf|probe_p|probec_p)\w*_\d+$")

SCAN_PERIOD_NS = 40
EXTRA_BITS = 64
MIN_OVERLAP = 32
COMPILE_SECONDS = 300
RUN_SECONDS = 300

# Stop ref_clk and hold the AXI reset asserted
# Test mode must mask both PLL lock and s_axi_aresetn, so the chains have to shift with the PLL unlocked.
STRIP_TIES = {"scan_en": 1, "test_mode": 1, "rst_n": 1, "s_axi_aresetn": 0, "ref_clk": 0}
LEVELS = {
    "csm_tile": {
        "clock": "clk",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "chains": 1,
        "ties": {"scan_en": 1, "rst_n": 1},
        "through": {},
    },
    "csm_strip": {
        "clock": "scan_clk",
        "scan_in": "scan_in",
        "scan_out": "scan_out",
        "chains": 8,
        "ties": STRIP_TIES,
        "through": {0: "u_tile0", 1: "u_tile1", 2: "u_tile2", 3: "u_tile3"},
    },
}


def say(message):
    print(message, flush=True)


def chain_ports(config, module):
    ports = []
    for chain in range(config["chains"]):
        if config["chains"] == 1 and config["scan_in"] not in module.ranges:
            ports.append((config["scan_in"], config["scan_out"]))
        else:
            ports.append((f"{config['scan_in']}[{chain}]", f"{config['scan_out']}[{chain}]"))
    return ports


# Run-time netlist copy
# Fill, tap, decap and diode cells are dropped. write_verilog does not keep instance and net names apart, and
# Verilog forbids an instance named like a net of its module, so any such instance is renamed in the copy.
def simulation_copy(text, module, path):
    edits = []
    dropped = 0
    renamed = 0
    for instance in module.instances:
        if PHYSICAL_CELL.match(instance.cell):
            edits.append((instance.span[0], instance.span[1], ""))
            dropped += 1
        elif instance.name in module.declared:
            start, end = instance.name_span
            edits.append((start, end, instance.name + "_cell"))
            renamed += 1
    pieces = ["`timescale 1ns/1ps\n"]
    cursor = 0
    for start, end, replacement in sorted(edits):
        pieces.append(text[cursor:start])
        pieces.append(replacement)
        cursor = end
    pieces.append(text[cursor:])
    with open(path, "w") as handle:
        handle.write("".join(pieces))
    say(f"  {module.name}: {len(module.instances)} instances, {dropped} physical-only cells left out, "
        f"{renamed} instances renamed apart from nets of the same name")


# Chain tracing
class Tracer:
    def __init__(self, module, macro_lengths, scan_out_bits, spares_used=frozenset()):
        self.macro_lengths = macro_lengths
        self.loads = {}
        self.assign_loads = {}
        self.output_bits = set(scan_out_bits)
        for instance in module.instances:
            if SCAN_FLOP.match(instance.cell):
                pins = ["SCD"]
            elif BUFFER.match(instance.cell):
                pins = ["A"]
            elif instance.cell in macro_lengths:
                pins = ["scan_in"]
            else:
                continue
            for pin in pins:
                for bit in instance.pins.get(pin, []):
                    self.loads.setdefault(bit, []).append((instance, pin))
        for left, right in module.assigns:
            self.assign_loads.setdefault(right, []).append(left)
        # Unused spare flops have their inputs on tie cells and belong to no chain, and listed ones are scan flops
        flops = [instance for instance in module.instances if SCAN_FLOP.match(instance.cell)]
        self.spare_flops = [instance for instance in flops
                            if SPARE.match(instance.name) and instance.name not in spares_used]
        self.scan_flops = [instance for instance in flops
                           if not SPARE.match(instance.name) or instance.name in spares_used]
        self.used_spare_flops = [instance for instance in flops if instance.name in spares_used]

    def successors(self, net):
        found = []
        seen = set()
        pending = [net]
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.output_bits:
                found.append(("port", current))
            for instance, pin in self.loads.get(current, []):
                if pin == "A":
                    pending.extend(instance.pins.get("X", []))
                else:
                    found.append((instance, pin))
            pending.extend(self.assign_loads.get(current, []))
        return found

    def trace(self, scan_in, scan_out):
        length = 0
        path = []
        visited = set()
        net = scan_in
        while True:
            steps = self.successors(net)
            if not steps:
                return length, path, f"ends at net {net} after {length} flops without reaching {scan_out}"
            if len(steps) > 1:
                names = ", ".join(step[1] if step[0] == "port" else step[0].name for step in steps[:4])
                return length, path, f"net {net} after {length} flops feeds {len(steps)} scan inputs ({names})"
            element, pin = steps[0]
            if element == "port":
                if pin != scan_out:
                    return length, path, f"reaches {pin} instead of {scan_out} after {length} flops"
                return length, path, None
            if element.name in visited:
                return length, path, f"loops back to {element.name} after {length} flops"
            visited.add(element.name)
            path.append(element)
            if element.cell in self.macro_lengths:
                length += self.macro_lengths[element.cell]
                following = element.pins.get("scan_out", [])
            else:
                length += 1
                following = element.pins.get("Q", [])
            if len(following) != 1:
                return length, path, f"{element.name} has no scan output connected"
            net = following[0]


def trace_level(level, module, ports, macro_lengths, spares_used=frozenset()):
    tracer = Tracer(module, macro_lengths, [scan_out for _, scan_out in ports], spares_used)
    chains = []
    on_chain = set()
    problems = []
    for chain, (scan_in, scan_out) in enumerate(ports):
        length, path, problem = tracer.trace(scan_in, scan_out)
        flops = sum(1 for element in path if element.cell not in macro_lengths)
        macros = [element.name for element in path if element.cell in macro_lengths]
        on_chain.update(element.name for element in path if element.cell not in macro_lengths)
        through = LEVELS[level]["through"].get(chain)
        if problem is None and through is not None and macros != [through]:
            problem = f"passes through {macros or 'no macro'} instead of {through}"
        if problem is None and through is None and macros:
            problem = f"passes through {macros}, which it must not"
        note = f" through {', '.join(macros)}" if macros else ""
        if problem:
            say(f"  chain {chain}: {scan_in} to {scan_out}: {problem}")
            problems.append(f"chain {chain} {problem}")
        else:
            say(f"  chain {chain}: {scan_in} to {scan_out}: {length} flops ({flops} own{note})")
        chains.append({"length": None if problem else length, "path": path})
    missed = [instance.name for instance in tracer.scan_flops if instance.name not in on_chain]
    used = f" ({len(tracer.used_spare_flops)} of them listed spares in use)" if spares_used else ""
    say(f"  {module.name}: {len(tracer.scan_flops)} scan flops{used}, {len(on_chain)} on the chains, "
        f"{len(tracer.spare_flops)} spare flops left out")
    chained_spares = [instance.name for instance in tracer.spare_flops if instance.name in on_chain]
    if chained_spares:
        problem = f"{len(chained_spares)} spare flops of {module.name} on a chain, e.g. {', '.join(chained_spares[:3])}"
        say(f"  {problem}")
        problems.append(problem)
    if missed:
        problem = f"{len(missed)} scan flops of {module.name} on no chain, e.g. {', '.join(missed[:3])}"
        say(f"  {problem}")
        problems.append(problem)
    return chains, len(tracer.scan_flops), problems


# Names of the spare cells in use, from lines of instance, group, master and origin
def read_spares_used(path):
    names = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 5:
                raise RuntimeError(f"{path} line {number} is not an instance, group, master and origin")
            names.add(fields[0])
    return names


def copy_name(name, module):
    name = name + "_cell" if name in module.declared else name
    return name + " " if name.startswith("\\") else name


# List the flops of a chain in shift order, each with its output and its asynchronous reset or set pin
def chain_probes(path, module, tile_path, tile):
    def probe(prefix, flop, scope):
        base = prefix + copy_name(flop.name, scope)
        clear = next((f"{base}.{pin}" for pin in ("RESET_B", "SET_B") if pin in flop.pins), None)
        return {"output": base + ".Q", "clear": clear, "name": flop.name}

    probes = []
    for element in path:
        if element.cell == "csm_tile":
            prefix = f"dut.{copy_name(element.name, module)}."
            probes.extend(probe(prefix, flop, tile) for flop in tile_path)
        else:
            probes.append(probe("dut.", element, module))
    return probes


def write_testbench(path, module, config, width, cycles, pll, probes):
    connections = []
    for name in module.port_order:
        bits = len(module.port_bits(name))
        if name == config["clock"]:
            value = "clock"
        elif name == config["scan_in"]:
            value = "scan_data"
        elif name == config["scan_out"]:
            value = "scan_result"
        elif module.ports[name] == "output":
            value = ""
        else:
            value = f"{bits}'d{config['ties'].get(name, 0)}"
        connections.append(f"        .{name} ({value})")
    if pll is not None:
        lock = f"dut.{copy_name(pll.name, module)}.lock"
        pll_monitor = f"    reg pll_locked = 1'b0;\n    always @({lock}) if ({lock} !== 1'b0) pll_locked = 1'b1;"
    else:
        pll_monitor = "    wire pll_locked = 1'b0;"
    dump = []
    for chain_probes_list in probes:
        for field in ("output", "clear"):
            for probe in chain_probes_list:
                if probe[field]:
                    dump.append(f"        $fwrite(state, \"%b\", {probe[field]});")
                else:
                    dump.append("        $fwrite(state, \"-\");")
            dump.append("        $fwrite(state, \"\\n\");")
    half = SCAN_PERIOD_NS // 2
    joined_connections = ",\n".join(connections)
    joined_dump = "\n".join(dump)
    text = f"""`timescale 1ns/1ps
module scan_shift_tb;

    reg  clock = 1'b0;
    reg  [{width - 1}:0] scan_data = {width}'d0;
    wire [{width - 1}:0] scan_result;
    reg  [{width - 1}:0] pattern [0:{cycles - 1}];
    integer cycle;
    integer samples;
    integer state;
{pll_monitor}

    {module.name} dut (
{joined_connections}
    );

    // Shift the pattern, sampling every output just before each rising edge
    initial begin
        $readmemb("pattern.mem", pattern);
        samples = $fopen("samples.txt", "w");
        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
            scan_data = pattern[cycle];
            #{half - 1};
            $fwrite(samples, "%b\\n", scan_result);
            #1 clock = 1'b1;
            #{half} clock = 1'b0;
            if (cycle % 500 == 0) $display("shift cycle %0d", cycle);
        end
        #{half - 1};
        $fwrite(samples, "%b\\n", scan_result);
        $fclose(samples);

        // Dump every traced flop, chain by chain in shift order
        state = $fopen("state.txt", "w");
{joined_dump}
        $fclose(state);
        $display("pll locked: %0d", pll_locked);
        $display("shift done: %0d cycles", {cycles});
        $finish;
    end

endmodule
"""
    with open(path, "w") as handle:
        handle.write(text)


def run(command, work, seconds, log):
    shown = [os.path.relpath(part) if part.startswith(os.getcwd()) else part for part in command]
    say("  $ " + " ".join(shown))
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT, timeout=seconds)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


def find_latency(seen, sent):
    def matches(delay):
        return all(seen[index] == sent[index - delay] for index in range(delay, len(seen)))

    return next((delay for delay in range(0, len(sent) - MIN_OVERLAP + 1) if matches(delay)), None)


def first_error(seen, sent, delay):
    for index in range(delay, len(seen)):
        if seen[index] != sent[index - delay]:
            return f"cycle {index} gave {seen[index]} for bit {index - delay}, {sent[index - delay]} sent"
    return None


# Find the first flop whose content after the shift is wrong
# After the last of N edges the flop at position k holds bit N-1-k.
def first_wrong_flop(contents, clears, sent, probes):
    cycles = len(sent)
    for position, value in enumerate(contents):
        expected = sent[cycles - 1 - position] if position < cycles else None
        if expected is not None and value != expected:
            before = f", after {probes[position - 1]['name']}" if position else ""
            clear = probes[position]["clear"]
            note = f", its {clear.rsplit('.', 1)[1]} is {clears[position]}" if clear else ""
            return f"flop {position} ({probes[position]['name']}{before}) holds {value}, {expected} expected{note}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--tile-netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--spares-used")
    args = parser.parse_args()
    started = time.time()
    failures = []

    # Read the netlists
    for path in [args.netlist, args.tile_netlist, args.spares_used]:
        if path and not os.path.isfile(path):
            say(f"FAIL: {path} not found")
            return 1
    args.work = os.path.abspath(args.work)
    os.makedirs(args.work, exist_ok=True)
    say(f"reading {args.netlist}")
    text, modules = netlist.read(args.netlist)
    top_names = [name for name in modules if name in LEVELS]
    if len(top_names) != 1:
        say(f"FAIL: {args.netlist} holds no csm_tile or csm_strip module")
        return 1
    level = top_names[0]
    top = modules[level]
    config = LEVELS[level]
    sources = []

    # Trace the tile inside the strip
    macro_lengths = {}
    tile = None
    tile_path = []
    pll = next((instance for instance in top.instances if instance.cell == "csm_pll"), None)
    if level == "csm_strip":
        if not args.tile_netlist:
            say("FAIL: the strip needs the tile netlist (--tile-netlist)")
            return 1
        say(f"reading {args.tile_netlist}")
        tile_text, tile_modules = netlist.read(args.tile_netlist)
        if "csm_tile" not in tile_modules:
            say(f"FAIL: {args.tile_netlist} holds no csm_tile module")
            return 1
        tile = tile_modules["csm_tile"]
        say("tracing the tile chain")
        tile_chains, _, tile_problems = trace_level("csm_tile", tile, chain_ports(LEVELS["csm_tile"], tile), {})
        failures.extend("tile " + problem for problem in tile_problems)
        tile_path = tile_chains[0]["path"]
        macro_lengths["csm_tile"] = len(tile_path)
        if pll is None:
            failures.append("the strip netlist holds no csm_pll instance")

    # Make the run-time copies
    say("writing the run-time copies")
    if tile is not None:
        tile_copy = os.path.join(args.work, "csm_tile.v")
        simulation_copy(tile_text, tile, tile_copy)
        sram = os.path.join(args.work, "sky130_sram_1kbyte_1rw1r_32x256_8.v")
        sram_model.write_copy(sram)
        sources.extend([tile_copy, sram, os.path.abspath(PLL_MODEL)])
    top_copy = os.path.join(args.work, f"{level}.v")
    simulation_copy(text, top, top_copy)
    sources.append(top_copy)

    # Read the spare cells in use, which must be in the netlist
    spares_used = frozenset()
    if args.spares_used:
        spares_used = frozenset(read_spares_used(args.spares_used))
        names = {instance.name for instance in top.instances}
        absent = sorted(spares_used - names)
        say(f"{len(spares_used)} spare cells in use, read from {args.spares_used}")
        if absent:
            failures.append(f"{len(absent)} listed spare cells not in {args.netlist}, e.g. {', '.join(absent[:3])}")

    # Trace every chain
    say(f"tracing the {level} chains")
    ports = chain_ports(config, top)
    chains, flop_count, problems = trace_level(level, top, ports, macro_lengths, spares_used)
    failures.extend(problems)
    probes = [chain_probes(chain["path"], top, tile_path, tile) for chain in chains]

    # Write the pattern, longer than the longest chain
    longest = max(len(chain_probes_list) for chain_probes_list in probes)
    cycles = longest + EXTRA_BITS
    width = len(ports)
    generator = random.Random(args.seed)
    pattern = ["".join(generator.choice("01") for _ in range(width)) for _ in range(cycles)]
    with open(os.path.join(args.work, "pattern.mem"), "w") as handle:
        handle.write("\n".join(pattern) + "\n")
    say(f"pattern: {cycles} random bits on each of {width} scan inputs, seed {args.seed}")

    # Compile and shift
    testbench = os.path.join(args.work, "scan_shift_tb.v")
    write_testbench(testbench, top, config, width, cycles, pll, probes)
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            say(f"FAIL: {tool} not found")
            return 1
    simulator = os.path.join(args.work, "scan_shift.vvp")
    for stale in (simulator, os.path.join(args.work, "samples.txt"), os.path.join(args.work, "state.txt")):
        if os.path.exists(stale):
            os.remove(stale)
    compile_command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb",
                       "-o", simulator, os.path.join(CELL_MODELS, "primitives.v"),
                       os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v")] + sources + [testbench]
    say("compiling")
    compile_log = os.path.join(args.work, "compile.log")
    status = run(compile_command, args.work, COMPILE_SECONDS, compile_log)
    if status != 0:
        with open(compile_log) as handle:
            errors = [line.rstrip() for line in handle if "error" in line.lower()]
        for line in errors[:10]:
            say("  " + line)
        say(f"FAIL: compilation {'timed out' if status is None else 'failed'}, see {compile_log}")
        return 1
    say(f"shifting {cycles} cycles")
    run_log = os.path.join(args.work, "run.log")
    status = run(["vvp", "-n", simulator], args.work, RUN_SECONDS, run_log)
    with open(run_log) as handle:
        run_output = handle.read()
    for line in run_output.splitlines():
        if line.startswith(("shift", "pll")):
            say("  " + line)
    if status != 0 or "shift done" not in run_output:
        say(f"FAIL: simulation {'timed out' if status is None else 'did not finish'}, see {run_log}")
        return 1
    if pll is not None and "pll locked: 0" not in run_output:
        failures.append("the PLL model locked during shift")

    # Read the samples and the final state
    with open(os.path.join(args.work, "samples.txt")) as handle:
        samples = [line.strip() for line in handle if line.strip()]
    with open(os.path.join(args.work, "state.txt")) as handle:
        states = [line.rstrip("\n") for line in handle]
    if len(samples) != cycles + 1 or any(len(sample) != width for sample in samples):
        say(f"FAIL: {len(samples)} output samples read, {cycles + 1} expected")
        return 1
    if [len(line) for line in states] != [len(chain_probes_list) for chain_probes_list in probes for _ in "oc"]:
        say("FAIL: the state dump does not match the traced chains")
        return 1

    # Compare every scan output with its scan input
    say("comparing")
    for chain, record in enumerate(chains):
        bit = width - 1 - chain
        seen = [sample[bit] for sample in samples]
        sent = [line[bit] for line in pattern]
        expected = record["length"]
        measured = find_latency(seen, sent)
        latency = f"latency {measured} cycles" if measured is not None else "the pattern arrives at no latency"
        wrong = first_wrong_flop(states[2 * chain], states[2 * chain + 1], sent, probes[chain])
        if expected is None:
            say(f"  chain {chain}: {latency}, chain not traced")
            failures.append(f"chain {chain}: {latency}")
        elif measured != expected:
            say(f"  chain {chain}: {latency}, {expected} flops traced, first error at {first_error(seen, sent, expected)}")
            failures.append(f"chain {chain}: {latency} against {expected} flops")
        else:
            say(f"  chain {chain}: latency {measured} cycles equals its {expected} flops, "
                f"{len(seen) - expected} bits unchanged at the output"
                f"{'' if wrong else ', every flop holds its bit'}")
        if wrong:
            say(f"  chain {chain}: after the shift {wrong}")
            failures.append(f"chain {chain}: {wrong}")

    elapsed = time.time() - started
    if failures:
        for failure in failures:
            say(f"  failed: {failure}")
        say(f"FAIL: scan shift of {level}, {len(failures)} problems ({elapsed:.0f} s)")
        return 1
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    chain_count = f"{len(chains)} chain{'s' if len(chains) > 1 else ''}"
    condition = " with the PLL unlocked" if pll is not None else ""
    say(f"PASS: scan shift of {level}{condition}, {chain_count} of {lengths} flops ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (netlist.NetlistError, RuntimeError, OSError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
