# Strip floorplan rules

set scan_chain_ports_all $scan_chain_ports
for {set chain 0} {$chain < 4} {incr chain} {
  lappend scan_chain_ports_all [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}

# Utilization is 45% at the floorplan, with the tiles, SRAMs and the PLL at its own size.
set utilization_limits {40.0 50.0}
set pin_edges {fe_* north s_axi_* west * south}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

proc pin_centre_y {inst pattern} {
  set total 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set total [expr {$total + [centre_y [$iterm getBBox]]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

proc check_level {} {
  global block die core pll_keep_out pixel_buffer_rows

  # Check the tiles under the port buffers' rows and their channels
  set tile_top [expr {[$core yMax] - [dbu [expr {$pixel_buffer_rows * 2.72}]]}]
  set tiles {}
  foreach inst [instances_of csm_tile] {
    regexp {u_tile([0-9]+)} [$inst getName] -> index
    lappend tiles [list $index $inst]
  }
  set tiles [lsort -integer -index 0 $tiles]
  set flush 1
  set gaps {}
  set west_edge [$core xMin]
  foreach entry $tiles {
    set box [[lindex $entry 1] getBBox]
    if {[$box yMax] != $tile_top} {
      set flush 0
    }
    lappend gaps [format %.2f [microns [expr {[$box xMin] - $west_edge}]]]
    set west_edge [$box xMax]
  }
  result "tiles under the port buffers' rows" [expr {$flush && [llength $tiles] == 4}] \
    "[llength $tiles] tiles, $pixel_buffer_rows rows of 2.72 um"
  set widest [tcl::mathfunc::max {*}$gaps]
  set equal [expr {[llength [lsort -unique $gaps]] == 1}]
  result "channels west of each tile" [expr {$widest <= 25.0 && $equal}] "widths $gaps um (at most 25, all equal)"

  # Check the SRAM banks
  set srams [instances_of sky130_sram_1kbyte_1rw1r_32x256_8]
  set read_north 0
  set grid_faults {}
  set bank_faults {}
  foreach inst $srams {
    # Read port north: dout1 and clk1 above din0 and clk0
    if {[pin_centre_y $inst dout1*] > [pin_centre_y $inst din0*] && [pin_centre_y $inst clk1] > [pin_centre_y $inst clk0]} {
      incr read_north
    }
    set box [$inst getBBox]
    set top [microns [$box yMax]]
    set remainder [expr {fmod($top - 0.8, 6.9)}]
    if {$remainder > 0.005 && $remainder < 6.895} {
      lappend grid_faults [$inst getName]
    }

    # Under its own tile
    regexp {u_bank([0-9]+)} [$inst getName] -> bank
    set tile_box [[$block findInst "u_tile$bank"] getBBox]
    if {[$box xMin] < [$tile_box xMin] || [$box xMax] > [$tile_box xMax] || [$box yMax] > [$tile_box yMin]} {
      lappend bank_faults [$inst getName]
    }
  }
  result "SRAM read ports face north" [expr {$read_north == [llength $srams] && $read_north == 8}] \
    "$read_north of [llength $srams] ([join [lsort -unique [lmap inst $srams {$inst getOrient}]] ,])"
  result "SRAM top edges on 6.9 um + 0.8" [expr {$grid_faults eq ""}] "[llength $grid_faults] off the grid [lrange $grid_faults 0 3]"
  result "banks under their tiles" [expr {$bank_faults eq ""}] "[llength $bank_faults] misplaced [lrange $bank_faults 0 3]"

  # Check SRAM spacing and the soft blockages between them
  set closest 1e9
  set unblocked 0
  foreach a $srams {
    foreach b $srams {
      if {$a eq $b} {
        continue
      }
      set distance [box_distance [$a getBBox] [$b getBBox]]
      set closest [expr {min($closest, $distance)}]
      set box_a [$a getBBox]
      set box_b [$b getBBox]
      if {$distance < 100.0 && [$box_a xMax] <= [$box_b xMin] && [$box_a yMin] == [$box_b yMin]} {
        set covered 0
        foreach blockage [$block getBlockages] {
          set area [$blockage getBBox]
          if {[$blockage isSoft] && [$area xMin] <= [$box_a xMax] && [$area xMax] >= [$box_b xMin] &&
              [$area yMin] <= [$box_a yMin] && [$area yMax] >= [$box_a yMax]} {
            set covered 1
          }
        }
        if {!$covered} {
          incr unblocked
        }
      }
    }
  }
  result "SRAMs at least 60 um apart" [expr {$closest >= 60.0}] [format "closest %.2f um" $closest]
  result "soft blockages between bank SRAMs" [expr {$unblocked == 0}] "$unblocked gaps without one"

  # Check the PLL in the south-east corner with its keep-out
  set pll [lindex [instances_of csm_pll] 0]
  set pll_box [$pll getBBox]
  result "PLL in the south-east corner" [expr {[$pll_box xMax] == [$core xMax] && [$pll_box yMin] == [$core yMin]}] \
    "PLL at [box_text $pll_box]"
  set keep_out [list \
    [expr {max([$core xMin], [$pll_box xMin] - [dbu $pll_keep_out])}] \
    [expr {max([$core yMin], [$pll_box yMin] - [dbu $pll_keep_out])}] \
    [expr {min([$core xMax], [$pll_box xMax] + [dbu $pll_keep_out])}] \
    [expr {min([$core yMax], [$pll_box yMax] + [dbu $pll_keep_out])}]]
  set hard_blockage 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    lassign $keep_out x0 y0 x1 y1
    if {![$blockage isSoft] && [$area xMin] <= $x0 && [$area yMin] <= $y0 && [$area xMax] >= $x1 && [$area yMax] >= $y1} {
      set hard_blockage 1
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {$inst eq $pll || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    if {[box_distance [$inst getBBox] $pll_box] < $pll_keep_out} {
      lappend intruders [$inst getName]
    }
  }
  result "PLL keep-out" [expr {$hard_blockage && $intruders eq ""}] \
    "hard blockage [expr {$hard_blockage ? "present" : "missing"}], [llength $intruders] cells within $pll_keep_out um [lrange $intruders 0 3]"

  # Check that no signal crosses the PLL below met5
  set crossings {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach segment [wire_segments $net] {
      lassign $segment layer x0 y0 x1 y1
      if {[layer_number $layer] <= [layer_number met4] &&
          max($x0, $x1) > [$pll_box xMin] && min($x0, $x1) < [$pll_box xMax] &&
          max($y0, $y1) > [$pll_box yMin] && min($y0, $y1) < [$pll_box yMax]} {
        lappend crossings [$net getName]
        break
      }
    }
  }
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  result "no met1 to met4 signal over the PLL" [expr {$crossings eq ""}] \
    "[llength $crossings] nets cross it, $routed nets routed so far [lrange $crossings 0 3]"

  # Check the PLL's own pins straight below it
  set below {}
  foreach name {ref_clk VDDA VSSA} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      lappend below "$name missing"
      continue
    }
    set box [pin_box $bterm]
    if {[edge_of $box] ne "south" || [$box xMin] < [$pll_box xMin] || [$box xMax] > [$pll_box xMax]} {
      lappend below "$name off"
    }
  }
  foreach name {VDDA VSSA} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND} || [[$pll findITerm $name] getNet] ne $net} {
      lappend below "$name not its own supply net"
    }
  }
  result "ref_clk, VDDA, VSSA below the PLL" [expr {$below eq ""}] [expr {$below eq "" ? "on the south edge under it" : $below}]

  # Check the pixel pins above the tiles' own pins
  set misaligned 0
  set checked 0
  foreach entry $tiles {
    lassign $entry index inst
    foreach bus {fe_height fe_hit} width {128 16} {
      for {set bit 0} {$bit < $width} {incr bit} {
        set port [$block findBTerm "$bus\[[expr {$index * $width + $bit}]\]"]
        set iterm [$inst findITerm "$bus\[$bit\]"]
        if {abs([centre_x [pin_box $port]] - [centre_x [$iterm getBBox]]) > 0.01} {
          incr misaligned
        }
        incr checked
      }
    }
  }
  result "pixel pins above the tile pins" [expr {$misaligned == 0 && $checked == 576}] "$misaligned of $checked misaligned"

  # Check each front-end clock in the channel west of its tile
  set outside {}
  foreach entry $tiles {
    lassign $entry index inst
    set x [dbu [centre_x [pin_box [$block findBTerm "fe_clk\[$index\]"]]]]
    set tile_box [$inst getBBox]
    if {$x >= [$tile_box xMin] || $x < [$tile_box xMin] - [dbu 25.0]} {
      lappend outside "fe_clk\[$index\]"
    }
  }
  result "fe_clk pins in the channels" [expr {$outside eq ""}] "[llength $outside] outside $outside"
}
