# Own checks beside sign-off

CHECKS_DIR = $(CURDIR)/build/checks
CHECKS_THREADS ?= 4
CHECKS_RESULTS = $(CURDIR)/build/flow/results/asap7
CHECKS_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECKS_OPENROAD = openroad -no_init -no_splash -threads $(CHECKS_THREADS) -exit

# Expect a make target to fail and its log to hold a line
# $(1) target and variables, $(2) log, $(3) expected pattern, $(4) what the case shows
define checks_expect_failure
	@mkdir -p $(dir $(2))
	@if $(MAKE) --no-print-directory $(1) > $(2) 2>&1; then \
	  cat $(2); echo "CASE FAIL: the check passed $(4)"; exit 1; fi
	@grep -v '^make' $(2) | tail -n 12
	@grep -q -- $(3) $(2) || { echo "CASE FAIL: the check failed, but not on $(4)"; exit 1; }
	@echo "CASE PASS: the check fails on $(4)"
endef

# Cell models for every Vt
# The kit ships Verilog for RVT only. The LVT and SLVT copies rename the
# modules and leave out the UDPs, which the RVT files already define.
# Flop and latch outputs get 20 ps of delay, because with none a flop behind
# a clock buffer or gate takes its neighbour's new value in the same edge.
CHECKS_CELLS = $(CHECKS_DIR)/cells/asap7_cells.v
CHECKS_CELL_SOURCES = $(addprefix $(CHECKS_STDCELL)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)

