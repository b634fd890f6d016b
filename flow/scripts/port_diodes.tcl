# Antenna diodes at a hardened block's inputs
#
# The level above sees a block's input only through its abstract: the gate area behind the pin, and none of the
# block's own wire on the pin's net. A wire of the top that reaches the pin on a layer that its driver joins only
# through a higher layer then charges the block's gates through the block's wire as well, and neither level's
# antenna check adds the two. A diode beside each input pin, joined to the pin by the short wire between them,
# holds every metal of the pin's net at and above the pin's layer to the diode's diffusion, in the block and
# above it.
#
# The floorplan stage places the diodes (place_port_diodes), so that placement works round them, and the repair
# stage joins each to its pin's net once the ports are buffered (connect_port_diodes), since buffering an input
# moves the net's loads, and a diode on them, behind the new buffer.

set port_diode_master sky130_fd_sc_hd__diode_2

# Name of the diode of a pin
proc port_diode_name {pin} {
  return port_diode_[regsub -all {[^A-Za-z0-9_]} $pin _]
}

# Place a diode at the core site nearest to each input pin, rows nearest in y first
proc place_port_diodes {} {
  global port_diode_master
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $port_diode_master]
  set rows [$block getRows]
  set site_width [[[lindex $rows 0] getSite] getWidth]
  set width [expr {[$master getWidth] / $site_width}]

  # Mark the sites that placed cells take
  array set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED} || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set index 0
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin] &&
          [$box xMin] < [$row_box xMax] && [$box xMax] > [$row_box xMin]} {
        set first [expr {max(0, ([$box xMin] - [$row_box xMin]) / $site_width)}]
        set last [expr {([$box xMax] - [$row_box xMin] + $site_width - 1) / $site_width}]
        for {set site $first} {$site < $last} {incr site} {
          set taken($index,$site) 1
        }
      }
      incr index
    }
  }

  set placed 0
  set farthest 0.0
  set names {}
  foreach bterm [$block getBTerms] {
    lappend names [$bterm getName]
  }
  foreach name [lsort -dictionary $names] {
    set bterm [$block findBTerm $name]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Rows by distance in y, then the first free stretch nearest the pin in x
    set order {}
    set index 0
    foreach row $rows {
      set row_box [$row getBBox]
      lappend order [list [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $y)}] $index]
      incr index
    }
    set best {}
    foreach entry [lsort -integer -index 0 $order] {
      lassign $entry dy index
      if {[llength $best] && $dy >= [lindex $best 0]} {
        break
      }
      set row [lindex $rows $index]
      set row_box [$row getBBox]
      set count [$row getSiteCount]
      set near [expr {max(0, min($count - $width, ($x - [$row_box xMin]) / $site_width - $width / 2))}]
      for {set step 0} {$step < $count} {incr step} {
        set found 0
        foreach first [list [expr {$near - $step}] [expr {$near + $step}]] {
          if {$first < 0 || $first + $width > $count} {
            continue
          }
          set free 1
          for {set site $first} {$site < $first + $width} {incr site} {
            if {[info exists taken($index,$site)]} {
              set free 0
              break
            }
          }
          if {$free} {
            set sx [expr {[$row_box xMin] + $first * $site_width}]
            set distance [expr {$dy + abs($sx + [$master getWidth] / 2 - $x)}]
            if {![llength $best] || $distance < [lindex $best 0]} {
              set best [list $distance $index $first]
            }
            set found 1
            break
          }
        }
        if {$found} {
          break
        }
      }
    }
    if {![llength $best]} {
      error "port diodes: no free site for [$bterm getName]"
    }
    lassign $best distance index first
    set row [lindex $rows $index]
    set inst [odb::dbInst_create $block $master [port_diode_name [$bterm getName]]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {[[$row getBBox] xMin] + $first * $site_width}] [[$row getBBox] yMin]
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst port_pin [$bterm getName]
    for {set site $first} {$site < $first + $width} {incr site} {
      set taken($index,$site) 1
    }
    set farthest [expr {max($farthest, [ord::dbu_to_microns $distance])}]
    incr placed
  }
  puts [format "port diodes: %d placed, farthest %.2f um from its pin (x plus y)" $placed $farthest]
}

# Join each diode to its pin's net
proc connect_port_diodes {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst port_pin]
    if {$property eq "NULL"} {
      continue
    }
    set pin [$property getValue]
    set bterm [$block findBTerm $pin]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "port diodes: [$inst getName] has no net at pin $pin"
    }
    set iterm [$inst findITerm DIODE]
    $iterm connect [$bterm getNet]
    $inst setDoNotTouch 1
    incr joined
  }
  if {$joined == 0} {
    error "port diodes: none found to join"
  }
  puts "port diodes: $joined joined to their pins' nets"
}
