# Core-reset flag from spare cells

# Every cell, its place, the fill and the taps of the routed strip stay. Spare cells are taken off their ties and
# wired into the new logic, and only the nets whose pins change are routed again.
source [file join [file dirname [info script]] .. scripts load.tcl]
set eco_dir [file join $project_root build csm_strip_eco]
set eco_report_dir [file join $eco_dir reports]
file mkdir $eco_report_dir
set ::clock_tree_built 1
open_stage final [list $slow_corner]
set block [ord::get_db_block]

# Time the routed strip as it is, for the choice of the read data inputs below
read_spef [file join $build_dir final.spef]

# Route with the layers and adjustments of the strip's global route, the clock on its own layers
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $clock_routing_layers

proc eco_error {message} {
  error "eco_core_reset: $message"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Nets of one signal: up through buffers to its source, then every buffered copy below it
proc signal_nets {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set net [[$driver getInst] findITerm A]
    set net [$net getNet]
  }
  set nets [list [$net getName]]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_buffer $inst]} {
        set copy [output_net $inst]
        if {$copy ne "NULL" && [lsearch -exact $nets [$copy getName]] < 0} {
          lappend nets [$copy getName]
          lappend queue $copy
        }
      }
    }
  }
  return $nets
}

proc port_signal {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    eco_error "no port $name"
  }
  return [signal_nets [$bterm getNet]]
}

# The one instance whose name, brackets unescaped, begins with a prefix, and its pin
proc register_pin {prefix pin} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string equal -length [string length $prefix] $prefix [string map {\\ ""} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_error "[llength $found] instances begin with $prefix"
  }
  set iterm [[lindex $found 0] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    eco_error "$prefix has no net on $pin"
  }
  return $iterm
}

