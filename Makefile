# Battenkill-CSM build

NUM_CORES ?= 4
ROUTE_CORES ?= 8
TILE_SDC ?= constraints/csm_tile.sdc
STRIP_SDC ?= constraints/csm_strip.sdc
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk

export FLOW_HOME PDK_ROOT

RUN := tclsh flow/scripts/run_stage.tcl
OPENROAD := openroad -no_init -threads $(NUM_CORES) -exit

CELL_LIBS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
             $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
PLATFORM_FILES := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
                  $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
                  $(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
                  $(FLOW_HOME)/platforms/sky130hd/make_tracks.tcl
STAGE_SCRIPTS := flow/scripts/load.tcl flow/scripts/pins.tcl flow/scripts/layout_image.py flow/scripts/port_diodes.tcl
CLOCK_SCRIPTS := flow/scripts/clock_cells.tcl flow/scripts/tile_trunk.tcl
STRIP_CLOCK_SCRIPTS := $(CLOCK_SCRIPTS) flow/scripts/clock_groups.tcl flow/csm_strip/clock_trunk.tcl

SRAM_VIEWS := build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
              build/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
PLL_VIEWS := $(wildcard views/csm_pll/csm_pll.lef views/csm_pll/csm_pll_*.lib)
TILE_VIEWS := build/csm_tile/abstract/csm_tile.lef \
              build/csm_tile/abstract/csm_tile_ss_100C_1v60.lib \
              build/csm_tile/abstract/csm_tile_tt_025C_1v80.lib \
              build/csm_tile/abstract/csm_tile_ff_n40C_1v95.lib

TILE_RTL = $(sort $(wildcard rtl/csm_tile*.v) $(wildcard rtl/*.vh))
STRIP_RTL = $(sort $(filter-out rtl/csm_tile% rtl/csm_pll.v,$(wildcard rtl/*.v)) $(wildcard rtl/*.vh))

.PHONY: strip-cts strip-route strip-eco strip-final
.PHONY: all place tile-synth tile-floorplan tile-place tile-cts tile-route tile-eco tile-final tile-abstract strip-synth strip-floorplan strip-place \
        sram-views check-floorplan check-floorplan-fails

all: place tile-abstract check-floorplan

place: tile-place strip-place

# Synthesis with ORFS
# The flow's synthesis runs without the caller's job server, since under make -j two of its steps copied the SDC
# to the same file at once and stopped it.
# LEVEL, SDC
define synth_stage
	$(RUN) -name $(1)-synth -stamp build/$(1)/stamps/1_synth -log build/$(1)/logs/1_synth.log \
	  -inputs "flow/$(1)/config.mk $(2) $(3)" \
	  -outputs "build/$(1)/orfs/results/sky130hd/$(1)/base/1_2_yosys.v" -- \
	  $(MAKE) -j 1 -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(CURDIR)/build/$(1)/orfs \
	  SDC_FILE=$(CURDIR)/$(2) NUM_CORES=$(NUM_CORES) clean_synth synth
endef

# One OpenROAD stage
# LEVEL, SDC, STAGE, SCRIPT, PREVIOUS STAGE, OTHER INPUTS, THREADS, ENVIRONMENT
define openroad_stage
	$(RUN) -name $(1)-$(3) -stamp build/$(1)/stamps/$(3) -log build/$(1)/logs/$(3).log \
	  -inputs "$(STAGE_SCRIPTS) flow/scripts/$(4) flow/$(1)/settings.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl $(2) $(5) $(6) $(CELL_LIBS) $(PLATFORM_FILES)" \
	  -outputs "build/$(1)/$(3).odb" -- \
	  env LEVEL=$(1) $(if $(8),$(8) )SDC_FILE=$(CURDIR)/$(2) NUM_CORES=$(or $(7),$(NUM_CORES)) openroad -no_init -threads $(or $(7),$(NUM_CORES)) -exit flow/scripts/$(4)
endef

# Tile
tile-synth:
	$(call synth_stage,csm_tile,$(TILE_SDC),$(TILE_RTL))

tile-floorplan: tile-synth
	$(call openroad_stage,csm_tile,$(TILE_SDC),2_floorplan,floorplan.tcl,build/csm_tile/orfs/results/sky130hd/csm_tile/base/1_2_yosys.v)
	$(call openroad_stage,csm_tile,$(TILE_SDC),3_scan,scan_insert.tcl,build/csm_tile/2_floorplan.odb)
	$(call openroad_stage,csm_tile,$(TILE_SDC),4_pdn,pdn.tcl,build/csm_tile/3_scan.odb)
	$(call openroad_stage,csm_tile,$(TILE_SDC),4_spares,spares.tcl,build/csm_tile/4_pdn.odb,flow/scripts/spare_cells.tcl)

tile-place: tile-floorplan
	$(call openroad_stage,csm_tile,$(TILE_SDC),5_global_place,global_place.tcl,build/csm_tile/4_spares.odb)
	$(call openroad_stage,csm_tile,$(TILE_SDC),6_scan_stitch,scan_stitch.tcl,build/csm_tile/5_global_place.odb)
	$(call openroad_stage,csm_tile,$(TILE_SDC),7_repair,repair.tcl,build/csm_tile/6_scan_stitch.odb)
	$(call openroad_stage,csm_tile,$(TILE_SDC),8_detail_place,detail_place.tcl,build/csm_tile/7_repair.odb)

tile-cts: tile-place
	$(call openroad_stage,csm_tile,$(TILE_SDC),9_cts,cts.tcl,build/csm_tile/8_detail_place.odb,$(CLOCK_SCRIPTS))

tile-route: tile-cts
	$(call openroad_stage,csm_tile,$(TILE_SDC),10_global_route,global_route.tcl,build/csm_tile/9_cts.odb,$(CLOCK_SCRIPTS))
	$(call openroad_stage,csm_tile,$(TILE_SDC),11_detail_route,detail_route.tcl,build/csm_tile/10_global_route.odb,$(CLOCK_SCRIPTS),$(ROUTE_CORES))

# Slew, hold and antenna ECO on the routed tile, at the slow corner on extracted wires
# Detailed routing left two pins at 0.81 ns of slew at ss (limit 0.75) and one net over the antenna ratio
# in the clean-checkout run at b737f12.
tile-eco: tile-route
	$(call openroad_stage,csm_tile,$(TILE_SDC),12_eco,eco.tcl,build/csm_tile/11_detail_route.odb,flow/scripts/extract.tcl $(CLOCK_SCRIPTS) flow/scripts/eco_ties.tcl,$(ROUTE_CORES),ECO_CORNER=ss_100C_1v60 ECO_SCRIPT=flow/scripts/eco_ties.tcl ECO_INPUT=11_detail_route ECO_OUTPUT=12_eco)

tile-final: tile-eco
	$(RUN) -name csm_tile-final -stamp build/csm_tile/stamps/final -log build/csm_tile/logs/final.log \
	  -inputs "$(STAGE_SCRIPTS) flow/scripts/final.tcl flow/csm_tile/settings.tcl $(TILE_SDC) build/csm_tile/12_eco.odb" \
	  -outputs "build/csm_tile/final.odb build/csm_tile/final.def build/csm_tile/final.v build/csm_tile/final.spef" -- \
	  env LEVEL=csm_tile FINAL_INPUT=12_eco SDC_FILE=$(CURDIR)/$(TILE_SDC) NUM_CORES=$(NUM_CORES) $(OPENROAD) flow/scripts/final.tcl
	$(RUN) -name csm_tile-gds -stamp build/csm_tile/stamps/gds -log build/csm_tile/logs/gds.log \
	  -inputs "flow/scripts/stream_gds.sh build/csm_tile/final.def" -outputs "build/csm_tile/final.gds" -- \
	  sh flow/scripts/stream_gds.sh csm_tile

# The strip is built on the routed tile. CI and early runs take the placed tile with an estimated tree.
TILE_ABSTRACT_STAGE ?= final
ifeq ($(TILE_ABSTRACT_STAGE),final)
TILE_ABSTRACT_DEPENDS := tile-final
TILE_ABSTRACT_INPUTS := build/csm_tile/final.odb build/csm_tile/final.spef
else
TILE_ABSTRACT_DEPENDS := tile-place
TILE_ABSTRACT_INPUTS := build/csm_tile/$(TILE_ABSTRACT_STAGE).odb
endif

tile-abstract: $(TILE_ABSTRACT_DEPENDS)
	$(foreach view,lef ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95, \
	  $(RUN) -name csm_tile-abstract-$(view) -stamp build/csm_tile/stamps/abstract_$(view) \
	    -log build/csm_tile/logs/abstract_$(view).log \
	    -inputs "$(STAGE_SCRIPTS) flow/scripts/abstract.tcl flow/scripts/model_derates.tcl flow/csm_tile/input_transitions.tcl flow/csm_tile/settings.tcl $(TILE_SDC) $(CELL_LIBS) $(TILE_ABSTRACT_INPUTS)" \
	    -outputs "$(filter %.lef %$(view).lib,$(TILE_VIEWS))" -- \
	    env LEVEL=csm_tile VIEW=$(view) ABSTRACT_STAGE=$(TILE_ABSTRACT_STAGE) SDC_FILE=$(CURDIR)/$(TILE_SDC) NUM_CORES=$(NUM_CORES) \
	    $(OPENROAD) flow/scripts/abstract.tcl &&) true

# Run-time SRAM views
sram-views:
	$(RUN) -name sram-views -stamp build/views/stamps/sram -log build/views/logs/sram.log \
	  -inputs "scripts/sram_views.tcl" -outputs "$(SRAM_VIEWS)" -- tclsh scripts/sram_views.tcl build/views/sram

# Strip
strip-synth: tile-abstract sram-views
	$(call synth_stage,csm_strip,$(STRIP_SDC),$(STRIP_RTL) $(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS))

strip-floorplan: strip-synth
	$(call openroad_stage,csm_strip,$(STRIP_SDC),2_floorplan,floorplan.tcl,build/csm_strip/orfs/results/sky130hd/csm_strip/base/1_2_yosys.v,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS))
	$(call openroad_stage,csm_strip,$(STRIP_SDC),3_scan,scan_insert.tcl,build/csm_strip/2_floorplan.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS))
	$(call openroad_stage,csm_strip,$(STRIP_SDC),4_pdn,pdn.tcl,build/csm_strip/3_scan.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS))
	$(call openroad_stage,csm_strip,$(STRIP_SDC),4_spares,spares.tcl,build/csm_strip/4_pdn.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS) flow/scripts/spare_cells.tcl flow/csm_strip/clock_trunk.tcl flow/csm_strip/sram_gaps.tcl flow/scripts/tile_trunk.tcl flow/scripts/clock_groups.tcl)

strip-place: strip-floorplan
	$(call openroad_stage,csm_strip,$(STRIP_SDC),5_global_place,global_place.tcl,build/csm_strip/4_spares.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS))
	$(call openroad_stage,csm_strip,$(STRIP_SDC),6_scan_stitch,scan_stitch.tcl,build/csm_strip/5_global_place.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS) flow/csm_strip/axi_region.tcl)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),7_repair,repair.tcl,build/csm_strip/6_scan_stitch.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS) flow/csm_strip/port_buffers.tcl)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),8_detail_place,detail_place.tcl,build/csm_strip/7_repair.odb,$(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS))

STRIP_MACROS := $(TILE_VIEWS) $(SRAM_VIEWS) $(PLL_VIEWS)

strip-cts: strip-place
	$(call openroad_stage,csm_strip,$(STRIP_SDC),9_cts,cts.tcl,build/csm_strip/8_detail_place.odb,$(STRIP_MACROS) flow/csm_strip/clock_corrections.tcl $(STRIP_CLOCK_SCRIPTS) build/csm_tile/reports/clock_insertion.txt)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),9_hold_ss_func,hold.tcl,build/csm_strip/9_cts.odb,$(STRIP_MACROS),,HOLD_CORNER=ss_100C_1v60 HOLD_MODE=func HOLD_INPUT=9_cts HOLD_OUTPUT=9_hold_ss_func)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),9_hold_ss_shift,hold.tcl,build/csm_strip/9_hold_ss_func.odb,$(STRIP_MACROS),,HOLD_CORNER=ss_100C_1v60 HOLD_MODE=shift HOLD_INPUT=9_hold_ss_func HOLD_OUTPUT=9_hold_ss_shift)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),9_hold_ff_func,hold.tcl,build/csm_strip/9_hold_ss_shift.odb,$(STRIP_MACROS),,HOLD_CORNER=ff_n40C_1v95 HOLD_MODE=func HOLD_INPUT=9_hold_ss_shift HOLD_OUTPUT=9_hold_ff_func)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),9_hold,hold.tcl,build/csm_strip/9_hold_ff_func.odb,$(STRIP_MACROS),,HOLD_CORNER=ff_n40C_1v95 HOLD_MODE=shift HOLD_INPUT=9_hold_ff_func HOLD_OUTPUT=9_hold)

strip-route: strip-cts
	$(call openroad_stage,csm_strip,$(STRIP_SDC),10_global_route,global_route.tcl,build/csm_strip/9_hold.odb,$(STRIP_MACROS) $(STRIP_CLOCK_SCRIPTS))
	$(call openroad_stage,csm_strip,$(STRIP_SDC),11_detail_route,detail_route.tcl,build/csm_strip/10_global_route.odb,$(STRIP_MACROS) $(STRIP_CLOCK_SCRIPTS),$(ROUTE_CORES),ROUTE_END_ITERATIONS=20)

# Hold and slew ECO on the routed strip, the slow corner and then the fast one
# The clock tree is fixed from its balancing on, so no round changes a clock cell. The fix round repairs setup to
# 0.45 ns at ss with the tile's Liberty.
strip-eco: strip-route
	$(call openroad_stage,csm_strip,$(STRIP_SDC),12_eco_slow,eco.tcl,build/csm_strip/11_detail_route.odb,$(STRIP_MACROS) flow/scripts/extract.tcl $(STRIP_CLOCK_SCRIPTS) flow/scripts/eco_ties.tcl,$(ROUTE_CORES),ECO_CORNER=ss_100C_1v60 ECO_SCRIPT=flow/scripts/eco_ties.tcl ECO_INPUT=11_detail_route ECO_OUTPUT=12_eco_slow)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),12_eco,eco.tcl,build/csm_strip/12_eco_slow.odb,$(STRIP_MACROS) flow/scripts/extract.tcl $(STRIP_CLOCK_SCRIPTS),$(ROUTE_CORES),ECO_CORNER=ff_n40C_1v95 ECO_INPUT=12_eco_slow ECO_OUTPUT=12_eco)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),12_eco_fix,eco.tcl,build/csm_strip/12_eco.odb,$(STRIP_MACROS) flow/scripts/extract.tcl $(STRIP_CLOCK_SCRIPTS) flow/csm_strip/eco_fix.tcl,$(ROUTE_CORES),ECO_CORNER=ss_100C_1v60 ECO_SETUP=0.45 ECO_SCRIPT=flow/csm_strip/eco_fix.tcl ECO_INPUT=12_eco ECO_OUTPUT=12_eco_fix)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),12_eco_hold,eco.tcl,build/csm_strip/12_eco_fix.odb,$(STRIP_MACROS) flow/scripts/extract.tcl $(STRIP_CLOCK_SCRIPTS),$(ROUTE_CORES),ECO_CORNER=ff_n40C_1v95 ECO_INPUT=12_eco_fix ECO_OUTPUT=12_eco_hold)
	$(call openroad_stage,csm_strip,$(STRIP_SDC),12_eco_shift,eco.tcl,build/csm_strip/12_eco_hold.odb,$(STRIP_MACROS) flow/scripts/extract.tcl $(STRIP_CLOCK_SCRIPTS) flow/csm_strip/eco_shift.tcl,$(ROUTE_CORES),ECO_CORNER=ff_n40C_1v95 ECO_MODE=shift ECO_SCRIPT=flow/csm_strip/eco_shift.tcl ECO_INPUT=12_eco_hold ECO_OUTPUT=12_eco_shift)

strip-final: strip-eco
	$(RUN) -name csm_strip-final -stamp build/csm_strip/stamps/final -log build/csm_strip/logs/final.log \
	  -inputs "$(STAGE_SCRIPTS) flow/scripts/final.tcl flow/csm_strip/settings.tcl $(STRIP_SDC) $(STRIP_MACROS) build/csm_strip/12_eco_shift.odb" \
	  -outputs "build/csm_strip/final.odb build/csm_strip/final.def build/csm_strip/final.v build/csm_strip/final.spef" -- \
	  env LEVEL=csm_strip FINAL_INPUT=12_eco_shift SDC_FILE=$(CURDIR)/$(STRIP_SDC) NUM_CORES=$(NUM_CORES) $(OPENROAD) flow/scripts/final.tcl
	$(RUN) -name csm_strip-gds -stamp build/csm_strip/stamps/gds -log build/csm_strip/logs/gds.log \
	  -inputs "flow/scripts/stream_gds.sh build/csm_strip/final.def build/csm_tile/final.gds $(STRIP_MACROS)" \
	  -outputs "build/csm_strip/final.gds" -- \
	  env LEFS="$(filter %.lef,$(STRIP_MACROS))" ALLOW_EMPTY=csm_pll sh flow/scripts/stream_gds.sh csm_strip \
	  $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_32x256_8.gds build/csm_tile/final.gds

# Floorplan and scan rules on the placed levels
check-floorplan: place
	env LEVEL=csm_tile SDC_FILE=$(CURDIR)/$(TILE_SDC) $(OPENROAD) flow/scripts/check_floorplan.tcl
	env LEVEL=csm_strip SDC_FILE=$(CURDIR)/$(STRIP_SDC) $(OPENROAD) flow/scripts/check_floorplan.tcl

# The check must fail on a strip with one SRAM moved
check-floorplan-fails: strip-place
	env SDC_FILE=$(CURDIR)/$(STRIP_SDC) OPENROAD="$(OPENROAD)" sh tests/check_floorplan_fails.sh

# Flow check on the tile's placed and stitched database, and its test on deliberately bad constraints
tile-check-flow: tile-place
	sh flow/scripts/check_flow.sh csm_tile 6_scan_stitch $(TILE_SDC)

# The strip's flow check on its final database, and on a bound that the timer cannot apply
.PHONY: strip-check-flow strip-check-flow-fails
strip-check-flow: strip-final
	sh flow/scripts/check_flow.sh csm_strip final $(STRIP_SDC) $(CHECK_STRIP_DB)

strip-check-flow-fails: strip-final
	sh tests/check_flow_bound_fails.sh $(CHECK_STRIP_DB)

tile-check-flow-fails: tile-place
	@if sh flow/scripts/check_flow.sh csm_tile 6_scan_stitch tests/cases/tile_bad_constraints.sdc; then \
	  echo "FAIL: the flow check passed constraints without port delays"; exit 1; \
	else echo "PASS: the flow check failed on the bad constraints, as it must"; fi

# Floorplan check of the tile alone, and its test on a tile with a pin moved off its edge
check-floorplan-tile: tile-place
	env LEVEL=csm_tile SDC_FILE=$(CURDIR)/$(TILE_SDC) $(OPENROAD) flow/scripts/check_floorplan.tcl

check-floorplan-tile-fails: tile-place
	env OPENROAD="$(OPENROAD)" sh tests/check_floorplan_tile_fails.sh

# Model checking, outside CI
model:
	$(MAKE) -C model model

# Continuous integration
SIGNOFF_CORES ?= 4
STRIP_NETLIST := build/csm_strip/orfs/results/sky130hd/csm_strip/base/1_2_yosys.v

.PHONY: ci ci-function-tile ci-function-strip ci-flow ci-sim tile-check-flow tile-check-flow-fails \
        check-floorplan-tile check-floorplan-tile-fails model

ci:
	$(MAKE) -j 3 ci-function-tile ci-function-strip ci-flow ci-sim TILE_ABSTRACT_STAGE=8_detail_place

# The RTL simulations of resets, power-up and loss of lock, each with its run on patched RTL
ci-sim:
	$(MAKE) reset-sim reset-sim-fails lockloss-sim lockloss-sim-fails axi-reset-sim axi-reset-sim-fails

ci-function-tile:
	signoff run signoff/csm_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/ci/csm_tile_function

ci-function-strip:
	signoff run signoff/csm_strip.toml --only lock,design,bench,coverage,mutants,faults -j $(SIGNOFF_CORES) --out build/ci/csm_strip_function

ci-flow: tile-check-flow tile-check-flow-fails check-floorplan-tile check-floorplan-tile-fails strip-synth
	signoff run signoff/csm_tile.toml --early build/csm_tile/8_detail_place.odb -j $(SIGNOFF_CORES) --out build/ci/csm_tile_early
	signoff run signoff/csm_strip.toml --early $(STRIP_NETLIST) -j $(SIGNOFF_CORES) --out build/ci/csm_strip_early

# Own checks
include mk/checks_sim.mk
include mk/checks_timing.mk

# Hand-off views, after make signoff
include mk/views.mk

# Full sign-off of both levels from a clean checkout
# The tile runs first, since the strip's levels check reads its result. Each level's exit status is kept and judged at the
# end, so that a tile that fails does not stop the strip's run (make -k leaves out every target after a failed
# prerequisite).
.PHONY: signoff signoff-tile signoff-strip own-checks
signoff: signoff-tile signoff-strip own-checks
	@for level in csm_tile csm_strip; do status=$$(cat build/signoff/$$level.status); test "$$status" = 0 || \
	  { echo "$$level: signoff run exited with $$status"; exit 1; }; done

# SIGNOFF_FLAGS=--record adds each run to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff-tile: tile-abstract
	mkdir -p build/signoff; signoff run signoff/csm_tile.toml -j $(SIGNOFF_CORES) --out build/signoff/csm_tile $(SIGNOFF_FLAGS); \
	  echo $$? > build/signoff/csm_tile.status

# The pin tables are written first, since the strip's configuration compares them with the committed ones.
# The own timing checks read the netlist and parasitics that the strip's run writes, so they come after it.
signoff-strip: signoff-tile strip-final views-pins
	signoff run signoff/csm_strip.toml -j $(SIGNOFF_CORES) --out build/signoff/csm_strip $(SIGNOFF_FLAGS); \
	  echo $$? > build/signoff/csm_strip.status

own-checks: tile-final strip-final signoff-strip
	$(MAKE) -k scan-shift-tile scan-shift-strip scan-shift-fails reset-sim reset-sim-fails lockloss-sim lockloss-sim-fails \
	  axi-reset-sim axi-reset-sim-fails \
	  checks-timing checks-timing-fails \
	  strip-check-flow strip-check-flow-fails

# Pictures of the routed levels
.PHONY: pictures
pictures: tile-final strip-final
	env LEVEL=csm_tile $(OPENROAD) flow/scripts/picture.tcl
	env LEVEL=csm_strip $(OPENROAD) flow/scripts/picture.tcl
