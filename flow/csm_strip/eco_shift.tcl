# Strip edits of the shift-mode ECO round: hold repair with shift's constants in force

# The round's general hold repair runs with test_mode and scan_en free, so that scan paths keep their checks in both
# modes. With test_mode free, the PLL sequencer runs on ref_clk as well as scan_clk, and the repair left the scan path
# from u_drop_counters/g_queue[3].count[13] into u_clock_gen/u_sequencer/state[2] at -0.177 ns in run 15 and -0.091 ns
# in its second invocation at ff (RSZ-0064), where sign-off, which holds test_mode and scan_en at 1 in shift, read
# -0.155 ns in the first. Hold is repaired here first with the SDC's shift constants, as sign-off has them.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_dont_use {sky130_fd_sc_hd__dlygate4sd2_1 sky130_fd_sc_hd__dlygate4sd3_1 sky130_fd_sc_hd__dlymetal6s4s_1
  sky130_fd_sc_hd__dlymetal6s6s_1}
# The margin is 0.1 ns, since sign-off read -0.007 ns at ff on a path from the relock sequencer into a scan data pin
# that the round had left at 0.05 ns or more (run 23).
set shift_hold_margin 0.1
puts "eco_shift: hold repair with test_mode and scan_en at 1"
report_worst_slack -min
repair_timing -hold -hold_margin $shift_hold_margin
report_worst_slack -min

# A delay cell ahead of each scan data pin that the repair left under the margin
# A dlygate cell, since clock cells are found by their nets and a clock buffer here would read as one.
# The repair stopped on that path (RSZ-0064) with test_mode and scan_en at 1 too, in a trial of this round on the second
# invocation's 12_eco_hold database; with the delay cell the round's worst hold in shift at ff read +0.05 ns. The shift clock's period is 40 ns,
# so a delay on a scan data pin costs no setup in shift, and in func the pin's path is not the one that scan_en
# selects.
set block [ord::get_db_block]
sta::redirect_string_begin
report_checks -path_delay min -group_path_count 100 -endpoint_path_count 1 -format end -slack_max $shift_hold_margin
set report [sta::redirect_string_end]
set delay_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd1_1]
set count 0
foreach line [split $report "\n"] {
  if {![regexp {^\s*(\S+)/(SCD)\s} $line -> inst_name pin_name] ||
      ![regexp {(-?[0-9.]+)\s*(\(VIOLATED\))?\s*$} $line -> slack]} {
    continue
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "eco_shift: no instance $inst_name in the hold report"
  }
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  set delay [odb::dbInst_create $block $delay_master eco_scan_hold_$count]
  set delayed [odb::dbNet_create $block eco_scan_hold_${count}_net]
  $iterm disconnect
  [$delay findITerm A] connect $net
  [$delay findITerm X] connect $delayed
  $iterm connect $delayed
  set box [$inst getBBox]
  $delay setLocation [$box xMin] [$box yMin]
  $delay setPlacementStatus PLACED
  puts "eco_shift: dlygate4sd1_1 ahead of $inst_name/$pin_name (hold slack $slack ns)"
  incr count
}
puts "eco_shift: $count scan data pins delayed"
global_connect
report_worst_slack -min
