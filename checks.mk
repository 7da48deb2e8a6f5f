BUILD ?= build
CHECKS := $(BUILD)/checks
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
MODES := func shift

# routed databases of both levels
PART_VIEWS := $(BUILD)/desync_part/views
PART_LEF := $(PART_VIEWS)/desync_part.lef
PART_DB ?= $(BUILD)/desync_part/final.odb
TOP_DB ?= $(BUILD)/desync_top/final.odb
PART_DEF ?= $(BUILD)/desync_part/final/desync_part.def
TOP_DEF ?= $(BUILD)/desync_top/final/desync_top.def
PART_PLACED_DEF ?= $(BUILD)/desync_part/place.def
TOP_PLACED_DEF ?= $(BUILD)/desync_top/place.def
PART_NETLIST ?= $(BUILD)/desync_part/final/desync_part.v
TOP_NETLIST ?= $(BUILD)/desync_top/final/desync_top.v
PART_GDS ?= $(BUILD)/desync_part/final/desync_part.gds
TOP_GDS ?= $(BUILD)/desync_top/final/desync_top.gds

# One extraction a level, with the capacitance scaled for each corner's role
# beside it (CORNER stands for slow, typ or fast). A check without the
# parasitics of both levels fails unless REQUIRE_SPEF is 0, and then marks
# its figures as estimates.
PART_SPEF ?= $(CHECKS)/spef/desync_part_CORNER.spef
TOP_SPEF ?= $(CHECKS)/spef/desync_top_CORNER.spef

# The flat timing and clock checks read the netlist that the extraction
# writes from the same database, since the flow's routed netlists leave out
# the antenna diodes whose pins the parasitics hold (1,524 at the top of
# release 3.0).
TIMING_PART_NETLIST ?= $(CHECKS)/spef/desync_part.v
TIMING_TOP_NETLIST ?= $(CHECKS)/spef/desync_top.v
REQUIRE_SPEF ?= 1

# utilization targets of the floorplan, in percent
UTILIZATION_PART := 60
UTILIZATION_TOP := 62

ifndef simulate
simulate = $(error tools/tools.mk defines no simulate command)
endif

figures = python3 scripts/check_figures.py
flat = CHECK_MODE=$(1) CHECK_CORNER=$(2) TOP_NETLIST=$(TIMING_TOP_NETLIST) PART_NETLIST=$(TIMING_PART_NETLIST) \
	TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF) REQUIRE_SPEF=$(REQUIRE_SPEF)
clock_limits = --max 'insertion_*_ns=5.1' --max 'skew_*_ns=0.7' --max 'clock_slew_over_limit_*=0' \
	--max 'capture_ahead_of_sram_*=0'

.PHONY: signoff signoff21 release-table release-table21 clock-arrivals own-checks loop-unit loop-unit-cases check-scan check-chip-rules check-ir check-clock check-reset check-utilization \
	floorplan-bounds spare-grid check-loop-latency check-flat-timing check-antenna check-selftest check-spares

# signoff
#
# The current release: both levels to GDS from the RTL, the sign-off command whole on
# the partition and on the top (the partition first, since the top reads its
# run), each writing its figures to runs/signoff.csv (SIGNOFF_RECORD), then
# the project's own checks on the routed layouts. Every part runs even after
# one has failed. The summary names the pending row of every own check that
# fails, and fails when a failing check has none.
SIGNOFF_CONFIGS := desync_part desync_top
SIGNOFF_RECORD ?= --record

signoff:
	$(MAKE) flow
	@mkdir -p $(CHECKS)
	status=0; rm -f $(CHECKS)/own_results.txt; \
	for config in $(SIGNOFF_CONFIGS); do \
	  signoff run signoff/$$config.toml $(SIGNOFF_RECORD) > $(CHECKS)/signoff_$$config.log 2>&1 || status=1; \
	  cat $(CHECKS)/signoff_$$config.log; \
	done; \
	for check in $(OWN_CHECKS); do \
	  { $(MAKE) $$check; echo $$? > $(CHECKS)/own_$$check.rc; } 2>&1 | tee $(CHECKS)/own_$$check.log; \
	  result=$$(cat $(CHECKS)/own_$$check.rc); echo "$$check $$result" >> $(CHECKS)/own_results.txt; \
	  [ $$result -eq 0 ] || status=1; \
	done; \
	python3 scripts/signoff_summary.py --results $(CHECKS)/own_results.txt --pending signoff/pending \
	  --rows signoff/own-checks --logs $(CHECKS) \
	  --verdicts $(foreach config,$(SIGNOFF_CONFIGS),$(CHECKS)/signoff_$(config).log); \
	exit $$status

