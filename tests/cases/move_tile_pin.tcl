# Tile with one pixel pin moved to the south edge

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
read_db [file join $project_root build csm_tile 8_detail_place.odb]

# Move the pin of fe_hit[0] to the middle of the south edge
set block [ord::get_db_block]
set bterm [$block findBTerm {fe_hit[0]}]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
set x [expr {[[$block getDieArea] xCenter] + 20000}]
$pin setPlacementStatus PLACED
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
$pin setPlacementStatus FIRM

write_db $::env(BAD_DB)
puts "moved fe_hit\[0\] to the south edge, wrote $::env(BAD_DB)"
