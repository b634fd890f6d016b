# Global-route overflow and congestion at the SRAM gaps

source [file join [file dirname [info script]] load.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set database [setting CHECK_DB [file join $build_dir final.odb]]
set out_dir [file normalize [setting CHECK_OUT [file join $project_root build checks_timing $level]]]
set window_margin [setting WINDOW_MARGIN 150.0]
file mkdir $out_dir
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc box_microns_list {x0 y0 x1 y1} {
  return [format "%.3f %.3f %.3f %.3f" [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
}

if {![file readable $database]} {
  result "database" 0 "$database is missing"
  puts "congestion $level: FAIL"
  exit 1
}

# Open the database with the constraints, so that clock nets are routed as the flow routes them
read_libraries [list $slow_corner]
read_db $database
read_sdc $sdc_file
puts "global route of $level in $database"

# Route as the flow's global route stage does
if {![info exists global_route_adjustments]} {
  set global_route_adjustments $routing_adjustments
}
foreach {layer adjustment} $global_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
# Route every signal net from scratch
# On a routed database the global router leaves the nets that have wires, and it routed none on the routed
# strip of the closure run, so the wires are dropped here (in this session only).
set block [ord::get_db_block]
set signal_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  incr signal_nets
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
}
set report [file join $out_dir congestion.rpt]
file delete $report
global_route -allow_congestion -verbose -congestion_iterations [setting CONGESTION_ITERATIONS 100] \
  -congestion_report_file $report

# Every net with two or more pins must have been routed
set routed 0
set multi_pin 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  incr multi_pin
  if {[llength [$net getGuides]]} {
    incr routed
  }
}
result "nets routed" [expr {$multi_pin > 0 && $routed == $multi_pin}] "$routed of $multi_pin nets with two or more pins have a global route"

# Read the usage of every gcell
# The grid holds each layer's raw capacity and its usage with the adjustments and blockages, as the congestion map shows it.
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  result "gcell grid" 0 "global routing left no gcell grid"
  puts "congestion $level: FAIL"
  exit 1
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
lappend grid_x [[$block getDieArea] xMax]
lappend grid_y [[$block getDieArea] yMax]
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  set number [$layer getRoutingLevel]
  if {$number >= [layer_number $min_routing_layer] && $number <= [layer_number $max_routing_layer]} {
    lappend layers $layer
  }
}

# Sum the overflow and the load of each gcell, horizontal and vertical layers apart
set overflow 0.0
set overflow_cells 0
set hot_spots {}
foreach layer $layers {
  set layer_overflow($layer) 0.0
}
for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
  for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
    set used(H) 0.0
    set used(V) 0.0
    set capacity(H) 0.0
    set capacity(V) 0.0
    set over 0
    foreach layer $layers {
      set direction [expr {[$layer getDirection] eq "HORIZONTAL" ? "H" : "V"}]
      set layer_capacity [$grid getCapacity $layer $i $j]
      set layer_usage [$grid getUsage $layer $i $j]
      set used($direction) [expr {$used($direction) + $layer_usage}]
      set capacity($direction) [expr {$capacity($direction) + $layer_capacity}]
      if {$layer_usage > $layer_capacity} {
        set excess [expr {$layer_usage - $layer_capacity}]
        lappend hot_spots [list $excess [$layer getName] $i $j]
        set layer_overflow($layer) [expr {$layer_overflow($layer) + $excess}]
        set overflow [expr {$overflow + $excess}]
        set over 1
      }
    }
    incr overflow_cells $over
    set load($i,$j) [list \
      [expr {$capacity(H) > 0 ? $used(H) / $capacity(H) : 0.0}] \
      [expr {$capacity(V) > 0 ? $used(V) / $capacity(V) : 0.0}] $over]
  }
}
puts "[expr {[llength $grid_x] - 1}] x [expr {[llength $grid_y] - 1}] gcells on [join [lmap layer $layers {$layer getName}] ,]"
puts "overflow by layer: [join [lmap layer $layers {format "%s %.0f" [$layer getName] $layer_overflow($layer)}] ", "]"

foreach spot [lrange [lsort -real -decreasing -index 0 $hot_spots] 0 4] {
  lassign $spot excess name i j
  puts [format "  %.0f over on %s in the gcell at x %.1f, y %.1f um" $excess $name \
    [microns [lindex $grid_x $i]] [microns [lindex $grid_y $j]]]
}

