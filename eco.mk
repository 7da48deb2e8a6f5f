ECO := $(BUILD)/desync_part_eco
ECO_SRC := $(BUILD)/eco_src

# An ECO on a routed partition. The RTL and test changes are patches
# (patch -p1 from the repository root), named in the order they apply to a
# copy of the sources that the routed partition was built from. By default
# it is release 2.1's ECO on release 2.0's layouts from release 2.1's commit
# (releases.mk), made again by this tree's ECO scripts and settings.
ECO_PATCHES ?= eco/rel21.patch
ECO_SOURCE_ROOT ?= $(RELEASE21)
ECO_BASE ?= $(RELEASE21_BUILD)/desync_part
ECO_TOP_BASE ?= $(RELEASE21_BUILD)/desync_top
ECO_SOURCE_FOLDERS := rtl tb tests/cases
ECO_SOURCES = $(sort $(shell cd $(ECO_SOURCE_ROOT) 2>/dev/null && find $(ECO_SOURCE_FOLDERS) -type f))

.PHONY: eco eco-src eco-synth eco-points eco-views eco-frozen eco-picture

eco: $(ECO)/final.odb eco-views
eco-src: $(ECO_SRC)/src/patched
eco-synth: $(ECO)/synth/desync_part.v
eco-points: $(ECO)/points/changed.txt

# patched copy of the sources
$(ECO_SRC)/src.hash: $(if $(filter $(RELEASE21),$(ECO_SOURCE_ROOT)),$(BUILD)/release21.tree) FORCE
	@test -n "$(ECO_PATCHES)" || { echo "no ECO patch named"; exit 1; }
	@test -n "$(ECO_SOURCES)" || { echo "no sources in $(ECO_SOURCE_ROOT)"; exit 1; }
	$(call hash_inputs,$(addprefix $(ECO_SOURCE_ROOT)/,$(ECO_SOURCES)) $(ECO_PATCHES),patches=$(ECO_PATCHES))

$(ECO_SRC)/src/patched: $(ECO_SRC)/src.hash
	rm -rf $(ECO_SRC)/src
	mkdir -p $(ECO_SRC)/src
	tar -C $(ECO_SOURCE_ROOT) -cf - $(ECO_SOURCE_FOLDERS) | tar -xf - -C $(ECO_SRC)/src
	for patch in $(abspath $(ECO_PATCHES)); do \
	  echo "applying $$patch"; \
	  patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC)/src < $$patch || exit 1; \
	done
	@if find $(ECO_SRC)/src -name '*.rej' | grep -q .; then echo "ECO patch rejected in part"; exit 1; fi
	touch $@

# synthesis of the patched partition, as the partition's own
$(ECO)/synth.hash: $(ECO_SRC)/src/patched FORCE
	$(call hash_inputs,$(ECO_SRC)/src.hash constraints/desync_part.func.sdc tools/synth.tcl tools/tools.mk,)

$(ECO)/synth/desync_part.v: $(ECO)/synth.hash
	@mkdir -p $(@D)
	ls $(abspath $(ECO_SRC)/src)/rtl/common/*.sv $(abspath $(ECO_SRC)/src)/rtl/part/*.sv > $(@D)/files.lst
	taps=$$(sed -n "s/.*parameter int TAPS = \([0-9]*\).*/\1/p" $(ECO_SRC)/src/rtl/part/desync_part.sv); \
	  $(call synthesize,desync_part,$(@D),constraints/desync_part.func.sdc,$(@D)/files.lst,param=TAPS=$$taps) > $(@D)/synth.log 2>&1
	@echo "desync_part ECO logic cells: $$($(call count_cells,$(@D)/cells.txt))"

# views for the netlist scripts
ECO_VIEWS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist,$(call equiv_view,$(sram)))

# The compare points whose next state differs between the two releases'
# synthesized netlists, with registers paired by name (registers of one
# release alone are cut into ports first). A difference is proved by its
# counterexample, and the proof of the patched netlist below shows that no
# other point differs.
$(ECO)/points/changed.txt: $(ECO)/synth/desync_part.v $(ECO_BASE)/synth/desync_part.v flow/eco_patch.py tools/equiv_prep.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py pair $(addprefix --liberty ,$(ECO_VIEWS)) --map $(@D)/cut.txt \
	  $(ECO_BASE)/synth/desync_part.v $(ECO)/synth/desync_part.v $(@D)/release20.v $(@D)/release21.v
	$(call equiv_netlists,$(@D)/proof,$(@D)/release20.v,$(@D)/release21.v,--paired,0 1)
	python3 tools/equiv_prep.py points $(@D)/proof/report.json $@

