# Whole build and sign-off of every level, outside CI (hours)

.PHONY: signoff layout-bank layout-top views-final

# Route the partition and stream its GDS
layout-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) finish

# Write the partition's views from its final layout, one corner a session
# The views are written again only when the final layout's content changed,
# since newer views make ORFS start the top again from synthesis.
views-final: layout-bank
	@stamp=$(FLOW_BANK_VIEWS)/6_final.sha256; \
	hash=$$(sha256sum < $(FLOW_BANK_RESULTS)/6_final.odb | cut -d ' ' -f 1); \
	if [ -e $(FLOW_BANK_VIEWS)/mshr_bank.lef ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "views-final: the partition's final layout is unchanged, its views stand"; \
	else \
	  $(FLOW_BANK) views VIEW_SOURCE=6_final && echo $$hash > $$stamp; \
	fi

# Build the top around the final partition views
# The routed ECO (eco-route, flow/common/eco_route.tcl) is not part of the
# build: its detailed route on the routed top reported over a million
# violations in its first pass even for 22 changed cells (run 017).
layout-top: views-final
	$(flow-top-restarts)
	$(FLOW_TOP) finish

# Sign off the partition, then the top, then run the project's own checks
signoff: layout-top
	@failed=""; \
	signoff run signoff/mshr_bank.toml || failed="$$failed mshr_bank"; \
	signoff run signoff/purchasel_mshr.toml || failed="$$failed purchasel_mshr"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "SIGNOFF RUN FAIL:$$failed"; exit 1; fi; \
	echo "SIGNOFF RUN DONE: read each level's verdict above"

# Write the bump feed points of the top grid into the top's sign-off file
.PHONY: bump-sources
bump-sources:
	@mkdir -p build
	BUMP_DB=$(FLOW_TOP_RESULTS)/2_floorplan.odb openroad -no_init -no_splash -exit scripts/bump_sources.tcl \
	  | grep '^sources\.' > build/bump_sources.toml
	test $$(wc -l < build/bump_sources.toml) -eq 2
	awk 'FNR == NR {line[$$1] = $$0; next} $$1 in line {print line[$$1]; next} {print}' \
	  build/bump_sources.toml signoff/purchasel_mshr.toml > build/purchasel_mshr.toml
	mv build/purchasel_mshr.toml signoff/purchasel_mshr.toml

# Write the partition's feed points, under the top's M7 straps, into its sign-off file
.PHONY: partition-sources
partition-sources:
	@mkdir -p build
	TOP_DB=$(FLOW_TOP_RESULTS)/2_floorplan.odb BANK_DB=$(FLOW_BANK_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit scripts/partition_sources.tcl \
	  | grep '^sources\.' > build/partition_sources.toml
	test $$(wc -l < build/partition_sources.toml) -eq 2
	awk 'FNR == NR {line[$$1] = $$0; next} $$1 in line {print line[$$1]; next} {print}' \
	  build/partition_sources.toml signoff/mshr_bank.toml > build/mshr_bank.toml
	mv build/mshr_bank.toml signoff/mshr_bank.toml
