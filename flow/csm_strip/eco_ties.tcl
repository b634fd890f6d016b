# Strip edits of the slow ECO round: antenna diodes off the tie cells

# The routed stage's antenna repair places its diodes without the tie cells' padding, and in run 24 it put
# ANTENNA_2588 against u_bank1/u_low/u_macro_16617, which stopped the round's placement check (DPL-0033). Each such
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
