# Strip abstract

source [file join [file dirname [info script]] common.tcl]

set database [project_path [setting VIEW_STRIP_BUILD build/csm_strip]/final.odb]
set raw_dir [project_path [setting VIEWS_OUT build/handoff]]/lef/raw
file mkdir $raw_dir
require_files [list $database]
read_db $database

# Write the abstract
# Every layer that the strip uses is blocked whole. The supply pins are the met5 straps and the PLL supply pins.
set lef_file [file join $raw_dir csm_strip.lef]
write_abstract_lef -bloat_occupied_layers $lef_file
puts "views: wrote $lef_file"
