include = "signoff/csm_tile.limits.toml"
design = "designs/csm_tile.json"

[files]
synth = "build/csm_tile/synth.v"
odb = "build/csm_tile/final.odb"
gds = "build/csm_tile/final.gds"

# Macros of the strip around the tile in its bench
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "csm_pll"
model = ["views/csm_pll/csm_pll_model.v"]
