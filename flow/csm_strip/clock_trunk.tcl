# Strip clock trunk

source [file join $::project_root flow scripts tile_trunk.tcl]
source [file join $::project_root flow scripts clock_groups.tcl]

# Trunk geometry
# The PLL sits at the east end, so the spine runs straight west from the clock mux under the tiles' clk pins,
# with one buffer above each tile's tap. A balanced tree from the centre doubled the wire to the far tile (7.3 mm
# from the mux either way) and put two branches on one buffer. The nearer taps are delayed to the farthest one.
set trunk_buffer sky130_fd_sc_hd__clkbuf_16
set spine_inverter sky130_fd_sc_hd__clkinv_16
set branch_buffer sky130_fd_sc_hd__clkbuf_8
set long_delay_cell sky130_fd_sc_hd__clkdlybuf4s25_2
set short_delay_cell sky130_fd_sc_hd__clkbuf_2
set pin_driver_cell sky130_fd_sc_hd__clkbuf_16
set trunk_spacing 2400.0
# Depths of the spine and the taps under the tiles' south edge, um
set spine_depth 44.0
set tap_depth 26.0
# Clock slew kept at ss before routing, with margin below the 0.5 ns limit
set clock_slew_limit 0.35
# A split's way to its far half is repeated at this spacing. At 1000 um the ref_clk port's clkbuf_8 drove 950 um
# to its one split buffer, at 0.51 ns of slew at ss on the routed strip.
set clock_repeat_spacing 600.0
set gate_group_size 4
set direct_gate_fanout 30

# Balance tolerances, ns
# The tolerance stays above half of one short stage. At 0.10 ns, the slow-corner ECO on release 1.0's routed strip
# left leaves up to 0.17 ns past its target, where a clkbuf_2 stage overshot the window either way, and the flat
# clock-tree check read 6.030 ns of insertion and 0.717 ns of skew at ss (5.804 and 0.665 ns at 0.15 ns).
set balance_tolerance 0.15
# The tiles' registers are held closer below the target: the strip's paths into the tiles (the mask in use and the
# settings) are its longest. In run 15 the balancing left tile 3's registers 0.147 ns under the target of 5.044 ns, and
# the flat timing check read -0.209 ns of setup at ss from u_registers/active_mask[56] into tile 3, where sign-off's
# timing of the strip with the tile's Liberty read +0.190 ns.
set tile_balance_tolerance 0.05
set long_delay_threshold 0.65
# A column's tap is delayed in these cells while its branches all lack more than the floor
set tap_delay_cell sky130_fd_sc_hd__clkdlybuf4s50_1
set tap_delay_floor 0.45
# Trim cells for the farthest delay stage, and the window that the trim aims at below the latest branch
set trim_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_1
  sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_1 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_1}
set trim_window 0.10

# A macro pin's first stage, its clkbuf_16 driver, takes about 0.35 ns at ss
set pin_driver_threshold 0.2

proc tile_inst {tile} {
  return [[ord::get_db_block] findInst u_tile$tile]
}

proc tile_origin_x {tile} {
  return [microns [[[tile_inst $tile] getBBox] xMin]]
}

proc tile_south_y {tile} {
  return [microns [[[tile_inst $tile] getBBox] yMin]]
}

proc trunk_tap_x {tile} {
  set box [[[tile_inst $tile] findITerm clk] getBBox]
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Output pin of a clock buffer or inverter
proc output_iterm {inst} {
  set iterm [$inst findITerm X]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm Y]
  }
  return $iterm
}

# Place one clock buffer or inverter between two nets
proc add_clock_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [output_iterm $inst] connect $output_net
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Repeat a clock net along a straight line, stages at equal spacing
proc repeat_clock_net {prefix input_net x0 y0 x1 y1 {master ""} {spacing ""}} {
  global trunk_buffer trunk_spacing
  if {$master eq ""} {
    set master $trunk_buffer
  }
  if {$spacing eq ""} {
    set spacing $trunk_spacing
  }
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing)))}]
  set net $input_net
  for {set index 1} {$index <= $count} {incr index} {
    set fraction [expr {double($index) / $count}]
    set x [expr {$x0 + ($x1 - $x0) * $fraction}]
    set y [expr {$y0 + ($y1 - $y0) * $fraction}]
    set net [add_clock_buffer "${prefix}_$index" $master $net $x $y]
  }
  return $net
}

