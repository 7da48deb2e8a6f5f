HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES := func shift

.PHONY: handoff handoff-desync_part handoff-desync_top check-views pin-order compliance spare-map

# hand-off views
#
# Every view is written from the routed and filled database of its level. As
# with the own checks, the databases are not prerequisites, so that make does
# not rebuild the layout under the views, and a missing database fails. Each
# Liberty comes from a session of its own corner. The top is timed with the
# partition's views from the same hand-off. Each corner has its SPEF, from
# one extraction with the capacitance scaled for the corner.
handoff: handoff-desync_part handoff-desync_top

handoff-desync_top: handoff-desync_part

define handoff_level
handoff-$(1):
	@test -f $(3) || { echo "missing database $(3)"; exit 1; }
	rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1)
	HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_STEP=extract PARTITION_VIEWS=$(2) \
	  $$(call layout,flow/handoff.tcl,$(1),,,$(6)) > $(HANDOFF)/$(1)/extract.log 2>&1 \
	  || { tail -5 $(HANDOFF)/$(1)/extract.log; exit 1; }
	for mode in $(HANDOFF_MODES); do \
	  HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_STEP=sdc HANDOFF_MODE=$$$$mode PARTITION_VIEWS=$(2) \
	  $$(call layout,flow/handoff.tcl,$(1),,constraints/$(1).$$$$mode.sdc,$(6)) > $(HANDOFF)/$(1)/$$$$mode.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$(1)/$$$$mode.log; exit 1; }; \
	done
	for corner in $(HANDOFF_CORNERS); do \
	  HANDOFF_DIR=$(HANDOFF)/$(1) HANDOFF_STEP=corner VIEW_CORNER=$$$$corner PARTITION_VIEWS=$(2) \
	  $$(call layout,flow/handoff.tcl,$(1),,constraints/$(1).func.sdc,$(6)) > $(HANDOFF)/$(1)/$$$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/$(1)/$$$$corner.log; exit 1; }; \
	  grep -E "^worst slack" $(HANDOFF)/$(1)/$$$$corner.log | sed "s/^/$(1) $$$$corner: /"; \
	done
	cp $(5) $(4) $(HANDOFF)/$(1)/
	cp $(3) $(HANDOFF)/$(1)/$(1).odb
	@ls $(HANDOFF)/$(1)
endef
# The level's database, DEF, GDS and build folder follow the release that
# the checks are run for (checks.mk).
$(eval $(call handoff_level,desync_part,,$(PART_DB),$(PART_DEF),$(PART_GDS),$(patsubst %/,%,$(dir $(PART_DB)))))
$(eval $(call handoff_level,desync_top,$(HANDOFF)/desync_part,$(TOP_DB),$(TOP_DEF),$(TOP_GDS),$(patsubst %/,%,$(dir $(TOP_DB)))))

# Each view exists, the abstract's size and pins equal the routed DEF's,
# TopMetal2 is empty and every Liberty has every signal pin. The partition's
# views that the top was built with are held to the same checks.
check-views: handoff
	status=0; \
	python3 scripts/check_views.py --dir $(HANDOFF)/desync_part --def $(PART_DEF) || status=1; \
	python3 scripts/check_views.py --dir $(HANDOFF)/desync_top --def $(TOP_DEF) || status=1; \
	python3 scripts/check_views.py --def $(PART_DEF) --lef $(PART_LEF) \
	  $(foreach role,slow typ fast,--lib $(PART_VIEWS)/desync_part_$(role).lib) || status=1; \
	exit $$status

# the partition's pins in order along its edges, with the top's net at each
# copy, for the integration notes
pin-order:
	python3 scripts/pin_order.py --part-def $(PART_DEF) --top-def $(TOP_DEF) --out runs/partition_pins.csv

# compliance with the chip rules on both routed levels, as a run record
compliance:
	python3 scripts/compliance.py --out runs/compliance.rst \
	  --level desync_part $(PART_DEF) --level desync_top $(TOP_DEF) --lef $(PART_LEF)

# the spare-cell clusters of both routed levels, for the integration notes
spare-map:
	python3 scripts/spare_map.py --level desync_part $(PART_DEF) --level desync_top $(TOP_DEF) --out runs/spare_cells.csv
