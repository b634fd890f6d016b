#!/usr/bin/env python3
# AXI reset simulation at the capture edges

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "scan_shift"))
sys.path.insert(0, here)
import sram_model  # noqa: E402
import delay_netlist  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
PLL_BLACK_BOX = "rtl/csm_pll.v"
PLL_MODEL = "views/csm_pll/csm_pll_model.v"
TESTBENCH = os.path.join(here, "axi_reset_tb.v")
SKEW_TABLE = "tests/cases/axi_reset_clock_skew.txt"
DELAYED_MODULES = ("csm_registers", "csm_settings")
COMPILE_SECONDS = 300
RUN_SECONDS = 300

# Assertion times from the capture edge, in ps
# The grid sits 5 ps off the whole 10 ps so that no point lands exactly on an edge of the 300 ps launch and clear
# delays, where the zero-delay latch of the clock gate would leave the outcome to the simulator's event order.
FIRST_PS = -995
STEP_PS = 10
LAST_PS = 495
JOBS = {"a": 5, "b": 10}
CASES = {"a": "settings in use at the strobe's edge E", "b": "PLL_CFG at the write's edge W"}
WHOLE = {"a": ("old", "new"), "b": ("kept", "taken")}

POINT = re.compile(r"^point (?P<case>[ab]) (?P<offset>-?\d+) (?P<outcome>\w+) (?P<detail>.*)$")
RESULT = re.compile(r"^axi reset job result: (\d+) points, (\d+) errors$")


def say(message):
    print(message, flush=True)


def shown(path):
    return os.path.relpath(path) if path.startswith(os.getcwd() + os.sep) else path


def run(command, work, seconds, log, show=True):
    if show:
        say("  $ " + " ".join(shown(part) for part in command))
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def run_job(simulator, work, case, first, count):
    log = os.path.join(work, f"run_{case}_{first}.log")
    started = time.time()
    status = run(["vvp", "-n", simulator, f"+case={case}", f"+first_ps={first}", f"+step_ps={STEP_PS}",
                  f"+points={count}"], work, RUN_SECONDS, log, show=False)
    with open(log) as handle:
        output = handle.read().splitlines()
    return case, first, count, status, output, log, time.time() - started


