# Routed ECO round

# A round runs in an ORFS variant of its own, from the routed database of
# another variant of the same level, and times it with sign-off's parasitics
# of that database, e.g.
#   make eco-round ECO_LEVEL=mshr_bank ECO_VARIANT=hold
#   make eco-round ECO_VARIANT=edit ECO_ROUND_EDIT=edit.tcl ECO_REPAIR_HOLD=0
# The repairs (ECO_REPAIR_CLOCK, ECO_REPAIR_DESIGN, ECO_REPAIR_SETUP,
# ECO_REPAIR_HOLD) are on unless set to 0.
ECO_LEVEL ?= mshr_bank
ECO_SOURCE_VARIANT ?= base
# The source's routed database: 5_route of a flow's variant, 6_1_fill of an earlier round's
ECO_SOURCE_STAGE ?= 5_route
ECO_VARIANT ?= eco
ECO_PARASITICS ?= $(CURDIR)/build/signoff/$(ECO_LEVEL)/parasitics
ECO_ROUND_EDIT ?=
ECO_LEVEL_CONFIG = $(CURDIR)/flow/$(ECO_LEVEL)/config.mk
ECO_SOURCE_RESULTS = $(FLOW_WORK)/results/asap7/$(ECO_LEVEL)/$(ECO_SOURCE_VARIANT)
ECO_RESULTS = $(FLOW_WORK)/results/asap7/$(ECO_LEVEL)/$(ECO_VARIANT)
ECO_FLOW = $(FLOW_ORFS) DESIGN_CONFIG=$(ECO_LEVEL_CONFIG) FLOW_VARIANT=$(ECO_VARIANT)

# Sign-off names its corners by process, the flow by speed
ECO_SPEF = slow $(ECO_PARASITICS)/SS.spef fast $(ECO_PARASITICS)/FF.spef

.PHONY: eco-round
eco-round:
	@test -f $(ECO_LEVEL_CONFIG) || { echo "eco-round: no level $(ECO_LEVEL) in flow/"; exit 1; }
	@test "$(ECO_VARIANT)" != "$(ECO_SOURCE_VARIANT)" || { echo "eco-round: the round needs a variant of its own"; exit 1; }
	@for file in $(ECO_SOURCE_RESULTS)/$(ECO_SOURCE_STAGE).odb $(ECO_SOURCE_RESULTS)/$(ECO_SOURCE_STAGE).sdc $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef; do \
	  test -f $$file || { echo "eco-round: $$file is missing"; exit 1; }; \
	done
	@if [ -n "$(ECO_ROUND_EDIT)" ] && [ ! -f "$(ECO_ROUND_EDIT)" ]; then echo "eco-round: $(ECO_ROUND_EDIT) is missing"; exit 1; fi
	@echo "eco-round: $(ECO_LEVEL) from $(ECO_SOURCE_STAGE) of variant $(ECO_SOURCE_VARIANT) into variant $(ECO_VARIANT)"
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_*
	cp $(ECO_SOURCE_RESULTS)/$(ECO_SOURCE_STAGE).odb $(ECO_RESULTS)/5_route.odb
	cp $(ECO_SOURCE_RESULTS)/$(ECO_SOURCE_STAGE).sdc $(ECO_RESULTS)/5_route.sdc
	ECO_SPEF='$(ECO_SPEF)' ECO_EDIT_TCL='$(abspath $(ECO_ROUND_EDIT))' $(ECO_FLOW) eco-route
	$(ECO_FLOW) do-6_final.sdc do-6_report do-gds
