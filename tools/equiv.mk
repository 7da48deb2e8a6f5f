EQUIV := eqcheck
EQUIV_DIR := build/equiv
EQUIV_WALL := 600

PART_EQUIV_NETLIST ?= build/desync_part/final/desync_part.v
TOP_EQUIV_NETLIST ?= build/desync_top/final/desync_top.v

# slow views, as in synthesis, and each SRAM from the platform where it has one
equiv_platform := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
equiv_kit := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
equiv_view = $(firstword $(wildcard $(equiv_platform)/$(1)_slow_1p08V_125C.lib $(equiv_kit)/$(1)_slow_1p08V_125C.lib) $(1)-missing.lib)
EQUIV_LIBS = $(equiv_platform)/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach sram,RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist,$(call equiv_view,$(sram)))

# A database is written out as a netlist first. eqcheck refuses a path through
# a link and inputs in its own folder, so it runs in the real path of the work
# folder and reads everything from in/ below it.
# words: level, work folder, netlist or database, sources, reference options, clocks
define equiv_prepare
	@test -f $(3) || { echo "equivalence: no netlist $(3)"; exit 1; }
	rm -rf $(2)
	mkdir -p $(2)/in
	$(SYNTH) ref --top $(1) $(5) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(THREADS) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
	$(if $(filter %.odb,$(3)),EQUIV_DB=$(3) EQUIV_NETLIST=$(2)/layout.v $(PNR) -exit tools/equiv_netlist.tcl > $(2)/layout.log 2>&1)
	python3 tools/equiv_prep.py netlist --top $(1) --remove-port scan_out \
	  $(if $(filter %.odb,$(3)),$(2)/layout.v,$(3)) $(2)/in/net.v
	$(if $(wildcard build/$(1)/synth/stages/hints.lec),cp -r build/$(1)/synth/stages $(2)/in/stages)
	python3 tools/equiv_prep.py job --top $(1) --ref in/ref.v --boxes in/ref.v.boxes --netlist in/net.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix --clock ,$(6)) --const scan_en=0 \
	  $(if $(wildcard build/$(1)/synth/stages/hints.lec),--hints in/stages) \
	  --threads $(THREADS) --wall $(EQUIV_WALL) $(2)/job.yaml
endef

# Only exit 0 is a proof. A run out of time or without an answer exits 2.
define equiv_run
	@(cd $$(realpath $(1)) || exit 5; start=$$(date +%s); \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h "Verdict" run.log | tail -1; \
	  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  exit $$status)
endef

equiv_part_sources = $(PART_RTL)
equiv_top_sources = $(TOP_RTL)

# keep the root Makefile's first target as the default goal
equiv_default_goal := $(.DEFAULT_GOAL)

.PHONY: equiv equiv-part equiv-top equiv-selftest

equiv: equiv-part equiv-top

equiv-part:
	$(call equiv_prepare,desync_part,$(EQUIV_DIR)/part,$(PART_EQUIV_NETLIST),$(equiv_part_sources),-G TAPS=$(PART_TAPS),clk)
	$(call equiv_run,$(EQUIV_DIR)/part)

# the partitions are black boxes here, compared at their pins
equiv-top:
	$(call equiv_prepare,desync_top,$(EQUIV_DIR)/top,$(TOP_EQUIV_NETLIST),$(equiv_top_sources),--blackbox desync_part,clk aclk ref_clk)
	$(call equiv_run,$(EQUIV_DIR)/top)

# One gate of the partition's netlist is changed in a copy, and the target
# passes only when the proof finds the difference (exit 1).
equiv-selftest:
	$(call equiv_prepare,desync_part,$(EQUIV_DIR)/selftest,$(PART_EQUIV_NETLIST),$(equiv_part_sources),-G TAPS=$(PART_TAPS),clk)
	python3 tools/equiv_prep.py netlist --top desync_part --break-cell sg13g2_nand2_1 sg13g2_nor2_1 \
	  $(EQUIV_DIR)/selftest/in/net.v $(EQUIV_DIR)/selftest/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/selftest); status=$$?; \
	  if [ $$status -eq 1 ]; then echo "selftest: the changed gate was found"; else echo "selftest: failed, exit $$status"; exit 1; fi

.DEFAULT_GOAL := $(equiv_default_goal)

# Two netlists of the partition compared in functional mode, in the real path
# of the work folder. words: work folder, golden, candidate, further job
# options, exit codes that count as a result (0 alone for a proof; 0 and 1
# when the differing points are the result)
define equiv_netlists
	rm -rf $(1)
	mkdir -p $(1)/in
	python3 tools/equiv_prep.py netlist --top desync_part --remove-port scan_out $(2) $(1)/in/golden.v
	python3 tools/equiv_prep.py netlist --top desync_part --remove-port scan_out $(3) $(1)/in/candidate.v
	python3 tools/equiv_prep.py netjob --top desync_part --golden in/golden.v --candidate in/candidate.v \
	  $(addprefix --lib ,$(EQUIV_LIBS)) --clock clk --const scan_en=0 --const test_mode=0 $(4) \
	  --threads $(THREADS) --wall $(EQUIV_WALL) $(1)/job.yaml
	@(cd $$(realpath $(1)) || exit 5; start=$$(date +%s); \
	  $(EQUIV) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -E "^(EQUIVALENT|NOT-EQUIVALENT|REJECTED|INCONCLUSIVE)|first difference" run.log; \
	  echo "equivalence $(1): exit $$status after $$(( $$(date +%s) - start )) s"; \
	  case " $(5) " in *" $$status "*) exit 0;; *) exit 1;; esac)
endef
