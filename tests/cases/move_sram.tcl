# Strip with one SRAM moved

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
read_db [file join $project_root build csm_strip 8_detail_place.odb]

# Move bank 1's high SRAM 30 um west, into the gap of its bank
set block [ord::get_db_block]
set moved ""
foreach inst [$block getInsts] {
  if {[string match "u_bank1/u_high/*" [$inst getName]] && [[$inst getMaster] isBlock]} {
    set moved $inst
  }
}
if {$moved eq ""} {
  error "no SRAM of bank 1 found"
}
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] - 30000}] [lindex $location 1]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] 30 um west"

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
