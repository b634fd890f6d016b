# Netlists of one level

source [file join [file dirname [info script]] common.tcl]

set level [setting VIEW_LEVEL]
set database [project_path build/$level/final.odb]
if {$level eq "csm_strip"} {
  set database [project_path [setting VIEW_STRIP_BUILD build/csm_strip]/final.odb]
}
set out_dir [project_path [setting VIEWS_OUT build/handoff]]/netlist
file mkdir $out_dir
require_files [list $database]
read_db $database

# Write the netlist for simulation
# It leaves out the cells without function, as the flow's own netlist does, so that it simulates with the kit's models.
set fill {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set physical [concat $fill {sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2}]
write_verilog -remove_cells $physical [file join $out_dir $level.v]
puts "views: wrote [file join $out_dir $level.v]"

# Write the netlist with supply pins
# Taps and antenna diodes stay, because they join the supplies and the nets in the layout.
write_verilog -include_pwr_gnd -remove_cells $fill [file join $out_dir ${level}_power.v]
puts "views: wrote [file join $out_dir ${level}_power.v]"