# signoff21
#
# Release 2.1, recorded before release 3.0: release 2.0's levels to GDS and
# the ECO on its routed partition, built from the release commit
# (releases.mk), the sign-off command whole on the ECO'd partition and on the
# top with it, then the project's own checks by the release commit's
# scripts, and the final DEFs against the recorded ones. Its figures are not
# recorded again.
SIGNOFF21_CONFIGS := desync_part_eco desync_top_eco

signoff21:
	$(MAKE) release21
	@mkdir -p $(CHECKS)
	status=0; \
	for config in $(SIGNOFF21_CONFIGS); do \
	  signoff run signoff/$$config.toml > $(CHECKS)/signoff_$$config.log 2>&1 || status=1; \
	  cat $(CHECKS)/signoff_$$config.log; \
	done; \
	$(MAKE) release21-checks RELEASE21_RESULTS=$(CHECKS)/own_results21.txt; \
	{ $(MAKE) check-release21; echo $$? > $(CHECKS)/own_check-release21.rc; } 2>&1 | tee $(CHECKS)/own_check-release21.log; \
	echo "check-release21 $$(cat $(CHECKS)/own_check-release21.rc)" >> $(CHECKS)/own_results21.txt; \
	grep -q " [1-9][0-9]*$$" $(CHECKS)/own_results21.txt && status=1; \
	python3 scripts/signoff_summary.py --results $(CHECKS)/own_results21.txt --pending signoff/pending \
	  --rows signoff/own-checks --logs $(CHECKS) \
	  --verdicts $(foreach config,$(SIGNOFF21_CONFIGS),$(CHECKS)/signoff_$(config).log); \
	exit $$status

# the README's table of targets from the last runs of the current release
release-table:
	python3 scripts/release_table.py --build $(BUILD) --part-config desync_part --top-config desync_top \
	  --part-def $(PART_DEF)

# the same table from the last runs of release 2.1
release-table21:
	python3 scripts/release_table.py --build $(BUILD) --part-config desync_part_eco --top-config desync_top_eco \
	  --part-def $(RELEASE21_BUILD)/desync_part_eco/final/desync_part.def

OWN_CHECKS := check-floorplan check-scan check-chip-rules check-ir check-clock check-reset check-utilization \
	check-loop-latency check-flat-timing check-views check-spares check-antenna

own-checks: $(OWN_CHECKS)

# parasitics
#
# The databases are not prerequisites, because make would then rebuild the
# layout under a check. Each run extracts afresh, and a missing database
# fails its extraction and every check that needs it.
define extraction
$(CHECKS)/spef/$(1).spef: FORCE
	@mkdir -p $$(@D)
	EXTRACT_DB=$(2) EXTRACT_SPEF=$$@ EXTRACT_NETLIST=$$(@D)/$(1).v PART_VIEWS=$(PART_VIEWS) \
	  $$(call layout,scripts/extract.tcl,$(1),,) > $$(@D)/$(1).log 2>&1 || { tail -5 $$(@D)/$(1).log; exit 1; }
endef
$(eval $(call extraction,desync_part,$(PART_DB)))
$(eval $(call extraction,desync_top,$(TOP_DB)))

