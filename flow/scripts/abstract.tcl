# Block views

# Each Liberty view is written in a session of its own with one corner loaded. With both corners in one
# session the fast view gets the slow clock-to-output, which hides hold misses at the top.

source [file join [file dirname [info script]] load.tcl]

set view $::env(VIEW)
set stage $::env(ABSTRACT_STAGE)
set abstract_dir [file join $build_dir abstract]
file mkdir $abstract_dir

if {$view eq "lef"} {
  read_db [file join $build_dir $stage.odb]

  # Read the cells' gate and diffusion areas
  # A pin with several values keeps the largest, as OpenROAD's antenna checker does.
  set cell_areas {}
  set channel [open $cell_lef]
  while {[gets $channel line] >= 0} {
    if {[regexp {^MACRO\s+(\S+)} $line -> cell]} {
      continue
    }
    if {[regexp {^\s+PIN\s+(\S+)} $line -> cell_pin]} {
      continue
    }
    if {[regexp {^\s+(ANTENNAGATEAREA|ANTENNADIFFAREA)\s+([0-9.]+)} $line -> kind value]} {
      set key $cell/$cell_pin
      if {![dict exists $cell_areas $key $kind] || [dict get $cell_areas $key $kind] < $value} {
        dict set cell_areas $key $kind $value
      }
    }
  }
  close $channel

  # Sum the areas behind each pin of the block
  # Gate area counts every cell input on the pin's net, and diffusion every cell output and the diode beside an
  # input pin (port_diodes.tcl). The diodes that the block's own repair placed are left out: they stand by the
  # gates they protect and may join the pin only through the block's upper metal, where OpenROAD applies a pin's
  # diffusion to every layer.
  set pin_areas {}
  set unloaded {}
  set port_diodes_found 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set gate 0.0
    set diffusion 0.0
    set port_diode 0
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [$mterm getMaster]
        set key [$master getName]/[$mterm getName]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
          set property [odb::dbStringProperty_find [$iterm getInst] port_pin]
          if {$property ne "NULL" && [$property getValue] eq [$bterm getName]} {
            if {![dict exists $cell_areas $key ANTENNADIFFAREA]} {
              error "abstract: $key on pin [$bterm getName] has no ANTENNADIFFAREA in $cell_lef"
            }
            set diffusion [expr {$diffusion + [dict get $cell_areas $key ANTENNADIFFAREA]}]
            set port_diode 1
            incr port_diodes_found
          }
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          if {![dict exists $cell_areas $key ANTENNAGATEAREA]} {
            error "abstract: $key on pin [$bterm getName] has no ANTENNAGATEAREA in $cell_lef"
          }
          set gate [expr {$gate + [dict get $cell_areas $key ANTENNAGATEAREA]}]
        } elseif {[$mterm getIoType] eq "OUTPUT" && [dict exists $cell_areas $key ANTENNADIFFAREA]} {
          set diffusion [expr {$diffusion + [dict get $cell_areas $key ANTENNADIFFAREA]}]
        }
      }
      if {[$bterm getIoType] eq "INPUT" && $gate == 0.0} {
        lappend unloaded [$bterm getName]
      }
      if {$port_diodes && [$bterm getIoType] eq "INPUT" && !$port_diode} {
        error "abstract: input [$bterm getName] has no diode of its own on its net"
      }
    }
    # An input that reaches no gate inside the block gets the gate area that the kit's macros are given
    # (sram_views.tcl), so that the top's check and repair still treat its wire.
    if {[$bterm getIoType] eq "INPUT" && $gate == 0.0 && [$bterm getSigType] ni {POWER GROUND}} {
      set gate 0.06
    }
    dict set pin_areas [$bterm getName] [list $gate $diffusion]
  }

  # Write the abstract
  # Every layer that the block uses is blocked whole, so the top routes over it on met5 only.
  set lef_file [file join $abstract_dir $design.lef]
  set bare_file [file join $abstract_dir $design.bare.lef]
  write_abstract_lef -bloat_occupied_layers $bare_file

  # Write the areas into the abstract's pins
  # The block's own wire on each net (ANTENNAPARTIALMETALSIDEAREA) is left out, since OpenROAD's antenna checker,
  # which the router's repair and sign-off use, reads only gate and diffusion areas. The top's check thus misses
  # that wire; the diode beside each input pin (port_diodes.tcl) holds it and the top's wire at the pin to its
  # diffusion.
  set channel [open $bare_file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $bare_file
  set edited {}
  set written {}
  set gated 0
  set diffused 0
  foreach line $lines {
    lappend edited $line
    if {![regexp {^\s+PIN\s+(\S+)\s*$} $line -> name]} {
      continue
    }
    lassign [dict get $pin_areas $name] gate diffusion
    if {$gate > 0.0} {
      lappend edited [format "    ANTENNAGATEAREA %.6f ;" $gate]
      incr gated
    }
    if {$diffusion > 0.0} {
      lappend edited [format "    ANTENNADIFFAREA %.6f ;" $diffusion]
      incr diffused
    }
    lappend written $name
  }
  foreach name [dict keys $pin_areas] {
    if {$name ni $written} {
      error "abstract: pin $name has no PIN in the abstract"
    }
  }
  set channel [open $lef_file w]
  puts -nonewline $channel [join $edited \n]
  close $channel
  puts "abstract: gate area on $gated pins, diffusion on $diffused of [llength $written]"
  puts "abstract: [llength $unloaded] inputs reach no gate inside the block (gate area 0.06 written): [lsort -dictionary $unloaded]"
  puts "abstract: $port_diodes_found input pins with a diode of their own"
  puts "wrote $lef_file"
} else {
  # Write the timing model of one corner
  # The model leaves the SDC's driving cells out and carries the derates in its checks (model_derates.tcl).
  source [file join [file dirname [info script]] model_derates.tcl]
  model_without_driving_cells
  open_stage $stage [list $view]
  if {$stage eq "final"} {
    read_spef [file join $build_dir final.spef]
  } else {
    # Build a clock tree in this session only
    # The placed block has no tree yet, and its one clock net of over a thousand sinks would read as a
    # clock tree delay of a whole period. The tree built here estimates the insertion delay that the
    # top must allow for until the block is routed.
    # The clock pin's diode (port_diodes.tcl) leaves the clock's net in this session only, since the tree builder
    # takes every input off that net and odb refuses to disconnect a dont_touch cell (ODB-0370).
    set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
    foreach iterm [$clock_net getITerms] {
      if {[odb::dbStringProperty_find [$iterm getInst] port_pin] ne "NULL"} {
        [$iterm getInst] setDoNotTouch 0
        $iterm disconnect
      }
    }
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]

  # Give each input the slew that the strip's drivers give it
  source [file join $level_dir input_transitions.tcl]
  model_input_transitions [dict get $input_transitions $view]
  report_clock_latency

  set excess [model_derate_excess [model_data_inputs] core_clk]
  set lib_file [file join $abstract_dir ${design}_$view.lib]
  model_write ${design}_$view $design $lib_file $excess
  puts "wrote $lib_file"
}
