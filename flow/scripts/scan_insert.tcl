# Scan flops

source [file join [file dirname [info script]] load.tcl]
open_stage 2_floorplan

set block [ord::get_db_block]

# Swap every flop for its scan twin
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
report_dft_config
scan_replace

# Take the twins without an inverted output
# scan_replace picks sdfrbp and sedfxbp, whose Q_N nobody reads, so each is rebuilt as sdfrtp or sedfxtp
# (3.8 and 2.5 um2 less). replace_cell refuses masters with other pins, so the instance is made again.
set twins {
  sky130_fd_sc_hd__sdfrbp_1 sky130_fd_sc_hd__sdfrtp_1
  sky130_fd_sc_hd__sdfrbp_2 sky130_fd_sc_hd__sdfrtp_2
  sky130_fd_sc_hd__sedfxbp_1 sky130_fd_sc_hd__sedfxtp_1
  sky130_fd_sc_hd__sedfxbp_2 sky130_fd_sc_hd__sedfxtp_2
  sky130_fd_sc_hd__sdfxbp_1 sky130_fd_sc_hd__sdfxtp_1
  sky130_fd_sc_hd__sdfxbp_2 sky130_fd_sc_hd__sdfxtp_2
}
set rebuilt 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $twins $master_name]} {
    continue
  }
  set inverted [$inst findITerm Q_N]
  if {[$inverted getNet] ne "NULL"} {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [[ord::get_db] findMaster [dict get $twins $master_name]]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$pin ne "Q_N"} {
      [$inst findITerm $pin] connect $net
    }
  }
  incr rebuilt
}
puts "rebuilt $rebuilt scan flops without Q_N"

# Tie the scan enables
# The chains are stitched by location after global placement, so only the enables are joined now.
set scan_enable [[$block findBTerm scan_en] getNet]
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] eq "NULL"} {
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  incr scan_flops
}
puts "scan flops: $scan_flops"

# Report the new area
report_design_area

save_stage 3_scan
