include = "signoff/csm_strip.limits.toml"
design = "design.json"

[files]
synth = "build/csm_strip/synth.v"
odb = "build/csm_strip/final.odb"
gds = "build/csm_strip/final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "csm_pll"
lef = "views/csm_pll/csm_pll.lef"
lib = { ss_100C_1v60 = "views/csm_pll/csm_pll_ss_100C_1v60.lib", tt_025C_1v80 = "views/csm_pll/csm_pll_tt_025C_1v80.lib", ff_n40C_1v95 = "views/csm_pll/csm_pll_ff_n40C_1v95.lib" }
model = ["views/csm_pll/csm_pll_model.v"]
