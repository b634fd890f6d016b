# Hold and slew ECO on the routed database, one corner a session

# Generated clocks mix the corners in a session with both, so each corner is repaired in a session of its
# own, on parasitics extracted from the routed wires.
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clock_cells.tcl]
set corner $::env(ECO_CORNER)
# The mode is func unless ECO_MODE names another: hold in shift is repaired in a session of its own, since
# OpenSTA cannot take a port's delay with a reference pin twice in one session.
set ::env(SIGNOFF_MODE) [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne "" ? $::env(ECO_MODE) : "func"}]
set ::clock_tree_built 1
set eco_script [file normalize [info script]]
# A round that the detailed router stopped goes on in a fresh session (ECO_RESUME, see route_changes): that
# session opens the saved database and only routes, repairs antennas, saves and reports.
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne ""}]
open_stage $::env(ECO_INPUT) [list $corner]
set_thread_count $thread_count
set spef_file [file join $build_dir $::env(ECO_OUTPUT).spef]
set block [ord::get_db_block]

if {!$resume} {
# Extract the routed wires in a session of their own
# Extraction drops the router's patches from the database in memory, and an ECO that saved after it left
# 322 met3 minimum-area markers on the routed strip.
exec env EXTRACT_STAGE=$::env(ECO_INPUT) EXTRACT_SPEF=$spef_file \
  openroad -no_init -threads $thread_count -exit [file join [file dirname [info script]] extract.tcl] >@ stdout 2>@ stderr
read_spef $spef_file

# Record the nets and instances before the edits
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
set insts_before {}
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental

puts "eco at $corner"
report_worst_slack -min
report_worst_slack -max

# Upsize the drivers of nets whose extracted slew breaks a lowered limit
# The resizer has no estimate of the routed wires here (EST-0027) and judges nets by their pins only, so
# repair_design left two tile pins at 0.815 ns of slew at ss (limit 0.75) in the clean-checkout run at 266269b.
# The timer has the extracted wires: its violators at the lowered limit get the next drive strength of their
# driver's cell, up to three passes.
# The limit is lowered to 0.85 of the SDC's, because sign-off's extraction reads more slew than the flow's. On
# the routed strip of release 1.0 (compare_slew.tcl), the 200 pins with the most slew at ss read 1.045 times the
# flow's figure at the median and up to 1.134 times on signal pins (+0.057 ns), so a pin left at 0.425 ns reads
# at most 0.482 ns in sign-off, where nine tenths would allow 0.510 ns.
set slew_target_fraction 0.85

# Timing pin of an instance's pin
# A macro's bus pin (addr1[3]) is found with its brackets escaped, and a register by its name as OpenDB keeps it,
# whose brackets are escaped already (u_bank0/read_pair\[30\]$_DFF_P_). A pin found by neither
# stops the round, since a pin left out is a pin not judged: the leaf split judged no register with brackets in its
# name, so in run 17 at 3292e66 it left clknet_leaf_21_clock_leaf0_net, whose 14 registers are all read_pair bits,
# at 0.232 ns at ss, and sign-off read 153.27 ps at tt on u_bank0/read_pair[30] (limit 150).
proc eco_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  if {$pin eq ""} {
    set pin [get_pins -quiet $name]
  }
  if {$pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}

proc upsize_slew_drivers {} {
  global sdc_file slew_target_fraction
  set channel [open $sdc_file]
  set sdc [read $channel]
  close $channel
  if {![regexp {set_max_transition\s+([0-9.]+)\s+\[current_design\]} $sdc -> limit]} {
    error "eco: no set_max_transition on the design in $sdc_file"
  }
  set_max_transition [expr {$slew_target_fraction * $limit}] [current_design]
  set total 0
  for {set pass 1} {$pass <= 3} {incr pass} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set report [sta::redirect_string_end]
    set drivers {}
    foreach {-> name} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
      # Find the pin by its printed name, escaped for a register's brackets and bare for a macro's bus pin
      # Only the escaped name was tried before, which finds no SRAM pin: the pass skipped u_bank3's addr1[3] at
      # 0.479 ns at the start of the release 1.0 ECO, and sign-off gave it 0.5037 ns.
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
      if {$pin eq ""} {
        set pin [get_pins -quiet $name]
      }
      if {$pin eq ""} {
        set pin [get_ports -quiet $name]
      }
      if {$pin eq ""} {
        error "eco: no pin or port $name in the slew report"
      }
      foreach other [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin]] {
        if {[get_property $other direction] eq "output"} {
          dict set drivers [get_full_name [get_cells -of_objects $other]] [get_cells -of_objects $other]
        }
      }
    }
    set count 0
    dict for {name cell} $drivers {
      set inst [sta::sta_to_db_inst $cell]
      set master [$inst getMaster]
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      # A clock cell keeps its size, since the branches are balanced with it, and a dont_touch cell (a spare) as well
      if {$clock || [$inst isDoNotTouch] || [$master getType] ne "CORE" ||
          ![regexp {^(.*)_([0-9]+)$} [$master getName] -> base size]} {
        puts "eco: slew driver $name ([$master getName]) not resized"
        continue
      }
      foreach larger {2 4 6 8 12 16} {
        set bigger [[ord::get_db] findMaster ${base}_$larger]
        if {$larger > $size && $bigger ne "NULL"} {
          $inst swapMaster $bigger
          incr count
          break
        }
      }
    }
    puts "eco: slew pass $pass, [dict size $drivers] drivers over [expr {$slew_target_fraction * $limit}] ns, $count upsized"
    incr total $count
    if {!$count} {
      break
    }
  }
  set_max_transition $limit [current_design]
  return $total
}

