export DESIGN_NAME = desync_part
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.68

# Hold margin of the repairs on estimated wires: 0.05 ns and the worst
# optimism of release 2.1's estimates at the endpoints that the repair left
# near the margin, 74 ps at the tree and 46 ps at global route (run record
# Release 3.0).
export HOLD_SLACK_MARGIN = 0.1

# The SRAMs are clocked this far (ns) ahead of their registers, so that
# their address and data inputs need no delay cells for their hold time.
export SRAM_CLOCK_ADVANCE = 0.2
