# agg_slice layout settings for the stock flow

SLICE_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT := $(abspath $(SLICE_FLOW)/../..)
COMMON_FLOW := $(PROJECT)/flow/common

include $(COMMON_FLOW)/platform.mk

export DESIGN_NAME = agg_slice
export DESIGN_NICKNAME = agg_slice
export PLATFORM = asap7
export ASAP7_USE_VT = $(CELL_VT)

# The netlist comes from our own synthesis, copied in as 1_2_yosys.v
export VERILOG_FILES = $(PROJECT)/rtl/common/agg_pkg.sv
export SDC_FILE = $(PROJECT)/constraints/agg_slice_flow.sdc
export FLOW_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(SRAM_LEFS)
export ADDITIONAL_LIBS = $(SRAM_LIBS)

# Corners: the flow repairs setup at SS and hold at SS and FF
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SLOW_CELL_LIBS) $(SRAM_LIBS)
export FAST_LIB_FILES = $(FAST_CELL_LIBS) $(SRAM_LIBS)
export LAYER_PARASITICS_FILE = $(COMMON_FLOW)/parasitics.tcl

# Slices route on M2 to M6 and carry supply up to M6
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

export SKIP_REPORT_METRICS = 1
export GDS_ALLOW_EMPTY = fakeram.*

include $(SLICE_FLOW)/floorplan.mk
include $(SLICE_FLOW)/place.mk
include $(SLICE_FLOW)/cts.mk
include $(SLICE_FLOW)/route.mk
