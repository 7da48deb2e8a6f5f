include tools/tools.mk

BUILD := build
PART := $(BUILD)/desync_part
TOP := $(BUILD)/desync_top

# Prefilter taps of the hardened partition, from the cell counts in runs/.
PART_TAPS := $(shell sed -n "s/.*parameter int TAPS = \([0-9]*\).*/\1/p" rtl/part/desync_part.sv)

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PART_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: all ci cases flow synth floorplan place views route-trial pictures check-floorplan early clean-flow taps-sweep FORCE

all: flow

# flow
#
# Each stage reruns only when the content of its inputs changes. A stage's
# .hash file is rewritten only when the hash of its inputs differs, so make
# sees a new date exactly then.

define hash_inputs
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

PART_FLOW := flow/common.tcl flow/desync_part.cfg.tcl flow/chip_rules.tcl flow/reserved_tracks.tcl \
	flow/scan_swap.tcl flow/macros_desync_part.tcl flow/pins_desync_part.tcl flow/pdn_desync_part.tcl \
	flow/power_straps.tcl
TOP_FLOW := flow/common.tcl flow/desync_top.cfg.tcl flow/chip_rules.tcl flow/reserved_tracks.tcl \
	flow/scan_swap.tcl flow/macros_desync_top.tcl flow/pins_desync_top.tcl flow/pdn_desync_top.tcl \
	flow/power_straps.tcl

flow: place views
synth: $(PART)/synth/desync_part.v $(TOP)/synth/desync_top.v
floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
place: $(PART)/place.odb $(TOP)/place.odb
views: $(PART)/views/desync_part_fast.lib
route-trial: $(PART)/route_trial.odb

# partition synthesis
$(PART)/synth.hash: FORCE
	$(call hash_inputs,$(PART_RTL) constraints/desync_part.func.sdc tools/synth.tcl tools/tools.mk,TAPS=$(PART_TAPS))

$(PART)/synth/desync_part.v: $(PART)/synth.hash
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(PART_RTL)) > $(@D)/files.lst
	$(call synthesize,desync_part,$(@D),constraints/desync_part.func.sdc,$(@D)/files.lst,param=TAPS=$(PART_TAPS)) > $(@D)/synth.log 2>&1
	@echo "desync_part logic cells: $$($(call count_cells,$(@D)/cells.txt))"

# taps sweep, for the cell counts in runs/
taps-sweep: $(PART)/synth.hash
	@for taps in 4 5 6 7 8 9 10; do \
	  mkdir -p $(PART)/taps/$$taps; \
	  printf '%s\n' $(abspath $(PART_RTL)) > $(PART)/taps/$$taps/files.lst; \
	  $(call synthesize,desync_part,$(PART)/taps/$$taps,constraints/desync_part.func.sdc,$(PART)/taps/$$taps/files.lst,param=TAPS=$$taps) > $(PART)/taps/$$taps/synth.log 2>&1; \
	  echo "TAPS=$$taps cells=$$($(call count_cells,$(PART)/taps/$$taps/cells.txt))"; \
	done

# partition layout
$(PART)/floorplan.hash: $(PART)/synth/desync_part.v FORCE
	$(call hash_inputs,$< constraints/desync_part.func.sdc flow/floorplan.tcl $(PART_FLOW),)

$(PART)/floorplan.odb: $(PART)/floorplan.hash
	$(call layout,flow/floorplan.tcl,desync_part,$(PART)/synth/desync_part.v,constraints/desync_part.func.sdc) > $(PART)/floorplan.log 2>&1

$(PART)/place.hash: $(PART)/floorplan.odb FORCE
	$(call hash_inputs,$(PART)/floorplan.def constraints/desync_part.func.sdc flow/place.tcl flow/common.tcl flow/desync_part.cfg.tcl,)

$(PART)/place.odb: $(PART)/place.hash
	$(call layout,flow/place.tcl,desync_part,,constraints/desync_part.func.sdc) > $(PART)/place.log 2>&1
	@grep -E "^worst slack|^tns" $(PART)/place.log

# partition views for the top, one session a corner
$(PART)/views.hash: $(PART)/place.odb FORCE
	$(call hash_inputs,$(PART)/place.def constraints/desync_part.func.sdc flow/views.tcl flow/common.tcl,)