# Count the inverters between two nets of the spine
proc spine_inversions {net} {
  set count 0
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $count
    }
    set inst [$driver getInst]
    if {![regexp {^clock_(root|spine)} [$inst getName]]} {
      return $count
    }
    if {[[$driver getMTerm] getName] eq "Y"} {
      incr count
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Column of a sink by its x position, each column from the middle of one tile gap to the next
proc sink_column {iterm} {
  set box [[$iterm getInst] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set column 0
  for {set tile 1} {$tile < 4} {incr tile} {
    if {$x >= [expr {([tile_origin_x $tile] + [microns [[[tile_inst [expr {$tile - 1}]] getBBox] xMax]]) / 2}]} {
      set column $tile
    }
  }
  return $column
}

# The SRAM row: south and north edges, um, and the gaps between its macros along x
proc sram_row {} {
  set south {}
  set north {}
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sky130_sram_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set south [expr {$south eq "" ? [microns [$box yMin]] : min($south, [microns [$box yMin]])}]
    set north [expr {$north eq "" ? [microns [$box yMax]] : max($north, [microns [$box yMax]])}]
    lappend spans [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  if {![llength $spans]} {
    error "clock trunk: no SRAM in the strip"
  }
  set gaps {}
  set spans [lsort -real -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    set west [lindex $spans [expr {$i - 1}] 1]
    set east [lindex $spans $i 0]
    if {$east > $west} {
      lappend gaps [list $west $east]
    }
  }
  return [list $south $north $gaps]
}

# Middle of the gap between SRAMs nearest to x
proc sram_gap_x {x gaps} {
  set best ""
  foreach gap $gaps {
    set middle [expr {([lindex $gap 0] + [lindex $gap 1]) / 2.0}]
    if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
      set best $middle
    }
  }
  if {$best eq ""} {
    error "clock trunk: no gap between the SRAMs"
  }
  return $best
}

proc is_clock_gate {inst} {
  return [string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]
}

proc build_clock_trunk {} {
  global trunk_buffer branch_buffer gate_group_size direct_gate_fanout
  global clock_trunk_sram_pins clock_trunk_gates
  set block [ord::get_db_block]

  # Find the core clock at the test mux
  set mux [$block findInst u_clock_gen/u_clock_mux/u_cell]
  set clock_net [[$mux findITerm X] getNet]
  set mux_box [$mux getBBox]
  set mux_x [microns [$mux_box xMin]]
  set mux_y [microns [$mux_box yMax]]

  # Place the forwarded AXI clock's gate at its port on the west edge
  # Placed by the placer, it drove the port over a long wire, at 1.02 ns of slew at ss.
  set aclk_gate [[trunk_gate_iterm "u_clock_gen/u_aclk_gate/*" CLK] getInst]
  set port_box [[$block findBTerm s_axi_aclk] getBBox]
  $aclk_gate setLocation [expr {[$port_box xMax] + [dbu 12.0]}] [$port_box yMin]
  $aclk_gate setPlacementStatus PLACED

  # Sort the sinks by column and kind
  # SRAM clock pins are left off the tree builder's nets and get buffers of their own afterwards, because it
  # builds them a macro tree that arrives well ahead of the registers. Clock gates hang off the tap on short
  # feeds of their own, so that a gated register is no deeper than an ungated one.
  set clock_trunk_sram_pins {}
  set clock_trunk_gates {}
  array set column_sinks {0 {} 1 {} 2 {} 3 {}}
  array set column_gates {0 {} 1 {} 2 {} 3 {}}
  array set tile_pins {}
  array set fe_gates {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^u_tile([0-3])$} $name -> tile]} {
      set tile_pins($tile) $iterm
    } elseif {[regexp {u_fe_gate([0-3])/} $name -> tile]} {
      set fe_gates($tile) $iterm
    } elseif {[[$inst getMaster] isBlock]} {
      lappend clock_trunk_sram_pins [list $name [[$iterm getMTerm] getName]]
    } elseif {[is_clock_gate $inst]} {
      if {![regexp {u_aclk_gate|u_fe_gate} $name]} {
        move_to_sinks $inst [[$inst findITerm GCLK] getNet]
      }
      lappend column_gates([sink_column $iterm]) $iterm
      lappend clock_trunk_gates $name
    } else {
      lappend column_sinks([sink_column $iterm]) $iterm
    }
  }
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
    }
  }
  puts "clock trunk: [llength [concat {*}[array get column_sinks]]] leaf sinks,\
    [llength $clock_trunk_gates] clock gates, [llength $clock_trunk_sram_pins] SRAM clock pins"

  lassign [sram_row] row_south row_north row_gaps
  set row_middle [expr {($row_south + $row_north) / 2.0}]

  # Root at the mux and spine west to the last tap
  set spine_y [expr {[tile_south_y 0] - $::spine_depth}]
  set tap_y [expr {[tile_south_y 0] - $::tap_depth}]
  set root_x [expr {$mux_x - 12.0}]
  # Build the root and spine of inverters
  # At the slow corner a clkinv_16 drives a spine segment in about 0.37 ns where a clkbuf_16 takes 0.63, and
  # each tap restores the polarity that its spine net has.
  set net [add_clock_buffer clock_root $::spine_inverter $clock_net $root_x $mux_y]
  set x $root_x
  set y $mux_y
  array set spine_net {}
  foreach tile {3 2 1} {
    set net [repeat_clock_net clock_spine$tile $net $x $y [trunk_tap_x $tile] $spine_y $::spine_inverter]
    set spine_net($tile) $net
    set x [trunk_tap_x $tile]
    set y $spine_y
  }
  # Tile 0's tap hangs off the spine's last net behind one more inverter halfway
  # Fed from the last spine inverter at tile 1, 1.9 mm away, with tile 1's tap on the same net, the tap's input
  # reached 0.636 ns of slew at ss in run 13's sign-off (limit 0.5) and 0.96 ns in OpenROAD's extraction of a routed
  # trial with the 260 x 240 um register box.
  set spine_net(0) [repeat_clock_net clock_spine0 $spine_net(1) $x $y \
    [expr {($x + [trunk_tap_x 0]) / 2.0}] $spine_y $::spine_inverter]

  foreach tile {0 1 2 3} {
    # Tap under the tile's clk pin
    # The tap buffer keeps the branches' wires off the spine, which took the far tile from 3.8 to 5.3 ns
    # without it. With only the branch buffers on the spine, the far tap still came out 0.4 ns later.
    set tap_master [expr {[spine_inversions $spine_net($tile)] % 2 ? $::spine_inverter : $trunk_buffer}]
    set tap [add_clock_buffer clock_tap$tile $tap_master $spine_net($tile) [trunk_tap_x $tile] $tap_y]
    $tile_pins($tile) connect $tap

    # Ungated registers of the column behind two roots, one for each side of the SRAM row
    # With one root, the tree builder's upper levels joined registers north and south of the row on one net,
    # and the global route took such nets round the SRAMs: in run 14, column 0's nets came out at two to three
    # times their pins' half perimeter (2,621 um for 803), its leaves at 6.008 ns at ss before the routed ECO's
    # balancing, which balanced every branch to 5.858 ns, and the flat clock-tree check read 6.730 ns of insertion
    # at ss. The south root sits under the SRAM gap nearest the tap, so that only its feed crosses the row.
    # The south roots hang on a buffer beside the tap, which drives the wire down the SRAM gap. With them on the tap
    # itself, tile 2's tap net (2.1 mm of wire with the front-end feed) reached 0.536 ns of slew at ss in run 15's
    # sign-off (limit 0.5). A second tap on the spine net instead took the spine's own slew to 0.61 ns in the global
    # route's estimate, since a tap inverter's input is 38 fF; the buffer costs the south branches one stage, which
    # the balancing evens out.
    set south_tap [add_clock_buffer clock_tap${tile}_south $trunk_buffer $tap \
      [expr {[trunk_tap_x $tile] - 12.0}] $tap_y]
    set leaf [add_clock_buffer clock_leaf$tile $trunk_buffer $tap [trunk_tap_x $tile] [expr {$tap_y - 12.0}]]
    set south_leaf [add_clock_buffer clock_south$tile $trunk_buffer $south_tap \
      [sram_gap_x [trunk_tap_x $tile] $row_gaps] [expr {$row_south - 14.0}]]
    set south_count 0
    foreach iterm $column_sinks($tile) {
      set box [[$iterm getInst] getBBox]
      if {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] < $row_middle} {
        $iterm connect $south_leaf
        incr south_count
      } else {
        $iterm connect $leaf
      }
    }
    puts "clock trunk: column $tile, [expr {[llength $column_sinks($tile)] - $south_count}] sinks north of the SRAM row\
      and $south_count south"

    # Clock gates on a feed of their own, one for each side of the SRAM row
    # A gate with a large tree takes the feed directly. Small gates go in groups by x, each group on a buffer at
    # its centre, which costs a stage that their shallow trees make up. Gates south of the row have their feed under
    # the SRAM gap, as the south leaves do: fed from north of the row, u_counter0's drain gate had a feed net that
    # the global route took round bank 0's west end (a guide box 611 um over its pins' in run 14 and in a trial).
    set feeds(north) [add_clock_buffer clock_gates$tile $trunk_buffer $tap [expr {[trunk_tap_x $tile] + 12.0}] \
      [expr {$tap_y - 12.0}]]
    set side_gates(north) {}
    set side_gates(south) {}
    foreach iterm $column_gates($tile) {
      # The AXI registers' tree spans the whole register file and is the deepest, so their gate takes the tap
      if {[regexp {u_axi_gate} [[$iterm getInst] getName]]} {
        $iterm connect $tap
        continue
      }
      set box [[$iterm getInst] getBBox]
      set side [expr {[microns [expr {([$box yMin] + [$box yMax]) / 2}]] < $row_middle ? "south" : "north"}]
      lappend side_gates($side) $iterm
    }
    if {[llength $side_gates(south)]} {
      set feeds(south) [add_clock_buffer clock_gates${tile}_south $trunk_buffer $south_tap \
        [expr {[sram_gap_x [trunk_tap_x $tile] $row_gaps] + 12.0}] [expr {$row_south - 14.0}]]
    }
    set group 0
    foreach side {north south} {
      set feed $feeds($side)
      set gates {}
      foreach iterm $side_gates($side) {
        set fanout [llength [[[[$iterm getInst] findITerm GCLK] getNet] getITerms]]
        if {$fanout > $direct_gate_fanout} {
          $iterm connect $feed
          continue
        }
        set box [[$iterm getInst] getBBox]
        lappend gates [list [microns [$box xMin]] [microns [$box yMin]] $iterm]
      }
      set gates [lsort -real -index 0 $gates]
      while {[llength $gates]} {
        set members [lrange $gates 0 [expr {$gate_group_size - 1}]]
        set gates [lrange $gates $gate_group_size end]
        set x 0.0
        set y 0.0
        foreach member $members {
          set x [expr {$x + [lindex $member 0]}]
          set y [expr {$y + [lindex $member 1]}]
        }
        set count [llength $members]
        set group_net [add_clock_buffer clock_gates${tile}_$group $trunk_buffer $feed \
          [expr {$x / $count}] [expr {$y / $count - 6.0}]]
        foreach member $members {
          [lindex $member 2] connect $group_net
        }
        incr group
      }
    }
    puts "clock trunk: column $tile, [llength $side_gates(north)] clock gates north of the SRAM row and\
      [llength $side_gates(south)] south"
    unset feeds

    # Front-end clock gate in the tile's west channel, fed along the spine
    set gate_x [expr {[tile_origin_x $tile] - 11.5}]
    # A buffer beside the tap takes the feed's wire off the tap's net, which the split pass cut in two otherwise
    set fe_root [add_clock_buffer clock_fe$tile $trunk_buffer $tap [expr {[trunk_tap_x $tile] - 24.0}] $tap_y]
    set fe [repeat_clock_net clock_fe$tile $fe_root [expr {[trunk_tap_x $tile] - 24.0}] $tap_y $gate_x $tap_y]
    $fe_gates($tile) connect $fe
    [$fe_gates($tile) getInst] setLocation [dbu [expr {$gate_x - 4.0}]] [dbu [expr {$tap_y + 8.0}]]
  }

  # Leaf trees below the column roots, the clock gates and the sequencer's mux
  # The tree builder put two levels and a split under each root (column 1's south registers sat seven stages below
  # the tap in run 22), so the strip clusters its own leaves as the tile does.
  foreach tile {0 1 2 3} {
    build_leaf_tree [$block findNet clock_leaf${tile}_net]
    build_leaf_tree [$block findNet clock_south${tile}_net]
  }
  foreach name $clock_trunk_gates {
    if {![regexp {u_aclk_gate} $name]} {
      build_leaf_tree [[[$block findInst $name] findITerm GCLK] getNet]
    }
  }
  set reference_mux [$block findInst u_clock_gen/u_reference_mux/u_cell]
  if {$reference_mux ne "NULL"} {
    build_leaf_tree [[$reference_mux findITerm X] getNet]
  }

  # Put each gate behind another gate's tree at the centre of its registers, with a leaf tree of its own
  # PLL_CFG's gate sits on an axi_clk leaf. Driving its nine registers itself, it gave them 153.4 ps of clock slew at
  # tt in run 24's first routed strip (limit 150).
  foreach inst [$block getInsts] {
    if {[is_clock_gate $inst] && [lsearch -exact $clock_trunk_gates [$inst getName]] < 0 &&
        ![regexp {u_fe_gate} [$inst getName]]} {
      move_to_sinks $inst [[$inst findITerm GCLK] getNet]
      puts "clock trunk: [$inst getName] behind a gate's tree, at the centre of its registers"
      build_leaf_tree [[$inst findITerm GCLK] getNet]
    }
  }
}

