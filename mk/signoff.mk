# Whole build and sign-off of every level, outside CI (hours)

.PHONY: signoff layout-bank layout-top views-final

FLOW_BANK_LOGS = $(FLOW_WORK)/logs/asap7/mshr_bank/$(FLOW_BANK_VARIANT)
FLOW_TOP_LOGS = $(FLOW_WORK)/logs/asap7/purchasel_mshr/$(FLOW_TOP_VARIANT)

# Stream a level's GDS only when its final layout or a merged GDS changed
# ORFS merges the GDS again on every finish, which would change the file
# that an earlier sign-off judged.
# $(1) results folder, $(2) ORFS call, $(3) GDS merged into it
define flow-stream
	@stamp=$(1)/6_final.gds.inputs; \
	hash=$$(cat $(1)/6_final.odb $(3) | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(1)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(1): the final layout is unchanged, its GDS stands"; \
	else \
	  rm -f $$stamp && $(2) gds && echo $$hash > $$stamp; \
	fi
endef

# Route the partition and stream its GDS
layout-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) $(FLOW_BANK_LOGS)/6_report.log $(FLOW_BANK_RESULTS)/6_final.sdc
	$(call flow-stream,$(FLOW_BANK_RESULTS),$(FLOW_BANK))

# Write the partition's views from its final layout, one corner a session
# The views are written again only when the final layout's content changed,
# since newer views make ORFS start the top again from synthesis.
# $(1) results folder, $(2) views folder, $(3) ORFS call of the partition's variant, $(4) target name
define flow-views
	@stamp=$(2)/6_final.sha256; \
	hash=$$(sha256sum < $(1)/6_final.odb | cut -d ' ' -f 1); \
	if [ -e $(2)/mshr_bank.lef ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(4): the partition's final layout is unchanged, its views stand"; \
	else \
	  $(3) views VIEW_SOURCE=6_final VIEW_DIR=$(2) && echo $$hash > $$stamp; \
	fi
endef
views-final: layout-bank
	$(call flow-views,$(FLOW_BANK_RESULTS),$(FLOW_BANK_VIEWS),$(FLOW_BANK),views-final)

# Build the top around the final partition views
# The partition's GDS and views are read here, never written.
layout-top: views-final
	$(flow-top-restarts)
	$(FLOW_TOP) $(FLOW_TOP_LOGS)/6_report.log $(FLOW_TOP_RESULTS)/6_final.sdc
	$(call flow-stream,$(FLOW_TOP_RESULTS),$(FLOW_TOP),$(FLOW_BANK_RESULTS)/6_final.gds)

# Close the top by a routed ECO round on its routed layout
# The round times the layout with sign-off's parasitics of the routed top,
# repairs slew, setup and hold, routes every net again from its guide, and
# writes the layout as the ORFS variant closure, which the top's sign-off
# reads. It runs again only when the routed top or the round's scripts
# changed. On run 020's top, incremental routes met a pin without an access
# point four times in a row, each on a net the round had not touched
# (response RAM inputs and one scan enable), and the round stopped after
# 1 h 47 min; a route of every net computes every pin's access afresh.
# A variant of the top names its closure variant and its sign-off file.
TOP_CLOSURE_VARIANT ?= closure
TOP_SIGNOFF_CONFIG ?= purchasel_mshr
TOP_BASE_SIGNOFF = $(CURDIR)/build/signoff/purchasel_mshr_$(FLOW_TOP_VARIANT)
TOP_CLOSURE_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/$(TOP_CLOSURE_VARIANT)
# The round repairs on sign-off's parasitics of the routed top, then routes
# every net again from its guide, which moves slack and slew by a few ps;
# the margins leave room for that and for flat timing, which read a PE
# input path of run 020 10 ps worse than sign-off.
TOP_CLOSURE_SETUP_MARGIN = 20
TOP_CLOSURE_SLEW_MARGIN = 10
.PHONY: layout-top-closed
layout-top-closed: layout-top
	@stamp=$(TOP_CLOSURE_RESULTS)/6_final.inputs; \
	hash=$$( (cat $(FLOW_TOP_RESULTS)/6_final.odb flow/common/eco_route.tcl flow/common/repair.tcl \
	  mk/eco_route.mk; echo $(TOP_CLOSURE_SETUP_MARGIN) $(TOP_CLOSURE_SLEW_MARGIN)) | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(TOP_CLOSURE_RESULTS)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "layout-top-closed: the routed top and the round are unchanged, the closed layout stands"; \
	else \
	  rm -f $$stamp && \
	  signoff run signoff/$(TOP_SIGNOFF_CONFIG).toml --only parasitics -D layout=$(FLOW_TOP_VARIANT) \
	    --out $(TOP_BASE_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-round ECO_LEVEL=purchasel_mshr ECO_SOURCE_VARIANT=$(FLOW_TOP_VARIANT) \
	    ECO_VARIANT=$(TOP_CLOSURE_VARIANT) ECO_PARASITICS=$(TOP_BASE_SIGNOFF)/parasitics ECO_REPAIR_CLOCK=0 \
	    $(FLOW_TOP_SETTINGS) \
	    ECO_SETUP_MARGIN=$(TOP_CLOSURE_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_CLOSURE_SLEW_MARGIN) \
	    ECO_REPAIR_DESIGN=size ECO_SETUP_SIZING=1 \
	    ECO_REROUTE=all && \
	  echo $$hash > $$stamp; \
	fi

# Build both revisions, sign off each level of each, partition first, then run the project's own checks
# The base top is the closure round's layout (layout-top-closed); the ECO revision is built from the
# base's routed databases (mk/revision.mk). Each sign-off and check names what it reads as a
# prerequisite, so make -j N orders them as a serial make does: a partition's sign-off starts when its
# layout is finished, a top's when its layout and its partition's sign-off are (the top reads the
# partition's report), and the own checks when both sign-offs of their revision are (flat timing reads
# their extraction). Each sign-off keeps its verdict in build/signoff/verdicts, and the summary names
# every one that failed.
SIGNOFF_VERDICTS = $(CURDIR)/build/signoff/verdicts

# Judge every level against the release bars with make signoff SIGNOFF_RELEASE=1
SIGNOFF_ARGS = $(if $(SIGNOFF_RELEASE),--release)

# Keep the verdict that sign-off writes into its report, since it exits 0 on OPEN as on PASS
# $(1) sign-off file in signoff/, $(2) level name
define signoff-level
	@mkdir -p $(SIGNOFF_VERDICTS) && rm -f $(SIGNOFF_VERDICTS)/$(2)
	-signoff run signoff/$(1).toml $(SIGNOFF_ARGS)
	@jq -r '.verdict' build/signoff/$(2)/report.json > $(SIGNOFF_VERDICTS)/$(2) 2>/dev/null \
	  || echo "no report" > $(SIGNOFF_VERDICTS)/$(2)
endef

# Run one set of own checks and keep its verdict
# $(1) target that runs the checks alone, $(2) verdict name
define signoff-checks
	@mkdir -p $(SIGNOFF_VERDICTS) && rm -f $(SIGNOFF_VERDICTS)/$(2)
	@$(MAKE) --no-print-directory $(1) && echo PASS > $(SIGNOFF_VERDICTS)/$(2) \
	  || echo FAIL > $(SIGNOFF_VERDICTS)/$(2)
endef

.PHONY: signoff-base signoff-eco signoff-bank signoff-top signoff-bank-eco signoff-top-eco
signoff-bank: layout-bank
	$(call signoff-level,mshr_bank,mshr_bank)

signoff-top: layout-top-closed signoff-bank
	$(call signoff-level,purchasel_mshr,purchasel_mshr)

signoff-base: signoff-bank signoff-top
	$(call signoff-checks,own-checks-run,own-checks)

signoff-bank-eco: layout-bank-eco
	$(call signoff-level,mshr_bank_eco,mshr_bank-eco)

signoff-top-eco: layout-top-eco signoff-bank-eco
	$(call signoff-level,purchasel_mshr_eco,purchasel_mshr-eco)

signoff-eco: signoff-bank-eco signoff-top-eco
	$(call signoff-checks,own-checks-eco-run,own-checks-eco)

# Summarize the kept verdicts: every one must be PASS
# $(1) verdict names
define signoff-summary
	@failed=""; \
	for name in $(1); do \
	  verdict=$$(cat $(SIGNOFF_VERDICTS)/$$name 2>/dev/null || echo "no verdict"); \
	  echo "$$name: $$verdict"; \
	  [ "$$verdict" = PASS ] || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGNOFF RUN FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF RUN DONE: every level gives SIGNOFF PASS and the own checks pass"
endef

signoff: signoff-base signoff-eco
	$(call signoff-summary,mshr_bank purchasel_mshr mshr_bank-eco purchasel_mshr-eco own-checks own-checks-eco)

# Write the bump feed points of the top grid into the top's sign-off file
.PHONY: bump-sources
bump-sources: floorplan-top
	@mkdir -p build
	BUMP_DB=$(FLOW_TOP_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/bump_sources.tcl \
	  | grep '^sources\.' > build/bump_sources.toml
	test $$(wc -l < build/bump_sources.toml) -eq 2
	awk 'FNR == NR {line[$$1] = $$0; next} $$1 in line {print line[$$1]; next} {print}' \
	  build/bump_sources.toml signoff/purchasel_mshr.common.toml > build/purchasel_mshr.common.toml
	mv build/purchasel_mshr.common.toml signoff/purchasel_mshr.common.toml

# Write the partition's feed points, under the top's M7 straps, into its sign-off file
.PHONY: partition-sources
partition-sources: floorplan-top layout-bank
	@mkdir -p build
	TOP_DB=$(FLOW_TOP_RESULTS)/2_floorplan.odb BANK_DB=$(FLOW_BANK_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/partition_sources.tcl \
	  | grep '^sources\.' > build/partition_sources.toml
	test $$(wc -l < build/partition_sources.toml) -eq 2
	awk 'FNR == NR {line[$$1] = $$0; next} $$1 in line {print line[$$1]; next} {print}' \
	  build/partition_sources.toml signoff/mshr_bank.toml > build/mshr_bank.toml
	mv build/mshr_bank.toml signoff/mshr_bank.toml

# Report what the clock derate costs on the top's worst setup paths at SS
.PHONY: derate-report
derate-report: signoff-top
	python3 scripts/derate_report.py build/signoff/purchasel_mshr/timing/func/SS/setup.rpt 1.111

# Put each level's final placement and routing pictures side by side
# ORFS's final report writes both; the pictures in runs/ come from here.
PICTURE_DIR = $(CURDIR)/build/pictures
.PHONY: pictures
pictures: layout-top
	@mkdir -p $(PICTURE_DIR)
	@for level in mshr_bank purchasel_mshr; do \
	  reports=$(FLOW_WORK)/reports/asap7/$$level/base; \
	  for view in placement routing; do \
	    test -s $$reports/final_$$view.webp.png || { echo "pictures: no $$view picture of $$level"; exit 1; }; \
	  done; \
	  convert $$reports/final_placement.webp.png $$reports/final_routing.webp.png -resize 480x \
	    -bordercolor black -border 4 +append -colors 64 $(PICTURE_DIR)/$$level.png || exit 1; \
	  echo "pictures: $(PICTURE_DIR)/$$level.png"; \
	done