# scan shift through every chain of both levels, traced in the routed netlists
check-scan:
	python3 scripts/scan_bench.py --top desync_part --netlist $(PART_NETLIST) --out $(CHECKS)/scan_part
	$(call simulate,$(CHECKS)/scan_part,scan_tb) > $(CHECKS)/scan_part/sim.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_part/sim.log; exit 1; }
	grep -h "^scan shift" $(CHECKS)/scan_part/sim.log | grep -q PASS
	python3 scripts/scan_bench.py --top desync_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) \
	  --out $(CHECKS)/scan_top
	$(call simulate,$(CHECKS)/scan_top,scan_tb) > $(CHECKS)/scan_top/sim.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_top/sim.log; exit 1; }
	grep -h "^scan shift" $(CHECKS)/scan_top/sim.log | grep -q PASS
	@grep -h "^scan shift" $(CHECKS)/scan_part/sim.log $(CHECKS)/scan_top/sim.log

# clock trunks, reserved tracks, padding and TopMetal2
check-chip-rules:
	@mkdir -p $(CHECKS)
	status=0; \
	python3 scripts/check_chip_rules.py --def $(PART_DEF) > $(CHECKS)/chip_rules_desync_part.log 2>&1 || status=1; \
	python3 scripts/check_chip_rules.py --def $(TOP_DEF) --lef $(PART_LEF) > $(CHECKS)/chip_rules_desync_top.log 2>&1 || status=1; \
	cat $(CHECKS)/chip_rules_desync_part.log $(CHECKS)/chip_rules_desync_top.log; \
	exit $$status

# workload activity
#
# The bench's workload run on the routed netlists of both levels. A wrapper
# around the bench dumps the nets of the top and of u_part0 over the
# sustained window, and the run must pass.
ACTIVITY_VCD ?= $(BUILD)/bench/workload.vcd
ACTIVITY_SCOPE := workload_activity/bench/dut
BENCH_SOURCES ?= .
ACTIVITY_BENCH := $(addprefix $(BENCH_SOURCES)/,tb/desync_tb_pkg.sv tb/desync_scoreboard_pkg.sv tb/desync_tb.sv) \
	scripts/workload_activity.sv

$(ACTIVITY_VCD): $(PART_NETLIST) $(TOP_NETLIST) $(ACTIVITY_BENCH)
	@mkdir -p $(@D)
	ln -sfn $(abspath $(BENCH_SOURCES)/tests) $(@D)/tests
	{ ls $(SIM_MODELS) && printf '%s\n' $(abspath $(PART_NETLIST) $(TOP_NETLIST) $(ACTIVITY_BENCH)) \
	  +test=workload +activity=$(abspath $@); } > $(@D)/files.f
	rm -f $@
	start=$$(date +%s); \
	$(call simulate,$(@D),workload_activity) > $(@D)/workload.log 2>&1 || { tail -5 $(@D)/workload.log; rm -f $@; exit 1; }; \
	echo "workload run: $$(( $$(date +%s) - start )) s"
	grep -q "^BENCH PASS" $(@D)/workload.log || { grep "BENCH" $(@D)/workload.log | tail -5; rm -f $@; exit 1; }
	grep "^activity dump" $(@D)/workload.log

# Static IR drop of each rail at each level, fed at the crossings of the
# chip's TopMetal2 straps with the level's TopMetal1 straps. The partition
# lies under the same straps at its origin in the top. The levels' drops
# add, so each takes 1% and the two together 2% of a rail. Without the
# workload's activity the check does not run, unless ACTIVITY_ESTIMATE is 1,
# and then every figure is marked as an estimate from an activity of 0.1.
ACTIVITY_ESTIMATE ?= 0
ACTIVITY_MIN_PCT := 90
PART_ORIGIN_Y = $(shell sed -n 's/^set partition_bottom //p' $(BUILD)/desync_top/outline.tcl 2>/dev/null)
ir_limits = --max 'ir_drop_*_pct=1' $(if $(filter 1,$(ACTIVITY_ESTIMATE)),,--min activity_annotated_pct=$(ACTIVITY_MIN_PCT))

