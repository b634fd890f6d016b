# Edits of the slow ECO round at both levels: antenna diodes off the tie cells

# The routed stage's antenna repair places its diodes without the tie cells' padding, and in run 24 it put
# ANTENNA_2588 against u_bank1/u_low/u_macro_16617 in the strip, and in run 28 ANTENNA_560 between two tie cells of
# g_column[2].g_row[3].u_decision in the tile, which stopped the round's placement check (DPL-0033). Each such
# diode is moved a site away from its tie cell, so that the round leaves it unlocked, the legaliser places it with
# the padding kept, and its net is routed again.
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Collect the tie cells by row
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1"} {
    set box [$inst getBBox]
    dict lappend ties [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Move each diode that stands within a site of one
set moved 0
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__diode* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {![dict exists $ties [$box yMin]]} {
    continue
  }
  foreach tie [dict get $ties [$box yMin]] {
    lassign $tie tie_left tie_right
    if {[$box xMax] > $tie_left - $site_width && [$box xMin] < $tie_right + $site_width} {
      lassign [$inst getLocation] x y
      if {[$box xMin] < $tie_left} {
        set x [expr {$tie_left - $site_width - [$box getDX]}]
      } else {
        set x [expr {$tie_right + $site_width}]
      }
      $inst setLocation $x $y
      puts "eco_ties: [$inst getName] moved off [lindex $tie 0] in row [$box yMin]"
      incr moved
      break
    }
  }
}
puts "eco_ties: $moved diodes moved off tie cells"

# Give every cell its row's orientation
# A FIRM delay stage of the clock tree stood in an R0 row as MX in run 24's first routed strip (clock_delay286), with
# its supply pins on the wrong rails: VPWR and VGND each in two pieces and shorted in LVS. The cell keeps its place and
# takes the row's orientation, and its nets lose their wires, so that the round routes them again.
set row_orient {}
foreach row [$block getRows] {
  dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set flipped 0
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  if {![dict exists $row_orient $y] || [$inst isBlock] || ![dict exists {R0 MX MX R0 MY R180 R180 MY} $orient]} {
    continue
  }
  set row [dict get $row_orient $y]
  if {$orient eq $row || [dict get {R0 MY MY R0 MX R180 R180 MX} $orient] eq $row} {
    continue
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setOrient [dict get {R0 MX MX R0 MY R180 R180 MY} $orient]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco_ties: [$inst getName] at $x $y turned from $orient to the row's orientation ($row)"
  incr flipped
}
puts "eco_ties: $flipped cells turned to their row's orientation"
