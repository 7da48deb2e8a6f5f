# recorded releases
#
# Release 2.1 (release 2.0's layouts and the ECO on its routed partition) is
# rebuilt from its release commit's sources and scripts, in a folder of its
# own, so that later changes to the flow leave its layouts as recorded. The
# commit must be in the clone's history.
RELEASE21_COMMIT := 7d2fcb638979336c23e17e9a542894a4263bcb09
RELEASE21 := $(BUILD)/release21
RELEASE21_BUILD := $(RELEASE21)/build
release21_make = cd $(RELEASE21) && $(MAKE) --no-print-directory BUILD=build THREADS=$(THREADS)

# final DEFs of the recorded layouts (md5sum)
RELEASE20_PART_DEF_MD5 := e061b53111a940cb887d1afe6e76668a
RELEASE20_TOP_DEF_MD5 := 16316ecb52330e03ce07aff3e654dc83
RELEASE21_PART_DEF_MD5 := b23a0a28892b07deeede322a213a24de

.PHONY: release21 release21-sources release21-checks release21-frozen check-release21

$(BUILD)/release21.tree:
	@git cat-file -e $(RELEASE21_COMMIT)^{commit} 2>/dev/null \
	  || { echo "release 2.1's commit $(RELEASE21_COMMIT) is not in this clone's history"; exit 1; }
	mkdir -p $(RELEASE21)
	git archive $(RELEASE21_COMMIT) | tar -x -C $(RELEASE21)
	echo $(RELEASE21_COMMIT) > $@

# the patched sources that release 2.1's sign-off reads
release21-sources: $(BUILD)/release21.tree
	$(release21_make) eco-src

# both levels of release 2.0 to GDS, the ECO, its views and the merged top
release21: $(BUILD)/release21.tree
	$(release21_make) flow eco

# the final DEFs against the recorded ones
check-release21:
	@status=0; \
	for item in $(RELEASE21_BUILD)/desync_part/final/desync_part.def=$(RELEASE20_PART_DEF_MD5) \
	  $(RELEASE21_BUILD)/desync_top/final/desync_top.def=$(RELEASE20_TOP_DEF_MD5) \
	  $(RELEASE21_BUILD)/desync_part_eco/final/desync_part.def=$(RELEASE21_PART_DEF_MD5); do \
	  file=$${item%=*}; expected=$${item#*=}; \
	  found=$$(md5sum < $$file 2>/dev/null | cut -d' ' -f1); \
	  if [ "$$found" = "$$expected" ]; then echo "PASS $$file $$found"; \
	  else echo "FAIL $$file $${found:-missing}, recorded $$expected"; status=1; fi; \
	done; \
	exit $$status

# The project's own checks of release 2.1, each by its release commit's
# scripts on its layouts (that commit's RELEASE_CHECKS). Results go to
# RELEASE21_RESULTS, a line a check.
RELEASE21_RESULTS ?= $(CHECKS)/release21_results.txt
release21-checks: $(BUILD)/release21.tree
	@mkdir -p $(CHECKS)
	rm -f $(RELEASE21_RESULTS)
	for check in $(OWN_CHECKS); do \
	  { $(release21_make) --eval 'release21-check: ; $$(MAKE) --no-print-directory $$(CHECK) $$(RELEASE_CHECKS)' \
	      release21-check CHECK=$$check; echo $$? > $(CHECKS)/own_$$check.rc; } 2>&1 | tee $(CHECKS)/own_$$check.log; \
	  echo "$$check $$(cat $(CHECKS)/own_$$check.rc)" >> $(RELEASE21_RESULTS); \
	done

# The [frozen] table of release 2.1's ECO sign-off, from the ECO's records
# in release 2.1's build.
release21-frozen: $(BUILD)/release21.tree
	python3 scripts/eco_frozen.py --records $(RELEASE21_BUILD)/desync_part_eco/orfs/results/ihp-sg13g2/desync_part/base \
	  --start $(RELEASE21_BUILD)/desync_part/final/desync_part.def --out signoff/desync_part_eco.frozen.toml
