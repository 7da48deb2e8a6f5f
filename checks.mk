BUILD ?= build
CHECKS := $(BUILD)/checks
CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMING_CORNERS := slow_1p08V_125C fast_1p32V_m40C
MODES := func shift
PART_LEF := $(BUILD)/desync_part/views/desync_part.lef

# Databases that the checks read. They point at the placed stage and its
# stitched netlists until the flow writes routed ones; figures from them are
# marked as estimates where wires or the clock tree are missing.
PART_DEF ?= $(BUILD)/desync_part/place.def
TOP_DEF ?= $(BUILD)/desync_top/place.def
CHECK_STAGE ?= place
PART_NETLIST ?= $(CHECKS)/desync_part/stitched.v
TOP_NETLIST ?= $(CHECKS)/desync_top/stitched.v
PART_CHAINS ?= $(CHECKS)/desync_part/scan_chains.txt
TOP_CHAINS ?= $(CHECKS)/desync_top/scan_chains.txt
PART_SPEF ?= $(BUILD)/desync_part/final/desync_part_CORNER.spef
TOP_SPEF ?= $(BUILD)/desync_top/final/desync_top_CORNER.spef
ACTIVITY_VCD ?= $(BUILD)/bench/workload.vcd

# utilization targets of the floorplan, in percent
UTILIZATION_PART := 60
UTILIZATION_TOP := 62

ifndef simulate
simulate = $(error tools/tools.mk defines no simulate command)
endif

placed = $(if $(findstring place.def,$(1)),--placed)
routed = $(if $(filter-out place,$(CHECK_STAGE)),REQUIRE_SPEF=1)
figures = python3 scripts/check_figures.py

.PHONY: signoff own-checks scan-stitch-trial check-scan check-chip-rules check-ir check-clock \
	check-reset check-utilization check-loop-latency check-flat-timing

# signoff
#
# Run with make -k, so that every check reports even after one has failed.
signoff: own-checks

own-checks: check-scan check-chip-rules check-ir check-clock check-reset check-utilization \
	check-loop-latency check-flat-timing

# scan chains of the placed databases, until the flow stitches its own
scan-stitch-trial:
	@mkdir -p $(CHECKS)/desync_part $(CHECKS)/desync_top
	$(call layout,scripts/scan_stitch_trial.tcl,desync_part,,constraints/desync_part.func.sdc) \
	  > $(CHECKS)/desync_part/stitch.log 2>&1
	$(call layout,scripts/scan_stitch_trial.tcl,desync_top,,constraints/desync_top.func.sdc) \
	  > $(CHECKS)/desync_top/stitch.log 2>&1

# scan shift through every chain of both levels
check-scan:
	python3 scripts/scan_bench.py --top desync_part --netlist $(PART_NETLIST) --chains $(PART_CHAINS) \
	  --out $(CHECKS)/scan_part
	$(call simulate,$(CHECKS)/scan_part,scan_tb) > $(CHECKS)/scan_part/sim.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_part/sim.log; exit 1; }
	grep -h "^scan shift" $(CHECKS)/scan_part/sim.log | grep -q PASS
	python3 scripts/scan_bench.py --top desync_top --netlist $(TOP_NETLIST) --netlist $(PART_NETLIST) \
	  --chains $(TOP_CHAINS) --partition-chains $(PART_CHAINS) --out $(CHECKS)/scan_top
	$(call simulate,$(CHECKS)/scan_top,scan_tb) > $(CHECKS)/scan_top/sim.log 2>&1 \
	  || { tail -5 $(CHECKS)/scan_top/sim.log; exit 1; }
	grep -h "^scan shift" $(CHECKS)/scan_top/sim.log | grep -q PASS
	@grep -h "^scan shift" $(CHECKS)/scan_part/sim.log $(CHECKS)/scan_top/sim.log

# clock trunks, reserved tracks, padding and TopMetal2
check-chip-rules:
	status=0; \
	python3 scripts/check_chip_rules.py --def $(PART_DEF) $(call placed,$(PART_DEF)) || status=1; \
	python3 scripts/check_chip_rules.py --def $(TOP_DEF) --lef $(PART_LEF) $(call placed,$(TOP_DEF)) || status=1; \
	exit $$status

