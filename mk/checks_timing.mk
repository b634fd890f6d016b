# Flat timing, clock tree, keep-out, utilization, congestion and tile-boundary antenna checks

CHECKS_TIMING_DIR := build/checks_timing
FLAT_STRIP_OUT ?= build/signoff/csm_strip
FLAT_TILE_OUT ?= build/signoff/csm_tile
CHECK_TILE_DB ?= build/csm_tile/final.odb
CHECK_STRIP_DB ?= build/csm_strip/final.odb
CHECK_TILE_DEF ?= build/csm_tile/final.def
CHECK_STRIP_DEF ?= build/csm_strip/final.def
SPARES_USED ?=
UTILIZATION_BAND ?= 5.0
ALLOW_UNROUTED ?= 0
CHECK_TIMEOUT ?= 3600
FLAT_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
FLAT_MODES := func shift
CHECK_STA := timeout $(CHECK_TIMEOUT) sta -no_init -no_splash -threads $(or $(NUM_CORES),4) -exit
CHECK_OPENROAD := timeout $(CHECK_TIMEOUT) openroad -no_init -threads $(or $(NUM_CORES),4) -exit

# Placed stand-ins for the final views, for work before routing
STANDIN_TILE_DB ?= build/csm_tile/8_detail_place.odb
STANDIN_STRIP_DB ?= build/csm_strip/8_detail_place.odb

.PHONY: checks-timing checks-timing-fails checks-timing-views checks-timing-placed \
        check-clock-tree check-clock-tree-fails check-flat-timing check-flat-timing-fails \
        check-pll-keepout check-pll-keepout-fails check-utilization check-utilization-fails \
        check-congestion check-congestion-fails check-spares check-spares-fails \
        check-tile-antenna check-tile-antenna-fails

checks-timing: check-clock-tree check-flat-timing check-pll-keepout check-utilization check-congestion check-spares \
               check-tile-antenna

checks-timing-fails: check-clock-tree-fails check-flat-timing-fails check-pll-keepout-fails check-utilization-fails \
                     check-congestion-fails check-spares-fails check-tile-antenna-fails

# One flat session per corner or mode, all run before the verdict
# The SPEF reader's warnings stay in the session's log and are only counted on the console.
# SCRIPT, LOG NAME, SHELL LOOP WORDS, ENVIRONMENT
define flat_sessions
	@mkdir -p $(CHECKS_TIMING_DIR)/logs; status=0; \
	for item in $(3); do \
	  set -- $$(echo $$item | tr : ' '); \
	  log=$(CHECKS_TIMING_DIR)/logs/$(2)_$$(echo $$item | tr : _).log; \
	  env $(4) $(CHECK_STA) flow/scripts/$(1) > $$log 2>&1 || status=1; \
	  grep -v "\.spef line [0-9]" $$log; \
	  echo "$$(grep -c "\.spef line [0-9]" $$log) SPEF reader warnings in $$log"; echo; \
	done; exit $$status
endef

# Clock cells of both levels against their trees as balanced
.PHONY: check-clock-cells check-clock-cells-fails
check-clock-cells:
	status=0; \
	env LEVEL=csm_tile CHECK_DB=$(CHECK_TILE_DB) $(CHECK_OPENROAD) flow/scripts/check_clock_cells.tcl || status=1; \
	env LEVEL=csm_strip CHECK_DB=$(CHECK_STRIP_DB) $(CHECK_OPENROAD) flow/scripts/check_clock_cells.tcl || status=1; \
	exit $$status

check-clock-cells-fails:
	env LEVEL=csm_tile CHECK_DB=$(CHECK_TILE_DB) OPENROAD="$(CHECK_OPENROAD)" sh tests/check_clock_cells_fails.sh

# Insertion delay and skew from the PLL output, judged at ss and reported at tt and ff
check-clock-tree: check-clock-cells
	$(call flat_sessions,check_clock_tree.tcl,clock_tree,$(FLAT_CORNERS),CORNER=$$1 STRIP_OUT=$(FLAT_STRIP_OUT) TILE_OUT=$(FLAT_TILE_OUT) SPARES_USED=$(SPARES_USED))

check-clock-tree-fails: check-clock-cells-fails
	env STRIP_OUT=$(FLAT_STRIP_OUT) TILE_OUT=$(FLAT_TILE_OUT) SPARES_USED=$(SPARES_USED) STA="$(CHECK_STA)" sh tests/check_clock_tree_fails.sh

# Setup and hold across both levels in every mode and corner
check-flat-timing:
	$(call flat_sessions,check_flat_timing.tcl,flat_timing,$(foreach mode,$(FLAT_MODES),$(addprefix $(mode):,$(FLAT_CORNERS))),SIGNOFF_MODE=$$1 CORNER=$$2 STRIP_OUT=$(FLAT_STRIP_OUT) TILE_OUT=$(FLAT_TILE_OUT))

check-flat-timing-fails:
	env STRIP_OUT=$(FLAT_STRIP_OUT) TILE_OUT=$(FLAT_TILE_OUT) STA="$(CHECK_STA)" sh tests/check_flat_timing_fails.sh

# Antenna ratios across the tile boundary
# The strip's antenna check sees the tiles only through their abstracts; this one adds the tile's own wire and
# gates behind each pin (scripts/check_tile_antenna.py).
TILE_ANTENNA_LEFS := --tech $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
  --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef --lef build/csm_tile/abstract/csm_tile.lef \
  --lef build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef --lef views/csm_pll/csm_pll.lef

