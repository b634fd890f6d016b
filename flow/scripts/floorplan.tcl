# Floorplan

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] pins.tcl]

# Read the netlist
read_libraries [list $slow_corner $fast_corner]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# Make the outline, rows and tracks
initialize_floorplan -die_area $die_area -core_area $core_area -site $site
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# Place pins, macros and blockages
source [file join $level_dir floorplan.tcl]

# Insert well taps
# The kit's rule is a tap within 15 um along each well, so taps stand 14 um apart in a checkerboard.
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# Place a diode beside each input pin of a hardened block (port_diodes.tcl)
if {$port_diodes} {
  source [file join [file dirname [info script]] port_diodes.tcl]
  place_port_diodes
}

# Report the outline
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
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
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [microns [$die dx]] [microns [$die dy]] [microns [$core dx]] [microns [$core dy]]]
puts [format "cells with taps %.0f um2, macros %.0f um2, core %.0f um2, utilization %.1f%% (target %.0f%%)" \
  $cell_area $macro_area $core_area_um2 [expr {100.0 * ($cell_area + $macro_area) / $core_area_um2}] $target_utilization]

save_stage 2_floorplan
save_picture 2_floorplan
