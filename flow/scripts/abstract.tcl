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
  # Gate area counts every cell input on the pin's net, and diffusion every cell output. The diodes that the
  # block's own repair placed are left out: they stand by the gates they protect and may join the pin only
  # through the block's upper metal, where OpenROAD applies a pin's diffusion to every layer.
  set pin_areas {}
  set unloaded {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set gate 0.0
    set diffusion 0.0
    set net [$bterm getNet]
    if {$net ne "NULL" && [$bterm getSigType] ni {POWER GROUND}} {
      foreach iterm [$net getITerms] {
        set mterm [$iterm getMTerm]
        set master [$mterm getMaster]
        set key [$master getName]/[$mterm getName]
        if {[$master getType] eq "CORE_ANTENNACELL"} {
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
  # that wire, up to 0.68 of the side-area ratio limit on met3 at the routed tile's inputs.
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
  puts "abstract: [llength $unloaded] inputs reach no gate inside the block: [lsort -dictionary $unloaded]"
  puts "wrote $lef_file"
} else {
  # Write the timing model of one corner
  # The SDC's driving cell is left out, since write_timing_model counts it into every arc from an input (the clock
  # port's too), and the top drives each pin with its own cells.
  rename ::set_driving_cell ::abstract_set_driving_cell
  proc ::set_driving_cell {args} {}
  open_stage $stage [list $view]
  if {$stage eq "final"} {
    read_spef [file join $build_dir final.spef]
  } else {
    # Build a clock tree in this session only
    # The placed block has no tree yet, and its one clock net of over a thousand sinks would read as a
    # clock tree delay of a whole period. The tree built here estimates the insertion delay that the
    # top must allow for until the block is routed.
    clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8}
    estimate_parasitics -placement
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  report_clock_latency

  # Measure what the derates add to each input's checks
  # write_timing_model takes no timing derate, so its setup and hold arcs hold the nominal data and clock delays.
  # At the top those arcs are checks, which the top's cell derates leave alone, while a flat run stretches the
  # block's data path late and its clock path early. Each input's worst setup and hold slack is taken for a
  # rising and a falling input with the SDC's derates and again without any; the difference, which is the
  # derated arc's excess over the nominal one, is added to the arc below. The output arcs need none: they are
  # cell delays, which the top derates itself.
  set clock_sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_sources [get_full_name $source]
    }
  }
  set data_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
      lappend data_inputs $port
    }
  }
  proc input_slacks {ports} {
    set slacks {}
    foreach port $ports {
      set name [get_full_name $port]
      foreach {edge from} {rise -rise_from fall -fall_from} {
        foreach {check delay} {setup max hold min} {
          set worst {}
          foreach end [find_timing_paths -path_delay $delay $from $port -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
          if {$worst ne ""} {
            dict set slacks $name $edge $check $worst
          }
        }
      }
    }
    return $slacks
  }
  set derated [input_slacks $data_inputs]
  unset_timing_derate
  set nominal [input_slacks $data_inputs]
  set excess {}
  foreach name [dict keys $nominal] {
    dict for {edge checks} [dict get $nominal $name] {
      dict for {check slack} $checks {
        if {![dict exists $derated $name $edge $check]} {
          error "abstract: $name $edge $check has a path without derates and none with them"
        }
        dict set excess $name $edge $check [expr {$slack - [dict get $derated $name $edge $check]}]
      }
    }
  }

  set lib_file [file join $abstract_dir ${design}_$view.lib]
  set nominal_file [file join $abstract_dir ${design}_$view.nominal.lib]
  write_timing_model -library_name ${design}_$view -cell_name $design $nominal_file

  # Add the derates' excess to each setup and hold arc
  # Every check arc must be a scalar of an input that was measured; anything else stops the view.
  set channel [open $nominal_file]
  set lines [split [read $channel] \n]
  close $channel
  file delete $nominal_file
  set edited {}
  set pin ""
  set check ""
  set edge ""
  set changed 0
  set largest {0.0 "" "" ""}
  foreach line $lines {
    if {[regexp {^\s+pin\("([^"]+)"\)} $line -> pin]} {
      set check ""
    } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
      if {[string match *_falling $type]} {
        error "abstract: $pin has a $type arc, which this view does not adjust"
      }
      set check [expr {$type eq "setup_rising" ? "setup" : ($type eq "hold_rising" ? "hold" : "")}]
      set edge ""
    } elseif {$check ne "" && [regexp {^\s+(rise|fall)_constraint\((\S+)\)} $line -> edge template]} {
      if {$template ne "scalar"} {
        error "abstract: $pin $check $edge is a table ($template), which this view does not adjust"
      }
    } elseif {$check ne "" && $edge ne "" && [regexp {^(\s+values\(")([-0-9.e]+)("\);.*)$} $line -> head value tail]} {
      if {![dict exists $excess $pin $edge $check]} {
        error "abstract: $pin $check $edge has an arc but no measured path"
      }
      set add [dict get $excess $pin $edge $check]
      if {abs($add) > abs([lindex $largest 0])} {
        set largest [list $add $pin $edge $check]
      }
      set line [format "%s%.5f%s" $head [expr {$value + $add}] $tail]
      set edge ""
      incr changed
    }
    lappend edited $line
  }
  set channel [open $lib_file w]
  puts -nonewline $channel [join $edited \n]
  close $channel
  puts [format "abstract: derates added to %d check arcs of %d inputs; largest %.4f ns on %s %s %s" \
    $changed [llength $data_inputs] {*}$largest]
  puts "wrote $lib_file"
}
