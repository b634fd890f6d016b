#!/usr/bin/env python3
# Design file of the patched copy
import json
import sys

source, target, prefix = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)

# Point every source and bench file into the copy
design["files"] = [prefix + path for path in design["files"]]
design["inc"] = [prefix + path for path in design["inc"]]
design["bench"]["files"] = [prefix + path for path in design["bench"]["files"]]
design["bench"]["inc"] = [prefix + path for path in design["bench"]["inc"]]
design["model"] = prefix + design["model"]

with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco: {target} names {len(design['files'])} RTL files under {prefix}")
