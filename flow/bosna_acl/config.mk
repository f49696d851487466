# Bosna-ACL top level
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export DESIGN_NAME = bosna_acl
export DESIGN_NICKNAME = bosna_acl
export LEVEL_DIR = $(PROJECT_ROOT)/flow/bosna_acl

export SDC_FILE ?= $(PROJECT_ROOT)/constraints/bosna_acl.flow.sdc

# Synthesis
# The partitions are black boxes, read from their RTL for their ports, so the
# netlist needs no partition views and is written with PARTITION_VIEWS = 0.
# The flow SDC sources the clock from the functional one, where the flow's
# search for the period does not look, so the period is given here.
export VERILOG_FILES = $(sort $(bosna_acl_sources) $(acl_match_sources) $(acl_renc_sources))
export SYNTH_BLACKBOXES = acl_match acl_renc
export SYNTH_CANONICALIZE_TCL = $(LEVEL_DIR)/blackboxes.tcl
export ABC_CLOCK_PERIOD_IN_PS = 800

# Partition views and the action SRAM
# The partitions are hard blocks, read from their abstract and their timing
# views, one Liberty file a corner. A scratch build of the top can read a
# copy of the views from another folder laid out as build/ is, so that a
# partition written again during the run does not change the top's timing.
PARTITION_VIEWS ?= 1
PARTITION_BUILD ?= $(PROJECT_ROOT)/build
export ACTION_RAM = fakeram_256x128
export ADDITIONAL_LEFS += $(PLATFORM_DIR)/lef/$(ACTION_RAM).lef
export ADDITIONAL_LIBS += $(PLATFORM_DIR)/lib/NLDM/$(ACTION_RAM).lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
  $(PLATFORM_DIR)/lib/NLDM/$(SLICE_RAM).lib $(PLATFORM_DIR)/lib/NLDM/$(ACTION_RAM).lib
ifeq ($(PARTITION_VIEWS),1)
export ADDITIONAL_LEFS += $(foreach level,acl_match acl_renc, \
  $(PARTITION_BUILD)/$(level)/results/asap7/$(level)/base/$(level).lef)
export ADDITIONAL_LIBS += $(foreach level,acl_match acl_renc, \
  $(PARTITION_BUILD)/$(level)/views/$(level)_slow.lib)
export FAST_LIB_FILES += $(foreach level,acl_match acl_renc, \
  $(PARTITION_BUILD)/$(level)/views/$(level)_fast.lib)
export ADDITIONAL_GDS += $(foreach level,acl_match acl_renc, \
  $(PARTITION_BUILD)/$(level)/results/asap7/$(level)/base/6_final.gds)
endif

# Floorplan
# The outline follows from the partitions' sizes and the 4:3 aspect ratio.
export MAX_ROUTING_LAYER = M7
export CHANNEL = 10.8
export PRE_FLOORPLAN_TCL = $(LEVEL_DIR)/outline.tcl
export MACRO_PLACEMENT_TCL = $(LEVEL_DIR)/macros.tcl
export PRE_IO_PLACEMENT_TCL = $(LEVEL_DIR)/pins.tcl
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks
export POST_TAPCELL_TCL = $(LEVEL_DIR)/fixed_cells.tcl
export PDN_TCL = $(LEVEL_DIR)/pdn.tcl

# Placement
# The routability mode counts the area over the partitions, where the top has
# M7 alone, as congested. It took four rounds of 300 iterations there and
# ended on its first snapshot, so the top is placed for wire length and timing.
export PLACE_DENSITY = 0.60
export GPL_ROUTABILITY_DRIVEN = 0

# Repair with margins
# Repeaters on the long top nets were spaced for 320 ps of slew on the
# estimate, and 21 pins came to 330 to 514 ps once extracted (run top-5).
# Hold at the request and tag registers missed by up to 15 ps at FF with the
# common 10 ps margin.
export SLEW_MARGIN = 30
export HOLD_SLACK_MARGIN = 30

# Clock tree
# The tree builder builds the tree of the top's own registers alone. The
# partitions' clock pins come off the net before it runs and go on a trunk of
# their own after it. The register tree is then delayed until it meets the
# match pins' arrival plus the latency inside a match partition, which the
# partition's Liberty view gives as the clock tree path of its clock pin, and
# the encoder is delayed until it meets the registers' mean.
# The action SRAM's clock pin comes off the tree too and goes back on it
# 20 ps at FF ahead of its earliest write register. Its typical-only view
# keeps 50 ps of hold at FF, and with equal clocks the word register misses
# that on the write data by 7 ps. The offset is half the partitions' because
# the merged address has only about 14 ps of setup slack at SS, and it pays
# for the offset there.
# The tree's nets get no wider spacing, as in the match partition.
export RAM_MASTERS = $(ACTION_RAM)
export RAM_CLOCK = clk
export RAM_CLOCK_OFFSET = 20
export RAM_CLOCK_BUFFER = BUFx6f_ASAP7_75t_L
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_pre.tcl
export POST_CTS_TCL = $(LEVEL_DIR)/clock_post.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none -buf_list $(CTS_BUF_LIST)

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(LEVEL_DIR)/layer_rc.tcl
