#!/usr/bin/env python3
"""Summary of the copied timing and IR reports, and the IR feed points."""

import os
import re
import sys
import tomllib

CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]


def fail(message):
    print(f"views: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"missing input {path}: {error}")


def main():
    if len(sys.argv) != 2:
        fail("usage: reports.py OUT_FOLDER")
    reports = os.path.join(sys.argv[1], "reports")
    lines = ["Hand-off reports of csm_strip, summary", ""]

    # Summarize flat timing and the clock tree
    for name in [f"flat_{mode}_{corner}" for mode in ("func", "shift") for corner in CORNERS] + \
            [f"clock_tree_{corner}" for corner in CORNERS]:
        text = read(os.path.join(reports, "timing", f"{name}.log"))
        verdict = text.strip().splitlines()[-1]
        lines.append(verdict)
        lines += ["  " + line for line in text.splitlines()
                  if re.match(r"(PASS|FAIL)  (setup|hold|insertion|skew)", line)]
    lines.append("")

    # Summarize static IR drop
    for level, nets in (("csm_strip", ("VPWR", "VGND", "VDDA", "VSSA")), ("csm_tile", ("VPWR", "VGND"))):
        for net in nets:
            text = read(os.path.join(reports, "ir", f"{level}_{net}.log"))
            worst = re.search(r"Worstcase IR drop: (\S+) V", text)
            share = re.search(r"Percentage drop  : (\S+) %", text)
            if not worst or not share:
                fail(f"{level}_{net}.log: no IR figures")
            lines.append(f"{level} {net}: worst drop {float(worst.group(1)) * 1000:.3f} mV ({share.group(1)}%)")

    # List the feed points that the IR analysis took
    config = tomllib.loads(read("signoff/csm_strip_common.toml"))
    sources = config.get("power", {}).get("sources", {})
    if set(sources) != {"VPWR", "VGND"}:
        fail(f"signoff/csm_strip_common.toml: feed points for {sorted(sources)}, not VPWR and VGND")
    table = ["net,layer,x_um,y_um,edge"]
    for net in ("VPWR", "VGND"):
        for layer, x, y in sources[net]:
            table.append(f"{net},{layer},{x},{y},{'north' if y > 455 else 'south'}")
    lef = read(os.path.join(sys.argv[1], "lef", "csm_strip.lef"))
    for net in ("VDDA", "VSSA"):
        rect = re.search(rf"PIN {net}\n.*?RECT\s+(\S+) (\S+) (\S+) (\S+) ;", lef, re.S)
        table.append(f"{net},met4,{(float(rect.group(1)) + float(rect.group(3))) / 2:g},0,south pin")
    with open(os.path.join(reports, "ir", "feed_points.csv"), "w") as channel:
        channel.write("\n".join(table) + "\n")
    lines += ["", f"feed points: {len(table) - 1} in reports/ir/feed_points.csv"]

    with open(os.path.join(reports, "summary.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(f"views: {line}" for line in lines if line))


if __name__ == "__main__":
    main()
