# Tile pins

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die dx]]
set core [core_box]
set core_low [microns [$core yMin]]
set core_high [microns [$core yMax]]

# Place the pixel inputs on the north edge
# Column c of the tile takes the c-th quarter of the width and each of its pixels a quarter of that, so
# that the strip's pins stand straight above these. A pixel's nine pins are grouped at 8 tracks.
set height_bits [port_bits fe_height]
set hit_bits [port_bits fe_hit]
set slot_width [expr {$die_width / 16.0}]
set group_pitch 3.68
for {set pixel 0} {$pixel < 16} {incr pixel} {
  set names [lrange $height_bits [expr {8 * $pixel}] [expr {8 * $pixel + 7}]]
  lappend names [lindex $hit_bits $pixel]
  set x [expr {($pixel + 0.5) * $slot_width - 4 * $group_pitch}]
  place_pin_row $names north $vertical_pin_layer $x $group_pitch
}

# Pair the exchange pins across the tile
# Each slot holds an input on one edge and the output that meets it on the other, so tile t's east outputs
# face tile t+1's west inputs at the same height. Slots go by row, south to north.
set slots {}
for {set row 0} {$row < 4} {incr row} {
  foreach {signal per_row} {hit 1 peak 8 state 4} {
    for {set bit [expr {$row * $per_row}]} {$bit < ($row + 1) * $per_row} {incr bit} {
      lappend slots [list [port_bit west_${signal}_in $bit] [port_bit east_${signal}_out $bit]]
      lappend slots [list [port_bit west_${signal}_out $bit] [port_bit east_${signal}_in $bit]]
    }
  }
}
set tracks [tracks_between $horizontal_pin_layer [expr {$core_low + 1.0}] [expr {$core_high - 1.0}]]
set spacing [expr {double([llength $tracks] - 1) / ([llength $slots] - 1)}]
set index 0
foreach slot $slots {
  set y [lindex $tracks [expr {round($index * $spacing)}]]
  place_edge_pin [lindex $slot 0] west $horizontal_pin_layer $y
  place_edge_pin [lindex $slot 1] east $horizontal_pin_layer $y
  incr index
}

# Place the clock in the middle of the south edge
set middle [expr {$die_width / 2.0}]
set south_pitch 3.68
place_edge_pin clk south $vertical_pin_layer $middle

# Place reset and settings west of the clock
set names [concat rst_n [port_bits cfg_window] [port_bits cfg_threshold] [port_bits cfg_mask]]
place_pin_row $names south $vertical_pin_layer [expr {$middle - $south_pitch}] -$south_pitch

# Place scan east of the clock
place_pin_row {scan_en scan_in scan_out} south $vertical_pin_layer [expr {$middle + $south_pitch}] $south_pitch

# Place each event lane under the pixels it serves
# Lane l takes the winners of one 2 x 2 quadrant, so its pins stand at the mean x of those four pixels'
# pin groups. Lanes pulled to the middle of the tile brought their 288 operand wires with them and
# overflowed the horizontal layers there.
set lane_pixels {{0 1 4 5} {2 3 6 7} {8 9 12 13} {10 11 14 15}}
set thresholds [expr {[llength [port_bits ev_mask]] / 4}]
for {set lane 0} {$lane < 4} {incr lane} {
  set names [list [port_bit ev_valid $lane]]
  lappend names {*}[lrange [port_bits ev_pixel] [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend names {*}[lrange [port_bits ev_mask] [expr {$thresholds * $lane}] [expr {$thresholds * ($lane + 1) - 1}]]
  set centre 0.0
  foreach pixel [lindex $lane_pixels $lane] {
    set centre [expr {$centre + ($pixel + 0.5) * $slot_width / 4.0}]
  }
  set x [expr {$centre - ([llength $names] - 1) * $south_pitch / 2.0}]
  place_pin_row $names south $vertical_pin_layer $x $south_pitch
}

