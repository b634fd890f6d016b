# Strip synthesis of release 1.2

# Release 1.2's RTL is the copy with the patches in eco/, which make writes under build/eco/src
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

ECO_RTL := $(BUILD_ROOT)/eco/src/rtl
export VERILOG_FILES = $(sort $(filter-out $(ECO_RTL)/csm_tile% $(ECO_RTL)/csm_pll.v, $(wildcard $(ECO_RTL)/*.v)))
export VERILOG_INCLUDE_DIRS = $(ECO_RTL)
