# Physical flow

FLOW_WORK = $(CURDIR)/build/flow
# Eight threads a flow, so that make -j 2 signoff uses the machine's 15 cores. The layouts do not depend
# on it: the clean build of run 026 at 8 threads and a clean build at 4 gave the same routed partition,
# ECO partition and top route.
FLOW_THREADS ?= 8

# The platform sets DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Run ORFS one goal at a time, also under make -j: its do- goals carry no order, and with make -j 2
# do-gds read 6_final.def before do-6_report had written it (run 026).
FLOW_ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
  WORK_HOME=$(FLOW_WORK) NUM_CORES=$(FLOW_THREADS) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  OPENROAD_EXE=$(shell command -v openroad) \
  OPENSTA_EXE=$(shell command -v sta) \
  YOSYS_EXE=$(shell command -v yosys)
# Each level keeps its own ORFS variant, so that a trial of one level leaves
# the other's results alone
FLOW_BANK_VARIANT ?= base
FLOW_TOP_VARIANT ?= base
# A variant may add settings and the scripts that its placement and tree stages read
FLOW_BANK_SETTINGS ?=
FLOW_BANK_PLACE_FILES ?=
FLOW_BANK_CTS_FILES ?=
FLOW_TOP_SETTINGS ?=
FLOW_TOP_PLACE_FILES ?=
FLOW_BANK = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mshr_bank/config.mk FLOW_VARIANT=$(FLOW_BANK_VARIANT) $(FLOW_BANK_SETTINGS)
FLOW_TOP = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/purchasel_mshr/config.mk FLOW_VARIANT=$(FLOW_TOP_VARIANT) $(FLOW_TOP_SETTINGS)
FLOW_BANK_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/$(FLOW_BANK_VARIANT)
FLOW_TOP_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/$(FLOW_TOP_VARIANT)
FLOW_COMMON = $(CURDIR)/flow/common

# Remove a stage's database when the content of one of its scripts changed
# since it was built, so that ORFS runs again from there. ORFS itself tracks
# only dates, and only of the hook that it sources. The hash of the scripts
# is kept beside the database.
define flow-restart-from
	@mkdir -p $(1); stamp=$(1)/$(2).inputs; \
	hash=$$(cat $(3) | sha256sum | cut -d ' ' -f 1); \
	if [ -e $(1)/$(2).odb ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" != "$$hash" ]; then \
	  echo "scripts of $(2) changed: restart from $(2)"; rm -f $(1)/$(2).odb; \
	fi; \
	if [ ! -e $(1)/$(2).odb ] || [ ! -e $$stamp ]; then echo $$hash > $$stamp; fi
endef

# Restart each level from the stage whose scripts changed
# The settings and constraints count for the floorplan, so a changed
# setting rebuilds everything after synthesis.
define flow-restarts
	$(call flow-restart-from,$(1),2_1_floorplan,$(2)/config.mk $(FLOW_COMMON)/asap7.mk \
	  $(3) $(2)/pins.tcl $(2)/floorplan.tcl $(FLOW_COMMON)/pins.tcl $(FLOW_COMMON)/scan.tcl)
	$(call flow-restart-from,$(1),2_2_floorplan_macro,$(2)/macros.tcl $(FLOW_COMMON)/macros.tcl)
	$(call flow-restart-from,$(1),2_4_floorplan_pdn,$(2)/pdn.tcl)
	$(call flow-restart-from,$(1),3_3_place_gp,$(2)/place.tcl $(FLOW_COMMON)/scan.tcl $(FLOW_COMMON)/pins.tcl $(4))
	$(call flow-restart-from,$(1),4_1_cts,$(2)/cts.tcl $(2)/post_cts.tcl $(FLOW_COMMON)/cts.tcl \
	  $(wildcard $(2)/balance.tcl) $(5))
	$(call flow-restart-from,$(1),5_1_grt,$(wildcard $(2)/grt.tcl) $(FLOW_COMMON)/asap7.mk \
	  $(if $(wildcard $(2)/grt.tcl),$(FLOW_COMMON)/repair.tcl))
endef
# Restart a level by hand after a change to its settings, e.g.
# make restart-bank FROM=4_1_cts
restart-bank:
	rm -f $(FLOW_BANK_RESULTS)/$(FROM).odb
restart-top:
	rm -f $(FLOW_TOP_RESULTS)/$(FROM).odb
.PHONY: restart-bank restart-top

flow-bank-restarts = $(call flow-restarts,$(FLOW_BANK_RESULTS),$(CURDIR)/flow/mshr_bank,$(CURDIR)/constraints/mshr_bank.sdc,$(FLOW_BANK_PLACE_FILES),$(FLOW_BANK_CTS_FILES))
flow-top-restarts = $(call flow-restarts,$(FLOW_TOP_RESULTS),$(CURDIR)/flow/purchasel_mshr,$(CURDIR)/constraints/purchasel_mshr.sdc,$(FLOW_TOP_PLACE_FILES))

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank finish-bank ci-bank views-bank
.PHONY: synth-top floorplan-top place-top

# Partition
synth-bank:
	$(FLOW_BANK) synth
floorplan-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) floorplan
place-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) place
	$(FLOW_BANK) place-report

cts-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) cts
	$(FLOW_BANK) place-report REPORT_STAGE=4_cts

route-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) route
	$(FLOW_BANK) place-report REPORT_STAGE=5_route

finish-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) finish

