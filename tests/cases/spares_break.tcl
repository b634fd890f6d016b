# Level with one spare group removed, or with spare inputs untied

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    dict lappend groups $group $inst
  }
}
if {[dict size $groups] < 3} {
  error "fewer than three spare groups in $::env(SOURCE_DB)"
}
set group [lindex [lsort -integer [dict keys $groups]] [expr {[dict size $groups] / 2}]]
set prefix spare_${group}_

if {$::env(BREAK) eq "group"} {
  # Remove the middle group
  foreach inst [dict get $groups $group] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        $net setDoNotTouch 0
      }
    }
  }
  foreach inst [dict get $groups $group] {
    odb::dbInst_destroy $inst
  }
  foreach net [$block getNets] {
    if {[string match $prefix* [$net getName]] && ![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  puts "removed spare group $group"
} else {
  # Put the middle group's flop reset on its tie's LO output and leave one NAND input open
  set flop [$block findInst ${prefix}flop]
  set nand [$block findInst ${prefix}nand0]
  foreach inst [list $flop $nand] {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
  }
  set low [[$flop findITerm CLK] getNet]
  [$flop findITerm RESET_B] disconnect
  [$flop findITerm RESET_B] connect $low
  [$nand findITerm B] disconnect
  puts "tied [$flop getName]/RESET_B low and left [$nand getName]/B open"
}

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
