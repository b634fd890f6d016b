# Slew in the flow's extraction against sign-off's

source [file join [file dirname [info script]] load.tcl]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting SLEW_CORNER $slow_corner]
set database [setting SLEW_DB [file join $build_dir final.odb]]
set signoff_spef [setting SLEW_SPEF [file join $project_root build signoff $level parasitics $corner.spef]]
set out_dir [file normalize [setting SLEW_OUT [file join $report_dir slew_compare]]]
set pin_count [setting SLEW_PINS 200]
set step [setting SLEW_STEP compare]

# Extract the routed wires as the ECO does, in a session of its own
if {$step eq "extract"} {
  read_db $database
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $::env(SLEW_FILE)
  exit 0
}

# Write the slew of every pin on one set of parasitics
# The constraints are read before the parasitics, as in the ECO, since a load set after the SPEF is timed
# wrongly until it is read again.
if {$step eq "slews"} {
  read_libraries [list $corner]
  read_db $database
  set ::clock_tree_built 1
  read_sdc $sdc_file
  source $platform_dir/setRC.tcl
  read_spef $::env(SLEW_FILE)
  set channel [open $::env(SLEW_TABLE) w]
  set written 0
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > 0.0 && $slew < 1e20} {
      puts $channel "[get_full_name $pin] $slew"
      incr written
    }
  }
  close $channel
  puts "slew compare: $written pins written to $::env(SLEW_TABLE)"
  exit 0
}

# Check the inputs
foreach file [list $database $signoff_spef $sdc_file] {
  if {![file readable $file]} {
    error "slew compare: cannot read $file"
  }
}
file mkdir $out_dir
set openroad_spef [file join $out_dir openroad_$corner.spef]
puts "slew compare: $database at $corner"
puts "  sign-off parasitics $signoff_spef"

# Run the extraction and both timing sessions
proc run_step {step args} {
  global thread_count
  puts "slew compare: $step $args"
  exec env SLEW_STEP=$step {*}$args openroad -no_init -threads $thread_count -exit [info script] >@ stdout 2>@ stderr
}
run_step extract SLEW_FILE=$openroad_spef
set tables {}
foreach {name spef} [list openroad $openroad_spef signoff $signoff_spef] {
  set table [file join $out_dir slew_$name.txt]
  run_step slews SLEW_FILE=$spef SLEW_TABLE=$table
  dict set tables $name $table
}

# Read both tables
proc read_table {file} {
  set channel [open $file]
  set slews {}
  while {[gets $channel line] >= 0} {
    if {[llength $line] != 2} {
      error "slew compare: unreadable line in $file: $line"
    }
    dict set slews {*}$line
  }
  close $channel
  return $slews
}
set openroad [read_table [dict get $tables openroad]]
set signoff [read_table [dict get $tables signoff]]
if {[dict size $signoff] < $pin_count} {
  error "slew compare: [dict size $signoff] pins with slew in sign-off's parasitics, $pin_count asked for"
}

# Take the pins with the highest slew in sign-off's parasitics
set ranked [lsort -real -decreasing -stride 2 -index 1 $signoff]
set rows {}
set missing {}
foreach {pin slew} [lrange $ranked 0 [expr {2 * $pin_count - 1}]] {
  if {![dict exists $openroad $pin]} {
    lappend missing $pin
    continue
  }
  set base [dict get $openroad $pin]
  lappend rows [list $pin $base $slew [expr {$slew / $base}] [expr {$slew - $base}]]
}
if {[llength $missing]} {
  error "slew compare: [llength $missing] pins without slew in the flow's extraction: [lrange $missing 0 3]"
}

# Write the table
set table_file [file join $out_dir slew_compare.txt]
set channel [open $table_file w]
puts $channel [format "%-48s %10s %10s %8s %10s" pin openroad signoff ratio difference]
foreach row $rows {
  puts $channel [format "%-48s %10.4f %10.4f %8.4f %10.4f" {*}$row]
}
close $channel

# Report the distribution
proc percentile {values fraction} {
  set sorted [lsort -real $values]
  set index [expr {min([llength $sorted] - 1, int(ceil($fraction * [llength $sorted])) - 1)}]
  return [lindex $sorted [expr {max(0, $index)}]]
}
set ratios [lmap row $rows {lindex $row 3}]
set differences [lmap row $rows {lindex $row 4}]
puts ""
puts [format "slew compare: %d pins, the highest in sign-off's parasitics (%.4f to %.4f ns)" [llength $rows] \
  [lindex $rows 0 2] [lindex $rows end 2]]
puts [format "%-12s %10s %10s %10s %10s %10s %10s" "" least median 90% 95% 99% worst]
foreach {label values} [list "ratio" $ratios "difference" $differences] {
  puts [format "%-12s %10.4f %10.4f %10.4f %10.4f %10.4f %10.4f" $label [tcl::mathfunc::min {*}$values] \
    [percentile $values 0.5] [percentile $values 0.9] [percentile $values 0.95] [percentile $values 0.99] \
    [tcl::mathfunc::max {*}$values]]
}
set worst_ratio [lindex [lsort -real -decreasing -index 3 $rows] 0]
set worst_difference [lindex [lsort -real -decreasing -index 4 $rows] 0]
puts [format "worst ratio      %s %.4f ns against %.4f (%.4f)" [lindex $worst_ratio 0] [lindex $worst_ratio 2] \
  [lindex $worst_ratio 1] [lindex $worst_ratio 3]]
puts [format "worst difference %s %.4f ns against %.4f (%+.4f ns)" [lindex $worst_difference 0] \
  [lindex $worst_difference 2] [lindex $worst_difference 1] [lindex $worst_difference 4]]
puts "slew compare: table in $table_file"
