# Match partition
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = acl_match
export DESIGN_NICKNAME = acl_match
export LEVEL_DIR = $(PROJECT_ROOT)/flow/acl_match

export VERILOG_FILES = $(acl_match_sources)
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/acl_match.flow.sdc

# Floorplan
# The outline is derived from the synthesized cell area at this utilization
# (cell area over the core less the SRAM footprints).
export UTILIZATION = 0.52
# Each channel carries the 512 read-to-write wires of a facing pair past the
# gap between the pin bands. At 13.2 um the placer put 685 of the inner
# columns' 2,048 write registers in the strip, across their SRAMs from both
# pin bands, and global routing kept 615 overflow (run match-19). At 14.7 um,
# with an 8.7 um strip, it puts 290 there and global routing keeps 115, with
# the channels placed to 60% and the strip to 47% (run match-20).
export CHANNEL_WIDTH = 14.7
# The outline's goal in the limits
export DIE_AREA_MAX = 32200
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export POST_TAPCELL_TCL = $(LEVEL_DIR)/reserve.tcl
# Rows start 0.27 um from an SRAM's side instead of 1.08, which widens each
# channel's rows by 1.6 um. The SRAM pins are M4 shapes at the edge, so cells
# beside them take no pin access away.
export MACRO_ROWS_HALO_X = 0.27
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
# At a target density of 0.62 the placer moved write registers out of the
# channels, and their write data then crossed the SRAMs on M5.
export PLACE_DENSITY = 0.70

# Clock tree
# The SRAM clock pins come off the tree before it is built and go back on it
# afterwards, about 40 ps ahead of the registers, for hold on the SRAM inputs.
# Leaf buffers left across an SRAM from their registers move to them first.
export RAM_MASTERS = $(SLICE_RAM)
export RAM_CLOCK = clk
export RAM_CLOCK_OFFSET = 40
export RAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_LIB)/ram_clock_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_post.tcl
# The registers outside the clock gates are regrouped after the tree, up to
# 16 a group within 30 um, each group fed from a tree net within 40 um, or
# within 100 um where no nearer net brings it to the gated registers' mean.
export CLOCK_GROUP_BUFFER = BUFx12_ASAP7_75t_L
export CLOCK_GROUP_SIZE = 16
export CLOCK_GROUP_DIAMETER = 30
export CLOCK_GROUP_REACH = 40
export CLOCK_GROUP_WIDE_REACH = 100

# The tree keeps the same number of levels across the clock gates, which
# leaves the free-running port registers near the gated ones. Its nets get no
# wider spacing: global routing dropped that rule one clock net at a time,
# each time with ten more rounds.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels -apply_ndr none -buf_list BUFx12_ASAP7_75t_L

# Global routing
# The router already halves M5 over the SRAMs, whose M4 obstruction makes M5 a
# transition layer for its wide M4-M5 via, so M5 keeps its whole capacity.
export GRT_LAYER_ADJUSTMENTS = M2 0.5 M3 0.3 M4 0.15 M5 0.0 M6 0.15
# Global routing can end with overflow at the pin bands beside the SRAMs,
# where it halves M5 and the detailed router has the whole layer, so the
# guides are kept and detailed routing decides. The stage runs
# flow/lib/global_route_kept.tcl (see the Makefile).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Detailed routing
# The router runs to its own end, and antennas are left to sign-off. Cut
# at round 12 it left 466 violations, and routed on from there it went to 43
# by round 23, most of the fall after round 12 (run match-19).
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
