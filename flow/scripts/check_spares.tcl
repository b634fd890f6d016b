# Spare cell check

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] spare_cells.tcl]

set database [file join $build_dir final.odb]
if {[info exists ::env(CHECK_DB)] && $::env(CHECK_DB) ne ""} {
  set database $::env(CHECK_DB)
}
set failures 0

proc result {name passed detail} {
  global failures
  puts [format "%s  %-34s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

proc finish {} {
  global failures level
  puts ""
  if {$failures} {
    puts "spare cells of $level: $failures FAILED"
    exit 1
  }
  puts "spare cells of $level: PASS"
  exit 0
}

if {![file readable $database]} {
  result "database" 0 "$database is missing"
  finish
}
read_db $database
puts "checking the spare cells of $level in $database"
set block [ord::get_db_block]

# Read the list of spare cells in use
# Each line gives the instance, its group, its master and its origin in microns. A listed cell is judged only for
# its place and its entry, every other spare cell as an unused one.
array set listed {}
set list_file ""
if {[info exists ::env(SPARES_USED)]} {
  set list_file $::env(SPARES_USED)
}
if {$list_file eq ""} {
  puts "no list of spare cells in use (SPARES_USED unset), so every spare cell must be unused"
} elseif {![file readable $list_file]} {
  result "list of spares in use" 0 "$list_file is missing"
} else {
  set channel [open $list_file]
  set unparsed {}
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [regexp -all -inline {\S+} $line]
    lassign $fields name group master x y
    if {[llength $fields] != 5 || ![string is integer -strict $group] || ![string is double -strict $x] ||
        ![string is double -strict $y]} {
      lappend unparsed "line $line_number"
    } elseif {[info exists listed($name)]} {
      lappend unparsed "line $line_number repeats $name"
    } else {
      set listed($name) [list $group $master $x $y]
    }
  }
  close $channel
  result "list of spares in use" [expr {$unparsed eq ""}] \
    "[array size listed] cells read from $list_file, unparsed: [expr {$unparsed eq "" ? "none" : [lrange $unparsed 0 2]}]"
}

# Find the groups
array set members {}
set stray {}
foreach inst [$block getInsts] {
  if {![is_spare $inst]} {
    continue
  }
  set group [spare_group $inst]
  if {$group < 0} {
    lappend stray [$inst getName]
  } else {
    lappend members($group) $inst
  }
}
set groups [lsort -integer [array names members]]
result "groups" [expr {[llength $groups] > 0 && $stray eq ""}] \
  "[llength $groups] groups, [llength $stray] spare cells without a group [lrange $stray 0 2]"
if {![llength $groups]} {
  finish
}

# Check each group's cells
# Every group needs two inverters, two NAND2, two NOR2, a 2:1 mux, a buffer of drive 4 or more, a scan flop with
# reset, and one or two tie cells.
set needed {inverter 2 nand2 2 nor2 2 mux2 1 buffer 1 flop 1 tie 1}
set short {}
set spare_area 0.0
set cell_count 0
set flop_count 0
foreach group $groups {
  set count [dict create inverter 0 nand2 0 nor2 0 mux2 0 buffer 0 flop 0 tie 0 other 0]
  foreach inst $members($group) {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {__inv_[0-9]+$} $name]} {
      dict incr count inverter
    } elseif {[regexp {__nand2_[0-9]+$} $name]} {
      dict incr count nand2
    } elseif {[regexp {__nor2_[0-9]+$} $name]} {
      dict incr count nor2
    } elseif {[regexp {__mux2_[0-9]+$} $name]} {
      dict incr count mux2
    } elseif {[regexp {__buf_([0-9]+)$} $name -> drive] && $drive >= 4} {
      dict incr count buffer
    } elseif {[$master findMTerm SCD] ne "NULL" && [$master findMTerm RESET_B] ne "NULL"} {
      dict incr count flop
      incr flop_count
    } elseif {[regexp {__conb_[0-9]+$} $name]} {
      dict incr count tie
    } else {
      dict incr count other
    }
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    incr cell_count
  }
  set missing {}
  dict for {kind least} $needed {
    if {[dict get $count $kind] < $least} {
      lappend missing "$kind [dict get $count $kind]/$least"
    }
  }
  if {[dict get $count tie] > 2} {
    lappend missing "[dict get $count tie] ties"
  }
  if {[llength $missing]} {
    lappend short "group $group: [join $missing {, }]"
  }
}
result "group contents" [expr {$short eq ""}] \
  "$cell_count cells, $flop_count flops, [llength $short] groups short [lrange $short 0 2]"