# Upsize on the wires as extracted
# In the closure run's ECO at cdcff0a, the pass after the balancing did not list a nand2_1 (u_registers/_0712_)
# whose net the timer gives 0.51 ns of slew at ss on the same extraction in a session without the balancing's
# edits, and the net left the ECO at 0.51 ns (limit 0.5).
if {$corner eq $slow_corner} {
  upsize_slew_drivers
}

# The level's own edits for this round (ECO_SCRIPT), then setup repair on the extracted wires (ECO_SETUP)
# Setup is repaired with the mode's constants in force, before they are lifted for hold.
if {[info exists ::env(ECO_SCRIPT)] && $::env(ECO_SCRIPT) ne ""} {
  source [file join $project_root $::env(ECO_SCRIPT)]
}
if {[info exists ::env(ECO_SETUP)] && $::env(ECO_SETUP) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP) -repair_tns 100
  report_worst_slack -max
}

# Repair slew and hold in the round's mode
# Scan and test inputs are left free, so that scan paths keep their hold repair. Each mode costs a round with a
# detailed route of its own, so shift hold gets a round only where sign-off found it missed after routing (the
# strip's 12_eco_shift). Hold repair takes the smaller delay cells, as before routing.
foreach port [all_inputs] {
  catch {unset_case_analysis $port}
}
# No repair_design here
# With no estimate of the routed wires (EST-0027), repair_design sized its repeaters for the pins alone: at ff it
# put clkbuf_2 repeaters on long readout wires (1.44 ns of slew at ss against 0.5), and at ss it did the same on
# a 640 um readout wire (1.51 ns) in the closure run's sign-off. Slew is repaired by upsizing drivers on the
# extracted wires instead, at the slow corner only.
if {$corner eq $slow_corner} {
  upsize_slew_drivers
}
set_dont_use {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s4s_1
  sky130_fd_sc_hd__dlymetal6s6s_1}
repair_timing -hold -hold_margin 0.05