# Put a clock gate at the centre of its registers
# The placer leaves a gate where its enable logic pulls it: u_counter0's drain gate stood 500 um from its 64
# registers in a trial on run 22's placement, and its output stage took 0.66 ns at ss.
proc move_to_sinks {inst net} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count} {
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
  }
}

# Span of a group of points, half the perimeter of their box
proc group_span {items} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Clusters of at most a count of points, each within the span, by halving the longer side of any that is not
proc span_clusters {items size span} {
  if {[llength $items] <= 1 || ([llength $items] <= $size && [group_span $items] <= $span)} {
    return [list $items]
  }
  set halves [tile_tree_split $items 2]
  return [concat [span_clusters [lindex $halves 0] $size $span] [span_clusters [lindex $halves 1] $size $span]]
}

# Leaves and branches below a clock net
# The net's registers and SRAM pins are clustered into leaves of at most leaf_tree_sinks within leaf_tree_span, so
# that no leaf net runs far on the low layers, and the leaves into branches of at most leaf_tree_branch_leaves. A net
# with one leaf keeps its registers, and a net with few leaves drives them directly.
proc build_leaf_tree {net} {
  global leaf_tree_sinks leaf_tree_span leaf_tree_branch_leaves leaf_tree_cell
  set sinks {}
  # A clock gate below the net is a branch of its own, balanced at its own clock pin, and hangs on the net's top
  # level. Clustered with registers, PLL_CFG's gate shared an axi_clk leaf with four of them, which made that leaf
  # an inner buffer that the leaf pass never balanced: its registers came 0.6 ns before the rest of the AXI gate's
  # group, and the flat check read 0.955 ns of skew at ss (run 24).
  set gates {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_clock_gate [$iterm getInst]]} {
      lappend gates $iterm
      continue
    }
    set box [$iterm getBBox]
    lappend sinks [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
  }
  set name [$net getName]
  regsub -all {[^A-Za-z0-9_]} $name _ name
  if {![llength $sinks]} {
    return
  }
  set leaves [span_clusters $sinks $leaf_tree_sinks $leaf_tree_span]
  # A clock gate's own output stage drives no registers: ten queue entries on one gate saw 176.9 ps of clock slew at
  # tt in run 23 (limit 150)
  set driver [$net getFirstOutput]
  set buffered [expr {$driver ne "NULL" && [string match *clkbuf* [[[$driver getInst] getMaster] getName]]}]
  if {[llength $leaves] <= 1 && $buffered} {
    puts "clock trunk: [$net getName] drives its [llength $sinks] sinks itself"
    return
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }
  set leaf_points {}
  foreach group $leaves {
    lappend leaf_points [concat [tile_tree_centre $group] [list $group]]
  }

  # Give a gate or mux whose leaves lie far off a buffer at its output, and repeaters toward them
  # Driving its branches itself, u_counter1's drain gate gave them 0.654 ns of slew at ss, and the relock sequencer's
  # mux, 6 mm east of its leaves, 3.091 ns (run 24's first routed strip; limit 0.5 ns).
  set top_net $net
  if {!$buffered && $driver ne "NULL"} {
    set driver_box [[$driver getInst] getBBox]
    set driver_x [microns [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]]
    set driver_y [microns [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]]
    if {[group_span [concat [list [list $driver_x $driver_y]] $leaf_points]] > $leaf_tree_span} {
      lassign [tile_tree_centre $leaf_points] centre_x centre_y
      set distance [expr {abs($centre_x - $driver_x) + abs($centre_y - $driver_y)}]
      set stages [expr {max(1, int(ceil($distance / $::leaf_tree_repeat_length)))}]
      for {set stage 0} {$stage < $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set top_net [tile_tree_cell clkbuf_${name}_drive$stage $leaf_tree_cell $top_net \
          [expr {$driver_x + ($centre_x - $driver_x) * $fraction}] [expr {$driver_y + ($centre_y - $driver_y) * $fraction}]]
      }
      set buffered 1
      puts "clock trunk: [$net getName] drives its leaves through $stages buffers over [format %.0f $distance] um"
    }
  }
  # A clock gate drives at most a few loads, since its output stage is small: u_counter0's drain gate drove nine
  # leaves over 700 um at 0.77 ns of slew at ss
  # So does the relock sequencer's mux: driving its six leaves itself, it saw 831 fF and the leaves 3.8 ns of slew
  # at ss (run 23)
  foreach gate $gates {
    if {$top_net ne $net} {
      $gate disconnect
      $gate connect $top_net
    }
  }
  set branch_leaves $leaf_tree_branch_leaves
  if {!$buffered} {
    set branch_leaves [expr {max(1, $::leaf_tree_gate_loads - [llength $gates])}]
  }
  set branches [list $leaf_points]
  if {[llength $leaf_points] > $branch_leaves} {
    set branches [tile_tree_split $leaf_points [expr {int(ceil(double([llength $leaf_points]) / $branch_leaves))}]]
  }
  set leaf_index 0
  set branch_index 0
  foreach branch $branches {
    set branch_net $top_net
    if {[llength $branches] > 1} {
      lassign [tile_tree_centre $branch] x y
      set branch_net [tile_tree_cell clkbuf_${name}_branch$branch_index $leaf_tree_cell $top_net $x $y]
      incr branch_index
    }
    foreach leaf $branch {
      lassign $leaf x y group
      set leaf_net [tile_tree_cell clkbuf_${name}_leaf$leaf_index $leaf_tree_cell $branch_net $x $y]
      incr leaf_index
      foreach sink $group {
        [lindex $sink 2] connect $leaf_net
      }
    }
  }
  puts "clock trunk: [$net getName], [llength $sinks] sinks in $leaf_index leaves and $branch_index branches"
}