# Check that every cell is fixed on a row, on its sites and in the row's orientation, clear of blocked boxes
set rows [spare_rows]
set blocked [spare_blocked_boxes]
set rows_at {}
foreach row $rows {
  dict lappend rows_at [[[lindex $row 4] getBBox] yMin] [lindex $row 4]
}
set misplaced {}
set touchable {}
foreach group $groups {
  foreach inst $members($group) {
    set box [$inst getBBox]
    set placed 0
    foreach row [expr {[dict exists $rows_at [$box yMin]] ? [dict get $rows_at [$box yMin]] : {}}] {
      set row_box [$row getBBox]
      set site_width [[$row getSite] getWidth]
      if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax] &&
          ([$box xMin] - [$row_box xMin]) % $site_width == 0 && [$inst getOrient] eq [$row getOrient]} {
        set placed 1
        break
      }
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      lappend misplaced "[$inst getName] [$inst getPlacementStatus]"
    } elseif {!$placed} {
      lappend misplaced "[$inst getName] off the rows"
    }
    foreach blocked_box $blocked {
      lassign $blocked_box x0 y0 x1 y1 what
      if {[microns [$box xMax]] > $x0 && [microns [$box xMin]] < $x1 && [microns [$box yMax]] > $y0 &&
          [microns [$box yMin]] < $y1} {
        lappend misplaced "[$inst getName] in $what"
      }
    }
    if {![$inst isDoNotTouch] && ![info exists listed([$inst getName])]} {
      lappend touchable [$inst getName]
    }
  }
}
result "fixed on rows and sites" [expr {$misplaced eq ""}] "[llength $misplaced] misplaced [lrange $misplaced 0 2]"

# Check the ties
# Every input sits on a tie cell of its own group, RESET_B on HI and every other pin (CLK, SCE, SCD, D, data
# and select) on LO, and the tie nets feed nothing else. Outputs drive nothing. A listed cell is only noted as in
# use when one of its pins breaks this.
set wrong_ties {}
set loaded {}
set inactive 0
set unused_flops 0
set in_use {}
set unlisted_in_use {}
foreach group $groups {
  foreach inst $members($group) {
    set name [$inst getName]
    set master [$inst getMaster]
    set tie_faults {}
    set load_faults {}
    set tied_controls 0
    set loose_nets {}
    if {[regexp {__conb_[0-9]+$} [$master getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
          continue
        }
        foreach load [$net getITerms] {
          if {[spare_group [$load getInst]] != $group} {
            lappend tie_faults "[[$load getInst] getName]/[[$load getMTerm] getName] on [$net getName]"
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend tie_faults "[$net getName] reaches a port"
        }
        if {![$net isDoNotTouch]} {
          lappend loose_nets [$net getName]
        }
      }
    } else {
      foreach iterm [$inst getITerms] {
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
          if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend load_faults $pin
          }
          continue
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set expected [expr {[[$iterm getMTerm] getName] in $spare_high_pins ? "HI" : "LO"}]
        if {$net eq "NULL"} {
          lappend tie_faults "$pin open"
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![regexp {__conb_[0-9]+$} [[[$driver getInst] getMaster] getName]] ||
            [spare_group [$driver getInst]] != $group} {
          lappend tie_faults "$pin on [$net getName], not on a tie of its group"
        } elseif {[[$driver getMTerm] getName] ne $expected} {
          lappend tie_faults "$pin on [[$driver getMTerm] getName], $expected expected"
        } elseif {[[$iterm getMTerm] getName] in {CLK SCE RESET_B}} {
          incr tied_controls
        }
      }
    }
    set wired [expr {[llength $tie_faults] + [llength $load_faults] > 0}]

    # Note a listed cell as in use and judge every other one as unused
    if {[info exists listed($name)]} {
      if {$wired} {
        dict set in_use $name 1
      }
      continue
    }
    lappend wrong_ties {*}$tie_faults
    lappend loaded {*}$load_faults
    lappend touchable {*}$loose_nets
    incr inactive $tied_controls
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm RESET_B] ne "NULL"} {
      incr unused_flops
    }
    if {$wired} {
      lappend unlisted_in_use $name
    }
  }
}
result "inputs on ties" [expr {$wrong_ties eq ""}] \
  "[llength $wrong_ties] wrong [lrange $wrong_ties 0 2]"
