# SRAM run-time views

if {[llength $argv] != 1} {
  puts stderr "usage: tclsh scripts/sram_views.tcl OUTPUT_FOLDER"
  exit 1
}
set output [lindex $argv 0]
file mkdir $output

set macro sky130_sram_1kbyte_1rw1r_32x256_8
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

# Read the kit's Liberty
set lib_name ${macro}_TT_1p8V_25C.lib
set channel [open $kit/lib/$lib_name]
set text [read $channel]
close $channel

# Remove the address and mask slew limit
# The kit gives addr0, wmask0 and addr1 a 0.04 ns limit, far below what a routed net can meet, so the library default applies instead.
set count [regsub -all -line {^[ \t]*max_transition[ \t]*:[ \t]*0\.04[ \t]*;[ \t]*\n} $text {} text]
if {$count == 0} {
  error "$lib_name: no 0.04 ns max_transition found"
}
puts "$lib_name: removed $count max_transition limits of 0.04 ns"

# Write the Liberty copy
set channel [open $output/$lib_name w]
puts -nonewline $channel $text
close $channel
puts "wrote $output/$lib_name"

# Read the kit's LEF
set lef_name $macro.lef
set channel [open $kit/lef/$lef_name]
set text [read $channel]
close $channel
if {[string first ANTENNAGATEAREA $text] >= 0} {
  error "$lef_name: already has ANTENNAGATEAREA"
}

# Give every input pin a gate area
# The kit's LEF has none, so the antenna check would skip the macro's inputs.
set count [regsub -all -line {^([ \t]*)DIRECTION INPUT ;[ \t]*$} $text "&\n\\1ANTENNAGATEAREA 0.06 ;" text]
if {$count == 0} {
  error "$lef_name: no input pins found"
}
puts "$lef_name: added ANTENNAGATEAREA 0.06 to $count input pins"

# Write the LEF copy
set channel [open $output/$lef_name w]
puts -nonewline $channel $text
close $channel
puts "wrote $output/$lef_name"
