SYNTH := gatesyn
PNR := laypnr
THREADS := 8

# synthesis: top, output folder, constraints, file list, further words
synthesize = $(SYNTH) tools/synth.tcl top=$(1) out=$(2) sdc=$(3) files=$(4) threads=$(THREADS) $(5) $(SYNTH_WORDS)

# layout stage: script, level, netlist, constraints, and the level's build
# folder where it is not build/LEVEL
layout = LEVEL=$(2) BUILD_DIR=$(or $(5),build/$(2)) THREADS=$(THREADS) NETLIST=$(3) SDC_FILE=$(4) \
	$(PNR) -exit $(1)

# logic cells of a synthesis report, buffers and ties aside
count_cells = awk '$$3 ~ /^sg13g2_/ && $$3 !~ /^sg13g2_(buf_|tiehi|tielo)/ {n += $$1} END {print n}' $(1)

# simulator for the project's own checks, in its four-state default: folder, top
SIM := poppy
simulate = (cd $(1) && $(SIM) sim -f files.f --top $(2) -nospecify --threads 4)

# The layout flow's make runs the layout tool in place of openroad. Its tree
# builder spends skew on timing unless bounded, and builds the latency set on
# the SRAM capture registers as skew only when asked. Its placement prices
# the workload's power (tools/power_test.tcl).
POWER_TEST_STAGES ?=
POWER_TEST_LEVELS ?= desync_part desync_top
CTS_CELLS ?=
FLOW_TOOLS = OPENROAD_EXE=$(shell command -v $(PNR)) PNR_CTS_ARGS='-max_skew 0.3 -latency_as_skew $(CTS_CELLS)' \
	PRE_GLOBAL_PLACE_TCL=$(abspath tools/power_test.tcl) POWER_TEST_HOOK=$(abspath tools/power_test.tcl) \
	POWER_TEST_VCD=$(abspath $(PLACE_ACTIVITY)) POWER_TEST_STAGES='$(POWER_TEST_STAGES)' \
	POWER_TEST_LEVELS='$(POWER_TEST_LEVELS)'

# equivalence of netlists and RTL
include tools/equiv.mk
