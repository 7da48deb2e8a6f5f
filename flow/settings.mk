PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW := $(PROJECT)/flow
HOOKS := $(FLOW)/hooks
SRAM_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export DESIGN_NICKNAME = $(DESIGN_NAME)
# the build folder of the levels, which the project's make names
LEVEL_BUILD ?= $(PROJECT)/build
export SYNTH_NETLIST_FILES = $(LEVEL_BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export SDC_FILE = $(PROJECT)/constraints/$(DESIGN_NAME).func.sdc
export PROJECT_SDC = $(SDC_FILE)

# views at the two corners that are repaired, macros included
export CORNERS = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach name,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(name)_slow_*.lib $(SRAM_KIT)/lib/$(name)_slow_*.lib)))
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(foreach name,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(name)_fast_*.lib $(SRAM_KIT)/lib/$(name)_fast_*.lib)))
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(foreach name,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lib/$(name)_typ_*.lib $(SRAM_KIT)/lib/$(name)_typ_*.lib)))
export ADDITIONAL_LEFS += $(foreach name,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/lef/$(name).lef $(SRAM_KIT)/lef/$(name).lef)))
export ADDITIONAL_GDS += $(foreach name,$(SRAMS),$(firstword $(wildcard $(PLATFORM_DIR)/gds/$(name).gds $(SRAM_KIT)/gds/$(name).gds)))
export LOAD_ADDITIONAL_FILES = 0

# floorplan
include $(LEVEL_BUILD)/$(DESIGN_NAME)/outline.mk
export MAKE_TRACKS = $(FLOW)/tracks.tcl
export FASTROUTE_TCL = $(FLOW)/route_layers.tcl
export FOOTPRINT_TCL = $(HOOKS)/floorplan_pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/floorplan_post.tcl
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export MACRO_PLACE_HALO = 4.8 4.8
export TAPCELL_TCL = $(HOOKS)/rows.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/pdn_post.tcl

# placement
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place_post.tcl
export PRE_DETAIL_PLACE_TCL = $(HOOKS)/legalize_pre.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/detail_place_post.tcl
export DONT_USE_CELLS = sg13g2_antennanp

# clock tree: fanout 8 at the leaves, timing repaired after the constraints
# are read again with the tree in place
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -sink_clustering_size 8 -apply_ndr none $(PNR_CTS_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(HOOKS)/cts_pre.tcl
export POST_CTS_TCL = $(HOOKS)/cts_post.tcl
# The estimates take the extraction's model (flow/rc_model.tcl), and the
# repair on routed wires mends what they miss on the extracted wires. Each
# level sets its hold margin.
export SETUP_SLACK_MARGIN = 0.0

# routing
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/global_route_pre.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
