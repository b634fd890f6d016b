# Tile constraints with two deliberate faults, for the flow check's own test
# The ports get no delays, so the event outputs are unconstrained, and one command names a port that the tile lacks.

create_clock -name core_clk -period 12.5 [get_ports clk]
set_false_path -from [get_ports no_such_port]
