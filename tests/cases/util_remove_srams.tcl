# Strip without the SRAMs of banks 2 and 3

read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_bank[23]/} [$inst getName]]} {
    # Release the held clock nets, which OpenDB will not disconnect
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        [$iterm getNet] setDoNotTouch 0
      }
    }
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed != 4} {
  error "removed $removed SRAMs, expected 4"
}
puts "removed the 4 SRAMs of banks 2 and 3"

file mkdir [file dirname $::env(BAD_DB)]
write_db $::env(BAD_DB)
