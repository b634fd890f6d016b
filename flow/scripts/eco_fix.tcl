# Listed fixes on the routed database

source [file join [file dirname [info script]] load.tcl]
open_stage $::env(FIX_INPUT) [list $slow_corner]
set_thread_count $thread_count
source [file join $level_dir eco_fix.tcl]
set block [ord::get_db_block]

# Record the cells before the edits
set places_before {}
foreach inst [$block getInsts] {
  dict set places_before [$inst getName] [$inst getLocation]
}
global_route -start_incremental

# Resize the listed drivers
set touched {}
foreach {name master} $fix_masters {
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst eq "NULL" || $cell eq "NULL"} {
    error "eco fix: no instance $name or no cell $master"
  }
  puts "eco fix: $name [[$inst getMaster] getName] to $master"
  $inst swapMaster $cell
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}

# Legalize, then drop the wires of every net whose cells moved
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict get $places_before [$inst getName]] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco fix: [dict size $touched] nets to route again"
global_route -end_incremental -allow_congestion

# Route the changes and check the antennas
detailed_route -output_drc [file join $report_dir $::env(FIX_OUTPUT)_drc.rpt] -droute_end_iter 20 -verbose 1
if {[check_antennas]} {
  repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
  detailed_route -output_drc [file join $report_dir $::env(FIX_OUTPUT)_drc.rpt] -droute_end_iter 20 -verbose 1
}
check_antennas -verbose
save_stage $::env(FIX_OUTPUT)