# Run the partition through global placement and hold it to the flow's checks
ci-bank:
	$(flow-bank-restarts)
	$(FLOW_BANK) $(FLOW_BANK_RESULTS)/3_3_place_gp.odb
	$(FLOW_BANK) gp-checks

# Write the partition's abstract and timing views for the top
# The views come from the bank with its clock tree until the routed one
# exists. A variant's views may go to a folder of their own.
FLOW_VIEW_SOURCE ?= 4_cts
FLOW_BANK_VIEWS ?= $(FLOW_WORK)/mshr_bank/views
views-bank: $(FLOW_BANK_VIEWS)/mshr_bank.lef
$(FLOW_BANK_RESULTS)/%.odb:
	$(FLOW_BANK) $@
$(FLOW_BANK_VIEWS)/mshr_bank.lef: $(FLOW_BANK_RESULTS)/$(FLOW_VIEW_SOURCE).odb
	$(FLOW_BANK) views VIEW_SOURCE=$(FLOW_VIEW_SOURCE) VIEW_DIR=$(FLOW_BANK_VIEWS)

# Top
synth-top: views-bank
	$(FLOW_TOP) synth
floorplan-top: views-bank
	$(flow-top-restarts)
	$(FLOW_TOP) floorplan
place-top: views-bank
	$(flow-top-restarts)
	$(FLOW_TOP) place
	$(FLOW_TOP) place-report

# Floorplan and scan targets
FLOORPLAN_STAGE ?= 3_place
FLOORPLAN_CHECK = openroad -no_init -no_splash -exit $(CURDIR)/scripts/check_floorplan.tcl
.PHONY: check-floorplan-bank check-floorplan-top check-floorplan-case

check-floorplan-bank: $(FLOW_BANK_RESULTS)/$(FLOORPLAN_STAGE).odb
	FLOORPLAN_LEVEL=mshr_bank FLOORPLAN_DB=$(FLOW_BANK_RESULTS)/$(FLOORPLAN_STAGE).odb $(FLOORPLAN_CHECK)

check-floorplan-top: $(FLOW_TOP_RESULTS)/$(FLOORPLAN_STAGE).odb
	FLOORPLAN_LEVEL=purchasel_mshr FLOORPLAN_DB=$(FLOW_TOP_RESULTS)/$(FLOORPLAN_STAGE).odb $(FLOORPLAN_CHECK)

# Move a request pin to the north edge and expect the check to name it
check-floorplan-case: $(FLOW_BANK_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_WORK)/cases
	FLOORPLAN_SOURCE=$(FLOW_BANK_RESULTS)/3_3_place_gp.odb \
	  FLOORPLAN_DB=$(FLOW_WORK)/cases/pin_on_north_edge.odb \
	  openroad -no_init -no_splash -exit $(CURDIR)/tests/cases/floorplan_pin_on_north_edge.tcl
	set -o pipefail; FLOORPLAN_LEVEL=mshr_bank FLOORPLAN_DB=$(FLOW_WORK)/cases/pin_on_north_edge.odb \
	  $(FLOORPLAN_CHECK) | tee $(FLOW_WORK)/cases/pin_on_north_edge.log; \
	  if [ $$? -eq 0 ]; then echo "CASE FAIL: the check passed a pin on the north edge"; exit 1; fi
	grep -q "^FAIL  pin_edge .*req_valid (north)" $(FLOW_WORK)/cases/pin_on_north_edge.log
	@echo "CASE PASS: the check names req_valid on the north edge"

# Run the checks after global placement on faulty copies and expect each to fail
FLOW_GP_FAULTS = unclocked_flop:check_setup macro_outside_core:outside open_supply:unconnected
.PHONY: check-gp-cases
check-gp-cases: $(FLOW_BANK_RESULTS)/3_3_place_gp.odb
	@mkdir -p $(FLOW_WORK)/cases
	set -o pipefail; $(FLOW_BANK) gp-checks GP_CHECK_MODES=flow \
	  SDC_FILE=$(CURDIR)/tests/cases/gp_unmatched_constraint.sdc \
	  | tee $(FLOW_WORK)/cases/gp_unmatched_constraint.log; \
	  if [ $$? -eq 0 ]; then echo "CASE FAIL: an unmatched port passed"; exit 1; fi
	grep -q "^FAIL: constraints:.*req_vald" $(FLOW_WORK)/cases/gp_unmatched_constraint.log
	@for fault in $(FLOW_GP_FAULTS); do \
	  name=$${fault%%:*}; expected=$${fault##*:}; \
	  FAULT=$$name FAULT_SOURCE=$(FLOW_BANK_RESULTS)/3_3_place_gp.odb FAULT_DB=$(FLOW_WORK)/cases/$$name.odb \
	    openroad -no_init -no_splash -exit $(CURDIR)/tests/cases/gp_faults.tcl > $(FLOW_WORK)/cases/$$name.fault.log 2>&1 || exit 1; \
	  if $(FLOW_BANK) gp-checks GP_CHECK_MODES=flow GP_CHECK_DB=$(FLOW_WORK)/cases/$$name.odb \
	       > $(FLOW_WORK)/cases/$$name.log 2>&1; then \
	    echo "CASE FAIL: $$name passed the checks"; exit 1; fi; \
	  grep -q "^FAIL: .*$$expected" $(FLOW_WORK)/cases/$$name.log || { echo "CASE FAIL: $$name without $$expected"; exit 1; }; \
	  echo "CASE PASS: $$name fails on $$expected"; \
	done
	@echo "CASE PASS: unmatched constraint, unclocked flop, macro outside the core and open supply all fail"
