# Region of the axi_clk registers

# Keep the axi_clk registers beside the AXI pins
# The register file and the AXI and PLL_CFG reset synchronizers share one tree. Placed freely, the register file
# spread over 2.2 mm of the west column and the PLL_CFG synchronizer went to 1.75 mm, and the tree's leaves there
# reached 369 ps of clock slew at tt. The global placer cannot take a region here (it counts the whole core's taps
# into the region's fixed area, GPL-0305, and the detailed placer crashed on an inclusive group), so the cells are
# moved after it: their spread is mapped into a box beside the AXI pins, keeping their order, and the detailed
# placer legalizes them there.
set block [ord::get_db_block]
set core [core_box]
set west [expr {[$core xMin] + [dbu 2.0]}]
set east [expr {$west + [dbu $axi_region_width]}]

set member_pattern {^u_registers/|^u_reset_gen/u_(axi|config)_reset_sync/}
# The mask in use stays in the box
# From the box, tile 3's bits of the mask in use take 6.3 ns of wire to its cfg_mask pins, whose setup inside the
# tile is 2.85 ns at ss: they missed by 0.46 ns after the clock tree in a trial from run 13's global placement, where
# tile 2's bits had 1.50 ns to spare. Left where the placer had put them (x = 1,570 to 1,770 um) with the load logic
# that feeds only them (183 cells), all 64 bits met setup after the tree (+0.73 ns), but their load and read-back
# wires across bank 0 left 1,561 tracks of overflow in the global route; tile 3's 16 bits alone left there missed by
# 0.54 ns on the frame strobe's way through the box's load buffers to them.
proc region_member {name} {
  regexp $::member_pattern $name
}

# Take off the placer's buffers on the members' nets
# The timing-driven global placer buffered these nets where the members then stood, spread over 2.3 mm, and the
# buffers stay there when the members move. In run 12's placement 997 such buffers, 945 of them more than 400 um
# east, sent the members' wires out and back: s_axi_rdata[13] went from its flop at x = 40 um to x = 1,487 um and back
# to its port buffer at x = 10 um. The repair stage buffers the nets again from the members' new places.
proc placer_buffer {inst} {
  expr {[regexp {(^|/)place[0-9]+$} [$inst getName]] && [regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]}
}
set queue {}
foreach inst [$block getInsts] {
  if {[region_member [$inst getName]] && ![placer_buffer $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend queue $net
      }
    }
  }
}
array set seen_net {}
array set stale {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[info exists seen_net([$net getId])]} {
    continue
  }
  set seen_net([$net getId]) 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[info exists stale([$inst getName])] || ![placer_buffer $inst]} {
      continue
    }
    set stale([$inst getName]) 1
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next ne "NULL" && [$next getSigType] eq "SIGNAL"} {
        lappend queue $next
      }
    }
  }
}
set stale_cells {}
foreach name [array names stale] {
  set cell [sta::find_instance $name]
  if {$cell eq "NULL" || $cell eq ""} {
    error "axi_region: no timing instance for $name"
  }
  lappend stale_cells $cell
}
# remove_buffers with no argument takes every buffer, so it runs only with a list
if {[llength $stale_cells]} {
  remove_buffers {*}$stale_cells
}
puts "axi_region: [llength $stale_cells] placer buffers taken off the members' nets"

# Find the spread of the members
set members {}
set x_low 1e18
set x_high -1e18
set y_low 1e18
set y_high -1e18
foreach inst [$block getInsts] {
  if {![region_member [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend members $inst
  set x_low [expr {min($x_low, [$box xMin])}]
  set x_high [expr {max($x_high, [$box xMin])}]
  set y_low [expr {min($y_low, [$box yMin])}]
  set y_high [expr {max($y_high, [$box yMin])}]
}

# Map it into the box
# The members go into bands of equal count by their placed y, and along each band by their placed x, each taking
# its width's share of the band, so that cells and pins spread evenly over the box. Scaled in x, in a box 120 um
# wide, they piled up 20 to 60 um from the west edge, and the router left one met1 spacing marker there after
# routing and 961 markers after the ECO's route (clean-checkout run at b737f12). With y scaled, most members kept
# the placer's narrow band: in closure run 2 the register file sat at full density in y 460 to 520 um, where the
# strip's congestion check listed 13 router entries. With x and y each taken by rank (run 13, 200 x 200 um), the
# two ranks kept the placer's diagonal: 50 um squares of the box held 19 to 79% cells and up to 0.23 signal pins per
# um2, and the router took nets of 77 um round by about 750 um, 77 pins over the slew limit at ss.
# The box's top lies 50 um under tile 0, beside the north channel, so that the wires to the tiles and the centre leave
# it straight east through the channel. With the mask registers in the register file (1,994 members), the box at the
# top of the pins' span sent them over bank 0's SRAMs instead: detailed placement's global route needed 50 extra
# iterations and left 2 tracks of overflow, against 22 iterations and none with the box under the tile.
set box_high [expr {[[[$block findInst u_tile0] getBBox] yMin] - [dbu 50.0]}]
set box_low [expr {$box_high - [dbu $axi_region_height]}]
set span [expr {$east - $west - [dbu 10.0]}]
set count [llength $members]
set bands [expr {max(1, int(round(sqrt($count * double($box_high - $box_low) / $span))))}]
set band_pitch [expr {double($box_high - $box_low) / $bands}]
set by_y [lsort -integer -index 1 [lmap inst $members {list $inst [[$inst getBBox] yMin]}]]
for {set band 0} {$band < $bands} {incr band} {
  set first [expr {$band * $count / $bands}]
  set last [expr {($band + 1) * $count / $bands - 1}]
  set row [lsort -integer -index 1 [lmap pair [lrange $by_y $first $last] {
    set inst [lindex $pair 0]
    list $inst [[$inst getBBox] xMin]
  }]]
  set width 0
  foreach pair $row {
    incr width [[[lindex $pair 0] getMaster] getWidth]
  }
  set taken 0
  set y [expr {int($box_low + ($band + 0.5) * $band_pitch)}]
  foreach pair $row {
    set inst [lindex $pair 0]
    set cell_width [[$inst getMaster] getWidth]
    $inst setLocation [expr {int($west + double($taken) * $span / max(1, $width))}] $y
    incr taken $cell_width
  }
}
set y_span [expr {$box_high - $box_low}]
puts [format "axi_clk registers: %d cells moved from %.0f x %.0f um into %.0f x %.0f um at the west edge" \
  [llength $members] [microns [expr {$x_high - $x_low}]] [microns [expr {$y_high - $y_low}]] $axi_region_width \
  [microns $y_span]]
