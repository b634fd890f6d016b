# Strip synthesis

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)
BUILD_ROOT := $(PROJECT_ROOT)/build

export PLATFORM = sky130hd
export DESIGN_NAME = csm_strip
export DESIGN_NICKNAME = csm_strip

# The tile and the PLL come as macros, so their RTL stays out
export VERILOG_FILES = $(sort $(filter-out $(PROJECT_ROOT)/rtl/csm_tile% $(PROJECT_ROOT)/rtl/csm_pll.v, \
                         $(wildcard $(PROJECT_ROOT)/rtl/*.v)))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/csm_strip.sdc

# Macros
# The tile's views are its placed abstract, and the SRAM's are the run-time copies.
export ADDITIONAL_LEFS = $(BUILD_ROOT)/csm_tile/abstract/csm_tile.lef \
                         $(BUILD_ROOT)/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8.lef \
                         $(PROJECT_ROOT)/views/csm_pll/csm_pll.lef
export ADDITIONAL_LIBS = $(BUILD_ROOT)/csm_tile/abstract/csm_tile_ss_100C_1v60.lib \
                         $(BUILD_ROOT)/views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
                         $(PROJECT_ROOT)/views/csm_pll/csm_pll_tt_025C_1v80.lib

# Keep module names on cells
export SYNTH_HIERARCHICAL = 1

# Map for speed at the slow corner, as in the tile
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
