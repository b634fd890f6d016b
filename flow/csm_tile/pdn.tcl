# Tile power grid

# Connect the supplies
add_global_connection -net VPWR -pin_pattern {^VPWR$} -power
add_global_connection -net VPWR -pin_pattern {^VPB$}
add_global_connection -net VGND -pin_pattern {^VGND$} -ground
add_global_connection -net VGND -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name Core -power VPWR -ground VGND

# Make met1 rails and met4 straps
# The straps are the tile's supply pins, so the strip reaches them from its met5 straps.
define_pdn_grid -name tile -voltage_domains Core -pins met4
add_pdn_stripe -grid tile -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid tile -layer met4 -width 1.60 -pitch 27.60 -offset 13.80 -extend_to_core_ring
add_pdn_connect -grid tile -layers {met1 met4}
