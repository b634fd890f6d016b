include = ["signoff/csm_strip.limits.toml", "signoff/csm_strip_common.toml"]
name = "csm_strip-eco"
design = "build/eco/design.json"

# Release 1.2: release 1.1's routed strip with the core-reset flag wired from spare cells
[files]
synth = "build/eco/orfs/results/sky130hd/csm_strip/base/1_2_yosys.v"
odb = "build/csm_strip_eco/final.odb"
gds = "build/csm_strip_eco/final.gds"

[frozen]
start = "build/csm_strip/final.odb"
keep = ["base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only change: every cell, its place, the fill and the taps of release 1.1 stay, and only metal and via shapes change"

# No cell is added, removed or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Core-reset flag: one-bit bugs that the bench must catch
[[fault]]
patch = "tests/cases/core_reset_axi_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core_reset_byte_strobe.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/core_reset_bit2.patch"
fails = "bench"
