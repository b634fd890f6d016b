# Level with one spare flop and one spare NAND wired into logic

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Read the settings and the database
set source_db $::env(SOURCE_DB)
set eco_db $::env(ECO_DB)
set list_file $::env(SPARES_LIST)
set clock_nets [setting CLOCK_NETS clknet_*_leaf_axi_clk]
set reset_from [setting RESET_FROM u_settings/active_mask*]
set views [setting VIEWS ""]
set new_views [setting NEW_VIEWS ""]
set netlist [setting NETLIST ""]

read_db $source_db
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Measure between cell centres
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Find the register whose reset the flop takes
set registers {}
foreach inst [$block getInsts] {
  if {[string match $reset_from [$inst getName]] && ![string match spare_* [$inst getName]] &&
      [$inst findITerm RESET_B] ne "NULL"} {
    lappend registers [list [$inst getName] $inst]
  }
}
if {![llength $registers]} {
  error "no register matches $reset_from in $source_db"
}
set register [lindex [lsort -index 0 $registers] 0 1]
set reset_net [[$register findITerm RESET_B] getNet]
puts "register [$register getName], reset net [$reset_net getName]"

# Take the spare group nearest to it
set flop ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_flop$} [$inst getName] -> number] &&
      ($flop eq "" || [distance $inst $register] < [distance $flop $register])} {
    set flop $inst
    set group $number
  }
}
if {$flop eq ""} {
  error "no spare flop in $source_db"
}
set nand [$block findInst spare_${group}_nand0]
puts [format "spare group %d, %.1f um from the register" $group [expr {double([distance $flop $register]) / $units}]]

# Find the nearest scan flop on a matching clock leaf, which the spare flop will precede on its chain
set follower ""
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || [$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match $clock_nets [$clock getName]] || [[$inst findITerm SCD] getNet] eq "NULL"} {
    continue
  }
  if {$follower eq "" || [distance $inst $flop] < [distance $follower $flop]} {
    set follower $inst
  }
}
if {$follower eq ""} {
  error "no scan flop on a clock net matching $clock_nets"
}
set clock_net [[$follower findITerm CLK] getNet]
set scan_net [[$follower findITerm SCD] getNet]
set enable_net [[$follower findITerm SCE] getNet]
puts [format "follower %s on %s, %.1f um from the spare flop" [$follower getName] [$clock_net getName] \
  [expr {double([distance $follower $flop]) / $units}]]

# Clear dont_touch on every cell and net to be changed, to be set again afterwards
set protected {}
foreach inst [list $flop $nand $follower] {
  foreach object [concat [list $inst] [lmap iterm [$inst getITerms] {$iterm getNet}]] {
    if {$object ne "NULL" && [$object isDoNotTouch] && $object ni $protected} {
      lappend protected $object
      $object setDoNotTouch 0
    }
  }
}
foreach net [list $clock_net $reset_net $scan_net $enable_net [[$register findITerm Q] getNet]] {
  if {[$net isDoNotTouch] && $net ni $protected} {
    lappend protected $net
    $net setDoNotTouch 0
  }
}

# Move one pin to a net, keeping a record for the parasitics
# Each record gives the pin, its master, the net it left and the net it joined, and the pin whose node it joins.
set moves {}
proc move {inst pin net anchor} {
  global moves
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  lappend moves [list [$inst getName] $pin [[$inst getMaster] getName] \
    [expr {$old eq "NULL" ? "" : [$old getName]}] [$net getName] $anchor]
  puts "  [$inst getName]/$pin: [expr {$old eq "NULL" ? "unconnected" : [$old getName]}] -> [$net getName]"
}

# Wire the flop in as a register ahead of the follower
# The follower's scan input moves to the flop's output, and the flop takes the old scan net.
puts "rewiring spare group $group"
set follower_name [$follower getName]
set register_name [$register getName]
set flop_name [$flop getName]
set nand_name [$nand getName]
set q_net [odb::dbNet_create $block eco_spare_${group}_q]
set d_net [odb::dbNet_create $block eco_spare_${group}_d]
move $flop CLK $clock_net [list $follower_name CLK]
move $flop RESET_B $reset_net [list $register_name RESET_B]
move $flop SCE $enable_net [list $follower_name SCE]
move $flop SCD $scan_net [list $follower_name SCD]
move $flop Q $q_net {}
move $follower SCD $q_net [list $flop_name Q]

# Feed the flop from the NAND of the register's and the follower's outputs
move $nand A [[$register findITerm Q] getNet] [list $register_name Q]
move $nand B [[$follower findITerm Q] getNet] [list $follower_name Q]
move $nand Y $d_net {}
move $flop D $d_net [list $nand_name Y]

# Protect the changed cells and nets again
foreach object $protected {
  $object setDoNotTouch 1
}
foreach inst [list $flop $nand] {
  $inst setDoNotTouch 1
}
$q_net setDoNotTouch 1
$d_net setDoNotTouch 1

