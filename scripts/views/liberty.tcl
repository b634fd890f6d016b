# Strip timing model

source [file join [file dirname [info script]] common.tcl]

set corner [setting VIEW_CORNER]
set raw_dir [project_path [setting VIEWS_OUT build/handoff]]/lib/raw
file mkdir $raw_dir
puts "views: Liberty of csm_strip at $corner, func mode, one corner in this session"
# The model leaves the SDC's driving cells out and carries the derates in its checks (model_derates.tcl).
source [project_path flow/scripts/model_derates.tcl]
model_without_driving_cells
load_strip $corner func

# Put every register on core_clk
# A model's arcs can refer only to ports. The generated clocks sit on inner gate pins or on the forwarded ports
# themselves, so they are removed: core_clk then reaches the AXI registers and the forwarded ports through the gates
# with the same rising edges, and the arcs keep their values.
foreach clock {axi_clk s_axi_aclk fe_clk0 fe_clk1 fe_clk2 fe_clk3} {
  delete_generated_clock [get_clocks $clock]
}

# Root core_clk at ref_clk too
# The PLL's view has no arc from ref_clk, so core_clk takes the reference port as a second source. The model then
# counts every edge from ref_clk, which the PLL's views take as aligned with the PLL output.
set pll [get_cells -hierarchical -filter "ref_name == csm_pll"]
set pll_clock [get_pins -of_objects $pll -filter "lib_pin_name == clk_out"]
create_clock -name core_clk -period 12.5 [concat [get_ports ref_clk] $pll_clock]
set_propagated_clock [all_clocks]
report_clock_properties

# Take the source latency out of the arcs
set_clock_latency -source 0 [all_clocks]

# Write the model
set excess [model_derate_excess [model_data_inputs] core_clk]
set lib_file [file join $raw_dir csm_strip_$corner.lib]
model_write csm_strip_$corner csm_strip $lib_file $excess
puts "views: wrote $lib_file"
