# Constraint and supply check of a placed stage

source [file join [file dirname [info script]] load.tcl]

set stage $::env(CHECK_STAGE)
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set stage_db $::env(CHECK_DB)
} else {
  set stage_db [file join $build_dir $stage.odb]
}
read_libraries [list $slow_corner]
read_db $stage_db
puts "checking $stage_db"

# Read the constraints; the log is searched for objects that match nothing
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%s  %-30s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

# Count unconstrained endpoints
# Forwarded clock outputs are sources of generated clocks, not endpoints of data.
estimate_parasitics -placement
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set text [sta::redirect_string_end]
set unconstrained {}
set listing 0
foreach line [split $text \n] {
  if {[string match "*unconstrained endpoints*" $line]} {
    set listing 1
    continue
  }
  if {![string match "  *" $line]} {
    set listing 0
  }
  set name [string trim $line]
  if {$listing && $name ne "" && ![regexp {^(fe_clk\[[0-9]\]|s_axi_aclk)$} $name]} {
    lappend unconstrained $name
  }
}
result "constrained endpoints" [expr {[llength $unconstrained] == 0}] \
  "[llength $unconstrained] unconstrained [lrange $unconstrained 0 4]"

# Check that the timer applies the bounds from macro outputs
# OpenSTA warns that a macro's output pin is no valid start point (STA-1554) and still times the paths from it
# under set_max_delay. Each such pin must start at least one path in the "path delay" group, whose report is kept.
set bounded_pins {}
foreach line [split [read [open $sdc_file]] \n] {
  if {[regexp {^\s*set_max_delay .* -from \$([a-z_]+)} $line -> variable]} {
    lappend bounded_pins $variable
  }
}
set unbounded {}
set pin_variables 0
# Only variables that hold pins count: the bounds between clocks name clock objects.
foreach variable [lsort -unique $bounded_pins] {
  set pins {}
  foreach object [set ::$variable] {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Pin"} {
      lappend pins $object
    }
  }
  if {[llength $pins]} {
    incr pin_variables
  }
  foreach pin $pins {
    sta::redirect_string_begin
    report_checks -from $pin -path_delay max -format full -digits 3
    set text [sta::redirect_string_end]
    puts $text
    if {![regexp {Path Group: path delay} $text] || ![regexp {max_delay} $text]} {
      lappend unbounded [get_full_name $pin]
    }
  }
}
result "bounds from macro outputs" [expr {[llength $unbounded] == 0}] \
  "$pin_variables pin variables, [llength $unbounded] without a bounded path $unbounded"

# Check the macros: placed, inside the core and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set bad_macros {}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || \
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend bad_macros [$inst getName]
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && \
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend bad_macros "[$inst getName]/[$other getName]"
    }
  }
  lappend macros $inst
}
result "legal macros" [expr {[llength $bad_macros] == 0}] \
  "[llength $macros] macros, [llength $bad_macros] outside the core or overlapping [lrange $bad_macros 0 3]"

# Check every supply pin for a net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result "connected supplies" [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] supply pins without a net [lrange $open_supplies 0 3]"

if {$failures > 0} {
  puts "check_flow: $failures failed"
  exit 1
}
puts "check_flow: all passed"