# Judge the overflow
# The congestion report lists overflowing gcells too, and is written only when there are some.
set reported 0
if {[file exists $report]} {
  set channel [open $report]
  set reported [regexp -all {violation type} [read $channel]]
  close $channel
}
result "global-route overflow" [expr {$overflow == 0 && $reported == 0}] \
  [format "%.0f tracks over capacity in %d gcells, %d entries in %s" $overflow $overflow_cells $reported $report]

# Find the SRAM banks and their gaps
# A window spans one bank, its gap and the margin on each side, over the core height.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_bank([0-9]+)} [$inst getName] -> bank]} {
    dict lappend banks $bank $inst
  }
}
set core [$block getCoreArea]
set windows {}
if {[dict size $banks] == 0} {
  lappend windows [list die [$core xMin] [$core yMin] [$core xMax] [$core yMax] {} {}]
}
foreach bank [lsort -integer [dict keys $banks]] {
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $banks $bank]]
  set left [[lindex $macros 0] getBBox]
  set right [[lindex $macros end] getBBox]
  set gap [list [$left xMax] [$left yMin] [$right xMin] [$right yMax]]
  set x0 [expr {max([$core xMin], [$left xMin] - [dbu $window_margin])}]
  set x1 [expr {min([$core xMax], [$right xMax] + [dbu $window_margin])}]
  lappend windows [list "bank $bank" $x0 [$core yMin] $x1 [$core yMax] $macros $gap]
}

# Report the load in each gap
# Only the gcells wholly inside a gap count, since those on its edges are blocked by the SRAMs.
proc gcell_range {coordinates low high {inside 0}} {
  set first -1
  set last -1
  for {set k 0} {$k < [llength $coordinates] - 1} {incr k} {
    set start [lindex $coordinates $k]
    set end [lindex $coordinates [expr {$k + 1}]]
    if {$inside ? ($start >= $low && $end <= $high) : ($end > $low && $start < $high)} {
      if {$first < 0} {
        set first $k
      }
      set last $k
    }
  }
  return [list $first $last]
}

foreach window $windows {
  lassign $window name x0 y0 x1 y1 macros gap
  if {$gap eq ""} {
    continue
  }
  lassign $gap gx0 gy0 gx1 gy1
  lassign [gcell_range $grid_x $gx0 $gx1 1] i0 i1
  lassign [gcell_range $grid_y $gy0 $gy1 1] j0 j1
  if {$i0 < 0 || $j0 < 0} {
    puts "  $name gap holds no whole gcell"
    continue
  }
  set peak_h 0.0
  set peak_v 0.0
  set over 0
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      lassign $load($i,$j) h v o
      set peak_h [expr {max($peak_h, $h)}]
      set peak_v [expr {max($peak_v, $v)}]
      incr over $o
    }
  }
  puts [format "  %-7s gap %.2f um wide: peak %3.0f%% horizontal, %3.0f%% vertical, %d gcells over" \
    $name [microns [expr {$gx1 - $gx0}]] [expr {100 * $peak_h}] [expr {100 * $peak_v}] $over]
}

# List the shapes of the picture
# Gcells under a macro are drawn as blocked, since the macro's obstruction fills them.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set listing [file join $out_dir congestion.shapes]
set channel [open $listing w]
foreach window $windows {
  lassign $window name x0 y0 x1 y1 macros gap
  puts $channel "window [box_microns_list $x0 $y0 $x1 $y1] [string map {" " _} $name]"
  lassign [gcell_range $grid_x $x0 $x1] i0 i1
  lassign [gcell_range $grid_y $y0 $y1] j0 j1
  for {set i $i0} {$i <= $i1} {incr i} {
    for {set j $j0} {$j <= $j1} {incr j} {
      lassign $load($i,$j) h v o
      set gx0 [lindex $grid_x $i]
      set gy0 [lindex $grid_y $j]
      set gx1 [lindex $grid_x [expr {$i + 1}]]
      set gy1 [lindex $grid_y [expr {$j + 1}]]
      set x [expr {($gx0 + $gx1) / 2}]
      set y [expr {($gy0 + $gy1) / 2}]
      set kind gcell
      foreach box $blocks {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
          set kind blocked
          break
        }
      }
      puts $channel [format "%s %s %.3f %d" $kind [box_microns_list $gx0 $gy0 $gx1 $gy1] [expr {max($h, $v)}] $o]
    }
  }
  foreach macro $macros {
    set box [$macro getBBox]
    puts $channel "sram [box_microns_list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]"
  }
  if {$gap ne ""} {
    puts $channel "gap [box_microns_list {*}$gap]"
  }
}
close $channel

