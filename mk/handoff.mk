# Hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF and SDC

# Revision and folders
# Each revision's routed results sit in the ORFS variant of its name: base
# and eco for release 1.0, ready (the ECO-ready base) and ready_eco (its
# metal-only ECO) for release 1.1. The hand-off builds or confirms the
# revision's layouts and views first, then only reads FLOW_WORK.
HANDOFF_REVISION ?= base
HANDOFF_DIR ?= $(CURDIR)/build/handoff
HANDOFF_THREADS ?= $(FLOW_THREADS)
HANDOFF_CORNERS = slow typical fast
HANDOFF_MODES = func shift
HANDOFF_OUT = $(HANDOFF_DIR)/$(HANDOFF_REVISION)
HANDOFF_WORK = $(HANDOFF_DIR)/work/$(HANDOFF_REVISION)
HANDOFF_BANK_OUT = $(HANDOFF_OUT)/mshr_bank
HANDOFF_TOP_OUT = $(HANDOFF_OUT)/purchasel_mshr
HANDOFF_BANK_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/$(HANDOFF_REVISION)
# Each revision's top layout
HANDOFF_TOP_VARIANT_base = closure
HANDOFF_TOP_VARIANT_eco = eco
HANDOFF_TOP_VARIANT_ready = ready_final
HANDOFF_TOP_VARIANT_ready_eco = ready_eco
HANDOFF_TOP_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/$(HANDOFF_TOP_VARIANT_$(HANDOFF_REVISION))

# Partition views that each revision's top is built around
HANDOFF_BANK_VIEWS_base = $(FLOW_WORK)/mshr_bank/views
HANDOFF_BANK_VIEWS_eco = $(FLOW_WORK)/mshr_bank/views_eco
HANDOFF_BANK_VIEWS_ready = $(FLOW_WORK)/mshr_bank/views_ready
HANDOFF_BANK_VIEWS_ready_eco = $(FLOW_WORK)/mshr_bank/views_ready_eco
HANDOFF_BANK_VIEWS ?= $(HANDOFF_BANK_VIEWS_$(HANDOFF_REVISION))

# Targets that build each revision's layouts and partition views
HANDOFF_LAYOUTS_base = views-final layout-top-closed
HANDOFF_LAYOUTS_eco = views-eco layout-top-eco
HANDOFF_LAYOUTS_ready = views-bank-ready layout-top-ready
HANDOFF_LAYOUTS_ready_eco = views-bank-ready-eco layout-top-ready-eco

# ORFS sessions on the finished results
# RESULTS_DIR points at the finished results, which the sessions only read.
# Logs, objects and the extractor's side file go to the hand-off's work
# folder. The top reads the partition views of its revision, and its typical
# corner, which its flow never loads, gets the partition's typical view.
HANDOFF_ORFS = cd $(HANDOFF_WORK) && $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(HANDOFF_WORK) NUM_CORES=$(HANDOFF_THREADS) FLOW_VARIANT=$(HANDOFF_REVISION) \
  OPENROAD_EXE=$(shell command -v openroad) OPENSTA_EXE=$(shell command -v sta)
HANDOFF_BANK = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mshr_bank/config.mk \
  RESULTS_DIR=$(HANDOFF_BANK_RESULTS) LOG_DIR=$(HANDOFF_WORK)/logs/mshr_bank
HANDOFF_TOP = $(HANDOFF_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/purchasel_mshr/config.mk \
  RESULTS_DIR=$(HANDOFF_TOP_RESULTS) LOG_DIR=$(HANDOFF_WORK)/logs/purchasel_mshr \
  BANK_VIEWS=$(HANDOFF_BANK_VIEWS) \
  'TYPICAL_LIB_FILES=$$(TC_NLDM_LIB_FILES) $$(MACRO_LIBS) $(HANDOFF_BANK_VIEWS)/mshr_bank_typical.lib'

HANDOFF_MANIFEST = python3 $(CURDIR)/scripts/handoff_manifest.py --revision $(HANDOFF_REVISION) \
  --flow-work $(FLOW_WORK) --bank-views $(HANDOFF_BANK_VIEWS) \
  --top-variant $(HANDOFF_TOP_VARIANT_$(HANDOFF_REVISION)) $(HANDOFF_OUT)

.PHONY: handoff handoff-inputs handoff-bank handoff-top handoff-manifest handoff-case

# Write both levels' views of one revision, then its manifest
handoff: handoff-top
	$(HANDOFF_MANIFEST)

handoff-manifest:
	$(HANDOFF_MANIFEST)

# Stop unless the revision's routed results are finished
# The partition's views must be the ones that its build wrote from this
# final layout, as the stamp beside them records.
HANDOFF_INPUTS = $(addprefix $(HANDOFF_BANK_RESULTS)/,6_final.odb 6_final.gds 6_final.v) \
  $(addprefix $(HANDOFF_BANK_VIEWS)/,6_final.sha256 mshr_bank.lef $(HANDOFF_CORNERS:%=mshr_bank_%.lib)) \
  $(addprefix $(HANDOFF_TOP_RESULTS)/,6_final.odb 6_final.gds 6_final.v 6_final.spef)

handoff-inputs: $(HANDOFF_LAYOUTS_$(HANDOFF_REVISION))
	@case "$(HANDOFF_REVISION)" in base|eco|ready|ready_eco) ;; \
	  *) echo "HANDOFF FAIL: HANDOFF_REVISION is base, eco, ready or ready_eco, not $(HANDOFF_REVISION)"; exit 1;; esac
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: missing $$file"; missing=1; }; \
	done; \
	if [ $$missing -ne 0 ]; then \
	  echo "HANDOFF FAIL: the $(HANDOFF_REVISION) revision is not built in $(FLOW_WORK) (make signoff builds it)"; exit 1; fi
	@stamp=$$(cat $(HANDOFF_BANK_VIEWS)/6_final.sha256); \
	hash=$$(sha256sum < $(HANDOFF_BANK_RESULTS)/6_final.odb | cut -d ' ' -f 1); \
	if [ "$$stamp" != "$$hash" ]; then \
	  echo "HANDOFF FAIL: the views in $(HANDOFF_BANK_VIEWS) were not written from $(HANDOFF_BANK_RESULTS)/6_final.odb"; exit 1; fi
	@echo "handoff: the $(HANDOFF_REVISION) revision is finished in $(FLOW_WORK), partition views of 6_final.odb $$(cut -c 1-12 $(HANDOFF_BANK_VIEWS)/6_final.sha256)"