$(PART)/views/desync_part_fast.lib: $(PART)/views.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  VIEW_CORNER=$$corner $(call layout,flow/views.tcl,desync_part,,constraints/desync_part.func.sdc) > $(PART)/views_$$corner.log 2>&1 || exit 1; \
	done

$(PART)/route_trial.hash: $(PART)/place.odb FORCE
	$(call hash_inputs,$(PART)/place.def flow/route_trial.tcl flow/common.tcl flow/desync_part.cfg.tcl,)

$(PART)/route_trial.odb: $(PART)/route_trial.hash
	$(call layout,flow/route_trial.tcl,desync_part,,constraints/desync_part.func.sdc) > $(PART)/route_trial.log 2>&1

# top synthesis, with the partition as a black box timed by its view
$(TOP)/synth.hash: $(PART)/views/desync_part_fast.lib FORCE
	$(call hash_inputs,$(TOP_RTL) $(PART)/views/desync_part_slow.lib constraints/desync_top.func.sdc tools/synth.tcl tools/tools.mk,)

$(TOP)/synth/desync_top.v: $(TOP)/synth.hash
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/files.lst
	$(call synthesize,desync_top,$(@D),constraints/desync_top.func.sdc,$(@D)/files.lst,blackbox=desync_part lib=$(abspath $(PART)/views/desync_part_slow.lib)) > $(@D)/synth.log 2>&1
	@echo "desync_top logic cells: $$($(call count_cells,$(@D)/cells.txt))"

# top layout
$(TOP)/floorplan.hash: $(TOP)/synth/desync_top.v FORCE
	$(call hash_inputs,$< $(PART)/views/desync_part.lef constraints/desync_top.func.sdc flow/floorplan.tcl $(TOP_FLOW),)

$(TOP)/floorplan.odb: $(TOP)/floorplan.hash
	$(call layout,flow/floorplan.tcl,desync_top,$(TOP)/synth/desync_top.v,constraints/desync_top.func.sdc) > $(TOP)/floorplan.log 2>&1

$(TOP)/place.hash: $(TOP)/floorplan.odb FORCE
	$(call hash_inputs,$(TOP)/floorplan.def $(PART)/views/desync_part_slow.lib constraints/desync_top.func.sdc \
	  flow/place.tcl flow/common.tcl flow/desync_top.cfg.tcl,)

$(TOP)/place.odb: $(TOP)/place.hash
	$(call layout,flow/place.tcl,desync_top,,constraints/desync_top.func.sdc) > $(TOP)/place.log 2>&1
	@grep -E "^worst slack|^tns" $(TOP)/place.log

# pictures of the placed partition and top, and of the routed partition's SRAM pins
PICTURES := $(BUILD)/pictures
pictures: $(PART)/place.odb $(TOP)/place.odb $(PART)/route_trial.odb
	@mkdir -p $(PICTURES)
	python3 flow/picture.py $(PART)/place.def $(abspath $(PICTURES))/desync_part_place.png
	python3 flow/picture.py $(TOP)/place.def $(abspath $(PICTURES))/desync_top_place.png $(PART)/views/desync_part.lef
	PICTURE_WIRES="Metal2 Metal3 Metal4 Metal5" PICTURE_AREA="150 20 260 110" \
	  python3 flow/picture.py $(PART)/route_trial.def $(abspath $(PICTURES))/desync_part_route_pins.png

# floorplan and scan targets of the placed databases
check-floorplan: $(PART)/place.odb $(TOP)/place.odb
	python3 scripts/check_floorplan.py --level desync_part --def $(PART)/place.def
	python3 scripts/check_floorplan.py --level desync_top --def $(TOP)/place.def

# constraints and placement against the sign-off limits
early: $(PART)/place.odb $(TOP)/place.odb
	status=0; \
	signoff run signoff/desync_part.toml --early $(PART)/place.def --out $(BUILD)/signoff-early-desync_part || status=1; \
	signoff run signoff/desync_top.toml --early $(TOP)/place.def --out $(BUILD)/signoff-early-desync_top || status=1; \
	exit $$status

clean-flow:
	rm -rf $(PART) $(TOP)

# checks
#
# ci runs what every landing must pass: the model's tests, the function
# checks of both levels, the flow through placement, the floorplan check
# and the early sign-off of both placed databases.
ci:
	scripts/ci.sh

# the testbench's expected results, from the reference model
cases:
	python3 model/gen_cases.py
