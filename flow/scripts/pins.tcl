# Pin placement helpers

# Return the bits of a bus port, lowest index first
proc port_bits {bus} {
  set bits {}
  foreach port [get_ports -quiet "$bus\[*\]"] {
    set name [get_full_name $port]
    regexp {\[([0-9]+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  if {$bits eq ""} {
    error "no port matches $bus\[*\]"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc port_bit {bus index} {
  return "$bus\[$index\]"
}

# Return the track coordinates of a layer in microns, in x for a vertical layer and in y for a horizontal one
proc layer_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set coordinates [$grid getGridX]
  } else {
    set coordinates [$grid getGridY]
  }
  return [lmap coordinate $coordinates {microns $coordinate}]
}

# Return the track nearest to a coordinate
proc nearest_track {tracks value} {
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $value) < abs($best - $value)} {
      set best $track
    }
  }
  return $best
}

# Return the tracks of a layer between two coordinates
proc tracks_between {layer_name low high} {
  return [lmap track [layer_tracks $layer_name] {
    expr {$track >= $low && $track <= $high ? $track : [continue]}
  }]
}

# Place one pin on an edge of the die
proc place_edge_pin {name edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  set tracks [layer_tracks $layer]
  set position [nearest_track $tracks $position]
  switch $edge {
    north {set location [list $position [microns [$die yMax]]]}
    south {set location [list $position [microns [$die yMin]]]}
    west {set location [list [microns [$die xMin]] $position]}
    east {set location [list [microns [$die xMax]] $position]}
  }
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# Place a row of pins on the north or south edge, from x at the given pitch
proc place_pin_row {names edge layer x pitch} {
  foreach name $names {
    place_edge_pin $name $edge $layer $x
    set x [expr {$x + $pitch}]
  }
}