# Output of the register file's gate of a kind whose two inputs are the two signals
proc pair_gate {kind signal_a signal_b} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match u_registers/* [$inst getName]] ||
        ![string match sky130_fd_sc_hd__${kind}_* [[$inst getMaster] getName]]} {
      continue
    }
    set inputs [input_nets $inst]
    if {[llength $inputs] != 2} {
      continue
    }
    lassign $inputs first second
    if {([lsearch -exact $signal_a $first] >= 0 && [lsearch -exact $signal_b $second] >= 0) ||
        ([lsearch -exact $signal_b $first] >= 0 && [lsearch -exact $signal_a $second] >= 0)} {
      lappend found [[output_net $inst] getName]
    }
  }
  if {![llength $found]} {
    eco_error "no $kind of the two signals in the register file"
  }
  return [lindex [lsort $found] 0]
}

# Find the existing signals
# Address pairs of the read port: word 0x00 is a3..a2 = 0 with a7..a4 = 0, word 0x03 is a3 = a2 = 1 with a7..a4 = 0.
foreach bit {2 3 4 5 6 7} {
  set address($bit) [port_signal "s_axi_araddr\[$bit\]"]
}
set low_zero [pair_gate nor2 $address(3) $address(2)]
set low_ones_n [pair_gate nand2 $address(3) $address(2)]
set middle_zero [pair_gate nor2 $address(5) $address(4)]
set high_zero [pair_gate nor2 $address(7) $address(6)]

# A read is taken when arvalid meets arready; the register file's nand2 of the two gives it active low
set read_fire_n [pair_gate nand2 [port_signal s_axi_arvalid] [port_signal s_axi_arready]]

# The STATUS write with strobe 0, active low, is the one input shared by the clears of bits 0 and 1
set clear_inputs {}
foreach bit {0 1} {
  set driver [net_driver [[register_pin "u_registers/status_clear\[$bit\]\$" D] getNet]]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__nor2_* [[[$driver getInst] getMaster] getName]]} {
    eco_error "status_clear\[$bit\] is not driven by a nor2"
  }
  lappend clear_inputs [input_nets [$driver getInst]]
}
set status_write_n {}
foreach net [lindex $clear_inputs 0] {
  if {[lsearch -exact [lindex $clear_inputs 1] $net] >= 0} {
    lappend status_write_n $net
  }
}
if {[llength $status_write_n] != 1} {
  eco_error "the clears of STATUS bits 0 and 1 share [llength $status_write_n] nets"
}

# Read data registers of bits 3 and 8, and a core-reset register of the register file
set read_data_3 [register_pin "u_registers/s_axi_rdata\[3\]\$" D]
set read_data_8 [register_pin "u_registers/s_axi_rdata\[8\]\$" D]
set target [center [$read_data_3 getInst]]
puts "eco_core_reset: read decode nets $low_zero $low_ones_n $middle_zero $high_zero, read $read_fire_n (low)"
puts "eco_core_reset: STATUS write $status_write_n (low)"

# Choose where each read term goes
# The register's next value comes from a nand2, so a term t is added as an AND of not t into one of its inputs,
# through a mux whose other input is its group's low tie. The input with more setup slack takes it, so that the mux
# stays off the read path of the drop counters, which ends at the other input.
set anchors {}
foreach {register pin} [list 3 $read_data_3 8 $read_data_8] {
  set driver [net_driver [$pin getNet]]
  if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__nand2_* [[[$driver getInst] getMaster] getName]]} {
    eco_error "[[$pin getInst] getName] does not take its next value from a nand2"
  }
  set best ""
  set best_slack 0
  foreach iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set timing_pin [get_pins "[[$driver getInst] getName]/[[$iterm getMTerm] getName]"]
    set slack [get_property $timing_pin slack_max]
    puts "eco_core_reset: [get_full_name $timing_pin] setup slack [format %.3f $slack]"
    if {$best eq "" || $slack > $best_slack} {
      set best $iterm
      set best_slack $slack
    }
  }
  set gated($register) [list [$driver getInst] $best]
  dict set anchors read_${register}_select [[net_driver [$best getNet]] getInst]
}

# Pick spare cells
# Each role takes the free spare of its cell nearest to its anchor: for a read term's mux the driver of the net that
# it gates, else the read data register of bit 3. That driver is a small cell of the register file, and the mux of
# the weaker one picks first: with the mux 183 um from its a21boi_2, sign-off read 0.633 ns of slew at ss on the net
# (limit 0.5).
proc drive_strength {register} {
  global gated
  set input [lindex $gated($register) 1]
  set master [[[net_driver [$input getNet]] getInst] getMaster]
  regexp {_([0-9]+)$} [$master getName] -> strength
  return $strength
}
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_(\w+)$} [$inst getName] -> group cell]} {
    dict lappend groups $group $inst
  }
}
# A spare is free while every input is on one of its group's ties
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_*_tie* [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a cell nearest to a point for a role
set used {}
proc pick_spare {role kind anchor} {
  global groups used spare
  set order [lsort -integer -command [list apply {{anchor a b} {
    global groups
    expr {[distance [center [lindex [dict get $groups $a] 0]] $anchor] -
          [distance [center [lindex [dict get $groups $b] 0]] $anchor]}
  }} $anchor] [dict keys $groups]]
  foreach group $order {
    foreach inst [dict get $groups $group] {
      if {[string match sky130_fd_sc_hd__${kind}_* [[$inst getMaster] getName]] && [lsearch -exact $used $inst] < 0 &&
          [spare_free $inst]} {
        lappend used $inst
        set spare($role) $inst
        puts "eco_core_reset: $role on [$inst getName] ([format %.1f [expr {[distance [center $inst] $anchor] / 1000.0}]] um from its anchor)"
        return $inst
      }
    }
  }
  eco_error "no free spare $kind for $role"
}

# Muxes of the read terms, the weaker gated driver first
# A mux farther than 75 um from the driver gets the nearest free buf_4 as a repeater beside the driver. A nand2_1
# drove 59 um to its mux within the slew limit, and an a21boi_2 driving 99 um read 0.512 ns at ss in sign-off.
set repeater_reach [dbu 75.0]
foreach register [lsort -command {apply {{a b} {expr {[drive_strength $a] - [drive_strength $b]}}}} {3 8}] {
  set driver [dict get $anchors read_${register}_select]
  set mux [pick_spare read_${register}_select mux2 [center $driver]]
  if {[distance [center $mux] [center $driver]] > $repeater_reach} {
    pick_spare read_${register}_repeater buf [center $driver]
  }
}

# Every other role near the read data register of bit 3
foreach {role kind} {
  flag sdfrtp
  high_zero_n nand2
  read_3_n nand2
  read_8_n nand2
  clear_n nand2
  next_flag nand2
  read_low_3 nor2
  high_flag nor2
  read_high nor2
  status_write inv
  flag_set inv
} {
  pick_spare $role $kind $target
}

# Record the nets before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
global_route -start_incremental

# Wire a spare pin to a net, by name; a new name makes a new net
# Spare cells and their tie nets are marked do-not-touch, so the mark is lifted for the edit and put back.
proc wire {inst pin name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

# The copy of a signal that the register file reads, with a pin nearest to a spare
# Copies ahead of the port buffers are left out, since their hold buffers serve the register file's paths.
proc nearest_net {names inst} {
  set best ""
  set best_distance 0
  foreach name $names {
    set net [[ord::get_db_block] findNet $name]
    set read 0
    foreach iterm [$net getITerms] {
      if {[string match u_registers/* [[$iterm getInst] getName]]} {
        set read 1
      }
    }
    if {!$read} {
      continue
    }
    foreach iterm [$net getITerms] {
      set span [distance [center [$iterm getInst]] [center $inst]]
      if {$best eq "" || $span < $best_distance} {
        set best $name
        set best_distance $span
      }
    }
  }
  if {$best eq ""} {
    eco_error "no copy of [lindex $names 0] reaches the register file"
  }
  return $best
}

# Flag, kept inverted: cleared by the core reset, set by a STATUS write of 1 to bit 3
# next_flag = cleared or (STATUS write and wdata[3])
set flag_q u_registers/core_reset_cleared
set flag $spare(flag)
wire $spare(status_write) A $status_write_n
wire $spare(status_write) Y eco_status_write
wire $spare(clear_n) A eco_status_write
wire $spare(clear_n) B [nearest_net [port_signal "s_axi_wdata\[3\]"] $spare(clear_n)]
wire $spare(clear_n) Y eco_clear_n
wire $spare(flag_set) A $flag_q
wire $spare(flag_set) Y eco_core_reset_flag
wire $spare(next_flag) A eco_core_reset_flag
wire $spare(next_flag) B eco_clear_n
wire $spare(next_flag) Y eco_next_flag
wire $flag D eco_next_flag
wire $flag Q $flag_q

# Clock, reset and scan of the flag
# The flop takes the axi_clk leaf with the sink nearest to it, the core reset of the nearest mask register in use,
# and goes into the scan chain just ahead of the nearest flop on that leaf.
set leaf ""
set leaf_distance 0
set scan_next ""
foreach net [$block getNets] {
  if {![string match *leaf*axi_clk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set span [distance [center [$iterm getInst]] [center $flag]]
    set scan_in [[$iterm getInst] findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL" || [string match spare_* [[$scan_in getNet] getName]]} {
      continue
    }
    if {$leaf eq "" || $span < $leaf_distance} {
      set leaf [$net getName]
      set leaf_distance $span
      set scan_next [$iterm getInst]
    }
  }
}
if {$leaf eq ""} {
  eco_error "no axi_clk leaf with a scan flop"
}
set reset ""
set reset_distance 0
foreach inst [$block getInsts] {
  if {[string match {u_registers/active_mask*} [$inst getName]]} {
    set span [distance [center $inst] [center $flag]]
    if {$reset eq "" || $span < $reset_distance} {
      set reset [[[$inst findITerm RESET_B] getNet] getName]
      set reset_distance $span
    }
  }
}
if {$reset eq ""} {
  eco_error "no mask register in use, so no core reset net"
}
set scan_data [[[$scan_next findITerm SCD] getNet] getName]
set scan_enable [[[$scan_next findITerm SCE] getNet] getName]
wire $flag CLK $leaf
wire $flag RESET_B $reset
wire $flag SCD $scan_data
wire $flag SCE $scan_enable
wire $scan_next SCD $flag_q
puts "eco_core_reset: flag on $leaf, reset $reset, scan between $scan_data and [$scan_next getName]"

# STATUS[3] at word 0x03: read_3_n = not (read and a3 a2 = 11 and a7..a4 = 0 and the flag)
wire $spare(read_low_3) A $low_ones_n
wire $spare(read_low_3) B $read_fire_n
wire $spare(read_low_3) Y eco_read_low_3
wire $spare(high_zero_n) A $middle_zero
wire $spare(high_zero_n) B $high_zero
wire $spare(high_zero_n) Y eco_high_zero_n
wire $spare(high_flag) A eco_high_zero_n
wire $spare(high_flag) B $flag_q
wire $spare(high_flag) Y eco_high_flag
wire $spare(read_3_n) A eco_read_low_3
wire $spare(read_3_n) B eco_high_flag
wire $spare(read_3_n) Y eco_read_3_n

# ID version bit 8 at word 0x00: read_8_n = not (read and a7..a2 = 0)
wire $spare(read_high) A eco_high_zero_n
wire $spare(read_high) B $read_fire_n
wire $spare(read_high) Y eco_read_high
wire $spare(read_8_n) A eco_read_high
wire $spare(read_8_n) B $low_zero
wire $spare(read_8_n) Y eco_read_8_n

# Add each term to its read data register's next value, through the chosen mux
foreach register {3 8} {
  set select $spare(read_${register}_select)
  set group [lindex [split [$select getName] _] 1]
  lassign $gated($register) driver input
  set kept [[$input getNet] getName]
  if {[info exists spare(read_${register}_repeater)]} {
    wire $spare(read_${register}_repeater) A $kept
    wire $spare(read_${register}_repeater) X eco_read_${register}_kept
    set kept eco_read_${register}_kept
  }
  wire $select A1 $kept
  wire $select A0 spare_${group}_tie0_lo
  wire $select S eco_read_${register}_n
  wire $select X eco_read_${register}_gated
  wire $driver [[$input getMTerm] getName] eco_read_${register}_gated
}

# Every cell stays where it was
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]} {
    incr moved
  }
}
if {$moved || [$block getInsts] eq "" || [llength [$block getInsts]] != [dict size $cells_before]} {
  eco_error "$moved cells changed or moved"
}

# Drop the wires of every net whose pins changed
set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco_core_reset: [llength $changed] nets to route again: [lsort $changed]"
global_route -end_incremental -allow_congestion -congestion_report_file [file join $eco_report_dir congestion.rpt]

# Route the changed nets
detailed_route -output_drc [file join $eco_report_dir route_drc.rpt] -droute_end_iter 20 -verbose 1
set markers 0
set channel [open [file join $eco_report_dir route_drc.rpt]]
foreach line [split [read $channel] \n] {
  if {[string match *violation* $line]} {
    incr markers
  }
}
close $channel
if {$markers} {
  eco_error "the router left $markers violations"
}

# Repair antennas by layer changes only
# A diode is a new cell, so the repair may only bridge a net up to a higher layer, and a violation that is left stops
# the change.
set round 1
while {[check_antennas] && $round <= 3} {
  repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only -iterations 1
  detailed_route -output_drc [file join $eco_report_dir antenna_drc_$round.rpt] -droute_end_iter 20 -verbose 1
  incr round
}
if {[check_antennas -verbose]} {
  eco_error "antenna violations left on the rerouted nets"
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  eco_error "the antenna repair added cells"
}

# Spare cells used
set channel [open [file join $eco_report_dir spares_used.txt] w]
puts $channel "# instance group master x_um y_um"
foreach inst $used {
  lassign [$inst getLocation] x y
  puts $channel [format "%s %s %s %.2f %.2f" [$inst getName] [lindex [split [$inst getName] _] 1] \
    [[$inst getMaster] getName] [microns $x] [microns $y]]
}
close $channel
set channel [open [file join $eco_report_dir nets_rerouted.txt] w]
puts $channel [join [lsort $changed] \n]
close $channel

# Database, DEF, netlist and parasitics
write_db [file join $eco_dir final.odb]
write_def [file join $eco_dir final.def]
write_verilog -remove_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
  sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2} [file join $eco_dir final.v]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file join $eco_dir final.spef]

# Report setup at the slow corner on the new parasitics
# The session holds the slow corner alone, since generated clocks mix the corners in a session with both.
# Hold is left to sign-off.
read_spef [file join $eco_dir final.spef]
report_worst_slack -max
report_checks -through [get_pins [$flag getName]/D]
report_checks -through [get_pins [$spare(read_3_select) getName]/X]
report_checks -through [get_pins [$spare(read_8_select) getName]/X]
