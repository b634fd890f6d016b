#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(here, "..", "scan_shift"))
import sram_model  # noqa: E402

PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
CELL_MODELS = os.path.join(PDK_ROOT, "sky130A", "libs.ref", "sky130_fd_sc_hd", "verilog")
PLL_BLACK_BOX = "rtl/csm_pll.v"
PLL_MODEL = "views/csm_pll/csm_pll_model.v"
TESTBENCH = os.path.join(here, "reset_sim_tb.v")
COMPILE_SECONDS = 300
RUN_SECONDS = 300
STATE_NAMES = ["STOP", "HOLD", "WAIT", "RESTART", "DONE", "IDLE", "TAKE", "unused"]
START_VALUES = ["c3", "34"]
RESULT = re.compile(r"power-up result: state (?P<state>\d+), applied (?P<applied>\w+), start (?P<start>-?[\d.]+) ns, "
                    r"(?P<periods>-?[\d.]+) periods, applied (?P<start_applied>\w+) at start, "
                    r"limit (?P<limit>\d+) periods, end state (?P<end_state>\d+), run (?P<run>\w), "
                    r"applied (?P<end_applied>\w+), (?P<errors>\d+) errors")


def say(message):
    print(message, flush=True)


def run(command, work, seconds, log, show=True):
    if show:
        shown = [os.path.relpath(part) if part.startswith(os.getcwd()) else part for part in command]
        say("  $ " + " ".join(shown))
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, cwd=work, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            return None


def check_known(simulator, work, started):
    say("simulating")
    run_log = os.path.join(work, "run.log")
    status = run(["vvp", "-n", simulator], work, RUN_SECONDS, run_log)
    with open(run_log) as handle:
        output = handle.read().splitlines()
    for line in output:
        if not line.startswith(("VCD", "WARNING")) and "$finish called" not in line:
            say("  " + line)
    if status is None:
        say(f"FAIL: the simulation timed out after {RUN_SECONDS} s, see {run_log}")
        return False
    results = [re.match(r"reset sim result: (\d+) cycles, (\d+) samples of (\d+) signals, (\d+) errors", line)
               for line in output]
    results = [result for result in results if result]
    elapsed = time.time() - started
    if status != 0 or len(results) != 1:
        say(f"FAIL: no result from the simulation, see {run_log} ({elapsed:.0f} s)")
        return False
    cycles, samples, signals, errors = (int(value) for value in results[0].groups())
    if errors:
        say(f"FAIL: reset simulation, {errors} errors (unknown samples, lost lock or a stopped clock) "
            f"in {cycles} cycles after reset ({elapsed:.0f} s)")
        return False
    say(f"PASS: reset simulation, {signals} signals known in all {samples} samples over {cycles} cycles "
        f"after reset ({elapsed:.0f} s)")
    return True


def power_up_case(simulator, work, code, value):
    run_log = os.path.join(work, f"power_up_{code}_{value}.log")
    status = run(["vvp", "-n", simulator, f"+start_state={code}", f"+start_applied={value}"], work, RUN_SECONDS,
                 run_log, show=False)
    with open(run_log) as handle:
        output = handle.read().splitlines()
    errors = [line for line in output if line.startswith("error:")]
    if status is None:
        return None, f"FAIL: timed out after {RUN_SECONDS} s", errors
    found = [RESULT.match(line) for line in output]
    found = [result for result in found if result]
    if status != 0 or len(found) != 1 or found[0]["applied"] != value:
        return None, f"FAIL: no result, see {run_log}", errors
    result = found[0]
    if float(result["start"]) < 0:
        return None, (f"FAIL: no start within {result['limit']} periods, sequencer in state {result['end_state']} "
                      f"with run {result['run']} and applied {result['end_applied']}"), errors
    if int(result["errors"]):
        return result, f"FAIL: {result['errors']} errors", errors
    return result, "pass", errors


