# Electrical repair

source [file join [file dirname [info script]] load.tcl]
open_stage 6_scan_stitch

# Halve a set of loads until each part has at most the group size
# Each cut is along the longer extent, and north from south wherever the loads spread further than the row span
# in y. Grouped by x alone, the strip's scan_en groups held registers north and south of an SRAM, with the
# group's buffer in the SRAM's gap, and the read registers' scan enables came out at 0.55 ns of slew at ss
# (limit 0.5) on the routed strip.
proc bisect_sinks {sinks group_size} {
  if {[llength $sinks] <= $group_size} {
    return [list $sinks]
  }
  set xs {}
  set ys {}
  foreach sink $sinks {
    lappend xs [lindex $sink 0]
    lappend ys [lindex $sink 1]
  }
  set x_extent [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_extent [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$y_extent > $x_extent || $y_extent > [dbu $::fanout_tree_row_span] ? 1 : 0}]
  set sinks [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [bisect_sinks [lrange $sinks 0 [expr {$half - 1}]] $group_size] \
    [bisect_sinks [lrange $sinks $half end] $group_size]]
}

# Build trees for the high-fanout control nets
# repair_design strings a long net with a thousand loads into one chain of buffers (7 ns from scan_en
# across the tile), so the loads are first split by x into groups, each with its own buffer.
proc build_fanout_tree {net_name group_size {level ""}} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  $net setDoNotTouch 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
    }
  }
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
  if {[info exists ::fanout_tree_row_span]} {
    set member_groups [bisect_sinks $sinks $group_size]
  } else {
    set sinks [lsort -integer -index 0 $sinks]
    set member_groups {}
    for {set first 0} {$first < [llength $sinks]} {incr first $group_size} {
      lappend member_groups [lrange $sinks $first [expr {$first + $group_size - 1}]]
    }
  }
  set groups [llength $member_groups]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lindex $member_groups $group]
    set x 0
    set y 0
    foreach member $members {
      incr x [lindex $member 0]
      incr y [lindex $member 1]
    }
    set buffer [odb::dbInst_create $block $master "${net_name}_buffer${level}_$group"]
    set output [odb::dbNet_create $block "${net_name}_tree${level}_$group"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
  }
  puts "$net_name: [llength $sinks] loads in $groups groups"
}

# Each level groups the loads of the net that the level below left, the level's buffers at their centres
if {![info exists fanout_tree_groups]} {
  set fanout_tree_groups {48}
}
foreach net_name $fanout_tree_nets {
  set level 0
  foreach group_size $fanout_tree_groups {
    build_fanout_tree $net_name $group_size [expr {$level ? "_$level" : ""}]
    incr level
  }
}
global_connect

# Buffer the ports
# A hardened block gets its own drivers and loads at the edge, so its timing model holds wherever it is placed.
if {[info exists port_buffer_script]} {
  source [file join $level_dir $port_buffer_script]
} elseif {$buffer_ports} {
  buffer_ports -inputs -buffer_cell sky130_fd_sc_hd__buf_2
  buffer_ports -outputs -buffer_cell sky130_fd_sc_hd__buf_4
}

# Join the input pins' diodes, now that each input net runs from its pin to its buffer (port_diodes.tcl)
if {$port_diodes} {
  source [file join [file dirname [info script]] port_diodes.tcl]
  connect_port_diodes
}

# Spread the tie cells to their loads
foreach port {HI LO} {
  repair_tie_fanout -separation 2 sky130_fd_sc_hd__conb_1/$port
}

# Repair slew, capacitance and fanout
# A port under case analysis counts as a constant, and repair leaves its net alone. Slew and capacitance
# hold in every mode, so the case analysis is lifted for this step (scan_en and test_mode).
foreach port [all_inputs] {
  catch {unset_case_analysis $port}
}
estimate_parasitics -placement
report_worst_slack -max
set repair_design_args {}
if {[info exists max_wire_length]} {
  lappend repair_design_args -max_wire_length $max_wire_length
}
repair_design -slew_margin 10 -cap_margin 10 {*}$repair_design_args
estimate_parasitics -placement
report_worst_slack -max

# Repair setup on the moved region's paths
# The region's move takes the placer's timing buffers off its nets (the level's region script), and the
# electrical repair above buffers only for slew, capacitance and length. In trials on run 12's strip placement,
# this step alone left the frame strobe's path to the mask in use 0.47 ns short after the clock tree (0.71 ns
# without it); with the apply pulse also kept from the placer (the strip's fanout_tree_nets), the strip met setup
# with +0.14 ns after the tree and at the global route.
if {[info exists region_script]} {
  repair_timing -setup -setup_margin 0.15 -repair_tns 100
  estimate_parasitics -placement
  report_worst_slack -max
}
report_tns
report_design_area

global_connect
save_stage 7_repair
