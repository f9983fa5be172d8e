# ECO-ready base (release 1.1): the partition with the planned ECO's cells and spare cells
#
# The variant ready of mshr_bank is built beside the base variant, from the same synthesis. After
# global placement its hook places the cells that the release-1.0 ECO adds, where that ECO's rounds
# put them, and clusters of spare cells over each unit, every input on a tie-low cell; after the
# tree it gives the two cells that the ECO resizes their larger size.

.PHONY: layout-bank-ready eco-ready-cells

READY_VARIANT = ready
READY_TABLE = eco/ready_cells.tsv
READY_BANK = FLOW_BANK_VARIANT=$(READY_VARIANT) \
  FLOW_BANK_SETTINGS='POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/mshr_bank/place_ready.tcl POST_CTS_TCL=$(CURDIR)/flow/mshr_bank/post_cts_ready.tcl SPARE_READY_TABLE=$(CURDIR)/$(READY_TABLE)' \
  FLOW_BANK_PLACE_FILES='$(CURDIR)/flow/mshr_bank/place_ready.tcl $(CURDIR)/flow/mshr_bank/spares.tcl $(FLOW_COMMON)/spares.tcl $(CURDIR)/$(READY_TABLE)' \
  FLOW_BANK_CTS_FILES='$(CURDIR)/flow/mshr_bank/post_cts_ready.tcl $(FLOW_COMMON)/spares.tcl $(CURDIR)/$(READY_TABLE)'

layout-bank-ready:
	$(MAKE) --no-print-directory layout-bank $(READY_BANK)

# Write the table of the release-1.0 ECO's added and resized cells from its layouts
# Each added cell's setup slack is read on sign-off's parasitics of the ECO partition.
READY_FAST_SLACK = 50
READY_ECO_PARASITICS = $(CURDIR)/build/signoff/mshr_bank_eco_ready_cells
eco-ready-cells: layout-bank-eco
	signoff run signoff/mshr_bank_eco.toml --only parasitics --out $(READY_ECO_PARASITICS)
	READY_BASE_DB=$(FLOW_BANK_RESULTS)/6_final.odb READY_ECO_DB=$(ECO_BANK_RESULTS)/6_final.odb \
	  READY_SPEF=$(READY_ECO_PARASITICS)/parasitics/SS.spef READY_SDC=$(CURDIR)/constraints/mshr_bank.sdc \
	  READY_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM \
	  READY_MACRO_LIBS='$(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/,fakeregfile_128x64.lib fakeram7_64x256.lib)' \
	  READY_FAST_SLACK=$(READY_FAST_SLACK) READY_TABLE=$(READY_TABLE) \
	  openroad -no_init -no_splash -threads 1 -exit eco/ready_cells.tcl

# The ECO-ready partition's results and its views, which the ECO-ready top reads
READY_BANK_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/$(READY_VARIANT)
READY_BANK_VIEWS = $(FLOW_WORK)/mshr_bank/views_$(READY_VARIANT)

.PHONY: views-bank-ready layout-top-ready
views-bank-ready: layout-bank-ready
	$(MAKE) --no-print-directory views-final $(READY_BANK) FLOW_BANK_VIEWS=$(READY_BANK_VIEWS)

# ECO-ready top: the base top's flow around the ECO-ready partition, with clusters of spare cells
# placed after global placement (flow/purchasel_mshr/spares.tcl), routed, then closed by the base's
# closure round in a variant of its own (ready_closure) and by a second round (ready_final). The
# closure round's route of every net left seven register clock pins of one leaf at 78 ps at TT
# against the limit of 60, and two PE input registers 3.8 ps short of hold at SS (run 031). The
# second round times the closure round's layout with sign-off's parasitics and counts the port
# budgets from sign-off's register (its constraints, flow/purchasel_mshr/round.sdc, read sign-off's
# parasitics first; read the other way round, the round's register read 35 ps from sign-off's, and
# those PE inputs met hold in the round). It puts
# slow clock sinks behind a clock buffer of their own (flow/common/clock_split.tcl), puts a buffer
# at each partition output pin that starts a setup path under 60 ps (flow/common/output_buffers.tcl),
# repairs hold to 15 ps, and routes every net again. In run 032 u_bank0's scan_out[2] read +32.9 ps
# on the closure round, +3.5 ps after the second round's route of every net, and -4.0 ps in flat
# timing on the final layout; the target leaves room for such a swing. Run 033 took a third round for the hold paths and the
# output buffers, from sign-off's reports of the second.
READY_TOP_CLOSURE = ready_closure
READY_TOP_FINAL = ready_final
READY_TOP_OUTPUT_TARGET = 60
READY_TOP_HOLD_TARGET = 15
READY_TOP_CLOSURE_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/$(READY_TOP_CLOSURE)
READY_TOP_FINAL_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/$(READY_TOP_FINAL)
READY_CLOSURE_SIGNOFF = $(CURDIR)/build/signoff/purchasel_mshr_$(READY_TOP_CLOSURE)
READY_TOP_ROUND_VIEWS = BANK_VIEWS=$(READY_BANK_VIEWS) ADDITIONAL_GDS=$(READY_BANK_RESULTS)/6_final.gds
READY_TOP = $(READY_BANK) FLOW_BANK_VIEWS=$(READY_BANK_VIEWS) FLOW_TOP_VARIANT=$(READY_VARIANT) \
  FLOW_TOP_SETTINGS='BANK_VIEWS=$(READY_BANK_VIEWS) ADDITIONAL_GDS=$(READY_BANK_RESULTS)/6_final.gds POST_GLOBAL_PLACE_TCL=$(CURDIR)/flow/purchasel_mshr/place_ready.tcl' \
  FLOW_TOP_PLACE_FILES='$(CURDIR)/flow/purchasel_mshr/place_ready.tcl $(CURDIR)/flow/purchasel_mshr/spares.tcl $(FLOW_COMMON)/spares.tcl' \
  TOP_CLOSURE_VARIANT=$(READY_TOP_CLOSURE) TOP_SIGNOFF_CONFIG=purchasel_mshr_ready