check-ir: $(if $(filter 1,$(ACTIVITY_ESTIMATE)),,$(ACTIVITY_VCD))
	status=0; \
	for level in desync_part desync_top; do \
	  out=$(CHECKS)/ir_$$level; mkdir -p $$out; rm -f $$out/ir.log; \
	  if [ $$level = desync_part ]; then database=$(PART_DB); scope=$(ACTIVITY_SCOPE)/u_part0; origin=$(PART_ORIGIN_Y); \
	  else database=$(TOP_DB); scope=$(ACTIVITY_SCOPE); origin=0; fi; \
	  IR_DB=$$database CHECK_OUT=$$out PART_VIEWS=$(PART_VIEWS) ACTIVITY_VCD=$(ACTIVITY_VCD) ACTIVITY_SCOPE=$$scope \
	  ACTIVITY_ESTIMATE=$(ACTIVITY_ESTIMATE) IR_ORIGIN_Y=$$origin \
	  $(call layout,scripts/ir_drop.tcl,$$level,,constraints/$$level.func.sdc) > $$out/ir.log 2>&1 \
	    || { tail -5 $$out/ir.log; status=1; }; \
	  grep -E "^power source|^parasitics|feed points|^ir drop" $$out/ir.log; \
	  $(figures) $$out/ir.log $(ir_limits) || status=1; \
	done; \
	awk '$$1 == "FIGURE" && $$2 ~ /^ir_drop_V(DD|SS)_pct$$/ {sum[$$2] += $$3; count[$$2]++} \
	  END {for (name in sum) if (count[name] == 2) {total = name; sub(/_pct$$/, "_levels_pct", total); \
	  printf "FIGURE %s %.3f\n", total, sum[name]}}' \
	  $(CHECKS)/ir_desync_part/ir.log $(CHECKS)/ir_desync_top/ir.log > $(CHECKS)/ir_levels.log; \
	$(figures) $(CHECKS)/ir_levels.log --max 'ir_drop_VDD_levels_pct=2' --max 'ir_drop_VSS_levels_pct=2' || status=1; \
	exit $$status

# insertion, skew, clock-pin slew and the SRAM capture order, flat, every corner and mode
check-clock: $(CHECKS)/spef/desync_part.spef $(CHECKS)/spef/desync_top.spef
	@mkdir -p $(CHECKS)/clock
	status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(CHECKS)/clock/$${mode}_$$corner.log; \
	  $(call flat,$$mode,$$corner) $(call layout,scripts/clock_check.tcl,desync_top,,) > $$log 2>&1 \
	    || { tail -5 $$log; status=1; }; \
	  grep -E "^parasitics" $$log; \
	  $(figures) $$log $(clock_limits) || status=1; \
	done; done; \
	exit $$status

# the earliest and latest registers of clk at the slow corner, and the clock
# path ahead of the earliest, outside the check list
clock-arrivals: $(CHECKS)/spef/desync_part.spef $(CHECKS)/spef/desync_top.spef
	@mkdir -p $(CHECKS)/clock
	$(call flat,func,slow_1p08V_125C) $(call layout,scripts/clock_arrivals.tcl,desync_top,,) \
	  > $(CHECKS)/clock/arrivals.log 2>&1 || { tail -5 $(CHECKS)/clock/arrivals.log; exit 1; }
	grep -E "^(clk:|early|late|registers within|path)" $(CHECKS)/clock/arrivals.log

# four-state simulation of the routed netlists: no control output unknown after reset
SIM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(foreach size,512x64 64x64 256x32,sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v))

$(CHECKS)/reset/files.f: FORCE
	@mkdir -p $(@D)
	{ ls $(SIM_MODELS) $(abspath $(PART_NETLIST) $(TOP_NETLIST)) && echo +define+NETLIST && \
	  echo $(abspath scripts/reset_tb.sv); } > $@.new && mv $@.new $@

$(CHECKS)/reset/sim.log: $(CHECKS)/reset/files.f
	$(call simulate,$(@D),reset_tb) > $@.new 2>&1; mv $@.new $@

# the same testbench on the RTL, for the bad inputs that change it
$(CHECKS)/rtl/files.f: $(TOP_RTL) scripts/reset_tb.sv
	@mkdir -p $(@D)
	{ ls $(SIM_MODELS) && printf '%s\n' $(abspath $(TOP_RTL) scripts/reset_tb.sv); } > $@

