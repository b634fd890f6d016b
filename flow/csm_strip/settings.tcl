# Strip settings

set design csm_strip
set netlist [file join $build_dir orfs results sky130hd csm_strip base 1_2_yosys.v]

# Macros
set tile_views [file join $project_root build csm_tile abstract]
set sram_views [file join $project_root build views sram]
set pll_views [file join $project_root views csm_pll]
set macro_lefs [list $tile_views/csm_tile.lef $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8.lef $pll_views/csm_pll.lef]
array set macro_libs [list \
  ss_100C_1v60 [list $tile_views/csm_tile_ss_100C_1v60.lib $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                  $pll_views/csm_pll_ss_100C_1v60.lib] \
  ff_n40C_1v95 [list $tile_views/csm_tile_ff_n40C_1v95.lib $sram_views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                  $pll_views/csm_pll_ff_n40C_1v95.lib]]

# Outline
# Four tiles of 1899.80 um, each with a 23.00 um channel on its west side, and one more channel east of tile 3
# make the core width. Without the east channel, tile 3's tied east inputs had only the die margin to reach their
# pins, and global routing overflowed there (313 edges, all at the east end of the tile row). The height is fixed
# at RTL freeze from 45% utilization with the first routed pass's areas: 2,805,890 um2 of tiles at 163.20 um,
# SRAMs and PLL, and 277,516 um2 of the strip's own cells and taps give 327 rows.
set tile_gap 23.00
set die_margin_x 10.12
set die_margin_y 10.88
set core_rows 327
set core_width [expr {4 * (1899.80 + $tile_gap) + $tile_gap}]
set core_height [expr {$core_rows * 2.72}]
set die_area [list 0 0 [expr {$core_width + 2 * $die_margin_x}] [expr {$core_height + 2 * $die_margin_y}]]
set core_area [list $die_margin_x $die_margin_y [expr {$die_margin_x + $core_width}] [expr {$die_margin_y + $core_height}]]
set target_utilization 45.0

# Channels
# The north channel holds each bank's queue and counter pipeline beside the capture registers at dout1, and
# the clock spine. The south channel takes the write-port wiring and the south pins.
set north_channel 170.0
# Gaps of 80.04 um kept clear of placed cells held each at 82 to 86% of its vertical tracks at global route, where
# 60.26 um left bank 1 at 91% (trials on run 22's placement)
set sram_gap 80.04
set spare_gaps_script sram_gaps.tcl
set pll_keep_out 25.0

# Region of the axi_clk registers at the west end, beside the AXI pins
# With the mask registers in the register file (1,994 members), detailed placement's global route left 4,661
# tracks of overflow over bank 0 with a box 400 um wide, 2,797 at 260 x 260 um and 2 at 200 x 200 um, all with the
# box at the top of the AXI pins' span and moved after the scan stitch, which left the placer's buffers and the
# chains' links where the members had been. Under tile 0, ahead of the stitch and with those buffers removed, the
# 200 x 200 um box routed globally with no overflow, but at 50% cells and 0.14 signal pins per um2 its detailed
# routing took long detours (run 13).
set region_script axi_region.tcl
set axi_region_width 260.0
set axi_region_height 240.0

# Pins
set vertical_pin_layer met2
set horizontal_pin_layer met3

# Routing
set min_routing_layer met1
set max_routing_layer met5
set routing_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2 met5 0.2}

# Placement
set place_density 0.55
set buffer_ports 0
set port_diodes 0

# Port buffers
# Every port that switches gets a buffer of its own. The pixel inputs' stand in rows of their own above the
# tiles, one under each pin.
set port_buffer_script port_buffers.tcl
set pixel_buffer_rows 3
set pixel_buffer_cell sky130_fd_sc_hd__buf_2
set input_buffer_cell sky130_fd_sc_hd__buf_4
set output_buffer_cell sky130_fd_sc_hd__buf_4
set clock_port_buffer_cell sky130_fd_sc_hd__clkbuf_8
set fanout_tree_nets {scan_en}
# scan_en's group buffers along the strip are grouped again by eight, and the port's own buffer at the south
# pin drives that level.
set fanout_tree_groups {32 8}
# The groups are cut north from south across the SRAM and tile rows, and at most 32 loads each
set fanout_tree_row_span 150.0

# Repeat long wires
# The PLL's configuration bits run 7 mm from the register file at the west end, and unbuffered they reached
# 1.8 ns of slew and broke the antenna ratio at the PLL's pins.
# At 1000 um, a buf_16 drove one load 842 um along the south channel, at 0.51 ns of slew at ss on the
# routed strip.
set max_wire_length 700

# Pictures
set picture_bands 2

# Scan
# The strip's own flops form four chains, and each tile's chain has a pair of its own.
set scan_chains 4
set scan_chain_ports {}
for {set chain 4} {$chain < 8} {incr chain} {
  lappend scan_chain_ports [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
set sync_first_stage_pattern {sync_stage\\?\[0\\?\]}

# Clock tree
# The trunk script places the spine, taps and feeds, and clusters the leaves below them. Leaves of 16 sinks
# within 150 um keep each leaf net short on the low layers, which the router gives every net with a register
# clock pin.
set clock_trunk_script clock_trunk.tcl
set tile_insertion_file [file join $project_root build csm_tile reports clock_insertion.txt]
set clock_estimate_layer met4
set clock_corrections_file [file join $level_dir clock_corrections.tcl]
set leaf_tree_cell sky130_fd_sc_hd__clkbuf_16
set leaf_tree_sinks 16
set leaf_tree_span 150.0
set leaf_tree_branch_leaves 12
set leaf_tree_gate_loads 4
# Repeater spacing from a gate or mux to leaves that lie far off
set leaf_tree_repeat_length 1000.0

# Hold repair
# The AXI and forwarded clocks are generated clocks, whose latency mixes the corners in a session with both,
# so hold is repaired in a session of its own at the fast corner.
set hold_repair_alone 1

# Global routing
# Clock nets keep to met3 and above, so that the spine's long runs take the low-resistance layers. On met4 and
# met5 alone, every horizontal clock run took met5, which is also the only horizontal layer over the SRAMs and the
# tiles: with the mask's wiring, the global route after the clock tree stopped with 3,763 tracks of met5 overflow
# between bank 0's east SRAM and tile 0, and with met3 allowed it left 5 (trials on run 12's placement).
set clock_routing_layers met3-met5
set global_route_adjustments {met1 0.3 met2 0.3 met3 0.2 met4 0.15 met5 0.1}