# Net of a tile's tap
proc tap_net {tile} {
  return [[output_iterm [[ord::get_db_block] findInst clock_tap$tile]] getNet]
}

# Net of a tile's second tap, which feeds the column's roots south of the SRAM row
proc south_tap_net {tile} {
  return [[output_iterm [[ord::get_db_block] findInst clock_tap${tile}_south]] getNet]
}

# Gate pin of a clock gate found by its instance path
proc trunk_gate_iterm {pattern pin} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [$inst findITerm GATE] ne "NULL"} {
      return [$inst findITerm $pin]
    }
  }
  error "clock trunk: no clock gate matches $pattern"
}

# Registers and SRAM pins below a net, through buffers and gates
proc clock_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {clkbuf|clkdlybuf|sdlclkp} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

# Latest of the leaf groups below a net, each group the mean over the registers and SRAM pins of one net, less
# the delay stages in front of its leaf buffer
# A branch is judged by its latest leaf, since the leaf pass can delay a leaf but not take one earlier than its
# own stages allow: judged by their mean, column 2's registers were on time while two of its leaves came 0.2 ns
# past the target with no stage to take back, and the tiles and the other columns stayed early (1.0 ns of skew
# at ss, flat, in the f78b81d run). The leaf's own stages are left out, since the leaf pass takes them back: with
# them in, two leaves of columns 0 and 1 that the pass before routing had delayed by 0.56 and 0.71 ns came out at
# 5.87 ns on the routed strip, and the ECO balanced every branch up to them (run at 172a2ad from closure run 2's
# placement; on its routed database this rule gave a target of 5.53 ns).
proc late_leaf_arrival {net} {
  set latest -1e30
  set start $net
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {clkbuf|clkdlybuf|sdlclkp} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $sinks]} {
      set arrival [mean_arrival $sinks]
      set driver [[$net getFirstOutput] getInst]
      if {$net ne $start && [regexp {^(clkbuf_|clock_split)} [$driver getName]]} {
        set arrival [expr {$arrival - [chain_delay [$driver findITerm A]]}]
      }
      set latest [expr {max($latest, $arrival)}]
    }
  }
  if {$latest < -1e20} {
    error "clock trunk: no sinks below [$start getName]"
  }
  return $latest
}

proc mean_arrival {pin_names} {
  set total 0.0
  foreach name $pin_names {
    set total [expr {$total + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pin_names]}]
}

# Head of a load pin's delay chain, the stage farthest from the pin, or NULL
proc chain_head {iterm} {
  set head NULL
  set load $iterm
  while 1 {
    set driver [[$load getNet] getFirstOutput]
    set driver_inst [$driver getInst]
    if {![string match clock_delay* [$driver_inst getName]] || [llength [[$load getNet] getITerms]] != 2} {
      return $head
    }
    set head $driver_inst
    set load [$driver_inst findITerm A]
  }
}

# Put a delay stage in front of a load pin
# Stages are added at the head of the chain, so that the first one stays the pin's driver. A macro's clock pin
# gets a clkbuf_16 as that driver: a small cell there cost 0.5 ns, and a clkbuf_8 0.86 ns of slew at ss, on the tile's pin load.
set delay_count 0
proc delay_pin {iterm master} {
  global delay_count pin_driver_cell
  set head [chain_head $iterm]
  if {$head eq "NULL"} {
    set load $iterm
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set master $pin_driver_cell
    }
  } else {
    set load [$head findITerm A]
  }
  set box [$load getBBox]
  set x [microns [$box xMin]]
  set y [expr {[microns [$box yMin]] - 6.0}]
  set input_net [$load getNet]
  $load disconnect
  # Skip names that an earlier session took
  while {[[ord::get_db_block] findInst clock_delay$delay_count] ne "NULL"} {
    incr delay_count
  }
  set output_net [add_clock_buffer clock_delay$delay_count $master $input_net $x $y]
  incr delay_count
  $load connect $output_net
}

# Put a delay stage ahead of a feed, beside the cell that drives it
# A feed's own wire can be long (down an SRAM gap), so it gets a clkbuf_16 of its own beside the tap first, and
# the stages go ahead of that driver. A clkdlybuf4s25_2 on the wire itself took 1.06 ns (trial 7).
proc feed_driver {iterm} {
  global delay_count trunk_buffer feed_drivers
  set input_net [$iterm getNet]
  set box [[[$input_net getFirstOutput] getInst] getBBox]
  while {[[ord::get_db_block] findInst clock_delay$delay_count] ne "NULL"} {
    incr delay_count
  }
  set feed_drivers([[$iterm getInst] getName]) clock_delay$delay_count
  $iterm disconnect
  set driven [add_clock_buffer clock_delay$delay_count $trunk_buffer $input_net [microns [$box xMin]] \
    [expr {[microns [$box yMin]] - 8.0}]]
  incr delay_count
  $iterm connect $driven
}

proc delay_feed {iterm master} {
  global delay_count feed_drivers
  set driver [[ord::get_db_block] findInst $feed_drivers([[$iterm getInst] getName])]
  set iterm [$driver findITerm A]
  set input_net [$iterm getNet]
  set driver [[$input_net getFirstOutput] getInst]
  set box [$driver getBBox]
  set x [expr {[microns [$box xMin]] + 6.0 * ($delay_count % 5)}]
  set y [expr {[microns [$box yMin]] - 8.0}]
  $iterm disconnect
  while {[[ord::get_db_block] findInst clock_delay$delay_count] ne "NULL"} {
    incr delay_count
  }
  set output_net [add_clock_buffer clock_delay$delay_count $master $input_net $x $y]
  incr delay_count
  $iterm connect $output_net
}

