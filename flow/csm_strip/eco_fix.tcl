# Drivers resized after the ECO stages

# The read address of bank 3's low SRAM comes from a buf_12 490 um west of the pin. The ECO's slew pass, at nine
# tenths of the limit on OpenROAD's extraction, did not list it, and sign-off's extraction gave the pin 0.5037 ns
# at ss (limit 0.5) in closure run 3.
set fix_masters {
  u_bank3/wire16718 sky130_fd_sc_hd__buf_16
}