# Group neighboring points with the same outcome
def runs_of(points):
    groups = []
    for offset, outcome in points:
        if groups and groups[-1][2] == outcome:
            groups[-1][1] = offset
            groups[-1][3] += 1
        else:
            groups.append([offset, offset, outcome, 1])
    return groups


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--table", default=SKEW_TABLE)
    parser.add_argument("--work", required=True)
    parser.add_argument("--cases", default="ab")
    args = parser.parse_args()
    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            say(f"FAIL: {tool} not found")
            return 1

    # Write the two modules as flop netlists with a clock delay per flop
    table = delay_netlist.read_table(args.table)
    say(f"clock delays of {len(table)} flops from {args.table}")
    netlists = {}
    ports = {}
    for module in DELAYED_MODULES:
        netlists[module] = os.path.join(work, module + "_yosys.v")
        say(f"  yosys: {module} from {args.rtl}/, proc, flatten, one always block per flop")
        delay_netlist.synthesize(args.rtl, module, netlists[module], os.path.join(work, module + "_yosys.log"))
        with open(netlists[module]) as handle:
            ports[module] = delay_netlist.parse_ports(handle.read().splitlines())[2]

    # Find the nets that run from one delayed module to the other
    instances = delay_netlist.links(os.path.join(args.rtl, "csm_strip.v"), DELAYED_MODULES)
    driven = {instances[module][name] for module in DELAYED_MODULES for name in ports[module]
              if ports[module][name][0] == "output" and name in instances[module]}
    delayed = {}
    for module in DELAYED_MODULES:
        linked = [name for name in ports[module] if ports[module][name][0] == "input" and
                  instances[module].get(name) in driven]
        delayed[module] = os.path.join(work, module + "_delayed.v")
        summary = delay_netlist.delay(netlists[module], table, delayed[module], linked)
        unclocked = [name for name in ports[module] if ports[module][name][0] == "input" and name.endswith("clk")
                     and name not in summary["clocks"]]
        if unclocked:
            say(f"FAIL: {module}: {' '.join(unclocked)} clocks no flop, so it would be delayed as data")
            return 1
        say(f"  {shown(delayed[module])}: {summary['flops']} flops, clock delays {summary['least']} to "
            f"{summary['most']} ps on {' '.join(summary['clocks'])}, {delay_netlist.OUTPUT_DELAY_NS * 1000:.0f} ps "
            f"clock and clear to output, {delay_netlist.INPUT_DELAY_NS * 1000:.0f} ps on every input but the "
            f"clocks and {len(linked)} from the other module ({' '.join(sorted(linked))})")

    # Collect the RTL, with the PLL model and the delayed netlists in place
    with open(args.design) as handle:
        design = json.load(handle)
    sources = []
    for path in design["files"]:
        module = os.path.splitext(os.path.basename(path))[0]
        if path == PLL_BLACK_BOX:
            path = PLL_MODEL
        elif module in delayed:
            path = delayed.pop(module)
        elif path.startswith("rtl/"):
            path = os.path.join(args.rtl, path[len("rtl/"):])
        if not os.path.isfile(path):
            say(f"FAIL: {path} not found")
            return 1
        sources.append(os.path.abspath(path))
    if delayed:
        say(f"FAIL: {' '.join(delayed)} not among the design files")
        return 1
    if PLL_MODEL not in [os.path.relpath(source) for source in sources]:
        say(f"FAIL: {PLL_BLACK_BOX} is not among the design files, so the PLL model has no place")
        return 1
    includes = [os.path.abspath(args.rtl if folder == "rtl" else folder) for folder in design.get("inc", [])]
    say(f"{design['top']}: {len(sources)} files from {args.design}, RTL from {args.rtl}/, PLL model {PLL_MODEL}")
    sram = os.path.join(work, "sky130_sram_1kbyte_1rw1r_32x256_8.v")
    sram_model.write_copy(sram)

    # Compile
    simulator = os.path.join(work, "axi_reset_sim.vvp")
    if os.path.exists(simulator):
        os.remove(simulator)
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "axi_reset_tb", "-o", simulator]
    command += [f"-I{folder}" for folder in includes]
    command += [os.path.join(CELL_MODELS, "primitives.v"), os.path.join(CELL_MODELS, "sky130_fd_sc_hd.v"), sram]
    command += sources + [TESTBENCH]
    say("compiling")
    compile_log = os.path.join(work, "compile.log")
    status = run(command, work, COMPILE_SECONDS, compile_log)
    if status != 0:
        with open(compile_log) as handle:
            for line in [line.rstrip() for line in handle if "error" in line.lower()][:10]:
                say("  " + line)
        say(f"FAIL: compilation {'timed out' if status is None else 'failed'}, see {compile_log}")
        return 1

    # Sweep the assertion across each capture edge, several jobs per case
    offsets = list(range(FIRST_PS, LAST_PS + 1, STEP_PS))
    jobs = []
    for case in args.cases:
        size = -(-len(offsets) // JOBS[case])
        for start in range(0, len(offsets), size):
            jobs.append((case, offsets[start], len(offsets[start:start + size])))
    say(f"sweeping s_axi_aresetn from {FIRST_PS} ps to {LAST_PS} ps around each edge in {STEP_PS} ps steps, "
        f"{len(offsets)} points per case in {len(jobs)} jobs")
    say(f"  $ vvp -n {shown(simulator)} +case=<a|b> +first_ps=<ps> +step_ps={STEP_PS} +points=<n>")
    failed = []
    points = {case: {} for case in args.cases}
    workers = min(len(jobs), os.cpu_count() or 1)
    with concurrent.futures.ThreadPoolExecutor(max_workers=workers) as pool:
        futures = [pool.submit(run_job, simulator, work, case, first, count) for case, first, count in jobs]
        for future in concurrent.futures.as_completed(futures):
            case, first, count, status, output, log, seconds = future.result()
            found = [POINT.match(line) for line in output]
            found = [match for match in found if match]
            results = [RESULT.match(line) for line in output]
            results = [match for match in results if match]
            errors = [line for line in output if line.startswith("error:")]
            for match in found:
                points[case][int(match["offset"])] = (match["outcome"], match["detail"])
            last = first + (count - 1) * STEP_PS
            if status is None:
                verdict = f"timed out after {RUN_SECONDS} s"
            elif status != 0 or len(results) != 1 or int(results[0].group(1)) != count or len(found) != count:
                verdict = f"no complete result, see {log}"
            elif int(results[0].group(2)):
                verdict = f"{results[0].group(2)} errors"
            else:
                verdict = "done"
            say(f"  case {case} {first} to {last} ps: {len(found)} of {count} points, {verdict} ({seconds:.0f} s)")
            if verdict != "done":
                failed.append(f"case {case} job {first} to {last} ps: {verdict}")
                for line in errors[:5]:
                    say("    " + line)

    # Report every point, then a table of the outcomes
    mixed = {}
    for case in args.cases:
        say("")
        say(f"case {case}, {CASES[case]}")
        for offset in sorted(points[case]):
            outcome, detail = points[case][offset]
            say(f"  {case} {offset:+5d} ps  {outcome:<6} {detail}")
        mixed[case] = [offset for offset in sorted(points[case]) if points[case][offset][0] not in WHOLE[case]]
        missing = [offset for offset in offsets if offset not in points[case]]
        if missing:
            failed.append(f"case {case}: {len(missing)} points gave no outcome, first {missing[0]:+d} ps")
        for outcome in WHOLE[case]:
            if not any(value[0] == outcome for value in points[case].values()):
                failed.append(f"case {case}: no point ends {outcome}, so the sweep does not cross the edge")

    say("")
    say(f"{'case':<5} {'from ps':>8} {'to ps':>7} {'points':>7}  outcome")
    for case in args.cases:
        for low, high, outcome, count in runs_of(sorted((offset, value[0]) for offset, value in points[case].items())):
            say(f"{case:<5} {low:>+8d} {high:>+7d} {count:>7d}  {outcome}")

    elapsed = time.time() - started
    for case in args.cases:
        if mixed[case]:
            offset = mixed[case][0]
            failed.append(f"case {case}: {len(mixed[case])} points not whole, first at {offset:+d} ps "
                          f"({points[case][offset][0]})")
    if failed:
        say(f"FAIL: AXI reset at the capture edges: {'; '.join(failed)} ({elapsed:.0f} s)")
        return 1
    summary = ", ".join(f"case {case} {sum(1 for value in points[case].values() if value[0] == WHOLE[case][0])} "
                        f"{WHOLE[case][0]} and "
                        f"{sum(1 for value in points[case].values() if value[0] == WHOLE[case][1])} {WHOLE[case][1]}"
                        for case in args.cases)
    say(f"PASS: AXI reset at the capture edges, every point whole: {summary} ({elapsed:.0f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