# Take back some delay from a load pin's chain
# A short head stage, or a macro pin's driver left alone, is removed, and a long one becomes short. Returns 0 when the chain has no stage to give.
proc undelay_pin {iterm lateness} {
  global short_delay_cell
  set head [chain_head $iterm]
  if {$head eq "NULL"} {
    return 0
  }

  if {[[$head getMaster] getName] ni [list $short_delay_cell $::pin_driver_cell]} {
    $head swapMaster [[ord::get_db] findMaster $short_delay_cell]
    return 1
  }

  # Leave a short stage in place that would overshoot by more than it now misses
  set head_delay [expr {[get_property [get_pins "[$head getName]/X"] arrival_max_rise] -
                        [get_property [get_pins "[$head getName]/A"] arrival_max_rise]}]
  if {$lateness < $head_delay / 2.0} {
    return 0
  }
  set input_net [[$head findITerm A] getNet]
  set output_net [[$head findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $head
  odb::dbNet_destroy $output_net
  return 1
}

# Take a delay stage out of its chain
proc remove_stage {inst} {
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm X] getNet]
  foreach load [$output_net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Delay branches until each arrival, from its command, reaches the target
# Each pass adds at most one stage to each branch, long or short by the time still missing, or takes one back
# from a branch that came out late, and measures again. Adding several long stages at once overshot by up to
# 0.8 ns. Items are lists of label, load pin and arrival command.
proc balance_branches {items target} {
  global balance_tolerance long_delay_cell short_delay_cell long_delay_threshold pin_driver_threshold
  array set stages {}
  for {set pass 0} {$pass < 16} {incr pass} {
    update_clock_parasitics
    set changed 0
    foreach item $items {
      lassign $item label iterm command
      set arrival [{*}$command]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        error "clock trunk: no clock arrival for $label"
      }
      set shortfall [expr {$target - $arrival}]
      set tolerance [expr {[regexp {^tile [0-3] registers$} $label] ? $::tile_balance_tolerance : $balance_tolerance}]
      set first_at_macro [expr {[chain_head $iterm] eq "NULL" && [[[$iterm getInst] getMaster] isBlock]}]
      if {$shortfall > $tolerance && !($first_at_macro && $shortfall < $pin_driver_threshold)} {
        delay_pin $iterm [expr {$shortfall > $long_delay_threshold ? $long_delay_cell : $short_delay_cell}]
        incr stages($label)
        set changed 1
      } elseif {-$shortfall > $balance_tolerance && $pass < 12 && [undelay_pin $iterm [expr {-$shortfall}]]} {
        incr stages($label) -1
        set changed 1
      }
    }
    if {!$changed} {
      break
    }
  }
  update_clock_parasitics
  foreach item $items {
    lassign $item label iterm command
    puts [format "clock trunk: %-44s %.3f ns against %.3f, %d stages" $label [{*}$command] $target \
      [expr {[info exists stages($label)] ? $stages($label) : 0}]]
  }
}

# Stage delay of each trim cell, measured on one chain's farthest stage
# A swap leaves the estimated wires of the cell's nets stale until they are estimated again, so the delays are
# measured once here with new parasitics for each cell, and the trim picks cells by them.
proc trim_cell_delays {head} {
  global trim_cells
  set original [[$head getMaster] getName]
  set delays {}
  foreach master $trim_cells {
    $head swapMaster [[ord::get_db] findMaster $master]
    update_clock_parasitics
    dict set delays $master [stage_delay $head]
  }
  $head swapMaster [[ord::get_db] findMaster $original]
  update_clock_parasitics
  return $delays
}

proc stage_delay {inst} {
  return [expr {[get_property [get_pins "[$inst getName]/X"] arrival_max_rise] -
    [get_property [get_pins "[$inst getName]/A"] arrival_max_rise]}]
}

# Give each branch's farthest delay stage the delay cell that brings it nearest the target
# A cell's delay depends on the stage it drives, so the table is scaled by the head's own delay against the table's
# figure for its cell, and the trim runs three times on new estimates.
proc trim_branches {items target} {
  set delays {}
  for {set round 0} {$round < 3} {incr round} {
    set heads {}
    set bare {}
    foreach item $items {
      set head [chain_head [lindex $item 1]]
      if {$head eq "NULL"} {
        lappend bare [list $item [{*}[lindex $item 2]]]
      } elseif {[[$head getMaster] getName] ne $::pin_driver_cell} {
        lappend heads [list $item $head [stage_delay $head] [{*}[lindex $item 2]]]
      }
    }
    if {![llength $heads]} {
      return
    }
    if {![dict size $delays]} {
      set delays [trim_cell_delays [lindex $heads 0 1]]
      puts "clock trunk: trim cells [join [lmap {master delay} $delays {format "%s %.3f" [string map {sky130_fd_sc_hd__ ""} $master] $delay}] {, }] ns"
    }
    set shortest [tcl::mathfunc::min {*}[dict values $delays]]
    set trimmed 0

    # Give an early branch without a stage its first one, and take a late branch's only stage away
    foreach entry $bare {
      lassign $entry item arrival
      set iterm [lindex $item 1]
      if {$target - $arrival > 0.6 * $shortest && !([[[$iterm getInst] getMaster] isBlock])} {
        set best ""
        dict for {master cell_delay} $delays {
          if {$best eq "" || abs($cell_delay - ($target - $arrival)) < abs([dict get $delays $best] - ($target - $arrival))} {
            set best $master
          }
        }
        delay_pin $iterm $best
        incr trimmed
      }
    }
    foreach entry $heads {
      lassign $entry item head delay arrival
      if {$delay + $target - $arrival < 0.4 * $shortest} {
        remove_stage $head
        incr trimmed
      }
    }
    update_clock_parasitics
    set heads [lmap entry $heads {
      set head [chain_head [lindex $entry 0 1]]
      if {$head eq "NULL"} continue
      list [lindex $entry 0] $head [stage_delay $head] [{*}[lindex $entry 0 2]]
    }]
    foreach entry $heads {
      lassign $entry item head delay arrival
      set current [[$head getMaster] getName]
      set scale 1.0
      if {[dict exists $delays $current] && [dict get $delays $current] > 0} {
        set scale [expr {$delay / [dict get $delays $current]}]
      }
      set wanted [expr {$delay + $target - $arrival}]
      set best $current
      set best_miss [expr {abs($target - $arrival)}]
      dict for {master cell_delay} $delays {
        set miss [expr {abs($cell_delay * $scale - $wanted)}]
        if {$miss < $best_miss - 0.005} {
          set best $master
          set best_miss $miss
        }
      }
      if {$best ne $current} {
        $head swapMaster [[ord::get_db] findMaster $best]
        incr trimmed
      }
    }
    update_clock_parasitics
    set low 1e30
    set high -1e30
    foreach item $items {
      set arrival [{*}[lindex $item 2]]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
    puts [format "clock trunk: trim round %d, %d of %d branches trimmed toward %.3f ns, now %.3f to %.3f ns" $round \
      $trimmed [llength $items] $target $low $high]
    if {!$trimmed} {
      break
    }
  }
}

proc offset_arrival {pin_name offset} {
  return [expr {[pin_arrival $pin_name] + $offset}]
}

proc tile_arrival {tile insertion} {
  return [expr {[pin_arrival u_tile$tile/clk] + $insertion}]
}

# Latest rising clock at a pin, or at a port's own pin
proc pin_arrival {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $pin_name]]
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e20 || $arrival > 1e20} {
    error "clock trunk: no clock arrival at $pin_name"
  }
  return $arrival
}

proc finish_clock_trunk {} {
  global clock_trunk_sram_pins clock_trunk_gates trunk_buffer branch_buffer
  global sdc_file tile_insertion_file
  set block [ord::get_db_block]

  # Time clock wires as met4
  # The extracted spine of the first pass had about 0.11 fF/um, under the platform's met3 figure that the
  # estimate takes for clocks by default, so the far taps looked later than they were against delay cells.
  set_wire_rc -clock -layer met4
  set ::clock_tree_built 1
  read_sdc $sdc_file

  # Give each SRAM clock pin a buffer beside it, fed from its column's tap
  # A bank has clock pins on both sides of the row, so each side has a feed of its own at the mouth of the SRAM gap
  # below the tap. One feed beside the column's leaf root north of the row had a net to the south pins that the
  # global route took round the SRAMs (a guide box of 1,366 um for pins 857 um apart in a trial from run 14's
  # placement), and one halfway down the gap had it go round too (1,373 um), past the gap's congested north mouth.
  lassign [sram_row] row_south row_north row_gaps
  array set sram_feeds {}
  set index 0
  foreach pin $clock_trunk_sram_pins {
    set iterm [[$block findInst [lindex $pin 0]] findITerm [lindex $pin 1]]
    set column [sink_column $iterm]
    # The pin's buffer goes above the macro, or below it for a pin on its south edge
    set box [$iterm getBBox]
    set macro_box [[$iterm getInst] getBBox]
    if {[microns [$box yMin]] > [microns [$macro_box yMin]] + 1.0} {
      set side north
      set y [expr {[microns [$macro_box yMax]] + 4.0}]
    } else {
      set side south
      set y [expr {[microns [$macro_box yMin]] - 8.0}]
    }
    if {![info exists sram_feeds($column,$side)]} {
      set gap_x [sram_gap_x [trunk_tap_x $column] $row_gaps]
      if {$side eq "north"} {
        set sram_feeds($column,$side) [add_clock_buffer clock_sram$column $trunk_buffer [tap_net $column] \
          [expr {$gap_x - 12.0}] [expr {$row_north + 8.0}]]
      } else {
        set sram_feeds($column,$side) [add_clock_buffer clock_sram${column}_south $trunk_buffer \
          [south_tap_net $column] [expr {$gap_x - 12.0}] [expr {$row_south - 22.0}]]
      }
    }
    set pin_net [add_clock_buffer clock_sram_pin$index $branch_buffer $sram_feeds($column,$side) \
      [microns [$box xMin]] $y]
    $iterm connect $pin_net
    incr index
  }

  # Split slow clock nets below the taps
  # The feeds to spread gate groups and the tree builder's upper levels drove long wires, at up to 0.69 ns of
  # slew at ss. repair_clock_nets cannot leave the spine alone (RSZ-3006 on a dont_touch net).
  split_slow_clock_nets

  move_inner_loads

  # No buffer of the tree drives registers beside another clock cell, since the leaf pass balances only the
  # buffers that drive registers alone
  set mixed {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || ![drives_clock_cell $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_clock_cell [$iterm getInst]]} {
        lappend mixed [$inst getName]
        break
      }
    }
  }
  if {[llength $mixed]} {
    error "clock trunk: [llength $mixed] buffers drive registers beside clock cells: [join $mixed {, }]"
  }
}