result "clock, scan enable, reset inactive" [expr {$inactive == 3 * $unused_flops}] \
  "$inactive of [expr {3 * $unused_flops}] CLK, SCE and RESET_B pins tied off"
result "outputs open" [expr {$loaded eq ""}] "[llength $loaded] with a load [lrange $loaded 0 2]"
result "dont_touch" [expr {$touchable eq ""}] "[llength $touchable] cells and nets without it [lrange $touchable 0 2]"

# Check every listed cell against its entry
# The origin is compared to 5 nm, half the last digit of a two-decimal entry.
if {$list_file ne ""} {
  set wrong_entries {}
  foreach name [lsort [array names listed]] {
    lassign $listed($name) group master x y
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend wrong_entries "$name not in the database"
      continue
    }
    if {![is_spare $inst] || [spare_group $inst] < 0} {
      lappend wrong_entries "$name is no spare cell"
      continue
    }
    if {[spare_group $inst] != $group} {
      lappend wrong_entries "$name in group [spare_group $inst], listed in $group"
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend wrong_entries "$name is [[$inst getMaster] getName], listed as $master"
    }
    lassign [$inst getLocation] origin_x origin_y
    set origin_x [microns $origin_x]
    set origin_y [microns $origin_y]
    if {abs($origin_x - $x) > 0.0051 || abs($origin_y - $y) > 0.0051} {
      lappend wrong_entries [format "%s at (%.3f, %.3f), listed at (%s, %s)" $name $origin_x $origin_y $x $y]
    }
    if {![dict exists $in_use $name]} {
      lappend wrong_entries "$name listed, but tied off as an unused spare"
    }
  }
  result "listed spares as recorded" [expr {$wrong_entries eq ""}] \
    "[array size listed] listed, [llength $wrong_entries] wrong [lrange $wrong_entries 0 2]"
  result "unlisted spares unused" [expr {$unlisted_in_use eq ""}] \
    "[llength $unlisted_in_use] unlisted cells wired into logic [lrange $unlisted_in_use 0 2]"
}

# Check the reach
set exempt [spare_exempt_boxes]
set centres [spare_centres]
set uncovered [spare_uncovered $rows $exempt $centres $spare_reach]
set worst [spare_worst_distance $rows $exempt $centres]
set first ""
if {[llength $uncovered]} {
  set first [format "first at y %.2f, x %.2f to %.2f" {*}[lindex $uncovered 0]]
}
result "row points within $spare_reach um" [expr {![llength $uncovered]}] \
  [format "farthest %.1f um, %d row stretches beyond %s" $worst [llength $uncovered] $first]

puts [format "spare cells: %d groups, %d cells, %.1f um2" [llength $groups] $cell_count $spare_area]
finish
