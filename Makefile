include tools/tools.mk

BUILD := build
PART := $(BUILD)/desync_part
TOP := $(BUILD)/desync_top

# Prefilter taps of the hardened partition, from the cell counts in runs/.
PART_TAPS := $(shell sed -n "s/.*parameter int TAPS = \([0-9]*\).*/\1/p" rtl/part/desync_part.sv)

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PART_RTL := $(COMMON_RTL) $(sort $(wildcard rtl/part/*.sv))
TOP_RTL := $(PART_RTL) $(sort $(wildcard rtl/top/*.sv))

.PHONY: all ci cases flow synth outline floorplan place cts grt route final views pictures check-floorplan early \
	slack clean-flow loop-model-run partition-cells FORCE

all: flow

# flow
#
# Each stage reruns only when the content of its inputs changes. A stage's
# .hash file is rewritten only when the hash of its inputs differs, so make
# sees a new date exactly then. The layout stages run OpenROAD-flow-scripts
# through its do- targets, which check no dates of their own.

define hash_inputs
	@mkdir -p $(@D)
	@{ cat $(1) | sha256sum; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $@"; fi
endef

# the flow scripts' make for one level, and its results folder
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/$(1)/orfs) LEVEL_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) $(FLOW_TOOLS)
results = $(BUILD)/$(1)/orfs/results/ihp-sg13g2/$(1)/base

flow: $(PART)/final.odb views $(TOP)/final.odb
synth: $(PART)/synth/desync_part.v $(TOP)/synth/desync_top.v
outline: $(TOP)/outline.txt
floorplan: $(PART)/floorplan.odb $(TOP)/floorplan.odb
place: $(PART)/place.odb $(TOP)/place.odb
cts: $(PART)/cts.odb $(TOP)/cts.odb
grt: $(PART)/grt.odb $(TOP)/grt.odb
route: $(PART)/route.odb $(TOP)/route.odb
final: $(PART)/final.odb $(TOP)/final.odb
views: $(PART)/views/desync_part_fast.lib

# partition synthesis
$(PART)/synth.hash: FORCE
	$(call hash_inputs,$(PART_RTL) constraints/desync_part.func.sdc tools/synth.tcl tools/tools.mk,TAPS=$(PART_TAPS))

$(PART)/synth/desync_part.v: $(PART)/synth.hash
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(PART_RTL)) > $(@D)/files.lst
	$(call synthesize,desync_part,$(@D),constraints/desync_part.func.sdc,$(@D)/files.lst,param=TAPS=$(PART_TAPS)) > $(@D)/synth.log 2>&1
	@echo "desync_part logic cells: $$($(call count_cells,$(@D)/cells.txt))"

# Partition cells by function (scripts/partition_cells.py): the RTL of each
# release in CELLS_COMPARE (label=commit) is taken from git and synthesized
# as above, and the table compares them with this tree's netlist.
CELLS_COMPARE ?= 1.1=4be4ff8 2.0=6717b64 reduced=3243a89

partition-cells: $(PART)/synth/desync_part.v
	@for item in $(CELLS_COMPARE); do \
	  folder=$(BUILD)/cells/$${item%%=*}; \
	  rm -rf $$folder && mkdir -p $$folder && git archive $${item#*=} rtl | tar -x -C $$folder || exit 1; \
	  ls $(CURDIR)/$$folder/rtl/common/*.sv $(CURDIR)/$$folder/rtl/part/*.sv > $$folder/files.lst; \
	  $(call synthesize,desync_part,$$folder,constraints/desync_part.func.sdc,$$folder/files.lst,param=TAPS=$(PART_TAPS)) \
	    > $$folder/synth.log 2>&1 || { echo "synthesis of $$item failed"; exit 1; }; \
	  echo "$$item logic cells: $$($(call count_cells,$$folder/cells.txt))"; \
	done
	python3 scripts/partition_cells.py $(foreach item,$(CELLS_COMPARE),$(firstword $(subst =, ,$(item)))=$(BUILD)/cells/$(firstword $(subst =, ,$(item)))/desync_part.v) \
	  tree=$(PART)/synth/desync_part.v | tee $(BUILD)/cells/table.rst

# Outline of both levels. It was frozen at RTL freeze from the partition's
# synthesized cell area then (release 1.0, in um2), and a later RTL is placed
# in it at whatever utilization its cells give (specification, Outline at RTL
# freeze). Over the cap the script fails. With the top's netlist it also
# checks the south band.
FROZEN_PART_CELLS := 531087.996

$(PART)/outline.mk: $(PART)/synth/desync_part.v flow/outline.py
	-python3 flow/outline.py --part-netlist $< --frozen-cells $(FROZEN_PART_CELLS) --out $(BUILD)

$(TOP)/outline.txt: $(TOP)/synth/desync_top.v $(PART)/outline.mk
	-python3 flow/outline.py --part-netlist $(PART)/synth/desync_part.v --frozen-cells $(FROZEN_PART_CELLS) \
	  --top-netlist $< --out $(BUILD)
	cp $(BUILD)/outline.txt $@

# Workload activity of the RTL, which placement prices power by: the
# bench's workload run with a wrapper that dumps the top's nets and those of
# u_part0 over the sustained window.
PLACE_ACTIVITY := $(BUILD)/activity/workload.vcd
PLACE_ACTIVITY_SOURCES = $(TOP_RTL) tb/desync_tb_pkg.sv tb/desync_scoreboard_pkg.sv tb/desync_tb.sv scripts/workload_activity.sv

$(BUILD)/activity.hash: FORCE
	$(call hash_inputs,$(PLACE_ACTIVITY_SOURCES) $(sort $(wildcard tests/cases/*)),)

$(PLACE_ACTIVITY): $(BUILD)/activity.hash
	@mkdir -p $(@D)
	ln -sfn $(abspath tests) $(@D)/tests
	{ ls $(SIM_MODELS) && printf '%s\n' $(abspath $(PLACE_ACTIVITY_SOURCES)) +test=workload +activity=$(abspath $@); } > $(@D)/files.f
	rm -f $@
	$(call simulate,$(@D),workload_activity) > $(@D)/workload.log 2>&1 || { tail -5 $(@D)/workload.log; rm -f $@; exit 1; }
	grep -q "^BENCH PASS" $(@D)/workload.log || { grep "BENCH" $(@D)/workload.log | tail -5; rm -f $@; exit 1; }
	grep "^activity dump" $(@D)/workload.log

# layout stages of one level: floorplan, place, cts, grt, route and final, each
# from the saved result of the stage before
FLOW_SETUP = flow/settings.mk flow/setup.tcl flow/$(1)/config.mk flow/$(1).cfg.tcl tools/tools.mk
FLOORPLAN_FLOW = flow/tracks.tcl flow/route_layers.tcl flow/pins_$(1).tcl flow/chip_rules.tcl flow/padding.tcl \
	flow/scan_swap.tcl flow/macros_$(1).tcl flow/rows.tcl flow/pdn_$(1).tcl flow/partition_straps.tcl \
	flow/power_straps.tcl flow/rail_stacks.tcl flow/reserved_tracks.tcl flow/ref_corner.tcl flow/axi_reset.tcl flow/ingress_region.tcl \
	$(addprefix flow/hooks/,floorplan_pins.tcl floorplan_post.tcl macros.tcl rows.tcl pdn.tcl pdn_post.tcl)
PLACE_FLOW = flow/$(1)/config.mk tools/power_test.tcl flow/scan_stitch.tcl flow/sram_captures.tcl flow/spare_cells.tcl flow/padding.tcl flow/place_reports.tcl \
	$(addprefix flow/hooks/,global_place_post.tcl legalize_pre.tcl detail_place_post.tcl)
CTS_FLOW = flow/padding.tcl flow/clock_tree.tcl flow/clock_trunk.tcl flow/clock_repair.tcl flow/clock_layers.tcl \
	flow/clock_slew.tcl flow/clock_balance.tcl flow/hooks/cts_pre.tcl flow/hooks/cts_post.tcl \
	flow/rc_model.tcl flow/parasitics.tcl flow/clock_procs.tcl
# Margins of the repair on routed wires. The repair extracts on sign-off's
# model (flow/parasitics.tcl), and the margins were set before it did, when
# the flow's one model with near-zero via resistance put the partition's
# worst paths 0.3 to 0.4 ns early and the top's trunk hold up to 0.08 ns
# high. With the model matched, the partition's sign-off slack came within
# 12 ps (setup) and 40 ps (hold) of the repair's figures (runs/rc_model.rst),
# and the partition's margin is kept. The top's 0.15 ns padded 1,473 scan
# hops in release 2.1, whose sign-off hold came out 0.015 ns over it; at
# 0.08 ns, as the partition's, the top's sign-off hold was +0.104 ns (run
# record Release 3.0). Slew and capacitance are repaired with 20% to spare.
# The shift mode's session can slow a mission path that its own constraints
# do not time, so the mission mode is repaired again after it.
ECO_HOLD_MARGIN_desync_part := 0.08
ECO_HOLD_MARGIN_desync_top := 0.08
ECO_SETUP_MARGIN := 0.5
ECO_ELECTRICAL_MARGIN := 20
# The clock repair on extracted wires aims at this share of the clock-path
# slew limit, and leaves taps within the tolerance (ns) of the target and
# taps whose registers spread over more than the spread (ns). The spread
# keeps off a tap whose gated trees differ by half a nanosecond (registers
# 3.07 to 3.58 ns, pushed to 3.76 ns); with the ceiling at the partitions'
# latest register, gated taps of 0.25 to 0.29 ns are balanced, which at
# 0.25 were left 0.36 ns ahead of the target (build of the aclk reset
# region).
CLOCK_ECO_SLEW_AIM := 0.8
CLOCK_ECO_TAP_TOLERANCE := 0.06
CLOCK_ECO_TAP_SPREAD := 0.4
TRUNK_REROUTE_ROUNDS := 24
TRUNK_REROUTE_REACH := 4
ROUTE_FLOW = flow/padding.tcl flow/route_layers.tcl flow/antenna_guard.tcl flow/hooks/global_route_pre.tcl \
	flow/rc_model.tcl flow/parasitics.tcl

define layout_stages
$(BUILD)/$(1)/floorplan.hash: $(BUILD)/$(1)/synth/$(1).v $(PART)/outline.mk FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/outline.mk constraints/$(1).func.sdc \
	  $(call FLOW_SETUP,$(1)) $(call FLOORPLAN_FLOW,$(1)) $(2),)

$(BUILD)/$(1)/floorplan.odb: $(BUILD)/$(1)/floorplan.hash
	@mkdir -p $(call results,$(1))
	cp $(BUILD)/$(1)/synth/$(1).v $(call results,$(1))/1_2_yosys.v
	cp constraints/$(1).func.sdc $(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1)) do-1_synth do-floorplan > $(BUILD)/$(1)/floorplan.log 2>&1
	cp $(call results,$(1))/2_floorplan.odb $$@

$(BUILD)/$(1)/place.hash: $(BUILD)/$(1)/floorplan.odb $(PLACE_ACTIVITY) FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/floorplan.odb $(BUILD)/activity.hash $(call FLOW_SETUP,$(1)) $(call PLACE_FLOW,$(1)) $(3),)

$(BUILD)/$(1)/place.odb: $(BUILD)/$(1)/place.hash
	$$(call orfs,$(1)) do-place > $(BUILD)/$(1)/place.log 2>&1
	cp $(call results,$(1))/3_place.def $(BUILD)/$(1)/place.def
	cp $(call results,$(1))/3_place.odb $$@
	@grep -E "^worst slack|^tns" $(BUILD)/$(1)/place.log | tail -3

$(BUILD)/$(1)/cts.hash: $(BUILD)/$(1)/place.odb FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/place.odb $(call FLOW_SETUP,$(1)) $(CTS_FLOW),)

$(BUILD)/$(1)/cts.odb: $(BUILD)/$(1)/cts.hash
	$$(call orfs,$(1)) do-cts > $(BUILD)/$(1)/cts.log 2>&1
	cp $(call results,$(1))/4_cts.odb $$@
	@grep -E "^worst slack|^tns" $(BUILD)/$(1)/cts.log | tail -3

$(BUILD)/$(1)/grt.hash: $(BUILD)/$(1)/cts.odb FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/cts.odb $(call FLOW_SETUP,$(1)) $(ROUTE_FLOW),)

$(BUILD)/$(1)/grt.odb: $(BUILD)/$(1)/grt.hash
	$$(call orfs,$(1)) do-5_1_grt > $(BUILD)/$(1)/grt.log 2>&1
	cp $(call results,$(1))/5_1_grt.odb $$@
	@grep -E "^worst slack|^tns" $(BUILD)/$(1)/grt.log | tail -3

$(BUILD)/$(1)/route.hash: $(BUILD)/$(1)/grt.odb FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/grt.odb,)

$(BUILD)/$(1)/route.odb: $(BUILD)/$(1)/route.hash
	$$(call orfs,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(BUILD)/$(1)/route.log 2>&1
	cp $(call results,$(1))/5_route.odb $$@

# Trunk detours on Metal2 and Metal3 routed again, a round a session from
# the last round's database, keeping the round with the least such wire and,
# among equals, the fewest vias on the trunk.
$(BUILD)/$(1)/trunk.hash: $(BUILD)/$(1)/route.odb FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/route.odb flow/trunk_reroute.tcl flow/trunk_rounds.sh,rounds=$(TRUNK_REROUTE_ROUNDS) reach=$(TRUNK_REROUTE_REACH))

$(BUILD)/$(1)/trunk.odb: $(BUILD)/$(1)/trunk.hash
	cp constraints/$(1).func.sdc $(call results,$(1))/eco.sdc
	LAYOUT_RUN="$$(call orfs,$(1))" flow/trunk_rounds.sh $(BUILD)/$(1)/route.odb $$@ $(call results,$(1)) \
	  $(BUILD)/$(1)/trunk.log $(TRUNK_REROUTE_ROUNDS) $(TRUNK_REROUTE_REACH)

# Repair on the routed database, after the trunk's last routes: the clock
# tree's slew and the top's taps on the extracted wires in the first
# session, then setup, hold and electrical limits by mode.
$(BUILD)/$(1)/eco.hash: $(BUILD)/$(1)/trunk.odb FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/trunk.odb flow/eco_hold.tcl flow/parasitics.tcl flow/padding.tcl flow/clock_eco.tcl \
	  flow/clock_procs.tcl constraints/$(1).func.sdc constraints/$(1).shift.sdc,margins=$(ECO_HOLD_MARGIN_$(1)) \
	  $(ECO_SETUP_MARGIN) $(ECO_ELECTRICAL_MARGIN) $(CLOCK_ECO_SLEW_AIM) $(CLOCK_ECO_TAP_TOLERANCE) $(CLOCK_ECO_TAP_SPREAD))

$(BUILD)/$(1)/eco.odb: $(BUILD)/$(1)/eco.hash
	cp $(BUILD)/$(1)/trunk.odb $(call results,$(1))/5_route.odb
	rm -f $(BUILD)/$(1)/eco.log
	clock=1; \
	for mode in func shift func; do \
	  cp constraints/$(1).$$$$mode.sdc $(call results,$(1))/eco.sdc; \
	  $$(call orfs,$(1)) run RUN_SCRIPT=$(abspath flow/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco_$$$$mode \
	    ECO_MODE=$$$$mode ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN_$(1)) ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) \
	    ECO_ELECTRICAL_MARGIN=$(ECO_ELECTRICAL_MARGIN) ECO_CLOCK=$$$$clock CLOCK_ECO_SLEW_AIM=$(CLOCK_ECO_SLEW_AIM) \
	    CLOCK_ECO_TAP_TOLERANCE=$(CLOCK_ECO_TAP_TOLERANCE) CLOCK_ECO_TAP_SPREAD=$(CLOCK_ECO_TAP_SPREAD) PARTITION_INSERTION=$(abspath $(PART)/views/desync_part_insertion_slow.txt) \
	    >> $(BUILD)/$(1)/eco.log 2>&1 || exit 1; \
	  clock=0; \
	done
	cp $(call results,$(1))/5_route.odb $$@
	@grep -E "^worst slack|^tns|eco nets|^clock" $(BUILD)/$(1)/eco.log | tail -8

# The repair's new clock cells and its routes can leave short trunk detours
# again, so the rounds run once more on the repaired database.
$(BUILD)/$(1)/retrunk.hash: $(BUILD)/$(1)/eco.odb FORCE
	$$(call hash_inputs,$(BUILD)/$(1)/eco.odb flow/trunk_reroute.tcl flow/trunk_rounds.sh,rounds=$(TRUNK_REROUTE_ROUNDS) reach=$(TRUNK_REROUTE_REACH))

$(BUILD)/$(1)/retrunk.odb: $(BUILD)/$(1)/retrunk.hash
	cp constraints/$(1).func.sdc $(call results,$(1))/eco.sdc
	LAYOUT_RUN="$$(call orfs,$(1))" flow/trunk_rounds.sh $(BUILD)/$(1)/eco.odb $$@ $(call results,$(1)) \
	  $(BUILD)/$(1)/retrunk.log $(TRUNK_REROUTE_ROUNDS) $(TRUNK_REROUTE_REACH)

# final database, DEF and the GDS merged by KLayout from it
$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/retrunk.odb
	cp $(BUILD)/$(1)/retrunk.odb $(call results,$(1))/5_route.odb
	$$(call orfs,$(1)) do-finish do-gds > $(BUILD)/$(1)/final.log 2>&1
	@mkdir -p $(BUILD)/$(1)/final
	cp $(call results,$(1))/6_final.def $(BUILD)/$(1)/final/$(1).def
	cp $(call results,$(1))/6_final.gds $(BUILD)/$(1)/final/$(1).gds
	cp $(call results,$(1))/6_final.v $(BUILD)/$(1)/final/$(1).v
	cp $(call results,$(1))/6_final.odb $$@
endef

$(eval $(call layout_stages,desync_part,,))
$(eval $(call layout_stages,desync_top,$(PART)/views/desync_part.lef $(TOP)/outline.txt,$(PART)/views/desync_part_slow.lib $(PART)/views/desync_part_fast.lib))

$(TOP)/floorplan.hash: $(TOP)/outline.txt

# partition views for the top from the routed partition, one session a corner
$(PART)/views.hash: $(PART)/final.odb FORCE
	$(call hash_inputs,$(PART)/final.odb constraints/desync_part.func.sdc flow/views.tcl flow/common.tcl flow/parasitics.tcl,)

$(PART)/views/desync_part_fast.lib: $(PART)/views.hash
	@rm -rf $(@D) && mkdir -p $(@D)
	for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  VIEW_CORNER=$$corner $(call layout,flow/views.tcl,desync_part,,constraints/desync_part.func.sdc,$(PART)) > $(PART)/views_$$corner.log 2>&1 || exit 1; \
	done

# top synthesis, with the partition as a black box timed by its view
$(TOP)/synth.hash: $(PART)/views/desync_part_fast.lib FORCE
	$(call hash_inputs,$(TOP_RTL) $(PART)/views/desync_part_slow.lib constraints/desync_top.func.sdc tools/synth.tcl tools/tools.mk,)

$(TOP)/synth/desync_top.v: $(TOP)/synth.hash
	@mkdir -p $(@D)
	printf '%s\n' $(abspath $(TOP_RTL)) > $(@D)/files.lst
	$(call synthesize,desync_top,$(@D),constraints/desync_top.func.sdc,$(@D)/files.lst,blackbox=desync_part lib=$(abspath $(PART)/views/desync_part_slow.lib)) > $(@D)/synth.log 2>&1
	@echo "desync_top logic cells: $$($(call count_cells,$(@D)/cells.txt))"

# slack and electrical checks of a routed level, between layouts
slack: $(PART)/final.odb $(TOP)/final.odb
	signoff run signoff/desync_part.toml --only slack,electrical --out $(BUILD)/so-desync_part-slack
	signoff run signoff/desync_top.toml --only slack,electrical --out $(BUILD)/so-desync_top-slack

# pictures of the placed and routed levels
PICTURES := $(BUILD)/pictures
pictures: $(PART)/place.odb $(TOP)/place.odb $(PART)/final.odb $(TOP)/final.odb
	@mkdir -p $(PICTURES)
	PICTURE_WIRES="Metal3 Metal5" python3 flow/picture.py $(TOP)/final/desync_top.def \
	  $(abspath $(PICTURES))/desync_top_route.png $(PART)/views/desync_part.lef
	python3 flow/picture.py $(PART)/place.def $(abspath $(PICTURES))/desync_part_place.png
	python3 flow/picture.py $(TOP)/place.def $(abspath $(PICTURES))/desync_top_place.png $(PART)/views/desync_part.lef
	PICTURE_WIRES="Metal2 Metal3 Metal4 Metal5" PICTURE_AREA="150 20 260 110" \
	  python3 flow/picture.py $(PART)/final/desync_part.def $(abspath $(PICTURES))/desync_part_route_pins.png

# floorplan and scan targets of the placed databases
check-floorplan: $(PART)/place.odb $(TOP)/place.odb
	python3 scripts/check_floorplan.py --level desync_part --def $(PART)/place.def --pending signoff/pending \
	  --row partition-floorplan
	python3 scripts/check_floorplan.py --level desync_top --def $(TOP)/place.def --pending signoff/pending \
	  --row top-floorplan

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
# ci runs what every landing must pass (scripts/ci.sh): the model's tests,
# release 2.1's sources and lock check, the function checks of both levels,
# the flow of both levels to GDS, the floorplan check,
# the early sign-off of both placed databases, the routed checks and the
# equivalence proofs.
ci:
	scripts/ci.sh

# the testbench's expected results, from the reference model
cases:
	python3 model/gen_cases.py

# The model's loop over the acceptance matrix from a cold start, on JOBS
# processes, and the same matrix with the pacer without room at HOLD of the
# visits and at 30%, with holds against the queue's headroom and in a gap; it
# fails when any case fails. LOOP=2.1 and LOOP=1.1 run the other releases'
# loops. Outside ci, which runs the short set.
LOOP ?= 2.0
JOBS ?= 4
HOLD ?= 0.3
loop-model-run:
	@mkdir -p $(BUILD)/loop
	python3 model/loop_run.py --loop $(LOOP) --holds $(HOLD) -j $(JOBS) > $(BUILD)/loop/loop_run_$(LOOP).log 2>&1; \
	  status=$$?; cat $(BUILD)/loop/loop_run_$(LOOP).log; exit $$status

# the project's own sign-off checks
include checks.mk

# testbench runs outside the sign-off's list, and the pacer's room in the loop runs
include bench.mk

# hand-off views, pin order and compliance
include handoff.mk

# equivalence proofs of surviving mutants, outside CI
include formal.mk

# recorded releases, built from their commits
include releases.mk

# ECOs on a routed partition
include eco.mk