check-reset: $(CHECKS)/reset/sim.log
	$(figures) $< --max 'unknown_cycles_*=0' --pass-line "reset check: PASS"

# state read to NCO write-back at every partition's S1 macro, from the same run
check-loop-latency: $(CHECKS)/reset/sim.log
	$(figures) $< --max loop_latency_cycles=12 --min loop_visits=64

# The partition's RTL against the model's visit step, visit by visit: the
# transit register, write pointer, sample and T rows as read, the S rows
# written, the releases, the pacer's pops and the words played, on fourteen
# sources that cover both types, several commits between visits, a gap, a
# sequence restart, a rail, losses, packets dropped after a commit, and an
# origin change that runs into the stuck rule. The model's request queue
# replays the bench's out_ready cycle by cycle. Outside ci, about a minute a
# case.
#
# Release 2.1 adds two cases that keep words owed at the visits: egress
# holds within every source's headroom with one hold past it, and FILL_SHIFT 7 with a hold long enough for the credits to saturate x.
# Each fails when too few of its visits cover what it is for.
# LOOP_MODEL picks the model's loop and LOOP_CASES the cases. Release 2.0's
# RTL against its model (make loop-unit-20) runs at commit 171e69c, before
# the pending flags.
LOOP_UNIT := $(CHECKS)/loop_unit
LOOP_RELEASE ?= 2.1
LOOP_MODEL ?= $(LOOP_RELEASE)
LOOP_CASES_2.1 := base held saturate
LOOP_CASES ?= $(LOOP_CASES_$(LOOP_RELEASE))

loop_args_base := +rounds=20000
loop_args_held := +rounds=20000 +short_holds=1 +hold_start=5000 +hold_rounds=400
loop_args_saturate := +rounds=10000 +fs=7 +short_holds=1 +hold_start=1500 +hold_rounds=5500

loop_floors_base := --min-visits 1200000
loop_floors_held := --min-visits 1200000 --min-owed 40000 --min-queued 2000 --min-overflows 320
loop_floors_saturate := --min-visits 600000 --min-owed 200000 --min-queued 50 --min-saturated 40000

loop_sources_2.1 = $(abspath $(PART_RTL))

loop-unit:
	$(MAKE) --no-print-directory loop-unit-cases

loop-unit-cases:
	@status=0; \
	for case in $(LOOP_CASES); do \
	  folder=$(LOOP_UNIT)/$(LOOP_RELEASE)/$$case; mkdir -p $$folder; rm -f $$folder/log.txt; \
	  case $$case in base) args="$(loop_args_base)" ;; held) args="$(loop_args_held)" ;; \
	    saturate) args="$(loop_args_saturate)" ;; *) echo "no loop unit case $$case"; exit 1 ;; esac; \
	  case $$case in base) floors="$(loop_floors_base)" ;; held) floors="$(loop_floors_held)" ;; \
	    saturate) floors="$(loop_floors_saturate)" ;; esac; \
	  { ls $(SIM_MODELS) && printf '%s\n' $(loop_sources_$(LOOP_RELEASE)) $(abspath scripts/loop_unit_tb.sv) && \
	    echo "$$args"; } > $$folder/files.f; \
	  start=$$(date +%s); \
	  $(call simulate,$$folder,loop_unit_tb) > $$folder/sim.log 2>&1; \
	  python3 scripts/loop_unit_check.py $$folder/log.txt --loop $(LOOP_MODEL) $$floors > $$folder/check.log 2>&1 \
	    || status=1; \
	  echo "loop unit, RTL $(LOOP_RELEASE), model $(LOOP_MODEL), case $$case: $$(( $$(date +%s) - start )) s"; \
	  grep -E "^FAIL|visits with|overflows|loop_unit_|loop unit check" $$folder/check.log | head -40; \
	done; \
	exit $$status