def check_power_up(simulator, work, started):
    say(f"power-up cases: each sequencer state with run 0 and the gates closed, applied {' or '.join(START_VALUES)}, "
        f"rst_n held low")
    shown = os.path.relpath(simulator) if simulator.startswith(os.getcwd()) else simulator
    say(f"  $ vvp -n {shown} +start_state=<code> +start_applied=<value>, one run per case")
    say("  start in ns and in ref_clk periods after the first ref_clk edge")
    say(f"  {'state':<10} {'applied':<8} {'start (ns)':>11} {'periods':>8}  {'applied at start':<16}  result")
    failed = []
    latest = None
    for code, name in enumerate(STATE_NAMES):
        for value in START_VALUES:
            result, verdict, errors = power_up_case(simulator, work, code, value)
            case = f"{code} {name}"
            if result is None:
                say(f"  {case:<10} {value:<8} {'-':>11} {'-':>8}  {'-':<16}  {verdict}")
            else:
                say(f"  {case:<10} {value:<8} {float(result['start']):>11.1f} {float(result['periods']):>8.2f}  "
                    f"{result['start_applied']:<16}  {verdict}")
                if latest is None or float(result["periods"]) > float(latest["periods"]):
                    latest = result
            if verdict != "pass":
                failed.append(f"state {case} with applied {value}")
                for line in errors:
                    say("    " + line)
    elapsed = time.time() - started
    cases = len(STATE_NAMES) * len(START_VALUES)
    if failed:
        say(f"FAIL: power-up restart, {len(failed)} of {cases} cases failed: {', '.join(failed)} ({elapsed:.0f} s)")
        return False
    code = int(latest["state"])
    say(f"PASS: power-up restart in all {cases} cases, latest start {float(latest['periods']):.2f} ref_clk periods "
        f"({float(latest['start']):.1f} ns) from state {code} {STATE_NAMES[code]} with applied {latest['applied']}, "
        f"limit {latest['limit']} periods ({elapsed:.0f} s)")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--rtl", default="rtl", help="folder that stands in for rtl/")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    started = time.time()
    work = os.path.abspath(args.work)
    os.makedirs(work, exist_ok=True)

    # Collect the RTL, with the PLL model in place of its black box
    with open(args.design) as handle:
        design = json.load(handle)
    sources = []
    for path in design["files"]:
        if path == PLL_BLACK_BOX:
            path = PLL_MODEL
        elif path.startswith("rtl/"):
            path = os.path.join(args.rtl, path[len("rtl/"):])
        if not os.path.isfile(path):
            say(f"FAIL: {path} not found")
            return 1
        sources.append(os.path.abspath(path))
    includes = [os.path.abspath(args.rtl if folder == "rtl" else folder) for folder in design.get("inc", [])]
    if PLL_MODEL not in [os.path.relpath(source) for source in sources]:
        say(f"FAIL: {PLL_BLACK_BOX} is not among the design files, so the PLL model has no place")
        return 1
    say(f"{design['top']}: {len(sources)} files from {args.design}, RTL from {args.rtl}/, PLL model {PLL_MODEL}")

    # Write the run-time SRAM model
    sram = os.path.join(work, "sky130_sram_1kbyte_1rw1r_32x256_8.v")
    sram_model.write_copy(sram)
    say(f"SRAM model copy {os.path.relpath(sram)}")

    # Compile
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            say(f"FAIL: {tool} not found")
            return 1
    simulator = os.path.join(work, "reset_sim.vvp")
    if os.path.exists(simulator):
        os.remove(simulator)
    command = ["iverilog", "-g2005", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "reset_sim_tb", "-o", simulator]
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

    # Simulate from reset, then from each power-up state
    known = check_known(simulator, work, started)
    power_up = check_power_up(simulator, work, started)
    return 0 if known and power_up else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, ValueError, KeyError) as error:
        say(f"FAIL: {error}")
        sys.exit(1)