# Nets of clock buffers below the taps whose loads see more slew than the limit
proc slow_clock_nets {limit} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![is_clock_cell $inst] || [regexp {^clock_(root|spine)} $name] || [$inst findITerm X] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "" && [get_property $pin slew_max] > $limit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# A group's box (half perimeter) and the way from the driver to the group's centre (Manhattan)
proc part_wire {part dx dy} {
  set cx 0
  set cy 0
  set xs {}
  set ys {}
  foreach load $part {
    incr cx [lindex $load 0]
    incr cy [lindex $load 1]
    lappend xs [lindex $load 0]
    lappend ys [lindex $load 1]
  }
  set cx [expr {$cx / [llength $part]}]
  set cy [expr {$cy / [llength $part]}]
  list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]}] [expr {abs($cx - $dx) + abs($cy - $dy)}]
}

# Split the loads of a clock net in two, each half behind a buffer at its centre
proc split_clock_net {net} {
  global trunk_buffer
  # Each load at its pin, not at its cell's centre
  # A tile's clk pin is on its south edge, and with the tile's centre a split buffer came out inside the tile,
  # was legalized to the north edge and drove its loads under the tile round the tile's end (0.59 ns of slew
  # at ss on the routed strip).
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      lappend loads [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  if {[llength $loads] < 2} {
    puts "clock trunk:   [$net getName] has one load, left as it is"
    return
  }
  # Halve along either axis where the larger half's box is smallest, and of equal ones where the boxes and the
  # ways from the driver to the halves' centres are least in sum
  # Halved at the median load, a net with two loads 1,000 um west of its driver and three beside each other in the
  # east put one of the three in the western half: in run 13 that clock gate (u_queue0's first entry) was reached
  # through a buffer 650 um west of it and came 0.73 ns later than its neighbours, which set the balancing target
  # of the strip. In trials on run 13's placement, halved north from south wherever the loads spanned more than a
  # row in y, the same gate's tap net put a western load and the gates' feed, 940 um apart, in one half, whose
  # buffer between them was split again; judged by the farthest load from its half's centre, by the longest way
  # through a half or by the wire in sum, the split took off one load and left the rest to be split again, a stage
  # deeper each time (column 0's leaves three times, 5.96 ns against 5.29 ns for column 1). With the larger half's
  # box, every slow net was split once and the target came to 5.274 ns. A half with loads north and south of an
  # SRAM has a box at least the SRAM's height, so such a cut wins only where every other cut is as wide (halved by
  # x alone, such a half had its buffer north of the SRAM drive three leaf buffers south of it, 530 um away).
  set driver_box [[[$net getFirstOutput] getInst] getBBox]
  set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
  set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
  set best ""
  foreach axis {0 1} {
    set sorted [lsort -integer -index $axis $loads]
    for {set cut 1} {$cut < [llength $sorted]} {incr cut} {
      set low [part_wire [lrange $sorted 0 [expr {$cut - 1}]] $dx $dy]
      set high [part_wire [lrange $sorted $cut end] $dx $dy]
      set larger [expr {max([lindex $low 0], [lindex $high 0])}]
      set sum [expr {[lindex $low 0] + [lindex $low 1] + [lindex $high 0] + [lindex $high 1]}]
      if {$best eq "" || $larger < [lindex $best 0] || ($larger == [lindex $best 0] && $sum < [lindex $best 1])} {
        set best [list $larger $sum $axis $cut]
      }
    }
  }
  set loads [lsort -integer -index [lindex $best 2] $loads]
  set half [lindex $best 3]
  foreach part [list [lrange $loads 0 [expr {$half - 1}]] [lrange $loads $half end]] {
    if {![llength $part]} {
      continue
    }
    set x 0
    set y 0
    foreach load $part {
      incr x [lindex $load 0]
      incr y [lindex $load 1]
    }
    set count [llength $part]
    set x [expr {$x / $count}]
    set y [expr {$y / $count}]
    # Keep the buffer out of the macros, on the side of the macro that faces the driver
    set driver_box [[[$net getFirstOutput] getInst] getBBox]
    foreach inst [[ord::get_db_block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        if {[$driver_box yMin] < $y} {
          set y [expr {[$box yMin] - [dbu 4.0]}]
        } else {
          set y [expr {[$box yMax] + [dbu 1.0]}]
        }
      }
    }
    while {[[ord::get_db_block] findInst clock_split$::split_count\_1] ne "NULL"} {
      incr ::split_count
    }
    # Repeat the way to a far half, since a few loads at the end of a long wire see its slew as well
    set output [repeat_clock_net clock_split$::split_count $net [microns [$driver_box xMin]] \
      [microns [$driver_box yMin]] [microns $x] [microns $y] $trunk_buffer $::clock_repeat_spacing]
    incr ::split_count
    foreach load $part {
      [lindex $load 2] disconnect
      [lindex $load 2] connect $output
    }
  }
}

set split_count 0
# Each net is split once
# A net whose loads are already the heads of its split halves gains nothing from another split: the scan_clk
# port's net was split in each of four passes, each adding a stage in series on its way to the clock muxes.
array set split_nets {}
proc split_slow_clock_nets {} {
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set nets {}
    foreach net [slow_clock_nets $::clock_slew_limit] {
      if {[info exists ::split_nets([$net getName])]} {
        puts "clock trunk:   [$net getName] split before, left as it is"
      } else {
        lappend nets $net
        set ::split_nets([$net getName]) 1
      }
    }
    puts "clock trunk: [llength $nets] clock nets over $::clock_slew_limit ns of slew, pass $pass"
    foreach net $nets {
      puts "clock trunk:   [$net getName], [llength [$net getITerms]] pins"
    }
    if {![llength $nets]} {
      return
    }
    foreach net $nets {
      split_clock_net $net
    }
  }
}

# Items to balance, each a list of label, load pin and arrival command
# The branches are the tile pins, the ungated leaves of each column, each clock gate, each SRAM clock pin and
# each front-end clock port.
proc clock_branch_items {tile_insertion} {
  set block [ord::get_db_block]
  set items {}
  foreach tile {0 1 2 3} {
    lappend items [list "tile $tile registers" [[tile_inst $tile] findITerm clk] \
      [list tile_arrival $tile $tile_insertion]]
    set leaf [$block findInst clock_leaf$tile]
    lappend items [list "column $tile leaves" [$leaf findITerm A] [list late_leaf_arrival [[$leaf findITerm X] getNet]]]
    set leaf [$block findInst clock_south$tile]
    lappend items [list "column $tile south leaves" [$leaf findITerm A] \
      [list late_leaf_arrival [[$leaf findITerm X] getNet]]]
    # Front-end clock at its port, measured at the gate's output plus the wire to the port
    # With extracted wires loaded, the port's own arrival does not follow stages added ahead of the gate.
    set fe_gate [[trunk_gate_iterm "u_clock_gen/u_fe_gate$tile/*" CLK] getInst]
    set fe_output "[$fe_gate getName]/GCLK"
    set fe_wire [expr {[pin_arrival "fe_clk\[$tile\]"] - [pin_arrival $fe_output]}]
    lappend items [list "fe_clk\[$tile\]" [$fe_gate findITerm CLK] [list offset_arrival $fe_output $fe_wire]]
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[is_clock_gate $inst] && ![regexp {u_aclk_gate|u_fe_gate} $name]} {
      set sinks [clock_sinks [[$inst findITerm GCLK] getNet]]
      if {[llength $sinks]} {
        lappend items [list $name [$inst findITerm CLK] [list late_leaf_arrival [[$inst findITerm GCLK] getNet]]]
      }
    } elseif {[regexp {^clock_sram_pin[0-9]+$} $name]} {
      lappend items [list $name [$inst findITerm A] [list mean_arrival [clock_sinks [[$inst findITerm X] getNet]]]]
    }
  }
  return $items
}

