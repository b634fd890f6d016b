# Detailed placement and reports

source [file join [file dirname [info script]] load.tcl]
open_stage 7_repair

# Legalize
# A tie cell beside some cells breaks npc.2, so it keeps one site clear on each side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Repair what legalization moved out of its slew, and legalize the changes
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 8_detail_place
save_picture 8_detail_place

# Report timing at the slow corner
estimate_parasitics -placement
set timing_report [file join $report_dir 8_timing.rpt]
report_checks -scenes $slow_corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $timing_report
report_checks -scenes $slow_corner -path_delay max -group_path_count 10 -format end >> $timing_report
report_worst_slack -max
report_tns -max
report_check_types -scenes $slow_corner -max_slew -max_capacitance -max_fanout -violators
puts "timing paths: $timing_report"

# Report area and utilization
# Utilization counts standard cells with taps and the macros over the core.
report_design_area
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} {
      incr taps
    } else {
      incr cells
    }
  }
}
set core [$block getCoreArea]
set core_area_um2 [expr {[microns [$core dx]] * [microns [$core dy]]}]
puts [format "placed cells %d, taps %d, cell area with taps %.0f um2, macro area %.0f um2" \
  $cells $taps $cell_area $macro_area]
puts [format "utilization %.1f%% of %.0f um2 core" [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}] \
  $core_area_um2]

# Estimate congestion with a global route that is not kept
# The adjustments are the platform's own.
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -verbose -congestion_report_file [file join $report_dir 8_congestion.rpt]
