# Tile clock tree

# Split points into groups of nearly equal count, cutting the longer side each time
proc tile_tree_split {items count} {
  if {$count <= 1 || [llength $items] <= 1} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $items]
  set first [expr {$count / 2}]
  set cut [expr {round(double([llength $sorted]) * $first / $count)}]
  return [concat [tile_tree_split [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [tile_tree_split [lrange $sorted $cut end] [expr {$count - $first}]]]
}

proc tile_tree_centre {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 0]}]
    set y [expr {$y + [lindex $item 1]}]
  }
  return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}

# Place one clock cell between two nets, centred on the point
proc tile_tree_cell {name master_name input_net x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set inst [odb::dbInst_create $block $master $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $input_net
    } else {
      $iterm connect $output_net
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set left [expr {[dbu $x] - [$master getWidth] / 2}]
  set bottom [expr {[dbu $y] - [$master getHeight] / 2}]
  set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  return $output_net
}

proc build_tile_clock_tree {} {
  global tile_tree_root_cell tile_tree_trunk_cell tile_tree_branch_cell tile_tree_leaf_cell
  global tile_tree_leaf_sinks tile_tree_branch_leaves
  set block [ord::get_db_block]

  # Check the polarity
  set inversions 0
  foreach master [list $tile_tree_root_cell $tile_tree_trunk_cell $tile_tree_branch_cell $tile_tree_leaf_cell] {
    if {[string match *inv* $master]} {
      incr inversions
    }
  }
  if {$inversions % 2} {
    error "tile clock tree: $inversions inverting stages would invert the clock"
  }

  set port [$block findBTerm clk]
  set clock_net [$port getNet]
  set pin_box [$port getBBox]
  set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  set core_bottom [microns [[$block getCoreArea] yMin]]

  # Take the registers off the port's net
  # The pin's antenna diode (port_diodes.tcl) stays on it.
  set sinks {}
  foreach iterm [$clock_net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm]
    $iterm disconnect
  }

  # Cluster the registers into leaves and the leaves into branches
  set leaf_count [expr {int(ceil(double([llength $sinks]) / $tile_tree_leaf_sinks))}]
  set leaves {}
  foreach group [tile_tree_split $sinks $leaf_count] {
    lappend leaves [concat [tile_tree_centre $group] [list $group]]
  }
  set branch_count [expr {int(ceil(double([llength $leaves]) / $tile_tree_branch_leaves))}]
  set branches [tile_tree_split $leaves $branch_count]
  puts "tile clock tree: [llength $sinks] registers, [llength $leaves] leaves, [llength $branches] branches"

  # Root and trunk inverters at the pin
  # Each trunk inverter drives one half of the tile. A second inverter for the far end of each half widened the
  # spread of arrivals from 0.19 to 0.31 ns, because the near branches then came early.
  set y [expr {$core_bottom + 4.0}]
  set root [tile_tree_cell tile_clock_root $tile_tree_root_cell $clock_net $pin_x $y]
  set trunk(west) [tile_tree_cell tile_clock_trunk_west $tile_tree_trunk_cell $root [expr {$pin_x - 8.0}] $y]
  set trunk(east) [tile_tree_cell tile_clock_trunk_east $tile_tree_trunk_cell $root [expr {$pin_x + 8.0}] $y]

  # Branch and leaf buffers at the centres of what they drive
  set branch_index 0
  set leaf_index 0
  foreach branch $branches {
    lassign [tile_tree_centre $branch] x y
    set side [expr {$x < $pin_x ? "west" : "east"}]
    set branch_net [tile_tree_cell tile_clock_branch$branch_index $tile_tree_branch_cell $trunk($side) $x $y]
    incr branch_index
    foreach leaf $branch {
      lassign $leaf x y group
      set leaf_net [tile_tree_cell tile_clock_leaf$leaf_index $tile_tree_leaf_cell $branch_net $x $y]
      incr leaf_index
      foreach sink $group {
        [lindex $sink 2] connect $leaf_net
      }
    }
  }
}

# Latest register clock arrival below a branch buffer
proc tile_branch_latest {branch} {
  set latest -1e30
  foreach leaf_iterm [[[$branch findITerm X] getNet] getITerms] {
    if {![$leaf_iterm isInputSignal]} {
      continue
    }
    set leaf [$leaf_iterm getInst]
    foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return $latest
}

# Put a trim cell ahead of a branch buffer, or take it away
proc tile_branch_trim {branch master} {
  set block [ord::get_db_block]
  set name "[$branch getName]_trim"
  set trim [$block findInst $name]
  set input [$branch findITerm A]
  if {$trim ne "NULL"} {
    set feed [[$trim findITerm A] getNet]
    set trim_net [[$trim findITerm X] getNet]
    $input disconnect
    odb::dbInst_destroy $trim
    odb::dbNet_destroy $trim_net
    $input connect $feed
  }
  if {$master eq ""} {
    return
  }
  set box [$branch getBBox]
  set feed [$input getNet]
  $input disconnect
  set trim_net [tile_tree_cell $name $master $feed [microns [$box xMin]] [expr {[microns [$box yMin]] + 1.36}]]
  $input connect $trim_net
}

# Balance the branches to the latest one
# The branch beside the pin drove its leaves about 0.18 ns ahead of the far ends of the trunk (runs/tile-clock.rst).
# Each early branch takes the branch size, and if needed a trim buffer ahead of it, whose estimate comes nearest
# the latest branch without passing it. Steps of one buffer size are finer than a delay stage.
proc balance_tile_branches {} {
  global tile_tree_branch_cell tile_tree_branch_sizes tile_tree_trim_cells tile_tree_tolerance
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[regexp {^tile_clock_branch[0-9]+$} [$inst getName]]} {
      lappend branches $inst
    }
  }
  set_wire_rc -clock -layer met3
  estimate_parasitics -placement
  set target -1e30
  foreach branch $branches {
    set arrival($branch) [tile_branch_latest $branch]
    set target [expr {max($target, $arrival($branch))}]
  }
  set options {}
  foreach trim [concat [list ""] $tile_tree_trim_cells] {
    foreach size $tile_tree_branch_sizes {
      lappend options [list $size $trim]
    }
  }
  set changed 0
  foreach branch $branches {
    if {$target - $arrival($branch) <= $tile_tree_tolerance} {
      continue
    }
    set best [list $tile_tree_branch_cell "" $arrival($branch)]
    foreach option $options {
      lassign $option size trim
      # Estimate again after each swap, since a swapped cell's nets keep stale parasitics until then
      $branch swapMaster [[ord::get_db] findMaster $size]
      tile_branch_trim $branch $trim
      estimate_parasitics -placement
      set latest [tile_branch_latest $branch]
      if {$latest <= $target && $latest > [lindex $best 2]} {
        set best [list $size $trim $latest]
      }
    }
    lassign $best size trim latest
    $branch swapMaster [[ord::get_db] findMaster $size]
    tile_branch_trim $branch $trim
    estimate_parasitics -placement
    puts [format "tile clock tree: %s %.3f ns, %s%s, %.3f ns against %.3f" [$branch getName] $arrival($branch) $size \
      [expr {$trim eq "" ? "" : " behind $trim"}] $latest $target]
    incr changed
  }
  estimate_parasitics -placement
  set low 1e30
  set high -1e30
  foreach branch $branches {
    set latest [tile_branch_latest $branch]
    set low [expr {min($low, $latest)}]
    set high [expr {max($high, $latest)}]
  }
  puts [format "tile clock tree: %d of %d branches changed, latest arrivals %.3f to %.3f ns" $changed \
    [llength $branches] $low $high]
}