# Each level is held at placement to its floorplan utilization, within the
# five points that placement repair and the scan swap may add or that the
# outline's rounding may leave. Macros count with their halos. The routed
# figures, with the clock tree and the hold repair, are reported beside them.
MACRO_HALO := 4.8
utilization = python3 scripts/check_utilization.py --halo $(MACRO_HALO)
check-utilization:
	@mkdir -p $(CHECKS)
	status=0; \
	$(utilization) --def $(PART_PLACED_DEF) --min $$(( $(UTILIZATION_PART) - 5 )) --max $$(( $(UTILIZATION_PART) + 5 )) \
	  > $(CHECKS)/utilization_desync_part_placed.log 2>&1 || status=1; \
	$(utilization) --def $(TOP_PLACED_DEF) --lef $(PART_LEF) --min $$(( $(UTILIZATION_TOP) - 5 )) \
	  --max $$(( $(UTILIZATION_TOP) + 5 )) > $(CHECKS)/utilization_desync_top_placed.log 2>&1 || status=1; \
	$(utilization) --def $(PART_DEF) > $(CHECKS)/utilization_desync_part_routed.log 2>&1 || status=1; \
	$(utilization) --def $(TOP_DEF) --lef $(PART_LEF) > $(CHECKS)/utilization_desync_top_routed.log 2>&1 || status=1; \
	cat $(CHECKS)/utilization_desync_*_placed.log $(CHECKS)/utilization_desync_*_routed.log; \
	exit $$status

# Spare cells of both routed levels: about 1% of the cells, inputs tied,
# outputs open, and each flop on an ungated clock and in a scan chain.
spares = python3 scripts/check_spares.py --min-pct 0.75 --max-pct 1.25
check-spares:
	@mkdir -p $(CHECKS)
	status=0; \
	$(spares) --netlist $(PART_NETLIST) --level desync_part $(if $(PART_SPARES_USED),--used $(PART_SPARES_USED)) \
	  > $(CHECKS)/spares_desync_part.log 2>&1 || status=1; \
	$(spares) --netlist $(TOP_NETLIST) --level desync_top > $(CHECKS)/spares_desync_top.log 2>&1 || status=1; \
	cat $(CHECKS)/spares_desync_*.log; \
	exit $$status

# derivations for the specification from the built layouts
floorplan-bounds:
	python3 scripts/floorplan_bounds.py --halo $(MACRO_HALO) --top-def $(TOP_PLACED_DEF) \
	  --part-def $(PART_PLACED_DEF) --part-lef $(PART_LEF)

# fails where the spares at this pitch are not within 0.8 to 1.2% of a level's cells
SPARE_PITCH := 180
SPARE_PITCH_TOP := 190
SPARE_PITCH_TOP_X := 240
spare_grid = python3 scripts/spare_grid.py --halo $(MACRO_HALO) \
	--part-def $(PART_PLACED_DEF) --top-def $(TOP_PLACED_DEF) --part-routed-def $(PART_DEF) \
	--top-routed-def $(TOP_DEF) --part-lef $(PART_LEF) --part-spef $(CHECKS)/spef/desync_part.spef \
	--sdc constraints/desync_part.func.sdc
spare-grid:
	$(spare_grid) --pitch $(SPARE_PITCH) --top-pitch $(SPARE_PITCH_TOP) --top-pitch-x $(SPARE_PITCH_TOP_X)

# both levels flat, every mode at the slow and fast corners
check-flat-timing: $(CHECKS)/spef/desync_part.spef $(CHECKS)/spef/desync_top.spef
	@mkdir -p $(CHECKS)/flat
	status=0; \
	for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(CHECKS)/flat/$${mode}_$$corner.log; \
	  $(call flat,$$mode,$$corner) $(call layout,scripts/flat_timing.tcl,desync_top,,) > $$log 2>&1 \
	    || { tail -5 $$log; status=1; }; \
	  grep -E "^parasitics" $$log; \
	  $(figures) $$log --min 'setup_slack_*=0' --min 'hold_slack_*=0' --min 'port_*_slack_*=0' || status=1; \
	done; done; \
	exit $$status

