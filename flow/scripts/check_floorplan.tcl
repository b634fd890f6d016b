# Floorplan and scan check

source [file join [file dirname [info script]] load.tcl]

set stage 8_detail_place
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
} else {
  set database [file join $build_dir $stage.odb]
}
read_db $database
puts "checking $database"

source [file join $level_dir check_floorplan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc result {name passed detail} {
  global failures
  if {$passed} {
    puts [format "PASS  %-34s %s" $name $detail]
  } else {
    puts [format "FAIL  %-34s %s" $name $detail]
    incr failures
  }
}

proc box_text {box} {
  return [format "(%.2f %.2f %.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Return the distance between two boxes in microns, zero when they touch or overlap
proc box_distance {a b} {
  set dx [expr {max(0, max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax]))}]
  set dy [expr {max(0, max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax]))}]
  return [microns [expr {hypot($dx, $dy)}]]
}

proc pin_box {bterm} {
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc edge_of {box} {
  global die
  if {[$box yMax] == [$die yMax]} {return north}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  return inside
}

proc centre_x {box} {
  return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc centre_y {box} {
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Return the segments of a net's routed wire as {layer x0 y0 x1 y1} in database units
proc wire_segments {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set segments {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  set layer ""
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                      $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
      set layer [[$decoder getLayer] getName]
      set previous {}
    } elseif {$opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$opcode in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lappend segments [list $layer {*}$previous {*}$point]
      }
      set previous $point
    }
  }
  return $segments
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# Read the routing limit of the level
set limits_file [file join $project_root signoff $level.limits.toml]
set channel [open $limits_file]
set limits_text [read $channel]
close $channel
if {![regexp -line {^\s*top_layer\s*=\s*"([^"]+)"} $limits_text -> required_top_layer]} {
  error "$limits_file gives no top_layer"
}

# Check utilization
# Standard cells with taps and the macros count, over the core, as initialize_floorplan counts them.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}]
lassign $utilization_limits low high
result utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% (limits %.0f to %.0f%%)" $utilization $low $high]

# Check the placement
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set illegal [catch {check_placement} message]
result placement [expr {!$unplaced && !$illegal}] "$unplaced unplaced instances[expr {$illegal ? ", $message" : ""}]"

# Check pin sides
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr pins
  set name [$bterm getName]
  foreach {pattern edge} $pin_edges {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0 || [edge_of [pin_box $bterm]] ne $edge} {
    lappend wrong $name
  }
}
result "pin sides" [expr {[llength $wrong] == 0}] "$pins pins, [llength $wrong] off their edge [lrange $wrong 0 4]"

# Check routing layers
set high_pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > [layer_number $required_top_layer] &&
          [$bterm getSigType] ni {POWER GROUND}} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach layer_name [lsort -unique [lmap segment [wire_segments $net] {lindex $segment 0}]] {
    if {[layer_number $layer_name] > [layer_number $required_top_layer]} {
      incr high_wires
    }
  }
}
result "routing layers" \
  [expr {$max_routing_layer eq $required_top_layer && $high_pins eq "" && $high_wires == 0}] \
  "flow max $max_routing_layer, specification $required_top_layer, [llength $high_pins] pins and $high_wires nets above it"

# Trace the scan chains
# A chain runs from a scan input through scan flops, and through a hardened block's own chain, to a scan
# output. Buffers that repair put on a chain net are passed through.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD"} {
      lappend sinks [list flop $inst]
    } elseif {[$master isBlock] && $pin eq "scan_in"} {
      lappend sinks [list block $inst]
    } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $sinks
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } else {
    incr scan_flops
  }
}
set chains 0
set chained 0
set chain_faults {}
set lengths {}
foreach ports $scan_chain_ports_all {
  lassign $ports scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  set length 0
  set last ""
  set end ""
  while {$net ne "NULL" && $length < 100000} {
    set sinks [scan_sinks $net]
    set next [lsearch -all -inline -not -index 0 $sinks port]
    if {[llength $next] == 0} {
      set end [join [lmap sink $sinks {[lindex $sink 1] getName}] " "]
      break
    }
    if {[llength $next] > 1} {
      lappend chain_faults "$scan_in forks"
      break
    }
    lassign [lindex $next 0] kind inst
    if {$kind eq "flop"} {
      incr length
      set last [$inst getName]
      set net [[$inst findITerm Q] getNet]
    } else {
      set last "[$inst getName] chain"
      set net [[$inst findITerm scan_out] getNet]
    }
  }
  if {$end ne $scan_out} {
    lappend chain_faults "$scan_in reaches [expr {$end eq "" ? "nothing" : $end}], not $scan_out"
  } elseif {[regexp $sync_first_stage_pattern $last]} {
    lappend chain_faults "$scan_in ends on synchronizer stage $last"
  } else {
    incr chains
  }
  incr chained $length
  lappend lengths $length
}
result "scan chains" [expr {$chains == [llength $scan_chain_ports_all] && $chain_faults eq ""}] \
  "$chains of [llength $scan_chain_ports_all] from scan_in to scan_out, own flops per chain: $lengths [lrange $chain_faults 0 2]"
result "scan flops chained" [expr {$chained == $scan_flops}] "$chained of $scan_flops, $spare_flops spare flops left out"

# Check the level's own rules
check_level

puts ""
if {$failures} {
  puts "floorplan check: $failures FAILED"
  exit 1
}
puts "floorplan check: all passed"
