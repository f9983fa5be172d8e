# Metal-only ECO edit on the ECO-ready base partition
#
# The generator maps every new cell of the edit onto an unused ready_ or spare_ cell of the ready
# variant and retires the routed cells that the edit leaves without a load where they stand, so the
# edit adds, removes and moves no cell. eco-edit-ready-check proves it as eco-edit-check does, with
# the unused pool cells left out of the edited netlist's cut.

ECO_READY_DB ?= $(FLOW_WORK)/results/asap7/mshr_bank/$(READY_VARIANT)/6_final.odb
ECO_READY_DIR := $(ECO_DIR)/edit_ready
ECO_READY_POOL = --pool-cells 'ready_*' --pool-cells 'spare_*' --tie-cells 'spare_tie_*' --tie-loads 8
ECO_READY_CUT = --unused 'ready_*' --unused 'spare_*'

# Function left out of the pool in the failing case
ECO_READY_FAULT_FUNCTION := NAND2

.PHONY: eco-edit-ready eco-edit-ready-check eco-edit-ready-fault eco-edit-ready-folder
eco-edit-ready eco-edit-ready-check eco-edit-ready-fault: ECO_START_DB = $(ECO_READY_DB)

eco-edit-ready: eco-generic $(ECO_PATCH_NETLIST) eco-synth layout-bank-ready
	$(call eco_edit,$(ECO_READY_DIR),--pool $(ECO_READY_DIR)/placement.tsv $(ECO_READY_POOL),$(ECO_READY_DIR)/placement.tsv)

eco-edit-ready-check: eco-edit-ready
	$(call eco_check,$(ECO_READY_DIR),$(ECO_READY_CUT))

# Leave one function out of the pool and expect the generator to stop on the shortfall
eco-edit-ready-fault: eco-generic $(ECO_PATCH_NETLIST) eco-synth layout-bank-ready
	@rm -rf $(ECO_READY_DIR)/fault && mkdir -p $(ECO_READY_DIR)/fault
	@echo "writing the metal-only edit with every $(ECO_READY_FAULT_FUNCTION) cell left out of the pool"
	@if $(MAKE) --no-print-directory eco-edit-ready-folder ECO_START_DB=$(ECO_START_DB) \
	      ECO_READY_FOLDER=$(ECO_READY_DIR)/fault \
	      ECO_READY_EXTRA="--pool-exclude '$(ECO_READY_FAULT_FUNCTION)x*'" > $(ECO_READY_DIR)/fault/generator.log 2>&1; then \
	  echo "CASE FAIL: the generator wrote an edit from a pool without $(ECO_READY_FAULT_FUNCTION)"; exit 1; \
	fi
	@grep 'the pool lacks' $(ECO_READY_DIR)/fault/generator.log | sed 's/^/  /'
	@grep -q "the pool lacks .*$(ECO_READY_FAULT_FUNCTION) needs" $(ECO_READY_DIR)/fault/generator.log \
	  || { tail -n 5 $(ECO_READY_DIR)/fault/generator.log; echo "CASE FAIL: the generator stopped before the pool check"; exit 1; }
	@test ! -e $(ECO_READY_DIR)/fault/mshr_bank_edit.tcl \
	  || { echo "CASE FAIL: the generator left an edit behind"; exit 1; }
	@echo "CASE PASS: the generator names the $(ECO_READY_FAULT_FUNCTION) shortfall and writes no edit"

eco-edit-ready-folder:
	$(call eco_edit,$(ECO_READY_FOLDER),--pool $(ECO_READY_FOLDER)/placement.tsv $(ECO_READY_POOL) $(ECO_READY_EXTRA),$(ECO_READY_FOLDER)/placement.tsv)

# Metal-only ECO on the ECO-ready base (release 1.1 ECO revision)
# Round 1 (variant ready_eco_edit) applies the metal-only edit of make eco-edit-ready to the ready
# partition's final layout, fill included, and routes every signal net again from its guide. Routing
# only the 611 nets that it touched kept 302 violations through 60 passes, 259 of them spacing between
# untouched clock wires and the supply rails, as in release 1.0's round 1 (run 030). Round 2 (variant
# ready_eco) takes hold buffers from the spare pool on round 1's extraction and routes every net again
# too: routing only the 9 nets of its four buffers met 273 violations of the same kind. Neither round
# adds, removes, moves or resizes a cell, and neither fills again.
READY_ECO_EDIT_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/ready_eco_edit
READY_ECO_RESULTS = $(FLOW_WORK)/results/asap7/mshr_bank/ready_eco
READY_BASE_SIGNOFF = $(CURDIR)/build/signoff/mshr_bank_ready_base
READY_EDIT_SIGNOFF = $(CURDIR)/build/signoff/mshr_bank_ready_eco_edit
READY_ROUND = ECO_LEVEL=mshr_bank ECO_METAL_ONLY=1 ECO_REPAIR_CLOCK=0 ECO_REPAIR_DESIGN=0 ECO_REPAIR_SETUP=0