# Antenna rule on the merged GDS of the top, wires inside the partitions
# included, by the kit's deck made stricter: a diode or a driver counts only
# from the layer that joins it to the gate. The deck takes about 16 minutes
# on the top, so only make signoff runs it.
check-antenna:
	@mkdir -p $(CHECKS)/antenna
	python3 scripts/check_antenna.py --gds $(TOP_GDS) --top desync_top --def $(TOP_DEF) --part-def $(PART_DEF) \
	  --out $(CHECKS)/antenna > $(CHECKS)/antenna/check.log 2>&1; \
	status=$$?; cat $(CHECKS)/antenna/check.log; exit $$status

# checks on their bad inputs
#
# Each check runs on a small bad input and must fail on it with at least the
# given number of lines that match its failure, so that a check which
# crashes instead does not count.
SELFTEST := $(CHECKS)/selftest
BAD := tests/checks
bad_clock = CHECK_TOP=clock_bad CHECK_SDC=$(BAD)/clock_bad.sdc TOP_NETLIST=$(BAD)/clock_bad.v PART_NETLIST= \
	TOP_SPEF= REQUIRE_SPEF=0 CHECK_MODE=func CHECK_CORNER=slow_1p08V_125C

# name, command, failure pattern, least count of matching lines
refused = ( $(2) ) > $(SELFTEST)/$(1).log 2>&1; \
	found=$$(grep -c -E '$(3)' $(SELFTEST)/$(1).log); \
	if [ $$found -ge $(4) ]; then echo "ok   $(1) refused its bad input:"; grep -E '$(3)' $(SELFTEST)/$(1).log | sed 's/^/       /'; \
	else echo "FAIL $(1) did not refuse its bad input as expected, see $(SELFTEST)/$(1).log"; status=1; fi