# Draw the picture with KLayout
# The drawing script is written beside the picture, since the project's layout picture has no heat scale.
set png [file join $out_dir congestion.png]
set drawing [file join $out_dir congestion_picture.py]
set channel [open $drawing w]
puts $channel {import pya

bins = [(0.5, 0xd8ecd8), (0.7, 0x9ad29a), (0.85, 0xf2d24b), (1.0, 0xf08a30), (1e9, 0xd02020)]
labels = ["under 50%", "50 to 70%", "70 to 85%", "85 to 100%", "over 100%"]
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("congestion")
kinds = ["bin%d" % index for index in range(len(bins))] + ["blocked", "overflow", "sram", "gap", "frame", "text"]
layers = {kind: layout.layer(pya.LayerInfo(index + 1, 0, kind)) for index, kind in enumerate(kinds)}

# Place the windows two to a row, west first
count = 0
shift = None
with open(shapes) as listing:
    for line in listing:
        fields = line.split()
        box = pya.DBox(*(float(value) for value in fields[1:5]))
        if fields[0] == "window":
            if count == 0:
                pitch_x = box.width() * 1.05
                pitch_y = box.height() * 1.15
            shift = pya.DTrans(-box.left + (count % 2) * pitch_x, -box.bottom - (count // 2) * pitch_y)
            count += 1
            top.shapes(layers["frame"]).insert(shift * box)
            label = pya.DText(fields[5].replace("_", " "), pya.DTrans(shift * pya.DPoint(box.left, box.top + box.height() * 0.03)))
            label.size = box.height() * 0.06
            top.shapes(layers["text"]).insert(label)
        elif fields[0] in ("gcell", "blocked"):
            ratio = float(fields[5])
            index = next(number for number, (limit, color) in enumerate(bins) if ratio <= limit)
            kind = "bin%d" % index if fields[0] == "gcell" else "blocked"
            top.shapes(layers[kind]).insert(shift * box)
            if fields[6] == "1":
                top.shapes(layers["overflow"]).insert(shift * box)
        else:
            top.shapes(layers[fields[0]]).insert(shift * box)

# Add the scale under the windows
extent = top.dbbox()
size = extent.width() * 0.012
for index, text in enumerate(labels):
    x = extent.left + index * extent.width() / len(labels)
    y = extent.bottom - size * 2.5
    top.shapes(layers["bin%d" % index]).insert(pya.DBox(x, y, x + size, y + size))
    label = pya.DText(text, pya.DTrans(x + size * 1.5, y))
    label.size = size
    top.shapes(layers["text"]).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "congestion"
styles = {"blocked": (0xb8b8b8, 0xb8b8b8, 0, 0), "overflow": (0xd02020, 0x800000, 0, 1), "sram": (0x000000, 0x000000, 1, 2),
          "gap": (0x2040ff, 0x2040ff, 1, 2), "frame": (0x000000, 0x808080, 1, 1), "text": (0x000000, 0x000000, 0, 1)}
for index, (limit, color) in enumerate(bins):
    styles["bin%d" % index] = (color, color, 0, 0)
for kind in kinds:
    fill, frame, stipple, width = styles[kind]
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (kinds.index(kind) + 1)
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = stipple
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.width() * 0.01))
width = 2400
view.save_image(png, width, max(300, int(width * box.height() / box.width()) + 40))
print("picture written:", png)}
close $channel
exec klayout -zz -r $drawing -rd shapes=$listing -rd png=$png >@ stdout 2>@ stderr
result "congestion picture" [file exists $png] $png

puts ""
if {$failures} {
  puts "congestion $level: $failures FAILED"
  exit 1
}
puts "congestion $level: PASS"
