# Spare cell groups

# Group contents, west to east in one row
# Each unit is laid out without a gap, so that a tie cell stands between two cells of its own group with one
# free site on each side (npc.2, as the detailed placer's padding keeps for the other tie cells).
set spare_units {
  {inv0 sky130_fd_sc_hd__inv_2 pad - tie0 sky130_fd_sc_hd__conb_1 pad - inv1 sky130_fd_sc_hd__inv_2}
  {nand0 sky130_fd_sc_hd__nand2_2}
  {nand1 sky130_fd_sc_hd__nand2_2}
  {nor0 sky130_fd_sc_hd__nor2_2}
  {nor1 sky130_fd_sc_hd__nor2_2}
  {mux sky130_fd_sc_hd__mux2_2}
  {buf sky130_fd_sc_hd__buf_4 pad - tie1 sky130_fd_sc_hd__conb_1 pad - flop sky130_fd_sc_hd__sdfrtp_1}
}

# The flop takes its ties from tie1, every other cell from tie0
set spare_flop_roles {flop}
set spare_high_pins {RESET_B SET_B}

# Every placement row point must lie within this Manhattan distance of a group's centre
set spare_reach 150.0

proc is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

# Group number of a spare instance, or -1
proc spare_group {inst} {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    return $group
  }
  return -1
}

# Rows as lists of bottom, top, west and east in microns, with the row
proc spare_rows {} {
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    lappend rows [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]] $row]
  }
  return $rows
}

# Hardened tiles of the level, sorted by x
proc spare_tiles {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "csm_tile"} {
      lappend tiles [list [[$inst getBBox] xMin] $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
}

# Band of the port-buffer rows under the north edge, or nothing
proc spare_port_buffer_band {} {
  global pixel_buffer_rows
  if {![info exists pixel_buffer_rows]} {
    return {}
  }
  set core [core_box]
  set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  return [list [microns [$core xMin]] [expr {[microns [$core yMax]] - $pixel_buffer_rows * $row_height}] \
    [microns [$core xMax]] [microns [$core yMax]]]
}

# Band of the clock trunk's channel under the tiles, or nothing
# The spine, taps, leaf roots and gate feeds stand between the tiles' south edge and the spine's depth under it.
# Two rows below the spine are kept as well for the spine inverters' legalization.
proc spare_trunk_band {} {
  global clock_trunk_script level_dir
  if {![info exists clock_trunk_script]} {
    return {}
  }
  uplevel #0 [list source [file join $level_dir $clock_trunk_script]]
  set tiles [spare_tiles]
  if {![llength $tiles]} {
    error "spares: a clock trunk but no tiles"
  }
  set core [core_box]
  set row_height [microns [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]]
  set top [tile_south_y 0]
  return [list [microns [$core xMin]] [expr {$top - $::spine_depth - 2 * $row_height}] [microns [$core xMax]] $top]
}

# Boxes that hold no group: macros with their halos, hard blockages, the channels between tiles, the trunk channel
# and the port-buffer rows
# The soft blockages between a bank's SRAMs take groups, because the middle of a gap lies 200 um from the nearest
# row outside it.
proc spare_blocked_boxes {} {
  set block [ord::get_db_block]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [$inst getHalo]
    set margins {0 0 0 0}
    if {$halo ne "NULL"} {
      set margins [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lassign $margins west south east north
    lappend boxes [list [microns [expr {[$box xMin] - $west}]] [microns [expr {[$box yMin] - $south}]] \
      [microns [expr {[$box xMax] + $east}]] [microns [expr {[$box yMax] + $north}]] "macro [$inst getName]"]
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
        blockage]
    }
  }
  foreach box [spare_tile_channels] {
    lappend boxes [concat $box [list "tile channel"]]
  }
  foreach band [list [spare_trunk_band] [spare_port_buffer_band]] name {"clock trunk channel" "port-buffer rows"} {
    if {[llength $band]} {
      lappend boxes [concat $band [list $name]]
    }
  }
  return $boxes
}

