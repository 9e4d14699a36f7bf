export DESIGN_NAME = npf
export DESIGN_NICKNAME = npf
export PLATFORM = asap7

TOP_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

-include $(PROJECT_DIR)/tools/tools.mk

# netlist, constraints and the placed slice's views
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/npf/synth.v
export SDC_FILE ?= $(PROJECT_DIR)/constraints/npf_layout.sdc
export CONSTRAINTS_DIR = $(PROJECT_DIR)/constraints
SLICE_VIEWS ?= $(PROJECT_DIR)/build/npf_slice/views

# libraries
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
  $(SLICE_VIEWS)/npf_slice.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(SLICE_VIEWS)/npf_slice_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/npf_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/npf_slice_fast.lib
# typical, for the block's own timing view
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS) $(SLICE_VIEWS)/npf_slice_typical.lib
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/npf_slice/final.gds

# DFFHQx4 has no scan twin. The platform sets this list with '=', so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_DIR)/../dont_use.tcl
export DIE_AREA := $(shell tclsh $(TOP_DIR)/../outline.tcl top die)
export CORE_AREA := $(DIE_AREA)
# Half a plain channel beside each slice, so that no row, tap or cell is left in a channel.
export MACRO_ROWS_HALO_X = 5.832
export MACRO_ROWS_HALO_Y = 1.08
export MACRO_PLACE_HALO = 1.08 1.08
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/slices.tcl
export PDN_TCL = $(TOP_DIR)/grid.tcl
export POST_PDN_TCL = $(TOP_DIR)/pins.tcl

# scan: flops swapped after the floorplan, chains stitched after global placement
export POST_FLOORPLAN_TCL = $(TOP_DIR)/../scan/insert.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/../scan/stitch.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/../place_repair.tcl

# clock tree
# The slices' clock pins are sinks whose insertion delay the timing views give, so the
# tree balances the top's registers against the slices' registers. Gates go to the
# centroids of their sinks first, and the tree takes LVT buffers, as in the slice. The
# tree builder's own trunk from the pin over the middle column came out faster than one
# built by hand down the west channel (runs/clock-r01.rst).
CLOCK_BUFFERS = BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export PRE_CTS_TCL = $(TOP_DIR)/../clock_pre.tcl
export CTS_ARGS = -max_skew 25 -buf_list {$(CLOCK_BUFFERS:%=%_ASAP7_75t_L)} -root_buf BUFx24_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export CONSTRAINTS_SDC := $(SDC_FILE)
export POST_CTS_TCL = $(TOP_DIR)/../cts_post.tcl
export POST_CTS_LEVEL_TCL = $(TOP_DIR)/reset_delay.tcl
export HOLD_SLACK_MARGIN = 15

# final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final_pre.tcl

# repair of what misses after routing
export POST_DETAIL_ROUTE_TCL = $(TOP_DIR)/../eco.tcl
# Sign-off's extraction reads the spine's long lines up to 27 ps slower than the flow's
# (top-r14: -26.7 ps at sign-off where the flow read +0.8 ps), so the routed repair aims at
# 45 ps of setup slack. On top-r17 it stops near +4 ps, held by the east inputs, whose setup
# at SS meets their hold aim at FF (constraints/npf_layout.sdc), and the lines into the
# merge keep +11 ps or more (runs/top-r17.rst).
export ECO_SETUP_MARGIN = 45
# SLVT cells with more setup slack than that margin go back to LVT until the share is 30%,
# two points inside the specification's limit (flow/vt_recover.tcl).
export VT_SLVT_AIM = 30
export VT_SETUP_FLOOR = 45

# routing: M7 alone over the slices, M8 and M9 for the grid
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

export NUM_CORES ?= 8
