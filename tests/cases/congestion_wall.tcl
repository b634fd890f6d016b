# Strip with a routing wall across its middle

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set um [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Obstruct every routing layer over a 20 um band across the die, so that each net crossing it overflows
# A band over the core's height alone left the margins between core and die edge open, and the global router
# took the nets round it once the strip's tiles had moved south.
set die [$block getDieArea]
set x0 [expr {([$core xMin] + [$core xMax]) / 2}]
set x1 [expr {$x0 + 20 * $um}]
foreach name {met1 met2 met3 met4 met5} {
  odb::dbObstruction_create $block [$tech findLayer $name] $x0 [$die yMin] $x1 [$die yMax]
}
puts [format "obstructed met1 to met5 from x %.2f to %.2f um over the die height" \
  [expr {double($x0) / $um}] [expr {double($x1) / $um}]]

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
