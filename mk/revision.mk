# ECO revision layouts: the partition's scripted ECO on its routed base, its views, and the top around them
#
# The base revision is built by layout-bank and layout-top-closed; nothing here writes into its
# variants. The ECO partition is the ORFS variant eco of mshr_bank, the ECO top the variant eco of
# purchasel_mshr.

.PHONY: layout-bank-eco views-eco layout-top-eco

ECO_BANK_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/eco
ECO_BANK_VIEWS = $(FLOW_WORK)/mshr_bank/views_eco
ECO_TOP_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/eco
ECO_BANK_BASE_SIGNOFF = $(CURDIR)/build/signoff/mshr_bank_base

# The partition: the functional edit on the routed base, then a repair round
# Round 1 (variant eco_edit) places the edit's cells with every base cell locked and routes every
# signal net again from its guide: its incremental route in run 021 kept 532 violations through 60
# passes in the lookup array, 226 of them between clock wires that it had read in routed and the
# supply rails. The edit copies the ECO netlist's cones as synthesized, before any buffering, so one
# of its inverters drove 102 loads at 1.6 ns of slew and the worst path missed by 1.3 ns (run 022).
# Round 2 (variant eco, which holds the ECO netlist of eco-synth) therefore repairs slew, setup and
# hold on sign-off's parasitics of round 1, with the clock tree left as it is, and routes the nets it
# changed. It repairs slew and setup by sizing alone and keeps every base cell where it stands, since
# the frozen placement allows no moved cell and the limit of 250 counts each added one; in run 023,
# buffering added 68 cells and legalizing upsized cells moved 41.
ECO_EDIT_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/eco_edit
ECO_EDIT_SIGNOFF = $(CURDIR)/build/signoff/mshr_bank_eco_edit
layout-bank-eco: layout-bank eco-synth eco-edit-check
	@stamp=$(ECO_EDIT_RESULTS)/6_final.inputs; \
	hash=$$(cat $(FLOW_BANK_RESULTS)/6_final.odb $(ECO_EDIT_TCL) $(ECO_SYNTH) flow/common/eco_route.tcl \
	  flow/common/repair.tcl mk/eco_route.mk | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(ECO_EDIT_RESULTS)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "layout-bank-eco: the base partition and the edit are unchanged, round 1 stands"; \
	else \
	  rm -f $$stamp && \
	  signoff run signoff/mshr_bank.toml --only parasitics --out $(ECO_BANK_BASE_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-round ECO_LEVEL=mshr_bank ECO_SOURCE_VARIANT=$(FLOW_BANK_VARIANT) \
	    ECO_VARIANT=eco_edit ECO_PARASITICS=$(ECO_BANK_BASE_SIGNOFF)/parasitics ECO_ROUND_EDIT=$(ECO_EDIT_TCL) \
	    ECO_REPAIR_CLOCK=0 ECO_REPAIR_DESIGN=0 ECO_REPAIR_SETUP=0 ECO_REPAIR_HOLD=0 ECO_REROUTE=all && \
	  echo $$hash > $$stamp; \
	fi
	@stamp=$(ECO_BANK_RESULTS)/6_final.inputs; \
	hash=$$(cat $(ECO_EDIT_RESULTS)/6_1_fill.odb flow/common/eco_route.tcl flow/common/repair.tcl mk/eco_route.mk \
	  | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(ECO_BANK_RESULTS)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "layout-bank-eco: round 1 is unchanged, the ECO partition stands"; \
	else \
	  rm -f $$stamp && \
	  signoff run signoff/mshr_bank_eco.toml --only parasitics -D variant=eco_edit --out $(ECO_EDIT_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-round ECO_LEVEL=mshr_bank ECO_SOURCE_VARIANT=eco_edit ECO_SOURCE_STAGE=6_1_fill \
	    ECO_VARIANT=eco ECO_PARASITICS=$(ECO_EDIT_SIGNOFF)/parasitics ECO_REPAIR_CLOCK=0 \
	    ECO_REPAIR_DESIGN=size ECO_SETUP_SIZING=1 ECO_KEEP_PLACEMENT=1 \
	    ECO_SETUP_MARGIN=5 ECO_SLEW_MARGIN=10 ECO_HOLD_TARGET=3 && \
	  echo $$hash > $$stamp; \
	fi

# The ECO partition's views, one corner a session, from its final layout
views-eco: layout-bank-eco
	$(call flow-views,$(ECO_BANK_RESULTS),$(ECO_BANK_VIEWS),$(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mshr_bank/config.mk FLOW_VARIANT=eco,views-eco)

# The top: the base's closed layout around the ECO partition
# The requirements freeze the top for the ECO, and the partition keeps its pins and outline, so the
# top's routed layout is taken as it is. Its final report and GDS are written again with the ECO
# partition's views and GDS.
ECO_TOP_FLOW = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/purchasel_mshr/config.mk FLOW_VARIANT=eco \
  BANK_VIEWS=$(ECO_BANK_VIEWS) ADDITIONAL_GDS=$(ECO_BANK_RESULTS)/6_final.gds
# $(1) closed top's results, $(2) ECO top's results, $(3) ECO partition's results, $(4) its views,
# $(5) ORFS call of the ECO top's variant, $(6) target name
define eco-top-layout
	@stamp=$(2)/6_final.inputs; \
	hash=$$(cat $(1)/6_1_fill.odb $(3)/6_final.gds $(4)/6_final.sha256 | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(2)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "$(6): the closed top and the ECO partition are unchanged, the ECO top stands"; \
	else \
	  rm -f $$stamp && mkdir -p $(2) && rm -f $(2)/6_* && \
	  cp $(1)/6_1_fill.odb $(1)/6_1_fill.sdc $(1)/5_route.sdc $(2)/ && \
	  $(5) do-6_final.sdc do-6_report do-gds && \
	  echo $$hash > $$stamp; \
	fi
endef
layout-top-eco: layout-top-closed views-eco
	$(call eco-top-layout,$(TOP_CLOSURE_RESULTS),$(ECO_TOP_RESULTS),$(ECO_BANK_RESULTS),$(ECO_BANK_VIEWS),$(ECO_TOP_FLOW),layout-top-eco)