check-selftest: $(CHECKS)/reset/files.f $(CHECKS)/rtl/files.f
	@rm -rf $(SELFTEST) && mkdir -p $(SELFTEST)
	@status=0; \
	$(call refused,scan,python3 scripts/scan_bench.py --top desync_part --netlist $(PART_NETLIST) \
	  --out $(SELFTEST)/scan --cut && $(call simulate,$(SELFTEST)/scan,scan_tb),scan shift: FAIL,1); \
	$(call refused,chip-rules,python3 scripts/check_chip_rules.py --def tests/checks/chip_rules_bad.def,^FAIL,5); \
	$(call refused,ir,IR_DB=$(PART_DB) CHECK_OUT=$(SELFTEST)/ir IR_ONE_FEED=1 ACTIVITY_ESTIMATE=1 \
	  $(call layout,scripts/ir_drop.tcl,desync_part,,constraints/desync_part.func.sdc) > $(SELFTEST)/ir_run.log 2>&1; \
	  $(figures) $(SELFTEST)/ir_run.log --max 'ir_drop_*_pct=1',^FAIL ir_drop,2); \
	$(call refused,ir-activity,IR_DB=$(PART_DB) CHECK_OUT=$(SELFTEST)/ir_activity ACTIVITY_VCD=$(BAD)/activity_bad.vcd \
	  ACTIVITY_LOG=$(BAD)/activity_bad.log \
	  ACTIVITY_SCOPE=$(ACTIVITY_SCOPE)/u_part0 $(call layout,scripts/ir_drop.tcl,desync_part,,constraints/desync_part.func.sdc) \
	  > $(SELFTEST)/ir_activity_run.log 2>&1; \
	  $(figures) $(SELFTEST)/ir_activity_run.log --min activity_annotated_pct=$(ACTIVITY_MIN_PCT),^FAIL activity_annotated_pct,1); \
	$(call refused,ir-no-activity,IR_DB=$(PART_DB) CHECK_OUT=$(SELFTEST)/ir_activity ACTIVITY_VCD=$(SELFTEST)/none.vcd \
	  $(call layout,scripts/ir_drop.tcl,desync_part,,constraints/desync_part.func.sdc),missing activity file,1); \
	$(call refused,clock,$(bad_clock) $(call layout,scripts/clock_check.tcl,desync_top,,) > $(SELFTEST)/clock_run.log 2>&1; \
	  $(figures) $(SELFTEST)/clock_run.log $(clock_limits),^FAIL (insertion|skew|clock_slew|capture),4); \
	python3 $(BAD)/reset_bad.py $(CHECKS)/reset/files.f $(SELFTEST)/reset; \
	$(call refused,reset,$(call simulate,$(SELFTEST)/reset,reset_tb) > $(SELFTEST)/reset/sim.log 2>&1; \
	  $(figures) $(SELFTEST)/reset/sim.log --max 'unknown_cycles_*=0' --pass-line "reset check: PASS",^FAIL unknown_cycles_egr_valid,1); \
	python3 $(BAD)/loop_latency_bad.py $(CHECKS)/rtl/files.f $(SELFTEST)/loop; \
	$(call refused,loop-latency,$(call simulate,$(SELFTEST)/loop,reset_tb) > $(SELFTEST)/loop/sim.log 2>&1; \
	  $(figures) $(SELFTEST)/loop/sim.log --max loop_latency_cycles=12 --min loop_visits=64,^FAIL loop_latency,1); \
	$(call refused,spares,$(spares) --netlist $(BAD)/spares_bad.v --level spares_bad,^FAIL spare_00,4); \
	$(call refused,spares-used,$(spares) --netlist $(BAD)/spares_bad.v --level spares_bad \
	  --used $(BAD)/spares_used_bad.txt,^FAIL spare.* taken by the ECO but (still tied|not in the netlist),2); \
	$(call refused,utilization,$(utilization) --def $(BAD)/utilization_bad.def \
	  --max $(UTILIZATION_PART),^FAIL utilization .* over,1); \
	$(call refused,utilization-floor,$(utilization) --def $(BAD)/utilization_bad.def \
	  --min 99,^FAIL utilization .* under,1); \
	$(call refused,spare-grid,$(spare_grid) --pitch 140,spare share .* outside,2); \
	$(call refused,flat-timing,$(bad_clock) $(call layout,scripts/flat_timing.tcl,desync_top,,) > $(SELFTEST)/flat_run.log 2>&1; \
	  $(figures) $(SELFTEST)/flat_run.log --min 'setup_slack_*=0' --min 'hold_slack_*=0',^FAIL (setup|hold)_slack,2); \
	$(call refused,views,python3 scripts/check_views.py --def $(BAD)/views_bad.def --lef $(BAD)/views_bad.lef \
	  --lib $(BAD)/views_bad.lib,^FAIL (size|pins|pin shapes|obstructions|TopMetal2|liberty),6); \
	$(call refused,views-missing,python3 scripts/check_views.py --dir $(SELFTEST)/no_views \
	  --def $(BAD)/views_bad.def,^FAIL views of views_bad: 0 of,1); \
	$(call refused,compliance,python3 scripts/compliance.py --out $(SELFTEST)/compliance.rst \
	  --level chip_rules_bad tests/checks/chip_rules_bad.def,^compliance: FAIL,1); \
	python3 tests/checks/antenna_bad.py $(SELFTEST)/antenna; \
	$(call refused,antenna,python3 scripts/check_antenna.py --gds $(SELFTEST)/antenna/antenna_bad.gds --top antenna_bad \
	  --def $(SELFTEST)/antenna/antenna_bad.def --out $(SELFTEST)/antenna,^FAIL antenna Ant.b_Metal2 .* net long_net_[01] at u_load_[01]/A,2); \
	$(call refused,floorplan,python3 scripts/check_floorplan.py --level desync_part --def $(BAD)/floorplan_bad.def \
	  --pending $(BAD)/pending_bad --row partition-floorplan,^FAIL utilization .* has no row partition-floorplan,1); \
	$(call refused,summary,python3 scripts/signoff_summary.py --results $(BAD)/summary_results_bad.txt \
	  --pending $(BAD)/pending_bad --rows signoff/own-checks,^MISS check-(utilization|antenna) fails and has no pending row,2); \
	$(call refused,antenna-missing,python3 scripts/check_antenna.py --gds $(SELFTEST)/none.gds --top antenna_bad \
	  --def $(SELFTEST)/antenna/antenna_bad.def --out $(SELFTEST)/antenna_missing,^FAIL cannot check: missing file,1); \
	exit $$status
