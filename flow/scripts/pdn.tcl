# Power grid

source [file join [file dirname [info script]] load.tcl]
open_stage 3_scan

# Build the level's grid
source [file join $level_dir pdn.tcl]
pdngen

# Check every supply net
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}

save_stage 4_pdn
save_picture 4_pdn