# Collect the partition's layout and views from its own build, then write its SPEF and SDC
handoff-bank: handoff-inputs
	rm -rf $(HANDOFF_BANK_OUT) $(HANDOFF_OUT)/manifest.toml
	mkdir -p $(HANDOFF_BANK_OUT) $(HANDOFF_WORK)/logs/mshr_bank
	cp $(HANDOFF_BANK_RESULTS)/6_final.gds $(HANDOFF_BANK_OUT)/mshr_bank.gds
	cp $(HANDOFF_BANK_RESULTS)/6_final.v $(HANDOFF_BANK_OUT)/mshr_bank.v
	cp $(HANDOFF_BANK_VIEWS)/mshr_bank.lef $(HANDOFF_CORNERS:%=$(HANDOFF_BANK_VIEWS)/mshr_bank_%.lib) $(HANDOFF_BANK_OUT)/
	$(HANDOFF_BANK) run RUN_SCRIPT=$(CURDIR)/scripts/write_spef.tcl RUN_LOG_NAME_STEM=spef \
	  HANDOFF_LEVEL_DIR=$(HANDOFF_BANK_OUT) HANDOFF_CORNERS='$(HANDOFF_CORNERS)'
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_BANK) run RUN_SCRIPT=$(CURDIR)/scripts/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_LEVEL_DIR=$(HANDOFF_BANK_OUT) HANDOFF_MODE=$$mode CORNERS='$(HANDOFF_CORNERS)' || exit 1; \
	done

# Write the top's abstract and Liberty, one corner a session, then its SPEF and SDC
# The views go to the work folder first, since the session also leaves its
# clock insertion figures there.
handoff-top: handoff-bank
	rm -rf $(HANDOFF_TOP_OUT) $(HANDOFF_WORK)/views
	mkdir -p $(HANDOFF_TOP_OUT) $(HANDOFF_WORK)/logs/purchasel_mshr
	cp $(HANDOFF_TOP_RESULTS)/6_final.gds $(HANDOFF_TOP_OUT)/purchasel_mshr.gds
	cp $(HANDOFF_TOP_RESULTS)/6_final.v $(HANDOFF_TOP_OUT)/purchasel_mshr.v
	$(HANDOFF_TOP) views VIEW_SOURCE=6_final VIEW_DIR=$(HANDOFF_WORK)/views
	cp $(HANDOFF_WORK)/views/purchasel_mshr.lef $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/views/purchasel_mshr_%.lib) \
	  $(HANDOFF_TOP_OUT)/
	$(HANDOFF_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/write_spef.tcl RUN_LOG_NAME_STEM=spef \
	  HANDOFF_LEVEL_DIR=$(HANDOFF_TOP_OUT) HANDOFF_CORNERS='$(HANDOFF_CORNERS)'
	for mode in $(HANDOFF_MODES); do \
	  $(HANDOFF_TOP) run RUN_SCRIPT=$(CURDIR)/scripts/write_sdc.tcl RUN_LOG_NAME_STEM=sdc_$$mode \
	    HANDOFF_LEVEL_DIR=$(HANDOFF_TOP_OUT) HANDOFF_MODE=$$mode CORNERS='$(HANDOFF_CORNERS)' || exit 1; \
	done

# Empty one view in a linked copy of the hand-off and expect the manifest to fail
HANDOFF_CASE = $(HANDOFF_DIR)/cases/empty_view
handoff-case: handoff
	@rm -rf $(HANDOFF_CASE)
	@for level in mshr_bank purchasel_mshr; do \
	  mkdir -p $(HANDOFF_CASE)/$$level; \
	  for file in $(HANDOFF_OUT)/$$level/*; do if [ -e $$file ]; then ln -s $$file $(HANDOFF_CASE)/$$level/; fi; done; \
	done
	@rm -f $(HANDOFF_CASE)/purchasel_mshr/purchasel_mshr_fast.spef
	@touch $(HANDOFF_CASE)/purchasel_mshr/purchasel_mshr_fast.spef
	$(call checks_expect_failure,handoff-manifest HANDOFF_OUT=$(HANDOFF_CASE),$(HANDOFF_CASE)/case.log,'^FAIL  purchasel_mshr: empty .*purchasel_mshr_fast.spef',an empty SPEF)
