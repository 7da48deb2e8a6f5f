# testbench runs outside the sign-off's run list
.PHONY: bench-release21 hold-probe

RUN_BENCH := tb/desync_tb_pkg.sv tb/desync_scoreboard_pkg.sv tb/desync_tb.sv
# the sources of the release that the runs take, such as build/eco_src/src
RUN_SOURCES ?= .

# The runs of tb/release21_runs.txt, each in its own folder, with the verdict
# and time of each. Fails when one of them fails.
RELEASE21_RUNS := $(BUILD)/release21_runs

bench-release21:
	@mkdir -p $(RELEASE21_RUNS)
	@status=0; number=0; \
	while read -r args; do \
	  case "$$args" in ''|'#'*) continue ;; esac; \
	  number=$$((number + 1)); folder=$(RELEASE21_RUNS)/$$number; mkdir -p $$folder; \
	  ln -sfn $(abspath $(RUN_SOURCES)/tests) $$folder/tests; \
	  { ls $(SIM_MODELS) && printf '%s\n' $(abspath $(addprefix $(RUN_SOURCES)/,$(TOP_RTL) $(RUN_BENCH))) && echo "$$args"; } \
	    > $$folder/files.f; \
	  start=$$(date +%s); \
	  $(call simulate,$$folder,desync_tb) > $$folder/sim.log 2>&1; \
	  verdict=$$(grep -h "^BENCH PASS\|^BENCH FAIL" $$folder/sim.log | tail -1); \
	  echo "$$args: $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s"; \
	  grep -h "^BENCH ERROR" $$folder/sim.log | head -3; \
	  [ "$$verdict" = "BENCH PASS" ] || status=1; \
	done < tb/release21_runs.txt; \
	exit $$status

# How often the loop finds its pacer without room, per partition, in the cold
# start at seeds 1 to 9 and in the workload, from a wrapper that reads the
# partitions' release_room, credit and request queue at every visit. The
# cold start at seeds 4, 8 and 9 also writes, for tributary 57, whether the
# pacer had room at each of its visits, for the reference model to replay.
HOLD_PROBE := $(BUILD)/hold_probe
HOLD_PATTERN := tests/cases/hold_cold_start.txt

hold-probe:
	@mkdir -p $(HOLD_PROBE)
	@number=0; \
	for args in "+test=cold_start +seeds=1,2,3" "+test=cold_start +seeds=4,5,6" "+test=cold_start +seeds=7,8,9" \
	  "+test=workload" "+test=cold_start +seeds=4,8,9 +hold_trib=57 +hold_pattern=$(abspath $(HOLD_PATTERN))"; do \
	  number=$$((number + 1)); folder=$(HOLD_PROBE)/$$number; mkdir -p $$folder; \
	  ln -sfn $(abspath tests) $$folder/tests; \
	  { ls $(SIM_MODELS) && printf '%s\n' $(abspath $(TOP_RTL) $(RUN_BENCH) scripts/hold_probe.sv) && echo "$$args"; } > $$folder/files.f; \
	  $(call simulate,$$folder,hold_probe) > $$folder/sim.log 2>&1; \
	  echo "$$args: $$(grep -h '^BENCH PASS\|^BENCH FAIL' $$folder/sim.log | tail -1)"; \
	  grep -h "^HOLD run\|^HOLD traffic\|^HOLD tributary" $$folder/sim.log; \
	done