# Place the new cells, then drop the wires of every net whose pins changed or moved
# Cells that the round left as they were are locked while the new and resized cells are legalised, so that
# only those move and only their nets are routed again. Unlocked, the legaliser shifted neighbours too: the
# strip's fix round of run 14 routed 185 nets again for 4 resized cells, 43 repaired endpoints and one delay
# buffer.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name] &&
      [dict get $insts_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [llength $locked] unchanged cells locked for legalisation"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $insts_before $name] || \
      [dict get $insts_before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    if {![$net isSpecial]} {
      dict set touched $name 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Leave the congestion to the detailed router
# On the strip with its port buffers, the routed wires left the incremental global route 1,359 nets to place,
# and it stopped on congestion (GRT-0232) where the detailed router has room to resolve it.
global_route -end_incremental -allow_congestion -congestion_report_file [file join $report_dir $::env(ECO_OUTPUT)_congestion.rpt]
}

# Route the changes
# The router rejects some wires of the routed database as non-orthogonal (DRT-1010) and stops. Those nets
# lose their wires and are routed again too. Rerouted nets broke the antenna rule on 36 nets in the first
# ECO run, so antenna repair follows as after detailed routing.
set end_iterations 20
if {[info exists ::env(ROUTE_END_ITERATIONS)] && $::env(ROUTE_END_ITERATIONS) ne ""} {
  set end_iterations $::env(ROUTE_END_ITERATIONS)
}
proc route_eco {} {
  global report_dir end_iterations
  detailed_route -output_drc [file join $report_dir $::env(ECO_OUTPUT)_drc.rpt] -droute_end_iter $end_iterations \
    -verbose 1
}
# Take the congestion mark off the guides
# The antenna repair's own incremental route marks its guides congested, and the detailed router then refuses
# them all (DRT-0352), where the ECO's own route was allowed to end congested.
proc clear_congested_guides {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      if {![$guide isCongested]} {
        continue
      }
      set copy [odb::dbGuide_create $net [$guide getLayer] [$guide getViaLayer] [$guide getBox] 0]
      $copy setIsConnectedToTerm [$guide isConnectedToTerm]
      $copy setIsJumper [$guide isJumper]
      odb::dbGuide_destroy $guide
      incr count
    }
  }
  puts "eco: $count congested guides cleared"
}

# Nets that the router's markers name, signal nets only
proc marker_nets {} {
  global report_dir
  set block [ord::get_db_block]
  set channel [open [file join $report_dir $::env(ECO_OUTPUT)_drc.rpt]]
  set report [read $channel]
  close $channel
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $report] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ ""} $name]]
    }
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend nets [$net getName]
    }
  }
  return [lsort -unique $nets]
}

proc reroute_nets {names} {
  global report_dir
  set block [ord::get_db_block]
  global_route -start_incremental
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Without a report file named, the incremental route wrote its congestion report to a file named by a stray
  # control character in the working folder (run 14).
  global_route -end_incremental -allow_congestion \
    -congestion_report_file [file join $report_dir $::env(ECO_OUTPUT)_reroute_congestion.rpt]
}