layout-top-ready: layout-bank-ready
	$(MAKE) --no-print-directory layout-top-closed $(READY_TOP)
	@stamp=$(READY_TOP_FINAL_RESULTS)/6_final.inputs; \
	hash=$$( (cat $(READY_TOP_CLOSURE_RESULTS)/6_1_fill.odb flow/purchasel_mshr/split_round.tcl \
	  flow/purchasel_mshr/round.sdc constraints/purchasel_mshr.sdc \
	  flow/common/clock_split.tcl flow/common/output_buffers.tcl flow/common/eco_route.tcl \
	  flow/common/repair.tcl mk/eco_route.mk; \
	  echo $(TOP_CLOSURE_SETUP_MARGIN) $(TOP_CLOSURE_SLEW_MARGIN) $(READY_TOP_OUTPUT_TARGET) $(READY_TOP_HOLD_TARGET)) \
	  | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(READY_TOP_FINAL_RESULTS)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "layout-top-ready: the closed top and the second round are unchanged, the final layout stands"; \
	else \
	  rm -f $$stamp && \
	  signoff run signoff/purchasel_mshr_ready.toml --only parasitics -D layout=$(READY_TOP_CLOSURE) \
	    --out $(READY_CLOSURE_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-round ECO_LEVEL=purchasel_mshr ECO_SOURCE_VARIANT=$(READY_TOP_CLOSURE) \
	    ECO_SOURCE_STAGE=6_1_fill ECO_VARIANT=$(READY_TOP_FINAL) ECO_PARASITICS=$(READY_CLOSURE_SIGNOFF)/parasitics \
	    FLOW_SDC_FILE=$(CURDIR)/flow/purchasel_mshr/round.sdc ECO_ROUND_EDIT=flow/purchasel_mshr/split_round.tcl \
	    ECO_OUTPUT_BUFFER_TARGET=$(READY_TOP_OUTPUT_TARGET) \
	    ECO_REPAIR_CLOCK=0 ECO_REPAIR_DESIGN=size ECO_SETUP_SIZING=1 \
	    ECO_SETUP_MARGIN=$(TOP_CLOSURE_SETUP_MARGIN) ECO_SLEW_MARGIN=$(TOP_CLOSURE_SLEW_MARGIN) \
	    ECO_HOLD_TARGET=$(READY_TOP_HOLD_TARGET) ECO_REROUTE=all $(READY_TOP_ROUND_VIEWS) && \
	  echo $$hash > $$stamp; \
	fi

# Sign-off of release 1.1: both levels of the ECO-ready base and of its metal-only ECO, then each
# revision's own checks, in the order of make signoff (mk/signoff.mk). It becomes part of make signoff
# once both revisions pass.
.PHONY: signoff-1.1 signoff-ready signoff-ready-eco signoff-bank-ready signoff-top-ready
.PHONY: signoff-bank-ready-eco signoff-top-ready-eco
signoff-bank-ready: layout-bank-ready
	$(call signoff-level,mshr_bank_ready,mshr_bank-ready)

signoff-top-ready: layout-top-ready signoff-bank-ready
	$(call signoff-level,purchasel_mshr_ready,purchasel_mshr-ready)

signoff-ready: signoff-bank-ready signoff-top-ready
	$(call signoff-checks,own-checks-ready-run,own-checks-ready)

signoff-bank-ready-eco: layout-bank-ready-eco
	$(call signoff-level,mshr_bank_ready_eco,mshr_bank-ready_eco)

signoff-top-ready-eco: layout-top-ready-eco signoff-bank-ready-eco
	$(call signoff-level,purchasel_mshr_ready_eco,purchasel_mshr-ready_eco)

signoff-ready-eco: signoff-bank-ready-eco signoff-top-ready-eco
	$(call signoff-checks,own-checks-ready-eco-run,own-checks-ready_eco)

signoff-1.1: signoff-ready signoff-ready-eco
	$(call signoff-summary,mshr_bank-ready purchasel_mshr-ready mshr_bank-ready_eco purchasel_mshr-ready_eco \
	  own-checks-ready own-checks-ready_eco)

# List the spare and ECO-ready cells of release 1.1's layouts, with their places and use
# The tables go to build/spares; doc/spare_cells.rst, which the integration notes cite, is written
# from the metal-only ECO revision's layouts, where the cells stand as in the ECO-ready base.
SPARE_DIR = $(CURDIR)/build/spares
SPARE_LAYOUTS = mshr_bank:ready mshr_bank:ready_eco purchasel_mshr:$(READY_TOP_FINAL) purchasel_mshr:ready_eco
.PHONY: spare-cells
spare-cells:
	@mkdir -p $(SPARE_DIR)
	@for layout in $(SPARE_LAYOUTS); do \
	  level=$${layout%%:*}; variant=$${layout##*:}; \
	  db=$(FLOW_WORK)/results/asap7/$$level/$$variant/6_final.odb; \
	  test -s $$db || { echo "spare-cells: no layout $$db"; exit 1; }; \
	  SPARE_DB=$$db SPARE_TABLE=$(SPARE_DIR)/$${level}_$$variant.tsv SPARE_LABEL="$$level $$variant" \
	    openroad -no_init -no_splash -threads 1 -exit scripts/spare_cells.tcl > $(SPARE_DIR)/$${level}_$$variant.log 2>&1 \
	    || { tail -n 5 $(SPARE_DIR)/$${level}_$$variant.log; exit 1; }; \
	  grep '^spare-cells [a-z_]* [a-z_]*:' $(SPARE_DIR)/$${level}_$$variant.log; \
	done
	python3 scripts/spare_cells_doc.py $(SPARE_DIR)/mshr_bank_ready_eco.log $(SPARE_DIR)/purchasel_mshr_ready_eco.log \
	  > doc/spare_cells.rst

# Pictures of release 1.1's final layouts with the spare cells and their ties (first colour) and the
# planned ECO's cells (second) highlighted; they go to build/pictures
SPARE_PICTURES ?= mshr_bank:$(READY_VARIANT) purchasel_mshr:$(READY_TOP_FINAL)
.PHONY: spare-pictures
spare-pictures:
	@mkdir -p $(PICTURE_DIR)
	@for layout in $(SPARE_PICTURES); do \
	  level=$${layout%%:*}; variant=$${layout##*:}; \
	  $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/$$level/config.mk FLOW_VARIANT=$$variant BANK_VIEWS=$(READY_BANK_VIEWS) \
	    place-report REPORT_STAGE=6_final REPORT_UNITS='spare_ ready_' REPORT_PICTURE_WIDTH=900 \
	    > $(PICTURE_DIR)/$${level}_spares.log 2>&1 || { tail -n 5 $(PICTURE_DIR)/$${level}_spares.log; exit 1; }; \
	  grep '^Picture:' $(PICTURE_DIR)/$${level}_spares.log; \
	  cp $(FLOW_WORK)/reports/asap7/$$level/$$variant/6_final.png $(PICTURE_DIR)/$${level}_spares.png || exit 1; \
	  echo "spare-pictures: $(PICTURE_DIR)/$${level}_spares.png"; \
	done

# The placement hook's chain-end test, seen to stop on a chain that ends on a spare flop
SPARE_CHAIN_CASE = $(CURDIR)/build/checks/spare_chain_case
.PHONY: spare-chain-case spare-chain-case-run
spare-chain-case: layout-bank-ready
	@$(MAKE) --no-print-directory spare-chain-case-run
spare-chain-case-run:
	@mkdir -p $(SPARE_CHAIN_CASE)
	@if PROJECT_DIR=$(CURDIR) CASE_SOURCE=$(READY_BANK_RESULTS)/3_place.odb \
	    openroad -no_init -no_splash -threads 1 -exit tests/cases/spare_chain_end.tcl > $(SPARE_CHAIN_CASE)/case.log 2>&1; then \
	  cat $(SPARE_CHAIN_CASE)/case.log; echo "CASE FAIL: the chain-end test passed a chain that ends on a spare flop"; exit 1; fi
	@grep '^case:\|spares:' $(SPARE_CHAIN_CASE)/case.log | tail -n 4
	@grep -q 'spares: scan_out\[0\] is driven by spare flop' $(SPARE_CHAIN_CASE)/case.log \
	  || { echo "CASE FAIL: the chain-end test failed, but not on the spare flop"; exit 1; }
	@echo "CASE PASS: the chain-end test stops on a chain that ends on a spare flop"