# Write the database and the list
file mkdir [file dirname $eco_db]
write_db $eco_db
puts "wrote $eco_db"
file mkdir [file dirname $list_file]
set channel [open $list_file w]
puts $channel "# instance group master x_um y_um"
foreach inst [list $nand $flop] {
  lassign [$inst getLocation] x y
  puts $channel [format "%s %d %s %.3f %.3f" [$inst getName] $group [[$inst getMaster] getName] \
    [expr {double($x) / $units}] [expr {double($y) / $units}]]
}
close $channel
puts "wrote $list_file"

# Write the netlist without the cells that have no signal pins
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {!$signals} {
    lappend physical [$master getName]
  }
}
foreach path [list $netlist [expr {$new_views eq "" ? "" : [file join $new_views layout final.v]}]] {
  if {$path ne ""} {
    file mkdir [file dirname $path]
    write_verilog -remove_cells $physical $path
    puts "wrote $path without [llength $physical] physical-only masters"
  }
}
if {$new_views eq ""} {
  exit 0
}

# Carry the moves into each corner's parasitics
# A pin that leaves a net hands its node over to the net as an internal one, so the net keeps its tree. A pin
# that joins a net hangs on its anchor's node by a short stub, and a new net is a single stub from driver to load.
set stub_ohms 25.0
set stub_farads 0.0015

# Database names escape their brackets, the parasitics escape brackets and dollar signs
proc spef_escape {name} {
  regsub -all {\\} $name {} plain
  regsub -all {([][$])} $plain {\\\1}
}

proc name_of {name} {
  global index
  set escaped [spef_escape $name]
  return [expr {[dict exists $index $escaped] ? [dict get $index $escaped] : $escaped}]
}

foreach spef [lsort [glob [file join $views parasitics *.spef]]] {
  set channel [open $spef]
  set text [read $channel]
  close $channel

  # Read the name map
  set index {}
  set map_start [string first "*NAME_MAP\n" $text]
  set map_end [string first "\n\n" $text $map_start]
  foreach line [split [string range $text $map_start $map_end] \n] {
    if {[regexp {^(\*[0-9]+) (\S+)$} $line -> key name]} {
      dict set index $name $key
    }
  }

  # Take every moved pin off the net it left
  set renamed {}
  set serial 900000
  foreach record $moves {
    lassign $record inst pin master old new anchor
    set node "[name_of $inst]:$pin"
    if {$old eq ""} {
      continue
    }
    set removed [string map [list "\n*I $node I *D $master\n" "\n"] $text]
    if {[string length $removed] == [string length $text]} {
      error "$spef: no connection of $node on [name_of $old]"
    }
    set internal "[name_of $old]:[incr serial]"
    set text [string map [list " $node " " $internal " " $node\n" " $internal\n"] $removed]
    dict set renamed $node $internal
  }

  # Hang every moved pin on its anchor
  set new_nets {}
  set stub 0
  foreach record $moves {
    lassign $record inst pin master old new anchor
    set node "[name_of $inst]:$pin"
    set direction [expr {$pin in {Q Y} ? "O" : "I"}]
    if {$anchor eq ""} {
      dict lappend new_nets $new [list $node $direction $master]
      continue
    }
    lassign $anchor anchor_inst anchor_pin
    set anchor_node "[name_of $anchor_inst]:$anchor_pin"
    if {[dict exists $renamed $anchor_node]} {
      set anchor_node [dict get $renamed $anchor_node]
    }
    set net_start [string first "\n*D_NET [name_of $new] " $text]
    if {$net_start < 0} {
      dict lappend new_nets $new [list $node $direction $master]
      continue
    }
    set net_end [string first "\n*END" $text $net_start]
    if {[string first " $anchor_node " [string range $text $net_start $net_end]] < 0} {
      error "$spef: no node $anchor_node on [name_of $new]"
    }
    incr stub
    set text [string replace $text $net_end $net_end \
      "\n[expr {8000 + $stub}] $node $anchor_node $stub_ohms\n"]
    set res_start [string first "\n*RES\n" $text $net_start]
    set text [string replace $text $res_start $res_start "\n[expr {8000 + $stub}] $node $stub_farads\n"]
    set conn_start [string first "\n*CONN\n" $text $net_start]
    set text [string replace $text [expr {$conn_start + 6}] [expr {$conn_start + 6}] \
      "\n*I $node $direction *D $master\n"]
  }

  # Write the new nets
  set sections ""
  dict for {net pins} $new_nets {
    set driver [lsearch -inline -index 1 $pins O]
    append sections "*D_NET [name_of $net] $stub_farads\n*CONN\n"
    foreach entry $pins {
      lassign $entry node direction master
      append sections "*I $node $direction *D $master\n"
    }
    append sections "*CAP\n1 [lindex $driver 0] $stub_farads\n*RES\n"
    set count 0
    foreach entry $pins {
      if {$entry ne $driver} {
        append sections "[incr count] [lindex $driver 0] [lindex $entry 0] $stub_ohms\n"
      }
    }
    append sections "*END\n\n"
  }
  set copy [file join $new_views parasitics [file tail $spef]]
  file mkdir [file dirname $copy]
  set channel [open $copy w]
  puts -nonewline $channel "[string trimright $text \n]\n\n$sections"
  close $channel
  puts "wrote $copy: [llength $moves] pins moved, [dict size $new_nets] nets added"
}
