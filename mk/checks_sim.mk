# Scan shift and reset simulations

TILE_NETLIST ?= build/csm_tile/final.v
STRIP_NETLIST_FINAL ?= build/csm_strip/final.v
SPARES_USED ?=
RESET_SIM_RTL ?= rtl
CHECKS_SIM_DIR := build/checks_sim

.PHONY: scan-shift-tile scan-shift-strip scan-shift-fails reset-sim reset-sim-fails

# Shift through every chain of the gate-level netlists with the PLL unlocked
scan-shift-tile:
	python3 tests/scan_shift/scan_shift.py --netlist $(TILE_NETLIST) --work $(CHECKS_SIM_DIR)/scan_shift/csm_tile

scan-shift-strip:
	python3 tests/scan_shift/scan_shift.py --netlist $(STRIP_NETLIST_FINAL) --tile-netlist $(TILE_NETLIST) \
	  $(if $(SPARES_USED),--spares-used $(SPARES_USED)) --work $(CHECKS_SIM_DIR)/scan_shift/csm_strip

# The scan check must fail on a tile with a cut link and on one with a flop that does not shift
scan-shift-fails:
	env TILE_NETLIST=$(TILE_NETLIST) sh tests/scan_shift/scan_shift_fails.sh

# Four-state RTL run from reset and from each sequencer power-up state, and its test on patched RTL
reset-sim:
	python3 tests/reset_sim/reset_sim.py --rtl $(RESET_SIM_RTL) --work $(CHECKS_SIM_DIR)/reset_sim

RESET_SIM_FAILS_WORK ?= $(CHECKS_SIM_DIR)/reset_sim_fails

reset-sim-fails:
	env RESET_SIM_FAILS_WORK=$(RESET_SIM_FAILS_WORK) sh tests/reset_sim/reset_sim_fails.sh

# AXI reset across the capture edges, on flop netlists with a clock delay per flop, and its test on RTL with the
# capture fault put back
AXI_RESET_SIM_RTL ?= rtl
AXI_RESET_SIM_WORK ?= $(CHECKS_SIM_DIR)/axi_reset_sim
AXI_RESET_FAILS_WORK ?= $(CHECKS_SIM_DIR)/axi_reset_sim_fails

.PHONY: axi-reset-sim axi-reset-sim-fails

axi-reset-sim:
	python3 tests/axi_reset/axi_reset_sim.py --rtl $(AXI_RESET_SIM_RTL) --work $(AXI_RESET_SIM_WORK)

axi-reset-sim-fails:
	env AXI_RESET_FAILS_WORK=$(AXI_RESET_FAILS_WORK) sh tests/axi_reset/axi_reset_fails.sh

# Loss of lock with the clocks running, checked against the Interface, and its test on RTL with a short hold
LOCKLOSS_SIM_RTL ?= rtl
LOCKLOSS_SIM_WORK ?= $(CHECKS_SIM_DIR)/lockloss_sim
LOCKLOSS_FAILS_WORK ?= $(CHECKS_SIM_DIR)/lockloss_sim_fails

.PHONY: lockloss-sim lockloss-sim-fails

lockloss-sim:
	python3 tests/lockloss/lockloss_sim.py --rtl $(LOCKLOSS_SIM_RTL) --work $(LOCKLOSS_SIM_WORK)

lockloss-sim-fails:
	env LOCKLOSS_FAILS_WORK=$(LOCKLOSS_FAILS_WORK) sh tests/lockloss/lockloss_fails.sh