proc is_clock_cell {inst} {
  return [regexp {clkbuf|clkdlybuf|sdlclkp} [[$inst getMaster] getName]]
}

proc drives_clock_cell {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

# Leaf buffers below a clock net, the buffers whose nets drive no other clock cell
proc leaf_buffers_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm X] getNet]
      if {$output eq "NULL"} {
        continue
      }
      if {[drives_clock_cell $output]} {
        lappend pending $output
      } else {
        lappend leaves $inst
      }
    }
  }
  return $leaves
}

# Move registers that hang off an inner buffer of the tree builder or of a split to the nearest leaf below it
# Such registers arrive a stage or two early. A buffer of their own made them 0.3 ns late on the routed strip.
# A read register of u_bank0 left on a split buffer that fed leaf buffers 500 um apart took 227 ps of clock
# slew at tt (limit 150) on the routed strip.
proc move_inner_loads {} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set registers {}
    set inner 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_clock_cell [$iterm getInst]]} {
        set inner 1
      } else {
        lappend registers $iterm
      }
    }
    if {!$inner || ![llength $registers]} {
      continue
    }
    set leaves [leaf_buffers_below $net]
    if {![llength $leaves]} {
      continue
    }
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      set best ""
      set best_distance 1e18
      foreach leaf $leaves {
        set leaf_box [$leaf getBBox]
        set distance [expr {abs([$leaf_box xMin] - [$box xMin]) + abs([$leaf_box yMin] - [$box yMin])}]
        if {$distance < $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      $iterm disconnect
      $iterm connect [[$best findITerm X] getNet]
      incr count
    }
  }
  puts "clock trunk: $count registers moved from inner buffers to leaves"
}

# Leaf buffers, each an item of its own
# A split's last stage that drives registers alone is a leaf too: one such, not balanced, held a readout
# register at 5.07 ns at ss, flat, against a mean of 5.66 ns (f78b81d run). Only the leaves below the taps
# count: taken from every buffer in the strip, the items at 172a2ad held splits of the scan_clk and test_mode
# port nets, whose loads are no core_clk sinks, and the slow-corner ECO put 16 delay stages on each of the five
# that had no arrival at all (test_mode's among them).
proc clock_leaf_items {} {
  set items {}
  set pending {}
  foreach tile {0 1 2 3} {
    lappend pending [tap_net $tile] [south_tap_net $tile]
  }
  array set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[info exists seen([$net getName])]} {
      continue
    }
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![is_clock_cell $inst]} {
        continue
      }
      set output_net NULL
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set output_net [$output getNet]
        }
      }
      if {$output_net eq "NULL"} {
        continue
      }
      if {[drives_clock_cell $output_net]} {
        lappend pending $output_net
        continue
      }
      if {![string match clkbuf_* [$inst getName]] && ![string match clock_split* [$inst getName]]} {
        continue
      }
      set sinks [clock_sinks $output_net]
      if {[llength $sinks]} {
        lappend items [list [$inst getName] [$inst findITerm A] [list mean_arrival $sinks]]
      }
    }
  }
  return $items
}

# Delay of a load pin's chain of stages
proc chain_delay {iterm} {
  set head [chain_head $iterm]
  if {$head eq "NULL"} {
    return 0.0
  }
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins "[$head getName]/A"] arrival_max_rise]}]
}

# Bring every branch to the latest one without its delay stages, then each leaf
# The tile's own tree delay comes from its routed run, at the slow corner. The target is the latest branch
# less its own stages, so that a run on extracted wires can take stages back as well as add them.
proc balance_clock_branches {} {
  global tile_insertion_file
  # The tile's latest register, not its mean, since a tile that comes out late sets the strip's insertion
  set file [open $tile_insertion_file]
  set tile_insertion [lindex [read $file] 3]
  close $file
  if {![string is double -strict $tile_insertion]} {
    error "clock trunk: no latest register arrival in $tile_insertion_file"
  }

  update_clock_parasitics
  if {[file exists $::clock_corrections_file]} {
    uplevel #0 [list source $::clock_corrections_file]
    puts "clock trunk: estimate corrected by group from $::clock_corrections_file"
  }
  set items [correct_items [clock_branch_items $tile_insertion]]
  set target 0.0
  set natural {}
  foreach item $items {
    set arrival [expr {[{*}[lindex $item 2]] - [chain_delay [lindex $item 1]]}]
    lappend natural [list [lindex $item 0] $arrival]
    set target [expr {max($target, $arrival)}]
  }

  # Report the latest branches as built, before any stage
  foreach entry [lrange [lsort -real -decreasing -index 1 $natural] 0 11] {
    puts [format "clock trunk: natural %-44s %.3f ns" {*}$entry]
  }
  # Aim a tolerance under the latest branch
  # A branch is left alone within the tolerance of the target, so with the latest branch as the target the others
  # landed up to 0.15 ns past it: on the routed strip of the run at 172a2ad, the slow-corner ECO with a target of
  # 5.531 ns left registers at up to 5.791 ns, which sign-off's extraction reads about 0.2 ns later still (6.0 ns
  # limit). A tolerance under it, the latest branch itself stays within the tolerance and the others end no later.
  set target [expr {$target - $::balance_tolerance}]
  puts [format "clock trunk: %d branches to %.3f ns, tile tree %.3f ns" [llength $items] $target $tile_insertion]

  # Delay each column at its tap by what all its branches lack
  # Balanced branch by branch, the eastern columns took up to six stages on every branch, and their stacks beside
  # the SRAM pins and taps left the global route congested at the gaps' mouths (trial 2).
  foreach tile {0 1 2 3} {
    set lacking 1e30
    foreach entry $natural item $items {
      set pin [get_pins "[[[lindex $item 1] getInst] getName]/[[[lindex $item 1] getMTerm] getName]"]
      if {[string match "clock_tap$tile*" [clock_group $pin]]} {
        set lacking [expr {min($lacking, $target - [lindex $entry 1])}]
      }
    }
    set tap_input [[[ord::get_db_block] findInst clock_tap$tile] findITerm A]
    set added 0
    while {$lacking - $added > $::tap_delay_floor} {
      set before [pin_arrival "clock_tap$tile/A"]
      delay_pin $tap_input [expr {$lacking - $added > 1.0 ? $::tap_delay_cell : $::long_delay_cell}]
      update_clock_parasitics
      set added [expr {$added + [pin_arrival "clock_tap$tile/A"] - $before}]
    }
    puts [format "clock trunk: column %d lacks %.3f ns at least, %.3f ns added at its tap" $tile $lacking $added]
  }

  # Then each feed below a tap by what all its branches lack, with its stages beside the tap
  # Stages at the branches' own pins stood at the SRAM gaps' north mouths beside the read-address registers, where
  # the global route reported horizontal congestion (trial 6).
  update_clock_parasitics
  array set feed_lacking {}
  foreach item $items {
    set pin [get_pins "[[[lindex $item 1] getInst] getName]/[[[lindex $item 1] getMTerm] getName]"]
    set group [clock_group $pin]
    if {![regexp {^(clock_tap[0-3](_south)?)>(clock_.*)$} $group -> tap - feed]} {
      continue
    }
    set lacking [expr {$target - [{*}[lindex $item 2]]}]
    if {![info exists feed_lacking($feed)] || $lacking < $feed_lacking($feed)} {
      set feed_lacking($feed) $lacking
    }
  }
  foreach feed [lsort [array names feed_lacking]] {
    set input [[[ord::get_db_block] findInst $feed] findITerm A]
    set added 0
    while {$feed_lacking($feed) - $added > $::tap_delay_floor} {
      set before [pin_arrival "$feed/A"]
      if {![info exists ::feed_drivers($feed)]} {
        feed_driver $input
      } else {
        delay_feed $input [expr {$feed_lacking($feed) - $added > 1.0 ? $::tap_delay_cell : $::long_delay_cell}]
      }
      update_clock_parasitics
      set added [expr {$added + [pin_arrival "$feed/A"] - $before}]
    }
    if {$added > 0} {
      puts [format "clock trunk: feed %s lacks %.3f ns at least, %.3f ns added ahead of it" $feed $feed_lacking($feed) $added]
    }
  }
  balance_branches $items $target

  # Even out the leaves
  set leaf_items [correct_items [clock_leaf_items]]
  balance_branches $leaf_items $target

  # Trim each branch and leaf toward the latest branch by the size of its farthest delay stage
  # One clkbuf_2 stage is about 0.3 ns at ss, so the coarse passes leave branches up to 0.15 ns either side of
  # their target. Stages of other delay cells come in finer steps.
  update_clock_parasitics
  set trim_target [expr {$target + $::balance_tolerance - $::trim_window / 2.0}]
  trim_branches $items $trim_target
  trim_branches $leaf_items $trim_target

  # Delay the forwarded AXI clock to the AXI registers
  # The AXI inputs and outputs are timed against s_axi_aclk at its pin, so the pin should see the clock
  # when the registers do.
  set axi_gate [[trunk_gate_iterm "u_clock_gen/u_axi_gate/*" GCLK] getInst]
  set axi_sinks [clock_sinks [[$axi_gate findITerm GCLK] getNet]]
  update_clock_parasitics
  set aclk_gate [[trunk_gate_iterm "u_clock_gen/u_aclk_gate/*" CLK] getInst]
  set aclk_output "[$aclk_gate getName]/GCLK"
  set aclk_wire [expr {[pin_arrival s_axi_aclk] - [pin_arrival $aclk_output]}]
  balance_branches [list [list s_axi_aclk [$aclk_gate findITerm CLK] [list offset_arrival $aclk_output $aclk_wire]]] \
    [mean_arrival $axi_sinks]
}

