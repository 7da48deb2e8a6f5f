export DESIGN_NAME = desync_part
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

export MAX_ROUTING_LAYER = Metal5
export PLACE_DENSITY = 0.68