# The patch against release 2.0's routed netlist: each changed cone keeps
# release 2.0's logic with the inputs that release 2.1 replaces, or takes
# release 2.1's cone down to the registers and ports that it reads
# (flow/eco_patch.py). The patched netlist must equal the release 2.1
# netlist before the layout is changed.
$(ECO)/patch/patch.tcl: $(ECO)/points/changed.txt $(ECO_BASE)/final.odb flow/eco_patch.py
	@mkdir -p $(@D)
	python3 flow/eco_patch.py patch $(addprefix --liberty ,$(ECO_VIEWS)) --base $(ECO_BASE)/final/desync_part.v \
	  --new $(ECO)/synth/desync_part.v --points $< --patch $@.new --netlist $(@D)/patched.v
	mv $@.new $@

$(ECO)/patch/proved: $(ECO)/patch/patch.tcl
	$(call equiv_netlists,$(ECO)/proof,$(ECO)/synth/desync_part.v,$(ECO)/patch/patched.v,,0)
	touch $@

# layout of the ECO, in a results folder of its own
ECO_RESULTS := $(ECO)/orfs/results/ihp-sg13g2/desync_part/base
eco_orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/desync_part/config.mk) \
	WORK_HOME=$(abspath $(ECO)/orfs) LEVEL_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) $(FLOW_TOOLS)

# A spare gate serves a new gate of its master placed within this distance
# (um, Manhattan). The new cells are spread to this density among the
# locked ones.
ECO_SPARE_REACH := 60
ECO_PLACE_DENSITY := 0.8

# A new register's clock leaf: nearest, as release 2.1 took it, or arrival,
# a leaf of registers alone near the median arrival of its root.
ECO_CLOCK_LEAF ?= nearest

# The repair margins on routed wires are release 2.0's, except setup: its
# 0.5 ns would rework release 2.0 paths of 0.44 ns, so the ECO repairs only
# paths under 0.1 ns.
ECO_PATCH_SETUP_MARGIN := 0.1

$(ECO)/route.hash: $(ECO)/patch/proved $(PART)/outline.mk FORCE
	$(call hash_inputs,$(ECO)/patch/patch.tcl $(ECO_BASE)/final.odb flow/eco_apply.tcl flow/padding.tcl flow/route_layers.tcl \
	  flow/parasitics.tcl constraints/desync_part.func.sdc,reach=$(ECO_SPARE_REACH) density=$(ECO_PLACE_DENSITY) clock_leaf=$(ECO_CLOCK_LEAF))

$(ECO)/route.odb: $(ECO)/route.hash
	@mkdir -p $(ECO_RESULTS)
	cp $(ECO_BASE)/final.odb $(ECO_RESULTS)/eco_start.odb
	cp $(ECO_BASE)/orfs/results/ihp-sg13g2/desync_part/base/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp constraints/desync_part.func.sdc $(ECO_RESULTS)/eco.sdc
	$(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_apply.tcl) RUN_LOG_NAME_STEM=5_eco_apply \
	  ECO_PATCH=$(abspath $(ECO)/patch/patch.tcl) ECO_SPARE_REACH=$(ECO_SPARE_REACH) \
	  ECO_PLACE_DENSITY=$(ECO_PLACE_DENSITY) ECO_CLOCK_LEAF=$(ECO_CLOCK_LEAF) > $(ECO)/route.log 2>&1
	cp $(ECO_RESULTS)/5_eco_3_route.odb $@
	@grep -E "^eco|^spare|^clock" $(ECO)/route.log

# repair on routed wires by mode, as release 2.0's, with the cells of
# release 2.0 held in place and size
$(ECO)/repair.hash: $(ECO)/route.odb FORCE
	$(call hash_inputs,$(ECO)/route.odb $(addprefix $(ECO_RESULTS)/,eco_frozen_cells.txt eco_boundary_cells.txt eco_registers.txt) flow/eco_repair.tcl flow/eco_hold.tcl flow/parasitics.tcl flow/padding.tcl \
	  flow/clock_eco.tcl flow/clock_procs.tcl constraints/desync_part.func.sdc constraints/desync_part.shift.sdc,margins=$(ECO_HOLD_MARGIN_desync_part) \
	  $(ECO_PATCH_SETUP_MARGIN) $(ECO_ELECTRICAL_MARGIN) $(CLOCK_ECO_SLEW_AIM) $(CLOCK_ECO_TAP_TOLERANCE) $(CLOCK_ECO_TAP_SPREAD))

