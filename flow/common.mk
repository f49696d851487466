# Flow settings shared by every level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(PROJECT_ROOT)/flow/sources.mk

export PLATFORM = asap7
export FLOW_LIB = $(PROJECT_ROOT)/flow/lib
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# Run repeatably
# Placement, global routing and repair come out differently on another number
# of threads, so every stage runs on eight, whatever the command line or the
# environment asks for.
override export NUM_CORES := 8
export OR_SEED = 7
export SKIP_REPORT_METRICS = 1

# Yosys-abc hangs with a long temporary path
export TMPDIR = /tmp

# Libraries
# The first threshold voltage named gives the flops and clock buffers.
# SLVT may be at most a quarter of the cells.
export ASAP7_USE_VT = LVT SLVT
export SLICE_RAM = fakeram7_64x256
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(SLICE_RAM).lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/$(SLICE_RAM).lib

# Corners
# The SRAM has one typical view, used at both corners.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The stock full- and half-adder map and ABC's own script give slow arithmetic
# at 800 ps, so both are left out.
# Flat synthesis keeps each cell's instance path in its name, which the
# floorplan scripts query.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 0.54
export POST_FLOORPLAN_TCL = $(FLOW_LIB)/scan_replace.tcl

# Placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_LIB)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_LIB)/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_LIB)/connect_supplies.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Clock tree
# The tree's wires are estimated on M5, where they are routed, and not at the
# platform's 51 ohm/um. Timing is repaired after the tree in POST_CTS_TCL, once
# the port budgets have been read again against the registers' mean clock
# arrival. SDC_FILE is unset in that stage, so the path goes in LEVEL_SDC_FILE.
export PRE_CTS_TCL = $(FLOW_LIB)/clock_wire.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_LIB)/post_cts.tcl
export LEVEL_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_LIB)/global_route_layers.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed routing
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
