export DESIGN_NAME = npf_slice
export DESIGN_NICKNAME = npf_slice
export PLATFORM = asap7

SLICE_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_DIR)/../..)

-include $(PROJECT_DIR)/tools/tools.mk

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/npf_slice/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/npf_slice_layout.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
# typical, for the timing view that sign-off reads at the top
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
export PRE_FLOORPLAN_TCL = $(SLICE_DIR)/../dont_use.tcl
export DIE_AREA := $(shell tclsh $(SLICE_DIR)/../outline.tcl slice die)
export CORE_AREA := $(DIE_AREA)
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_PLACEMENT_TCL = $(SLICE_DIR)/macros.tcl
export PDN_TCL = $(SLICE_DIR)/grid.tcl
export POST_PDN_TCL = $(SLICE_DIR)/pins.tcl

# scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(SLICE_DIR)/../scan/insert.tcl
export POST_GLOBAL_PLACE_TCL = $(SLICE_DIR)/../scan/stitch.tcl

# placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(SLICE_DIR)/../place_repair.tcl

# clock tree
# Gates go to the centroids of their sinks before the tree is built (flow/clock_pre.tcl).
# Skew is bounded, since the tree builder would otherwise spend it on data paths, and the
# registers at the ports must stay within 30 ps of their mean arrival. LVT buffers take a
# fifth off each level against RVT, and add no SLVT cell. x16 buffers inside the tree took
# 8 ps off the mean insertion against the tree builder's own choice, x24 added 23 ps.
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export PRE_CTS_TCL = $(SLICE_DIR)/../clock_pre.tcl
export CTS_ARGS = -max_skew 25 -buf_list {$(CLOCK_BUFFERS:%=%_ASAP7_75t_L)} -root_buf BUFx24_ASAP7_75t_L \
  -tree_buf BUFx16f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC := $(SDC_FILE)
export POST_CTS_TCL = $(SLICE_DIR)/../cts_post.tcl
export HOLD_SLACK_MARGIN = 15

# routing, and the repair of what misses after it
# The routed repair aims at 10 ps of setup slack, since sign-off's extraction read the
# slice's input paths 1.5 ps slower than the flow's own (slice-r17: +1.3 ps against +2.8 ps).
export POST_DETAIL_ROUTE_TCL = $(SLICE_DIR)/../eco.tcl
export ECO_SETUP_MARGIN = 10
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

export NUM_CORES ?= 8
