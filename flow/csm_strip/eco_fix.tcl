# Strip edits of the last slow-corner ECO round on the routed database

# No delay on the PLL sequencer's clock branch
# In shift, scan_clk clocks the sequencer's 43 registers through the reference mux, on a tree of their own that the
# trunk's balancing leaves alone. Run 13's strip arrived at a mean of 7.355 ns in shift at ss against 6.06 to 6.10 ns
# at the sequencer (port skew 1.29 ns, limit 1.2), and this round put a clkdlybuf4s25_2 between the mux and the
# branch's root. With the strip's tree split at the SRAM row, run 15 balanced to 5.044 ns in place of 5.858, the
# delayed sequencer came out late instead, and the scan path from u_drop_counters/g_queue[3].count[13] into
# u_clock_gen/u_sequencer/state[2] missed hold in shift by 0.242 ns at ss and 0.155 ns at ff. The delay is gone; the
# sequencer's own paths and its ref_clk port skew do not depend on it, since it moved the whole branch.

# The round's last slew pass works at 0.80 of the SDC's limit, in place of 0.85
# This is the strip's last slow-corner round, and its slew pass reads the wires before the round's own route; the
# routes of this round and the two fast-corner rounds after it can still change a net that no edit touched. In run 25
# the readout net u_readout/net14650 (a buf_4 driving 0.09 pF) read 0.418 ns at ss at the pass, under 0.425 ns; this
# round's route took its capacitance from 0.0859 to 0.0917 pF, the flow then read 0.442 ns, and sign-off 0.5086 ns
# (limit 0.5). With a route adding 5.8% of slew and sign-off reading 1.151 times the flow, as on that pin, a pin
# passed at 0.400 ns reads about 0.487 ns in sign-off.
set slew_target_fraction 0.80

# Buffer the nets whose driver is already at its cell's largest size and still too slow
# The slew pass upsizes drivers and leaves a driver at its largest size as it is: in run 15's sign-off the settings'
# apply pulse, a nor2_8 (u_settings/_15_), drove 582 um of wire at 0.674 ns of slew at ss (limit 0.5). Such a net
# gets a buf_16 beside its driver, which takes over its loads. Buffers and inverters at their largest size, clock
# nets, dont_touch cells and nets with a port are left out and listed. The threshold is the round's slew pass's.
set block [ord::get_db_block]
set channel [open $sdc_file]
set sdc_text [read $channel]
close $channel
if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc_text -> design_slew_limit]} {
  error "eco_fix: no set_max_transition on the design in $sdc_file"
}
set threshold [expr {$slew_target_fraction * $design_slew_limit}]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
set candidates {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver NULL
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || ![llength $loads]} {
    continue
  }
  # Only drivers with no larger size of their cell
  set master_name [[[$driver getInst] getMaster] getName]
  if {![regexp {^(.*)_([0-9]+)$} $master_name -> base size]} {
    continue
  }
  set largest 1
  foreach larger {2 4 6 8 12 16} {
    if {$larger > $size && [[ord::get_db] findMaster ${base}_$larger] ne "NULL"} {
      set largest 0
    }
  }
  if {!$largest} {
    continue
  }
  set worst 0.0
  foreach iterm $loads {
    set worst [expr {max($worst, [get_property [eco_pin $iterm] slew_max])}]
  }
  if {$worst > $threshold} {
    lappend candidates [list $net $driver $loads $worst]
  }
}
set count 0
foreach candidate $candidates {
  lassign $candidate net driver loads worst
  set inst [$driver getInst]
  set master_name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || [llength [$net getBTerms]] ||
      [regexp {__(buf|clkbuf|inv|clkinv|bufinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} $master_name]} {
    puts [format "eco_fix: %s (%s) at %.3f ns of slew, left as it is" [$net getName] $master_name $worst]
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_slew_buffer_$count]
  set buffered [odb::dbNet_create $block eco_slew_buffer_${count}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $buffered
  set box [$inst getBBox]
  $buffer setLocation [$box xMax] [$box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "eco_fix: %s (%s) at %.3f ns of slew, buffered by eco_slew_buffer_%d" [$net getName] $master_name \
    $worst $count]
  incr count
}
puts "eco_fix: [llength $candidates] nets over $threshold ns with their driver at its largest size, $count buffered"
global_connect