# static IR drop of each rail, fed at the chip's TopMetal2 crossings
check-ir:
	@mkdir -p $(CHECKS)/desync_part $(CHECKS)/desync_top
	status=0; \
	for level in desync_part desync_top; do \
	  scope=desync_tb/dut$$([ $$level = desync_part ] && echo /u_part0); \
	  CHECK_STAGE=$(CHECK_STAGE) ACTIVITY_VCD=$(ACTIVITY_VCD) ACTIVITY_SCOPE=$$scope \
	  $(call layout,scripts/ir_drop.tcl,$$level,,constraints/$$level.func.sdc) > $(CHECKS)/$$level/ir.log 2>&1 \
	    || { tail -5 $(CHECKS)/$$level/ir.log; status=1; }; \
	  grep -E "^power source|^parasitics" $(CHECKS)/$$level/ir.log; \
	  $(figures) $(CHECKS)/$$level/ir.log --max 'ir_drop_*_pct=1' || status=1; \
	done; \
	exit $$status

# insertion, skew, clock-pin slew and the SRAM capture order, flat, every corner and mode
check-clock:
	@mkdir -p $(CHECKS)/clock
	status=0; \
	for mode in $(MODES); do for corner in $(CORNERS); do \
	  log=$(CHECKS)/clock/$${mode}_$$corner.log; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) \
	  TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF) $(routed) \
	  $(call layout,scripts/clock_check.tcl,desync_top,,) > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  grep -E "^parasitics" $$log; \
	  $(figures) $$log --max 'insertion_*_ns=5.1' --max 'skew_*_ns=0.7' --max 'clock_slew_over_limit_*=0' \
	    --max 'capture_ahead_of_sram_*=0' || status=1; \
	done; done; \
	exit $$status

# four-state simulation of the RTL: no control output unknown after reset
$(CHECKS)/reset/sim.log: $(TOP_RTL) scripts/reset_tb.sv
	@mkdir -p $(@D)
	{ ls $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	     $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	     $(foreach size,512x64 64x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_$(size)_c2_bm_bist.v); \
	  printf '%s\n' $(abspath $(TOP_RTL) scripts/reset_tb.sv); } > $(@D)/files.f
	$(call simulate,$(@D),reset_tb) > $@.new 2>&1; mv $@.new $@

check-reset: $(CHECKS)/reset/sim.log
	$(figures) $< --max 'unknown_cycles_*=0' --pass-line "reset check: PASS"

# state read to NCO write-back at every partition's state SRAM, from the same run
check-loop-latency: $(CHECKS)/reset/sim.log
	$(figures) $< --max loop_latency_cycles=12 --min loop_visits=64

check-utilization:
	status=0; \
	python3 scripts/check_utilization.py --def $(PART_DEF) --max $(UTILIZATION_PART) || status=1; \
	python3 scripts/check_utilization.py --def $(TOP_DEF) --lef $(PART_LEF) --max $(UTILIZATION_TOP) || status=1; \
	exit $$status

# both levels flat, every mode at the slow and fast corners
check-flat-timing:
	@mkdir -p $(CHECKS)/flat
	status=0; \
	for mode in $(MODES); do for corner in $(TIMING_CORNERS); do \
	  log=$(CHECKS)/flat/$${mode}_$$corner.log; \
	  CHECK_MODE=$$mode CHECK_CORNER=$$corner TOP_NETLIST=$(TOP_NETLIST) PART_NETLIST=$(PART_NETLIST) \
	  TOP_SPEF=$(TOP_SPEF) PART_SPEF=$(PART_SPEF) $(routed) \
	  $(call layout,scripts/flat_timing.tcl,desync_top,,) > $$log 2>&1 || { tail -5 $$log; status=1; }; \
	  grep -E "^parasitics|^clocks" $$log; \
	  $(figures) $$log --min 'setup_slack_*=0' --min 'hold_slack_*=0' || status=1; \
	done; done; \
	exit $$status