check-tile-antenna:
	@mkdir -p $(CHECKS_TIMING_DIR)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_tile_antenna.py $(TILE_ANTENNA_LEFS) --strip $(CHECK_STRIP_DEF) \
	  --tile $(CHECK_TILE_DEF) --report $(CHECKS_TIMING_DIR)/tile_antenna.txt \
	  $(foreach bit,13 14 29 30 45 46,--show 'eastbound_state[$(bit)]')

check-tile-antenna-fails:
	env CHECK_TILE_ANTENNA="timeout $(CHECK_TIMEOUT) python3 scripts/check_tile_antenna.py" sh tests/check_tile_antenna_fails.sh

# PLL keep-out on the strip database
check-pll-keepout:
	env LEVEL=csm_strip CHECK_DB=$(CHECK_STRIP_DB) ALLOW_UNROUTED=$(ALLOW_UNROUTED) \
	  $(CHECK_OPENROAD) flow/scripts/check_pll_keepout.tcl

check-pll-keepout-fails:
	env CHECK_DB=$(CHECK_STRIP_DB) OPENROAD="$(CHECK_OPENROAD)" sh tests/check_keepout_fails.sh

# Utilization of both levels against the outline targets
check-utilization:
	status=0; \
	env LEVEL=csm_tile CHECK_DB=$(CHECK_TILE_DB) UTILIZATION_BAND=$(UTILIZATION_BAND) \
	  $(CHECK_OPENROAD) flow/scripts/check_utilization.tcl || status=1; \
	env LEVEL=csm_strip CHECK_DB=$(CHECK_STRIP_DB) UTILIZATION_BAND=$(UTILIZATION_BAND) \
	  $(CHECK_OPENROAD) flow/scripts/check_utilization.tcl || status=1; \
	exit $$status

check-utilization-fails:
	env CHECK_DB=$(CHECK_STRIP_DB) OPENROAD="$(CHECK_OPENROAD)" sh tests/check_utilization_fails.sh

# Global-route overflow of both levels, with the picture of the SRAM gaps
check-congestion:
	status=0; \
	env LEVEL=csm_tile CHECK_DB=$(CHECK_TILE_DB) $(CHECK_OPENROAD) flow/scripts/check_congestion.tcl || status=1; \
	env LEVEL=csm_strip CHECK_DB=$(CHECK_STRIP_DB) $(CHECK_OPENROAD) flow/scripts/check_congestion.tcl || status=1; \
	exit $$status

check-congestion-fails:
	env CHECK_DB=$(CHECK_STRIP_DB) OPENROAD="$(CHECK_OPENROAD)" sh tests/check_congestion_fails.sh

# Spare cell groups of both levels: contents, places, ties and reach
# The list of spare cells in use applies to the strip, since a metal-only change of the strip leaves the tile as it is.
check-spares:
	status=0; \
	env LEVEL=csm_tile CHECK_DB=$(CHECK_TILE_DB) SPARES_USED= $(CHECK_OPENROAD) flow/scripts/check_spares.tcl || status=1; \
	env LEVEL=csm_strip CHECK_DB=$(CHECK_STRIP_DB) SPARES_USED=$(SPARES_USED) $(CHECK_OPENROAD) flow/scripts/check_spares.tcl || status=1; \
	exit $$status

check-spares-fails:
	env CHECK_DB=$(CHECK_TILE_DB) OPENROAD="$(CHECK_OPENROAD)" sh tests/check_spares_fails.sh

# Stand-in views of the placed levels, with placement parasitics in place of extracted ones
checks-timing-views:
	env LEVEL=csm_tile SOURCE_DB=$(STANDIN_TILE_DB) VIEWS_OUT=$(CHECKS_TIMING_DIR)/csm_tile \
	  $(CHECK_OPENROAD) tests/cases/flat_placed_views.tcl
	env LEVEL=csm_strip SOURCE_DB=$(STANDIN_STRIP_DB) VIEWS_OUT=$(CHECKS_TIMING_DIR)/csm_strip \
	  $(CHECK_OPENROAD) tests/cases/flat_placed_views.tcl

# Every check and its failing test on the placed stand-ins; the keep-out has no wires to judge there
checks-timing-placed: checks-timing-views
	-$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k checks-timing FLAT_STRIP_OUT=$(CHECKS_TIMING_DIR)/csm_strip FLAT_TILE_OUT=$(CHECKS_TIMING_DIR)/csm_tile \
	  CHECK_TILE_DB=$(STANDIN_TILE_DB) CHECK_STRIP_DB=$(STANDIN_STRIP_DB) ALLOW_UNROUTED=1
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -k checks-timing-fails FLAT_STRIP_OUT=$(CHECKS_TIMING_DIR)/csm_strip FLAT_TILE_OUT=$(CHECKS_TIMING_DIR)/csm_tile \
	  CHECK_TILE_DB=$(STANDIN_TILE_DB) CHECK_STRIP_DB=$(STANDIN_STRIP_DB)

# Insertion delay of each clock segment at ss, a report for the run records
.PHONY: clock-budget
clock-budget:
	@mkdir -p $(CHECKS_TIMING_DIR)
	env CORNER=ss_100C_1v60 STRIP_OUT=$(FLAT_STRIP_OUT) TILE_OUT=$(FLAT_TILE_OUT) $(CHECK_STA) \
	  flow/scripts/report_clock_budget.tcl > $(CHECKS_TIMING_DIR)/clock_budget.log 2>&1 || \
	  { tail -20 $(CHECKS_TIMING_DIR)/clock_budget.log; exit 1; }
	sed -n '/^clock budget/,$$p' $(CHECKS_TIMING_DIR)/clock_budget.log | tee $(CHECKS_TIMING_DIR)/clock_budget.txt
