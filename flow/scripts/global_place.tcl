# Global placement

source [file join [file dirname [info script]] load.tcl]

# Time the placement at the slow corner alone
open_stage 4_spares [list $slow_corner]

# Leave the control nets unbuffered
# The repair stage gives them fanout trees, which the placer's own timing repair would otherwise preempt
# with chains. Their paths are left out of this session's timing, because unbuffered they read 100 ns
# late and would take every net weight.
foreach net_name $fanout_tree_nets {
  [[ord::get_db_block] findNet $net_name] setDoNotTouch 1
  set port [get_ports -quiet $net_name]
  if {$port ne ""} {
    set_false_path -from $port
  }
}
set place_args [list -timing_driven -density $place_density]
if {[info exists place_routability_driven] && $place_routability_driven} {
  lappend place_args -routability_driven
}
global_placement {*}$place_args

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 5_global_place
save_picture 5_global_place
