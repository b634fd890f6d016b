# Clock net wiring per layer

source [file join [file dirname [info script]] load.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CLOCK_LAYERS_DB [file join $build_dir final.odb]]
set listed_layer [setting CLOCK_LAYERS_LAYER met1]
set listed_length [setting CLOCK_LAYERS_LENGTH 100.0]

if {![file readable $database]} {
  puts stderr "clock layers: $database is missing"
  exit 1
}
read_libraries [list $slow_corner]
if {[catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  puts stderr "clock layers: cannot read $database"
  exit 1
}
puts "clock layers of $level in $database"
set block [ord::get_db_block]

# Tell a register clock pin by its Liberty pin
# The global router gives the clock layer range only to clock nets without a register clock pin (leaf nets
# take the signal range), so every net is counted as leaf or trunk.
proc register_clock {mterm} {
  global register_clock_pins
  set key "[[$mterm getMaster] getName]/[$mterm getName]"
  if {![info exists register_clock_pins($key)]} {
    set register_clock_pins($key) 0
    foreach pin [get_lib_pins -quiet */[string map {[ \\[ ] \\]} $key]] {
      if {[get_property $pin is_register_clock]} {
        set register_clock_pins($key) 1
      }
    }
  }
  return $register_clock_pins($key)
}

# Measure a wire or guide between its end centres, in microns
proc run_length {box} {
  return [microns [expr {abs(([$box xMax] - [$box xMin]) - ([$box yMax] - [$box yMin]))}]]
}

# Measure guides and wires of every clock net
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0} {
    lappend layers [$layer getName]
  }
}
foreach kind {leaf trunk} {
  set count($kind) 0
  foreach source {guide wire} {
    foreach layer $layers {
      set length($kind,$source,$layer) 0.0
    }
  }
}
set listed {}
set shape [odb::dbWirePathShape]
set path [odb::dbWirePath]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set kind trunk
  foreach iterm [$net getITerms] {
    if {[register_clock [$iterm getMTerm]]} {
      set kind leaf
      break
    }
  }
  incr count($kind)
  foreach layer $layers {
    set net_length(guide,$layer) 0.0
    set net_length(wire,$layer) 0.0
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    set net_length(guide,$layer) [expr {$net_length(guide,$layer) + [run_length [$guide getBox]]}]
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
      while {[$iterator getNextShape $shape]} {
        set box [$shape cget -shape]
        if {![$box isVia]} {
          set layer [[$box getTechLayer] getName]
          set net_length(wire,$layer) [expr {$net_length(wire,$layer) + [run_length $box]}]
        }
      }
    }
  }
  foreach source {guide wire} {
    foreach layer $layers {
      set length($kind,$source,$layer) [expr {$length($kind,$source,$layer) + $net_length($source,$layer)}]
    }
  }
  set routed [expr {$wire ne "NULL" ? "wire" : "guide"}]
  if {$net_length($routed,$listed_layer) > $listed_length} {
    lappend listed [list [$net getName] $kind $net_length(guide,$listed_layer) $net_length(wire,$listed_layer)]
  }
}
set total [expr {$count(leaf) + $count(trunk)}]
puts "clock nets: $total ($count(leaf) leaf, $count(trunk) trunk)"
if {!$total} {
  puts stderr "clock layers: no clock nets in $database"
  exit 1
}

# Report the lengths per layer
set measured 0.0
puts [format "%-6s %12s %12s %12s %12s" layer "leaf guide" "trunk guide" "leaf wire" "trunk wire"]
foreach layer $layers {
  set row [list $layer]
  foreach source {guide wire} {
    foreach kind {leaf trunk} {
      lappend row $length($kind,$source,$layer)
      set measured [expr {$measured + $length($kind,$source,$layer)}]
    }
  }
  puts [format "%-6s %12.1f %12.1f %12.1f %12.1f" {*}$row]
}
if {$measured == 0.0} {
  puts stderr "clock layers: the clock nets in $database have neither guides nor wires"
  exit 1
}

# List the nets with the most length on the listed layer
puts "clock nets with over $listed_length um of $listed_layer (wire, or guide where unrouted): [llength $listed]"
puts [format "  %-50s %-6s %10s %10s" net kind guide wire]
foreach entry [lsort -real -decreasing -index 3 [lsort -real -decreasing -index 2 $listed]] {
  puts [format "  %-50s %-6s %10.1f %10.1f" {*}$entry]
}
