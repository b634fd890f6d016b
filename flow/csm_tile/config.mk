# Tile synthesis

LEVEL_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(abspath $(LEVEL_DIR)/../..)

export PLATFORM = sky130hd
export DESIGN_NAME = csm_tile
export DESIGN_NICKNAME = csm_tile

export VERILOG_FILES = $(sort $(wildcard $(PROJECT_ROOT)/rtl/csm_tile*.v))
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/csm_tile.sdc

# Keep module names on cells
export SYNTH_HIERARCHICAL = 1

# Map for speed at the slow corner
# ABC_AREA selects ORFS's mapping script with delay-driven sizing, the empty adder map keeps the slow sky130 full adders
# out of the comparators and sums, and -noabc leaves logic optimisation to that one ABC run.
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
