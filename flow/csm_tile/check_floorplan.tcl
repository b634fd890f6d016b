# Tile floorplan rules

set scan_chain_ports_all $scan_chain_ports

# Utilization is 41% with the scan flops, where routing puts it. Repair and port buffers add a few points.
set utilization_limits {38.0 48.0}
set pin_edges {fe_* north west_* west east_* east * south}

proc check_level {} {
  global block die

  # Check the pixel pins over their columns
  set die_width [microns [$die dx]]
  set misplaced {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[regexp {^fe_height\[([0-9]+)\]$} $name -> bit]} {
      set pixel [expr {$bit / 8}]
    } elseif {[regexp {^fe_hit\[([0-9]+)\]$} $name -> bit]} {
      set pixel $bit
    } else {
      continue
    }
    set column [expr {$pixel / 4}]
    set x [centre_x [pin_box $bterm]]
    if {$x < $column * $die_width / 4 || $x > ($column + 1) * $die_width / 4} {
      lappend misplaced $name
    }
  }
  result "pixel pins over their column" [expr {$misplaced eq ""}] "[llength $misplaced] outside [lrange $misplaced 0 4]"

  # Check that each exchange pin faces its partner
  set unpaired {}
  set pairs 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^west_([a-z]+)_(in|out)\[([0-9]+)\]$} [$bterm getName] -> signal direction bit]} {
      continue
    }
    set partner_direction [expr {$direction eq "in" ? "out" : "in"}]
    set partner [$block findBTerm "east_${signal}_$partner_direction\[$bit\]"]
    if {$partner eq "NULL" || [centre_y [pin_box $bterm]] != [centre_y [pin_box $partner]]} {
      lappend unpaired [$bterm getName]
    }
    incr pairs
  }
  result "exchange pins face their partners" [expr {$unpaired eq "" && $pairs > 0}] \
    "$pairs pairs, [llength $unpaired] at different heights [lrange $unpaired 0 4]"

  # Check the clock in the middle of the south edge
  set clock_x [centre_x [pin_box [$block findBTerm clk]]]
  result "clock pin in the middle" [expr {abs($clock_x - $die_width / 2) < 2.0}] [format "clk at x %.2f um" $clock_x]
}