$(ECO)/repair.odb: $(ECO)/repair.hash
	cp $(ECO)/route.odb $(ECO_RESULTS)/5_route.odb
	rm -f $(ECO)/repair.log $(ECO_RESULTS)/eco_changed_cells.txt
	step=4; \
	for mode in func shift func; do \
	  cp constraints/desync_part.$$mode.sdc $(ECO_RESULTS)/eco.sdc; \
	  $(eco_orfs) run RUN_SCRIPT=$(abspath flow/eco_repair.tcl) RUN_LOG_NAME_STEM=5_eco_repair_$$mode \
	    ECO_MODE=$$mode ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_desync_part) ECO_SETUP_MARGIN=$(ECO_PATCH_SETUP_MARGIN) \
	    ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_CLOCK=0 CLOCK_ECO_SLEW_AIM=$(CLOCK_ECO_SLEW_AIM) \
	    CLOCK_ECO_TAP_TOLERANCE=$(CLOCK_ECO_TAP_TOLERANCE) CLOCK_ECO_TAP_SPREAD=$(CLOCK_ECO_TAP_SPREAD) \
	    ECO_FROZEN_CELLS=$(abspath $(ECO_RESULTS)/eco_frozen_cells.txt) \
	    ECO_BOUNDARY_CELLS=$(abspath $(ECO_RESULTS)/eco_boundary_cells.txt) \
	    ECO_NEW_REGISTERS=$(abspath $(ECO_RESULTS)/eco_registers.txt) >> $(ECO)/repair.log 2>&1 || exit 1; \
	  cp $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/5_eco_$${step}_repair_$$mode.odb; \
	  step=$$((step + 1)); \
	done
	cp $(ECO_RESULTS)/5_route.odb $@
	@grep -E "^worst slack|^tns|eco nets|^clock|^held" $(ECO)/repair.log | tail -8

# final database, DEF, netlist and GDS
$(ECO)/final.odb: $(ECO)/repair.odb
	cp $(ECO)/repair.odb $(ECO_RESULTS)/5_route.odb
	$(eco_orfs) do-finish do-gds > $(ECO)/final.log 2>&1
	@mkdir -p $(ECO)/final
	cp $(ECO_RESULTS)/6_final.def $(ECO)/final/desync_part.def
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final/desync_part.gds
	cp $(ECO_RESULTS)/6_final.v $(ECO)/final/desync_part.v
	cp $(ECO_RESULTS)/6_final.odb $@

# views of the ECO'd partition, one session a corner
$(ECO)/views.hash: $(ECO)/final.odb FORCE
	$(call hash_inputs,$(ECO)/final.odb constraints/desync_part.func.sdc flow/views.tcl flow/common.tcl flow/parasitics.tcl,)

eco-views: $(ECO)/views/desync_part_fast.lib

$(ECO)/views/desync_part_fast.lib: $(ECO)/views.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  VIEW_CORNER=$$corner $(call layout,flow/views.tcl,desync_part,,constraints/desync_part.func.sdc,$(ECO)) \
	    > $(ECO)/views_$$corner.log 2>&1 || exit 1; \
	done

# The top of release 2.1 is release 2.0's own layout, with the ECO'd
# partition merged into its GDS.
TOP_ECO := $(BUILD)/desync_top_eco

eco: $(TOP_ECO)/final/desync_top.gds

$(TOP_ECO)/final/desync_top.gds: $(ECO_TOP_BASE)/final.odb $(ECO)/final.odb flow/merge_partition.py
	@mkdir -p $(@D)
	python3 flow/merge_partition.py $(ECO_TOP_BASE)/final/desync_top.gds $(ECO)/final/desync_part.gds $@ desync_part

# The [frozen] table of the ECO's sign-off, from the layout's records.
# Release 2.1's committed table is written by its commit's make eco-frozen.
ECO_FROZEN ?= $(ECO)/desync_part_eco.frozen.toml
eco-frozen: $(ECO)/final.odb
	python3 scripts/eco_frozen.py --records $(ECO_RESULTS) --start $(ECO_BASE)/final/desync_part.def \
	  --out $(ECO_FROZEN)

# the ECO'd partition, its new cells marked
eco-picture: $(ECO)/final.odb
	@mkdir -p $(PICTURES)
	PICTURE_MARK=eco_ python3 flow/picture.py $(ECO)/final/desync_part.def $(abspath $(PICTURES))/desync_part_eco_route.png
