export DESIGN_NAME = desync_top
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

# the partitions, by their views
PARTITION_VIEWS = $(LEVEL_BUILD)/desync_part/views
export ADDITIONAL_LEFS += $(PARTITION_VIEWS)/desync_part.lef
export ADDITIONAL_GDS += $(LEVEL_BUILD)/desync_part/final/desync_part.gds
export SLOW_LIB_FILES += $(PARTITION_VIEWS)/desync_part_slow.lib
export FAST_LIB_FILES += $(PARTITION_VIEWS)/desync_part_fast.lib
export TYP_LIB_FILES += $(PARTITION_VIEWS)/desync_part_typ.lib

export MAX_ROUTING_LAYER = TopMetal1
export PLACE_DENSITY = 0.55

# Hold margin of the repairs on estimated wires: 0.05 ns and the worst
# optimism of release 2.1's estimates at the endpoints that the repair left
# near the margin, 16 ps at the tree and 15 ps at global route (run record
# Release 3.0).
export HOLD_SLACK_MARGIN = 0.065

# The SRAMs are clocked this far (ns) ahead of their registers. The grant
# map's read leaves 0.34 ns at the slow corner, and its capture registers
# keep their lead without a latency of their own.
export SRAM_CLOCK_ADVANCE = 0.2
