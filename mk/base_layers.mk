# Base layers of two GDS revisions

GDS_BASE_RESULTS = $(CURDIR)/build/flow/results/asap7/mshr_bank
GDS_BASE_A ?= $(GDS_BASE_RESULTS)/base/6_final.gds
GDS_BASE_B ?= $(GDS_BASE_RESULTS)/eco/6_final.gds
GDS_BASE_TOP ?=
GDS_BASE_THREADS ?= 2
GDS_BASE_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_BASE_DIR = $(CURDIR)/build/checks/base_layers

# Compare every layer below M1, which a metal-only revision must keep
.PHONY: gds-base-layers gds-base-layers-case
gds-base-layers:
	$(GDS_BASE_PYTHON) scripts/gds_base_layers.py --threads $(GDS_BASE_THREADS) \
	  $(if $(GDS_BASE_TOP),--top $(GDS_BASE_TOP)) $(GDS_BASE_A) $(GDS_BASE_B)

# Move one standard cell by one site in a copy of revision A
# Every reported location must lie in the area the cell swept, and an
# unchanged copy written by the same writer must pass.
GDS_BASE_CASE = $(GDS_BASE_DIR)/cases/move_cell
gds-base-layers-case:
	@rm -rf $(GDS_BASE_CASE) && mkdir -p $(GDS_BASE_CASE)
	$(GDS_BASE_PYTHON) tests/cases/gds_move_cell.py $(GDS_BASE_A) $(GDS_BASE_CASE)/copy.gds \
	  $(GDS_BASE_CASE)/moved.gds $(GDS_BASE_CASE)/moved.box
	@if ! $(MAKE) --no-print-directory gds-base-layers GDS_BASE_B=$(GDS_BASE_CASE)/copy.gds \
	  > $(GDS_BASE_CASE)/copy.log 2>&1; then \
	  cat $(GDS_BASE_CASE)/copy.log; echo "CASE FAIL: the check fails on an unchanged copy"; exit 1; fi
	@tail -n 1 $(GDS_BASE_CASE)/copy.log
	$(call checks_expect_failure,gds-base-layers GDS_BASE_B=$(GDS_BASE_CASE)/moved.gds,$(GDS_BASE_CASE)/case.log,'^GDS BASE LAYERS FAIL',a standard cell moved by one site)
	@awk 'NR == FNR {left = $$1; bottom = $$2; right = $$3; top = $$4; next} \
	  / at \(/ {sub(/.* at \(/, ""); gsub(/[(),]/, " "); split($$0, xy, " "); \
	    if (xy[1] >= left - 0.001 && xy[1] <= right + 0.001 && xy[2] >= bottom - 0.001 && xy[2] <= top + 0.001) inside++; \
	    else {outside++; print "outside the moved cell: (" xy[1] ", " xy[2] ")"}} \
	  END {printf "%d locations in the moved cell, %d outside\n", inside, outside; exit !(inside > 0 && outside == 0)}' \
	  $(GDS_BASE_CASE)/moved.box $(GDS_BASE_CASE)/case.log \
	  || { echo "CASE FAIL: the check does not name the moved cell"; exit 1; }
	@echo "CASE PASS: the check names the moved cell"

# Release 1.1: the metal-only ECO revision against the ECO-ready base, at both levels
# The top's GDS holds the partition's, so its comparison covers the partition's cells in every copy.
.PHONY: gds-base-layers-1.1
gds-base-layers-1.1:
	$(MAKE) --no-print-directory gds-base-layers GDS_BASE_A=$(GDS_BASE_RESULTS)/ready/6_final.gds \
	  GDS_BASE_B=$(GDS_BASE_RESULTS)/ready_eco/6_final.gds
	$(MAKE) --no-print-directory gds-base-layers \
	  GDS_BASE_A=$(CURDIR)/build/flow/results/asap7/purchasel_mshr/ready_final/6_final.gds \
	  GDS_BASE_B=$(CURDIR)/build/flow/results/asap7/purchasel_mshr/ready_eco/6_final.gds
