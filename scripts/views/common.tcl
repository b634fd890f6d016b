# View script setup

set project_root [file normalize [file join [file dirname [info script]] .. ..]]

proc project_path {path} {
  global project_root
  return [file normalize [file join $project_root $path]]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts stderr "views: $name is not set"
    exit 1
  }
  return $default
}

# Stop when an input is missing, naming every one
proc require_files {files} {
  set missing {}
  foreach file $files {
    if {![file readable $file] || [file size $file] == 0} {
      lappend missing $file
    }
  }
  if {$missing ne ""} {
    foreach file $missing {
      puts stderr "views: missing input $file"
    }
    exit 1
  }
  puts "views: [llength $files] inputs present"
}

# Load the routed strip at one corner with its sign-off parasitics and constraints
proc load_strip {corner mode} {
  set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
  set libraries [list $cell_lib \
    [project_path build/csm_tile/abstract/csm_tile_$corner.lib] \
    [project_path build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib] \
    [project_path views/csm_pll/csm_pll_$corner.lib]]
  set database [project_path [setting VIEW_STRIP_BUILD build/csm_strip]/final.odb]
  set spef [project_path [setting VIEW_STRIP_SIGNOFF build/signoff/csm_strip]/parasitics/$corner.spef]
  set sdc_file [project_path constraints/csm_strip.sdc]
  require_files [concat $libraries [list $database $spef $sdc_file]]

  define_corners $corner
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
  read_db $database
  read_spef -corner $corner $spef
  set ::env(SIGNOFF_MODE) $mode
  set ::clock_tree_built 1
  read_sdc $sdc_file
  puts "views: loaded csm_strip at $corner in $mode"
}