# Parasitics for each balancing pass: placement estimates, or the extracted wires in an ECO
proc update_clock_parasitics {} {
  if {![info exists ::clock_parasitics_extracted] || !$::clock_parasitics_extracted} {
    estimate_parasitics -placement
  }
}

# Nets of the trunk, from the clock mux to the tile clk pins, the SRAM pins' drivers and the fe_clk ports
proc trunk_nets {} {
  set block [ord::get_db_block]
  array set nets {}
  set starts {}
  foreach tile {0 1 2 3} {
    lappend starts [[tile_inst $tile] findITerm clk]
    # A front-end gate's output net to its port belongs to the trunk as well
    set gate [[trunk_gate_iterm "u_clock_gen/u_fe_gate$tile/*" CLK] getInst]
    set nets([[[$gate findITerm GCLK] getNet] getName]) [[$gate findITerm GCLK] getNet]
    lappend starts [$gate findITerm CLK]
  }
  foreach inst [$block getInsts] {
    if {[regexp {^clock_sram_pin[0-9]+$} [$inst getName]]} {
      lappend starts [$inst findITerm A]
    }
  }
  set mux [$block findInst u_clock_gen/u_clock_mux/u_cell]
  foreach start $starts {
    set net [$start getNet]
    while {$net ne "NULL"} {
      set nets([$net getName]) $net
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [$driver getInst] eq $mux} {
        break
      }
      set input [[$driver getInst] findITerm A]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [lmap name [lsort [array names nets]] {set nets($name)}]
}

# Double spacing on the trunk's met4 against coupling
# Width buys no delay there: a 1.9 mm met5 segment has about 3 ps of RC against its inverter's drive. met5 keeps its
# own spacing of 1.6 um, over five times met4's 0.3 um. Doubled there too, each trunk wire took two of a gcell's two
# met5 tracks beside the supply straps, and the congestion check's global route of run 24's final strip left 11
# horizontal gcells one track over, each on a feed or delay net of the trunk along the SRAM row or the spine; with
# the rule on met4 alone it left none.
proc assign_trunk_rule {} {
  set block [ord::get_db_block]
  if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
    create_ndr -name clock_trunk -spacing {met4 *2} -width {met1 *1 met2 *1 met3 *1 met4 *1 met5 *1}
  }
  set nets [trunk_nets]
  foreach net $nets {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
  puts "clock trunk: [llength $nets] trunk nets with double spacing on met4"
}

# Corrections of the estimate by clock group, from a routed strip
# The placement estimate takes every clock wire as met4. In trial 5 (run 22's placement), sign-off read the south
# branches of column 0 0.24 ns later than the estimate that balanced them and the tiles 0.07 ns earlier, 0.76 ns of
# skew where the estimate gave 0.42. Each branch is balanced on its estimate plus its group's difference.
proc corrected_arrival {correction args} {
  return [expr {[{*}$args] + $correction}]
}

proc correct_items {items} {
  global clock_corrections
  if {![info exists clock_corrections]} {
    return $items
  }
  set corrected {}
  foreach item $items {
    lassign $item label iterm command
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set correction 0.0
    set group [clock_group $pin]
    if {[dict exists $clock_corrections $group]} {
      set correction [dict get $clock_corrections $group]
    }
    lappend corrected [list $label $iterm [list corrected_arrival $correction {*}$command]]
  }
  return $corrected
}

# Latest estimated arrival of each clock group, for the corrections of a later build
proc write_clock_groups {file} {
  global tile_insertion_file
  estimate_parasitics -placement
  set channel [open $tile_insertion_file]
  set tile_latest [lindex [read $channel] 3]
  close $channel
  set pll [get_cells -hierarchical -filter "ref_name == csm_pll"]
  set origin [get_property [get_pins -of_objects $pll -filter "direction == output && name == clk_out"] arrival_max_rise]
  array set latest {}
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {[string match spare_* [get_full_name $pin]] || [string match sky130_sram_* $master]} {
      continue
    }
    if {$master eq "csm_tile"} {
      continue
    }
    lappend sinks [list $pin 0.0]
  }
  foreach inst [get_cells -filter "ref_name =~ sky130_sram_*"] {
    foreach pin [get_pins -of_objects $inst -filter "name =~ clk*"] {
      lappend sinks [list $pin 0.0]
    }
  }
  foreach inst [get_cells -filter "ref_name == csm_tile"] {
    lappend sinks [list [get_pins -of_objects $inst -filter "name == clk"] $tile_latest]
  }
  foreach entry $sinks {
    lassign $entry pin inside
    set group [clock_group $pin]
    if {$group eq ""} {
      continue
    }
    set arrival [expr {[get_property $pin arrival_max_rise] - $origin + $inside}]
    if {![info exists latest($group)] || $arrival > $latest($group)} {
      set latest($group) $arrival
    }
  }
  set channel [open $file w]
  foreach group [lsort [array names latest]] {
    puts $channel [format "%s %.3f" $group $latest($group)]
  }
  close $channel
  puts "clock trunk: latest estimate of [array size latest] clock groups written to $file"
}