.PHONY: layout-bank-ready-eco
layout-bank-ready-eco: layout-bank-ready eco-synth eco-edit-ready-check
	@stamp=$(READY_ECO_EDIT_RESULTS)/6_final.inputs; \
	hash=$$(cat $(READY_BANK_RESULTS)/6_final.odb $(ECO_READY_DIR)/mshr_bank_edit.tcl flow/common/eco_route.tcl \
	  flow/common/repair.tcl mk/eco_route.mk | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(READY_ECO_EDIT_RESULTS)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "layout-bank-ready-eco: the ready partition and the edit are unchanged, round 1 stands"; \
	else \
	  rm -f $$stamp && \
	  signoff run signoff/mshr_bank_ready.toml --only parasitics --out $(READY_BASE_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-round $(READY_ROUND) ECO_SOURCE_VARIANT=$(READY_VARIANT) \
	    ECO_SOURCE_STAGE=6_1_fill ECO_VARIANT=ready_eco_edit ECO_PARASITICS=$(READY_BASE_SIGNOFF)/parasitics \
	    ECO_ROUND_EDIT=$(ECO_READY_DIR)/mshr_bank_edit.tcl ECO_REPAIR_HOLD=0 ECO_REROUTE=all && \
	  echo $$hash > $$stamp; \
	fi
	@stamp=$(READY_ECO_RESULTS)/6_final.inputs; \
	hash=$$(cat $(READY_ECO_EDIT_RESULTS)/6_1_fill.odb flow/common/eco_route.tcl flow/common/repair.tcl mk/eco_route.mk \
	  | sha256sum | cut -d ' ' -f 1); \
	if [ -s $(READY_ECO_RESULTS)/6_final.gds ] && [ -e $$stamp ] && [ "$$(cat $$stamp)" = "$$hash" ]; then \
	  echo "layout-bank-ready-eco: round 1 is unchanged, the ECO partition stands"; \
	else \
	  rm -f $$stamp && \
	  signoff run signoff/mshr_bank_ready_eco.toml --only parasitics -D variant=ready_eco_edit --out $(READY_EDIT_SIGNOFF) && \
	  $(MAKE) --no-print-directory eco-round $(READY_ROUND) ECO_SOURCE_VARIANT=ready_eco_edit \
	    ECO_SOURCE_STAGE=6_1_fill ECO_VARIANT=ready_eco ECO_PARASITICS=$(READY_EDIT_SIGNOFF)/parasitics \
	    ECO_REPAIR_HOLD=1 ECO_HOLD_TARGET=3 ECO_REROUTE=all && \
	  echo $$hash > $$stamp; \
	fi

# The metal-only ECO partition's views, one corner a session, from its final layout
READY_ECO_BANK_VIEWS = $(FLOW_WORK)/mshr_bank/views_ready_eco
.PHONY: views-bank-ready-eco layout-top-ready-eco
views-bank-ready-eco: layout-bank-ready-eco
	$(call flow-views,$(READY_ECO_RESULTS),$(READY_ECO_BANK_VIEWS),$(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/mshr_bank/config.mk FLOW_VARIANT=ready_eco,views-bank-ready-eco)

# The ECO top of release 1.1: the ECO-ready top's final layout (ready_final) around the metal-only ECO partition
# As in release 1.0, the requirements freeze the top for the ECO and the partition keeps its pins and
# outline, so the top's routed layout is taken as it is, and only its final report and GDS are written
# again with the ECO partition's views and GDS. No top cell or wire changes.
READY_ECO_TOP_RESULTS = $(FLOW_WORK)/results/asap7/purchasel_mshr/ready_eco
READY_ECO_TOP_FLOW = $(FLOW_ORFS) DESIGN_CONFIG=$(CURDIR)/flow/purchasel_mshr/config.mk FLOW_VARIANT=ready_eco \
  BANK_VIEWS=$(READY_ECO_BANK_VIEWS) ADDITIONAL_GDS=$(READY_ECO_RESULTS)/6_final.gds
layout-top-ready-eco: layout-top-ready views-bank-ready-eco
	$(call eco-top-layout,$(READY_TOP_FINAL_RESULTS),$(READY_ECO_TOP_RESULTS),$(READY_ECO_RESULTS),$(READY_ECO_BANK_VIEWS),$(READY_ECO_TOP_FLOW),layout-top-ready-eco)