proc route_changes {label} {
  global report_dir build_dir
  set block [ord::get_db_block]
  set reroutes 0
  for {set attempt 1} {$attempt <= 4} {incr attempt} {
    # Note the nets that this attempt routes
    set unrouted {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
      }
    }
    set route_log_file [file join $report_dir $::env(ECO_OUTPUT)_${label}_$attempt.log]
    # The database as the router gets it, for a new session after a stop (resume_in_new_session)
    write_db [file join $build_dir $::env(ECO_OUTPUT)_checkpoint.odb]
    set failed [catch {tee -file $route_log_file route_eco} message]
    if {!$failed} {
      # Markers that the router's iterations left: their nets lose their wires and are routed again from new
      # guides, twice at most. The detailed router's repair stays inside its own windows.
      set nets [marker_nets]
      if {![llength $nets] || $reroutes >= 2} {
        return
      }
      incr reroutes
      puts "eco: markers left on [llength $nets] nets, routing them again"
      reroute_nets $nets
      continue
    }
    set channel [open $route_log_file]
    set route_log [read $channel]
    close $channel
    if {[regexp {DRT-0352} "$message $route_log"]} {
      clear_congested_guides
      continue
    }
    set rejected {}
    foreach {-> name} [regexp -all -inline -line {DRT-1010\] .* on net (\S+)$} $route_log] {
      lappend rejected [string map {\\ ""} $name]
    }
    # A pin without access point (DRT-1231) stops the router on a net that the ECO did not touch: its net
    # loses its wires too and is routed again.
    foreach {-> pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} "$route_log\n$message"] {
      set slash [string last / $pin]
      set inst_name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ ""} $inst_name]]
      }
      if {$inst eq "NULL"} {
        puts "eco: no instance for pin $pin"
        continue
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend rejected [[$iterm getNet] getName]
      }
    }
    set rejected [lsort -unique $rejected]
    if {![llength $rejected]} {
      break
    }
    # Route the attempt's nets again as well
    # Routed again with only the rejected net cleared after a stop on DRT-1231, the strip at 01ae7a1 began the
    # next attempt with 310 shorts and spacing markers and kept them through every later pass.
    # After a stop in mid-pass, route again in a new session from the database as it was before the pass
    # The router takes every wire out of the database when it starts and writes them back when it ends, so a
    # stop in mid-pass leaves the database with no wires at all. Routed again in the same session, run 14's
    # strip fix round routed the whole strip from its guides (15,441 markers after the first pass, markers on
    # 187 nets that no later pass cleared, and detours such as u_queue0/_0488_ from 12 to 411 um). The new
    # session opens the copy saved before the pass, takes the rejected nets' wires off, and routes.
    if {[regexp {DRT-1231} "$message $route_log"]} {
      resume_in_new_session $rejected
    }
    puts "eco: $message on [llength $rejected] nets, routing them and the attempt's [llength $unrouted] nets again"
    reroute_nets [lsort -unique [concat $rejected $unrouted]]
  }
  if {!$failed} {
    return
  }
  error "eco: detailed routing failed: $message"
}
# Finish the round in a new session from the copy saved before the stopped pass, then end this one
# The new session takes the wires off the nets named in ECO_REROUTE (with those the copy had without wires)
# and routes them; three stops in a row end the round with an error.
proc resume_in_new_session {nets} {
  global build_dir eco_script thread_count
  set depth [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne "" ? $::env(ECO_RESUME) + 1 : 1}]
  if {$depth > 3} {
    error "eco: the detailed router stopped in $depth sessions in a row"
  }
  set stage $::env(ECO_OUTPUT)_resume$depth
  file copy -force [file join $build_dir $::env(ECO_OUTPUT)_checkpoint.odb] [file join $build_dir $stage.odb]
  set carried [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]
  set nets [lsort -unique [concat $carried $nets]]
  puts "eco: the router stopped; routing goes on in a new session from $stage, [llength $nets] nets rerouted"
  exec env ECO_RESUME=$depth ECO_INPUT=$stage ECO_REROUTE=$nets \
    openroad -no_init -threads $thread_count -exit $eco_script >@ stdout 2>@ stderr
  exit 0
}
if {$resume} {
  reroute_nets $::env(ECO_REROUTE)
}
route_changes [expr {$resume ? "resume$::env(ECO_RESUME)" : "route"}]

# Repair the antennas that the new routes broke, and route the diodes
set round 1
while {[check_antennas] && $round <= 5} {
  repair_antennas_around_tree routed -iterations 1 -ratio_margin 10
  puts "eco antenna round $round: routing the diodes"
  route_changes antenna$round
  incr round
}
check_antennas -verbose

# Save, then report the result on fresh parasitics
save_stage $::env(ECO_OUTPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_file
read_spef $spef_file
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
puts "after eco at $corner"
report_worst_slack -min
report_worst_slack -max