$(CHECKS_CELLS): $(CHECKS_CELL_SOURCES) mk/checks.mk
	@mkdir -p $(dir $@)
	@for file in $(CHECKS_CELL_SOURCES); do [ -s $$file ] || { echo "missing $$file"; exit 1; }; done
	{ cat $(CHECKS_CELL_SOURCES); \
	  for flavor in L SL; do \
	    awk '/^primitive/ {skip = 1} !skip {print} /^endprimitive/ {skip = 0}' $(CHECKS_CELL_SOURCES) \
	      | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g"; \
	  done; } | sed -E 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.02 (\2, \3);/' > $@.tmp
	@delayed=$$(grep -c 'buf #0.02 (QN\?, int_fwire_IQ' $@.tmp); \
	  echo "cell models: $$(grep -c '^module' $@.tmp) cells, $$delayed flop and latch outputs delayed"; \
	  [ $$delayed -gt 0 ]
	mv $@.tmp $@

.PHONY: checks-cells
checks-cells: $(CHECKS_CELLS)

# Four-state reset run
# RESET_XCHECK_ON=netlist runs the synthesized top with the partition's
# netlist in place of the RTL.
RESET_XCHECK_ON ?= rtl
RESET_XCHECK_TOP_NETLIST ?= $(CHECKS_RESULTS)/purchasel_mshr/base/1_2_yosys.v
RESET_XCHECK_BANK_NETLIST ?= $(CHECKS_RESULTS)/mshr_bank/base/1_2_yosys.v
RESET_XCHECK_KIT_CELLS = $(CHECKS_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v $(CHECKS_STDCELL)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

.PHONY: reset-xcheck reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-layout reset-xcheck-case
reset-xcheck: reset-xcheck-$(RESET_XCHECK_ON)

reset-xcheck-rtl:
	scripts/reset_xcheck.sh rtl $(CHECKS_DIR)/reset_xcheck/rtl rtl "$(RESET_XCHECK_KIT_CELLS)"

reset-xcheck-netlist: $(CHECKS_CELLS) $(RESET_XCHECK_TOP_NETLIST) $(RESET_XCHECK_BANK_NETLIST)
	scripts/reset_xcheck.sh netlist $(CHECKS_DIR)/reset_xcheck/netlist \
	  $(RESET_XCHECK_TOP_NETLIST) $(RESET_XCHECK_BANK_NETLIST) $(CHECKS_CELLS)

# Run it on the stitched netlists that the scan shift writes from the databases
reset-xcheck-layout: scan-shift-write $(CHECKS_CELLS)
	scripts/reset_xcheck.sh netlist $(CHECKS_DIR)/reset_xcheck/layout \
	  $(CHECKS_DIR)/scan_shift/purchasel_mshr.v $(CHECKS_DIR)/scan_shift/mshr_bank.v $(CHECKS_CELLS)

# Take the reset off a read buffer's valid flop in a copy of the RTL
RESET_XCHECK_CASE = $(CHECKS_DIR)/cases/reset_lost
reset-xcheck-case:
	@rm -rf $(RESET_XCHECK_CASE) && mkdir -p $(RESET_XCHECK_CASE)
	cp -r rtl $(RESET_XCHECK_CASE)/rtl
	patch -s -d $(RESET_XCHECK_CASE) -p1 < tests/cases/reset_xcheck_lost_reset.patch
	$(call checks_expect_failure,reset-xcheck-case-run,$(RESET_XCHECK_CASE)/case.log,'mem_req_valid\[0\] is x',a valid flop without reset)

.PHONY: reset-xcheck-case-run
reset-xcheck-case-run:
	scripts/reset_xcheck.sh rtl $(RESET_XCHECK_CASE)/run $(RESET_XCHECK_CASE)/rtl "$(RESET_XCHECK_KIT_CELLS)"

# Scan shift through every chain, on the latest stitched database of each level
checks_latest = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift
SCAN_SHIFT_BANK_DB ?= $(call checks_latest,$(CHECKS_RESULTS)/mshr_bank/base)
# The top's final layout is the closure round's, where it has run
CHECKS_TOP_LAYOUT = $(if $(wildcard $(CHECKS_RESULTS)/purchasel_mshr/closure/6_final.odb),closure,base)
SCAN_SHIFT_TOP_DB ?= $(call checks_latest,$(CHECKS_RESULTS)/purchasel_mshr/$(CHECKS_TOP_LAYOUT))

.PHONY: scan-shift scan-shift-write scan-shift-case
scan-shift: scan-shift-write $(CHECKS_CELLS)
	CHECKS_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh simulate $(SCAN_SHIFT_DIR) \
	  $(SCAN_SHIFT_DIR)/purchasel_mshr.v $(SCAN_SHIFT_DIR)/mshr_bank.v $(SCAN_SHIFT_DIR)/chip.chains $(CHECKS_CELLS)

scan-shift-write:
	CHECKS_THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh write $(SCAN_SHIFT_DIR) \
	  "$(SCAN_SHIFT_BANK_DB)" "$(SCAN_SHIFT_TOP_DB)"

# Cut one chain in a copy of the top netlist and expect exactly that chain to fail
SCAN_SHIFT_CASE = $(CHECKS_DIR)/cases/scan_cut
scan-shift-case: scan-shift-write $(CHECKS_CELLS)
	@mkdir -p $(SCAN_SHIFT_CASE)
	sed -f tests/cases/scan_shift_cut_chain.sed $(SCAN_SHIFT_DIR)/purchasel_mshr.v > $(SCAN_SHIFT_CASE)/purchasel_mshr.v
	@if cmp -s $(SCAN_SHIFT_DIR)/purchasel_mshr.v $(SCAN_SHIFT_CASE)/purchasel_mshr.v; then \
	  echo "CASE FAIL: the cut changed nothing"; exit 1; fi
	$(call checks_expect_failure,scan-shift-case-run,$(SCAN_SHIFT_CASE)/case.log,'broken',a cut chain)
	@broken=$$(grep -c '^FAIL  chain .*broken' $(SCAN_SHIFT_CASE)/case.log); \
	  if [ $$broken -ne 1 ]; then echo "CASE FAIL: $$broken chains broken, one expected"; exit 1; fi

.PHONY: scan-shift-case-run
scan-shift-case-run:
	scripts/scan_shift.sh simulate $(SCAN_SHIFT_CASE)/run $(SCAN_SHIFT_CASE)/purchasel_mshr.v \
	  $(SCAN_SHIFT_DIR)/mshr_bank.v $(SCAN_SHIFT_DIR)/chip.chains $(CHECKS_CELLS)

# Flat timing across both levels
# FLAT_TIMING_SOURCE picks sign-off's extraction, the flow's routed
# databases, or placed databases with estimated parasitics (estimate). The
# default takes the first that exists and fails on an estimate.
FLAT_TIMING_SOURCE ?= auto

.PHONY: flat-timing flat-timing-case
flat-timing:
	FLAT_TIMING_SOURCE=$(FLAT_TIMING_SOURCE) CHECKS_THREADS=$(CHECKS_THREADS) tclsh scripts/flat_timing.tcl

# Leave the top's fast-corner SPEF out of a copy of sign-off's outputs
FLAT_TIMING_CASE = $(CHECKS_DIR)/cases/flat_missing
flat-timing-case:
	@rm -rf $(FLAT_TIMING_CASE) && mkdir -p $(FLAT_TIMING_CASE)/signoff
	@grep -v '^#' tests/cases/flat_timing_missing_spef.list | while read -r file; do \
	  mkdir -p $(FLAT_TIMING_CASE)/signoff/$$(dirname $$file); touch $(FLAT_TIMING_CASE)/signoff/$$file; done
	$(call checks_expect_failure,flat-timing FLAT_TIMING_SOURCE=signoff FLAT_TIMING_SIGNOFF_DIR=$(FLAT_TIMING_CASE)/signoff,$(FLAT_TIMING_CASE)/case.log,'missing .*purchasel_mshr/parasitics/FF.spef',a missing SPEF)

# Targets that sign-off and the floorplan check leave out
.PHONY: check-targets check-targets-case
check-targets:
	CHECKS_THREADS=$(CHECKS_THREADS) python3 scripts/check_targets.py

# Move the east partitions out to a 12 um channel in a copy of the top
TARGETS_CASE = $(CHECKS_DIR)/cases/wide_channel
TARGETS_CASE_SOURCE = $(call checks_latest,$(CHECKS_RESULTS)/purchasel_mshr/base)
check-targets-case:
	@mkdir -p $(TARGETS_CASE)
	CASE_SOURCE=$(TARGETS_CASE_SOURCE) CASE_DB=$(TARGETS_CASE)/$(notdir $(basename $(TARGETS_CASE_SOURCE)))_wide_channel.odb \
	  $(CHECKS_OPENROAD) tests/cases/targets_wide_channel.tcl > $(TARGETS_CASE)/make.log 2>&1 \
	  || { tail -n 5 $(TARGETS_CASE)/make.log; exit 1; }
	$(call checks_expect_failure,check-targets CHECK_TARGETS_TOP_DB=$(TARGETS_CASE)/$(notdir $(basename $(TARGETS_CASE_SOURCE)))_wide_channel.odb,$(TARGETS_CASE)/case.log,'^FAIL  channel north .*12.000 um',a 12 um channel)

# Run every own check, and every bad-input case
CHECKS_ALL = reset-xcheck-rtl reset-xcheck-netlist reset-xcheck-layout scan-shift flat-timing check-targets
CHECKS_CASES = reset-xcheck-case scan-shift-case flat-timing-case check-targets-case

# The checks that read layouts, on another revision's layouts
# Flat timing reads the revision's sign-off outputs through a folder of links named after the levels,
# so its sign-offs run first. make own-checks-eco builds or confirms the ECO layouts first;
# own-checks-eco-run checks what is built. own-checks-ready-run and own-checks-ready-eco-run do the
# same for the two revisions of release 1.1.
# $(1) name, $(2) partition variant, $(3) top variant, $(4) partition sign-off, $(5) top sign-off
layout_checks = $(MAKE) --no-print-directory own-checks-layouts-run LAYOUT_CHECKS_NAME=$(1) \
  LAYOUT_CHECKS_BANK=$(2) LAYOUT_CHECKS_TOP=$(3) LAYOUT_CHECKS_BANK_SIGNOFF=$(4) LAYOUT_CHECKS_TOP_SIGNOFF=$(5)
LAYOUT_CHECKS_DIR = $(CURDIR)/build/checks_$(LAYOUT_CHECKS_NAME)
LAYOUT_CHECKS_RESULTS = $(CHECKS_RESULTS)/mshr_bank/$(LAYOUT_CHECKS_BANK)/6_final.odb \
  $(CHECKS_RESULTS)/purchasel_mshr/$(LAYOUT_CHECKS_TOP)/6_final.odb
# The targets check reads the partition's views from CHECK_TARGETS_BANK_VIEWS (default: the base
# revision's); release 1.1's revisions pass their own. The ECO revision of release 1.0 keeps the base's.
# It reads the IR drop of the revision's sign-off reports through the folder of links.
LAYOUT_CHECKS_SIGNOFF = $(LAYOUT_CHECKS_DIR)/signoff
LAYOUT_CHECKS = CHECKS_DIR=$(LAYOUT_CHECKS_DIR) SCAN_SHIFT_BANK_DB=$(word 1,$(LAYOUT_CHECKS_RESULTS)) \
  SCAN_SHIFT_TOP_DB=$(word 2,$(LAYOUT_CHECKS_RESULTS)) CHECK_TARGETS_BANK_DB=$(word 1,$(LAYOUT_CHECKS_RESULTS)) \
  CHECK_TARGETS_TOP_DB=$(word 2,$(LAYOUT_CHECKS_RESULTS)) CHECK_TARGETS_WORK=$(LAYOUT_CHECKS_DIR)/targets \
  FLAT_TIMING_WORK=$(LAYOUT_CHECKS_DIR)/flat_timing FLAT_TIMING_SOURCE=signoff FLAT_TIMING_SIGNOFF_DIR=$(LAYOUT_CHECKS_SIGNOFF) \
  CHECK_TARGETS_SIGNOFF_DIR=$(LAYOUT_CHECKS_SIGNOFF)
.PHONY: own-checks-eco own-checks-eco-run own-checks-ready-run own-checks-ready-eco-run own-checks-layouts-run
own-checks-eco: layout-top-eco
	@$(MAKE) --no-print-directory own-checks-eco-run
own-checks-eco-run:
	@$(call layout_checks,eco,eco,eco,mshr_bank-eco,purchasel_mshr-eco)
own-checks-ready-run:
	@$(call layout_checks,ready,ready,ready_final,mshr_bank-ready,purchasel_mshr-ready) \
	  CHECK_TARGETS_BANK_VIEWS=$(FLOW_WORK)/mshr_bank/views_ready
own-checks-ready-eco-run:
	@$(call layout_checks,ready_eco,ready_eco,ready_eco,mshr_bank-ready_eco,purchasel_mshr-ready_eco) \
	  CHECK_TARGETS_BANK_VIEWS=$(FLOW_WORK)/mshr_bank/views_ready_eco
own-checks-layouts-run:
	@for file in $(LAYOUT_CHECKS_RESULTS); do test -s $$file || { echo "no layout $$file"; echo "own-checks-$(LAYOUT_CHECKS_NAME) FAIL"; exit 1; }; done
	@rm -rf $(LAYOUT_CHECKS_SIGNOFF) && mkdir -p $(LAYOUT_CHECKS_SIGNOFF)
	@ln -s $(CURDIR)/build/signoff/$(LAYOUT_CHECKS_BANK_SIGNOFF) $(LAYOUT_CHECKS_SIGNOFF)/mshr_bank
	@ln -s $(CURDIR)/build/signoff/$(LAYOUT_CHECKS_TOP_SIGNOFF) $(LAYOUT_CHECKS_SIGNOFF)/purchasel_mshr
	@failed=""; \
	for target in reset-xcheck-layout scan-shift flat-timing check-targets; do \
	  echo "== $$target on the $(LAYOUT_CHECKS_NAME) revision"; \
	  $(MAKE) --no-print-directory $$target $(LAYOUT_CHECKS) || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "own-checks-$(LAYOUT_CHECKS_NAME) FAIL:$$failed"; exit 1; fi; \
	echo "own-checks-$(LAYOUT_CHECKS_NAME) PASS"

# The layouts are built or confirmed first; the -run targets check what is built. Flat timing reads
# sign-off's extraction where it exists, so make signoff runs the checks after both sign-offs.
.PHONY: own-checks own-checks-run own-check-cases own-check-cases-run
own-checks own-check-cases: layout-top-closed
	@$(MAKE) --no-print-directory $@-run

own-checks-run own-check-cases-run:
	@failed=""; \
	for target in $(if $(filter own-checks-run,$@),$(CHECKS_ALL),$(CHECKS_CASES)); do \
	  echo "== $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "$(@:-run=) FAIL:$$failed"; exit 1; fi; \
	echo "$(@:-run=) PASS"
