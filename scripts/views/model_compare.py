#!/usr/bin/env python3
"""Strip timing model's port slacks beside sign-off's."""

import collections
import os
import re
import sys

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
STRIP_SIGNOFF = os.environ.get("VIEW_STRIP_SIGNOFF", "build/signoff/csm_strip")
GROUPS = ["north in", "south in", "south out", "west in", "west out", "scan in", "scan out"]


def fail(message):
    print(f"views: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"missing input {path}: {error}")


def port_group(name, kind):
    base = name.split("[")[0]
    if base in ("fe_height", "fe_hit"):
        return "north in"
    if base in ("ro_ready", "ro_frame"):
        return "south in"
    if base in ("ro_data", "ro_valid"):
        return "south out"
    if base.startswith("s_axi_") and base not in ("s_axi_aclk", "s_axi_aresetn"):
        return f"west {kind}"
    if base in ("scan_in", "scan_out"):
        return f"scan {kind}"
    return None


def signoff_slacks(path):
    """Worst setup and hold slack of each port group in sign-off's table."""
    worst = collections.defaultdict(lambda: float("inf"))
    for line in read(path).splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or fields[2] not in ("setup", "hold", "output setup", "output hold"):
            continue
        check = "setup" if fields[1] == "max" else "hold"
        for pin, kind in ((fields[6], "in"), (fields[5], "out")):
            group = None if "/" in pin else port_group(pin, kind)
            if group:
                worst[(group, check)] = min(worst[(group, check)], float(fields[4]))
    return worst


def main():
    if len(sys.argv) != 2:
        fail("usage: model_compare.py VIEWS_FOLDER")
    views = sys.argv[1]
    lines = ["Port slacks of csm_strip in func (ns): its timing model under the integration SDC, as a chip would time it,",
             "beside sign-off's. The model's setup and hold arcs carry sign-off's 5% derates, measured for each input;",
             "its clock-to-output arcs are nominal, and this session applies no derate to them.", ""]
    lines.append(f"{'corner':14s} {'ports':10s} {'setup model':>12s} {'sign-off':>9s} {'hold model':>11s} {'sign-off':>9s}")
    for corner in CORNERS:
        text = read(os.path.join(views, "check", f"model_{corner}.log"))
        model = {match.group(1).strip(): (float(match.group(2)), float(match.group(3)))
                 for match in re.finditer(r"views: (.{10}) setup +(\S+)  hold +(\S+)", text)}
        signoff = signoff_slacks(f"{STRIP_SIGNOFF}/timing/func/{corner}/sta.tsv")
        for group in GROUPS:
            if group not in model:
                fail(f"model_{corner}.log: no slack for {group}")
            setup, hold = model[group]
            lines.append(f"{corner:14s} {group:10s} {setup:12.3f} {signoff[(group, 'setup')]:9.3f} "
                         f"{hold:11.3f} {signoff[(group, 'hold')]:9.3f}")
        lines += [line.replace("views: ", "") for line in text.splitlines() if "after ref_clk" in line]
    out = os.path.join(views, "reports", "timing", "model_against_signoff.txt")
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(f"views: {line}" for line in lines if line))


if __name__ == "__main__":
    main()
