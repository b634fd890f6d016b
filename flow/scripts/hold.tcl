# Hold repair with one corner alone

# With both corners in one session, a generated clock takes the slow corner's latency at the fast corner too,
# so the strip's AXI and forwarded clocks showed hold misses of up to 6 ns that do not exist. Each session
# loads one corner, as sign-off times it, and the corners and modes are repaired in turn.
source [file join [file dirname [info script]] load.tcl]
set corner $::env(HOLD_CORNER)
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::clock_tree_built 1
open_stage $::env(HOLD_INPUT) [list $corner]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Repair one mode
# OpenSTA cannot take a port's delay with a reference pin twice, so func and shift need sessions of their own.
# Shift has clocks of its own (scan_clk at every gate, the AXI ports against its mean arrival), which the
# func constraints with scan_en left free do not time.
foreach port [all_inputs] {
  catch {unset_case_analysis $port}
}
estimate_parasitics -placement
puts "hold at $corner in $::env(HOLD_MODE)"
report_worst_slack -min
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
save_stage $::env(HOLD_OUTPUT)
