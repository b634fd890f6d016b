# Stage setup

set project_root [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(LEVEL)
set level_dir [file join $project_root flow $level]
set build_dir [file join $project_root build $level]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set site unithd

# Keep probe and low-power cells out, as the platform does
set dont_use_cells {sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

set slow_corner ss_100C_1v60
set fast_corner ff_n40C_1v95

if {[info exists ::env(SDC_FILE)] && $::env(SDC_FILE) ne ""} {
  set sdc_file $::env(SDC_FILE)
} else {
  set sdc_file [file join $project_root constraints $level.sdc]
}

set thread_count 4
if {[info exists ::env(NUM_CORES)] && $::env(NUM_CORES) ne ""} {
  set thread_count $::env(NUM_CORES)
}
set_thread_count $thread_count

source [file join $level_dir settings.tcl]

# Read the Liberty views of the given corners
proc read_libraries {corners} {
  global cell_lib_dir macro_libs
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
    foreach lib [lindex [array get macro_libs $corner] 1] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the previous stage's database with its constraints
proc open_stage {stage {corners {}}} {
  global build_dir sdc_file platform_dir slow_corner fast_corner
  global min_routing_layer max_routing_layer dont_use_cells
  if {$corners eq ""} {
    set corners [list $slow_corner $fast_corner]
  }
  read_libraries $corners
  read_db [file join $build_dir $stage.odb]
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  set_dont_use $dont_use_cells
  set_routing_layers -signal $min_routing_layer-$max_routing_layer
}

proc save_stage {stage} {
  global build_dir

  # Tie the supply pins of cells added by this stage
  global_connect
  write_db [file join $build_dir $stage.odb]
  puts "wrote [file join $build_dir $stage.odb]"
}

# Write a picture of the layout through KLayout
# OpenROAD's save_image needs a display, which the batch machines lack, so the shapes are listed and drawn.
proc save_picture {stage} {
  global build_dir project_root picture_bands
  set block [ord::get_db_block]
  set listing [file join $build_dir images $stage.shapes]
  file mkdir [file dirname $listing]
  set out [open $listing w]

  # List outline, blockages and instances
  puts $out "die [box_microns [$block getDieArea]]"
  puts $out "core [box_microns [$block getCoreArea]]"
  foreach blockage [$block getBlockages] {
    set kind [expr {[$blockage isSoft] ? "soft_blockage" : "blockage"}]
    puts $out "$kind [box_microns [$blockage getBBox]]"
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
      set kind tap
    } else {
      set path [split [$inst getName] /]
      set kind [expr {[llength $path] > 1 ? "cell:[lindex $path 0]" : "cell:top"}]
      regsub -all {\\?\[[0-9]+\\?\]} $kind {} kind
    }
    puts $out "$kind [box_microns [$inst getBBox]]"
  }

  # List supply wires and pins
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] eq "met1"} {
          continue
        }
        puts $out "power_[[$wire getTechLayer] getName] [box_microns $wire]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $out "pin [box_microns $box]"
      }
    }
  }
  close $out

  set png [file join $build_dir images $stage.png]
  exec klayout -zz -r [file join $project_root flow scripts layout_image.py] \
    -rd shapes=$listing -rd png=$png -rd bands=$picture_bands >@ stdout 2>@ stderr
  file delete $listing
}

proc box_microns {box} {
  return [format "%.3f %.3f %.3f %.3f" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
  return [[ord::get_db_block] getCoreArea]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}
