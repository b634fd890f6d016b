# Tile settings

set design csm_tile
set netlist [file join $build_dir orfs results sky130hd csm_tile base 1_2_yosys.v]

# Outline
# The width is a quarter of the strip less one 23 um channel. The height is fixed at RTL freeze from 50%
# utilization with the first routed pass's area: 143,325 um2 of cells and taps need 56 rows. Placed at 58 rows
# with routability-driven placement, that pass routed without overflow at 72% of met1 (47 rows had overflowed
# met1 and met3 with timing-driven placement alone).
set die_area {0 0 1899.80 163.20}
set core_area {4.60 5.44 1895.20 157.76}
set target_utilization 49.8

# Pins
set vertical_pin_layer met2
set horizontal_pin_layer met3

# Routing
set min_routing_layer met1
set max_routing_layer met4
set routing_adjustments {met1 0.2 met2 0.2 met3 0.2 met4 0.2}

# Macros
set macro_lefs {}
array set macro_libs {}

# Placement
# A target density near the utilization spreads the logic over the whole length. At 0.60 the placer drew
# everything toward the clock and settings pins in the middle and left the ends of the tile empty.
set place_density 0.50

# The lanes gather their operands from all sixteen pixels, and their regions overflowed met1 and met3 in global
# routing with timing-driven placement alone (419 edges at 61% total usage), so the placer also spreads by congestion.
set place_routability_driven 1
set buffer_ports 1
set fanout_tree_nets {scan_en rst_n}

# Antenna diodes beside the input pins (port_diodes.tcl)
# The strip's antenna check sees the tile's inputs only through the abstract, without the tile's wire on them.
set port_diodes 1

# Pictures
# One band a column, stacked west on top
set picture_bands 4

# Scan
set scan_chains 1
set scan_chain_ports {{scan_in scan_out}}
set sync_first_stage_pattern {sync_stage\\?\[0\\?\]}

# Clock tree
# The tree is built by hand (tile_trunk.tcl). A stage of clkbuf_16 takes 0.42 to 0.53 ns at ss under the loads of
# the tree builder's four levels, while the wire along half the tile adds only about 15 ps. An inverter at the pin
# drives one inverter for each half of the trunk, and each half drives branch buffers, which drive the leaves.
# Leaves of 16 registers gave 119 ps of clock slew at tt on the placement's estimate, which routing raised by about
# 20 ps on the tree builder's tree, so the leaves take 14.
set tile_tree_root_cell sky130_fd_sc_hd__clkinv_8
set tile_tree_trunk_cell sky130_fd_sc_hd__clkinv_16
set tile_tree_branch_cell sky130_fd_sc_hd__buf_16
set tile_tree_leaf_cell sky130_fd_sc_hd__clkbuf_16
set tile_tree_leaf_sinks 14
set tile_tree_branch_leaves 6
# Early branches are slowed by size first, then by a trim buffer ahead of them
set tile_tree_branch_sizes {sky130_fd_sc_hd__buf_16 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_8
  sky130_fd_sc_hd__buf_6 sky130_fd_sc_hd__buf_4}
set tile_tree_trim_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2}
set tile_tree_tolerance 0.02

# Clock nets on met3 and met4
# Routed on met1 to met4, the west half of the trunk took 230 um of met1 and 109 um of met2 (764 ohm), and its
# branches saw the clock 0.13 ns apart at ss.
set clock_routing_layers met3-met4

# Global routing
# Derating met1 and met2 a little more than the platform does leaves the detailed router room around the pins.
# Deratings of 0.5 and 0.4 overflowed the lanes' regions.
set global_route_adjustments {met1 0.3 met2 0.3 met3 0.2 met4 0.15}
