#!/usr/bin/env python3
# Netlist with one broken scan link

import argparse
import re
import sys

SCAN_FLOP = re.compile(r"\n\s*(sky130_fd_sc_hd__(?:sdf|sedf)\w*)\s+(\\\S+|\S+)\s*\(")

parser = argparse.ArgumentParser()
parser.add_argument("mode", choices=["cut", "enable"])
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# Pick the scan flop in the middle of the file, leaving out the spare flops, which are on no chain
flops = [flop for flop in SCAN_FLOP.finditer(text) if not flop.group(2).startswith("spare_")]
if not flops:
    sys.exit(f"no scan flops in {args.netlist}")
flop = flops[len(flops) // 2]
end = text.index(";", flop.end())
statement = text[flop.end():end]

# Cut the chain at its scan data input, or tie its scan enable low so that it captures D during shift
pin = "SCD" if args.mode == "cut" else "SCE"
edited, count = re.subn(r"\.%s\(\s*(\\\S+\s|[^()\s]+)\s*\)" % pin, f".{pin}(1'b0)", statement)
if count != 1:
    sys.exit(f"{flop.group(2)} has no {pin} connection")

with open(args.output, "w") as handle:
    handle.write(text[:flop.end()] + edited + text[end:])
print(f"tied {pin} of {flop.group(2)} ({flop.group(1)}) to 1'b0 in {args.output}")