# Boxes whose row points need no group near them: the port-buffer rows and the plain channels between tiles
proc spare_exempt_boxes {} {
  set boxes [spare_tile_channels]
  set band [spare_port_buffer_band]
  if {[llength $band]} {
    lappend boxes $band
  }
  return $boxes
}

# Channels beside the tiles, from the core's west edge to its east edge over the tiles' height
proc spare_tile_channels {} {
  set tiles [spare_tiles]
  if {![llength $tiles]} {
    return {}
  }
  set core [core_box]
  set boxes {}
  set west [$core xMin]
  foreach tile $tiles {
    set box [$tile getBBox]
    if {[$box xMin] > $west} {
      lappend boxes [list [microns $west] [microns [$box yMin]] [microns [$box xMin]] [microns [$box yMax]]]
    }
    set west [$box xMax]
  }
  if {[$core xMax] > $west} {
    lappend boxes [list [microns $west] [microns [$box yMin]] [microns [$core xMax]] [microns [$box yMax]]]
  }
  return $boxes
}

# Pieces of a row, west to east, left after the boxes that overlap its middle line
proc spare_row_pieces {row boxes} {
  lassign $row bottom top west east
  set middle [expr {($bottom + $top) / 2.0}]
  set pieces [list [list $west $east]]
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$middle <= $y0 || $middle >= $y1} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece a b
      if {$x1 <= $a || $x0 >= $b} {
        lappend kept $piece
        continue
      }
      if {$x0 > $a} {
        lappend kept [list $a $x0]
      }
      if {$x1 < $b} {
        lappend kept [list $x1 $b]
      }
    }
    set pieces $kept
  }
  return $pieces
}

# Stretches of row middle lines farther than the reach from every centre, as lists of y, west and east
# Each centre covers the part of a row within the reach less its distance in y, so a row is swept once along
# the sorted intervals of the centres.
proc spare_uncovered {rows exempt centres reach} {
  set uncovered {}
  foreach row $rows {
    lassign $row bottom top
    set middle [expr {($bottom + $top) / 2.0}]
    set intervals {}
    foreach centre $centres {
      lassign $centre x y
      set span [expr {$reach - abs($y - $middle)}]
      if {$span > 0} {
        lappend intervals [list [expr {$x - $span}] [expr {$x + $span}]]
      }
    }
    set intervals [lsort -real -index 0 $intervals]
    foreach piece [spare_row_pieces $row $exempt] {
      lassign $piece west east
      set reached $west
      foreach interval $intervals {
        lassign $interval a b
        if {$a > $reached} {
          if {$a >= $east} {
            break
          }
          lappend uncovered [list $middle $reached $a]
        }
        set reached [expr {max($reached, $b)}]
        if {$reached >= $east} {
          break
        }
      }
      if {$reached < $east} {
        lappend uncovered [list $middle $reached $east]
      }
    }
  }
  return $uncovered
}

# Farthest row point from its nearest centre, found to a tenth of a micron
proc spare_worst_distance {rows exempt centres} {
  set low 0.0
  set high [expr {2.0 * $::spare_reach}]
  if {[llength [spare_uncovered $rows $exempt $centres $high]]} {
    return inf
  }
  while {$high - $low > 0.1} {
    set middle [expr {($low + $high) / 2.0}]
    if {[llength [spare_uncovered $rows $exempt $centres $middle]]} {
      set low $middle
    } else {
      set high $middle
    }
  }
  return $high
}

# Centre of each group's bounding box, by group number
proc spare_centres {} {
  array set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    set group [spare_group $inst]
    if {$group < 0} {
      continue
    }
    set b [$inst getBBox]
    set edges [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    if {[info exists box($group)]} {
      lassign $box($group) x0 y0 x1 y1
      set edges [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] \
        [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
    }
    set box($group) $edges
  }
  set centres {}
  foreach group [lsort -integer [array names box]] {
    lassign $box($group) x0 y0 x1 y1
    lappend centres [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]] $group]
  }
  return $centres
}
