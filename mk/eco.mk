# ECO revision: patched copy of the RTL, its bench runs, its fault runs and its size

ECO_DIR := build/eco
ECO_PATCH := eco/rtl.patch
ECO_FAULTS := $(sort $(wildcard eco/faults/*.patch))
ECO_RUN := +test=late_merge
ECO_SWITCH := +eco
ECO_JOBS := 3

# The bench build of sim.mk, with fewer jobs
ECO_VERILATOR = $(subst -j 4 ,-j $(ECO_JOBS) ,$(subst --output-groups 4 ,--output-groups $(ECO_JOBS) ,$(SIM_VERILATOR)))

# Copy rtl/ into a folder and apply patches to it; an offset, fuzz or rejected hunk fails
# $(1) folder, $(2) patches in order
define eco_apply
	@rm -rf $(1)/rtl $(1)/patch.log
	@mkdir -p $(1)
	@cp -r rtl $(1)/rtl
	@for file in $(2); do \
	  echo "applying $$file to a copy of rtl/ in $(1)/rtl"; \
	  if ! (cd $(1) && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $(CURDIR)/$$file) \
	       > $(1)/patch.log 2>&1; then \
	    cat $(1)/patch.log; echo "$$file does not apply cleanly"; exit 1; \
	  fi; \
	  if grep -qi 'offset\|fuzz\|hunk\|reversed' $(1)/patch.log; then \
	    cat $(1)/patch.log; echo "$$file does not apply cleanly"; exit 1; \
	  fi; \
	  sed 's/^/  /' $(1)/patch.log; \
	done
endef

# Write the bench description of a patched copy: its RTL, and every run with the ECO switch plus the ECO run
# $(1) folder
define eco_design
	@jq --arg dir "$(1)/" --arg switch " $(ECO_SWITCH)" --arg run "$(ECO_RUN) $(ECO_SWITCH)" \
	  '.files |= map($$dir + .) | .bench.plusargs |= (map(. + $$switch) + [$$run])' \
	  $(SIM_DESIGN) > $(1)/purchasel_mshr.json
endef

.PHONY: eco-rtl eco-test eco-faults eco-patch eco-size

# Build the ECO revision's RTL
eco-rtl: $(ECO_DIR)/rtl.stamp

$(ECO_DIR)/rtl.stamp: $(ECO_PATCH) $(shell find rtl -type f) $(SIM_DESIGN)
	$(call eco_apply,$(ECO_DIR),$(ECO_PATCH))
	$(call eco_design,$(ECO_DIR))
	@touch $@

# Run every bench run and the ECO run on the ECO revision
eco-test: $(ECO_DIR)/rtl.stamp
	@$(MAKE) --no-print-directory test SIM_DIR=$(ECO_DIR)/sim SIM_DESIGN=$(ECO_DIR)/purchasel_mshr.json \
	  SIM_MODELS="$$(ls $(ECO_DIR)/rtl/models/*.sv | sort | tr '\n' ' ')" SIM_VERILATOR='$(ECO_VERILATOR)'

# Show that the ECO run fails on the base revision and on every fault patch of the ECO
eco-faults: $(ECO_DIR)/rtl.stamp
	@mkdir -p $(ECO_DIR)/faults
	@$(MAKE) --no-print-directory sim-build SIM_DIR=$(ECO_DIR)/faults/base SIM_VERILATOR='$(ECO_VERILATOR)'
	@for fault in $(ECO_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  $(MAKE) --no-print-directory eco-fault-build ECO_FAULT=$$fault ECO_FAULT_DIR=$(ECO_DIR)/faults/$$name || exit 1; \
	done
	@failed=0; \
	for name in base $(basename $(notdir $(ECO_FAULTS))); do \
	  log=$(ECO_DIR)/faults/$$name/late_merge.log; \
	  expected='^ERROR\|Assertion failed'; \
	  [ $$name = base ] && expected='expected it to merge late'; \
	  $(ECO_DIR)/faults/$$name/rtl/bench +verilator+seed+1 $(ECO_RUN) $(ECO_SWITCH) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  last=$$(grep -v '^- \|^$$' $$log | tail -n 1); \
	  if [ "$$last" = "BENCH PASS" ]; then \
	    echo "PASS  $$name: the ECO run passed, it must fail"; failed=1; \
	  elif ! grep -q "$$expected" $$log; then \
	    echo "ERROR $$name: the ECO run ended without failing a check: $$last"; failed=1; \
	  else \
	    echo "FAIL  $$name, as it must: $$last"; \
	    grep '^ERROR\|Assertion failed' $$log | head -n 3 | sed 's/^/      /'; \
	  fi; \
	done; \
	[ $$failed -eq 0 ] && echo "the ECO run failed on the base revision and on every fault"

.PHONY: eco-fault-build
eco-fault-build:
	$(call eco_apply,$(ECO_FAULT_DIR),$(ECO_PATCH) $(ECO_FAULT))
	$(call eco_design,$(ECO_FAULT_DIR))
	@$(MAKE) --no-print-directory sim-build SIM_DIR=$(ECO_FAULT_DIR) SIM_DESIGN=$(ECO_FAULT_DIR)/purchasel_mshr.json \
	  SIM_MODELS="$$(ls $(ECO_FAULT_DIR)/rtl/models/*.sv | sort | tr '\n' ' ')" SIM_VERILATOR='$(ECO_VERILATOR)'

# Write the patch again from an edited copy in build/eco/rtl
eco-patch:
	@test -d $(ECO_DIR)/rtl || { echo "no $(ECO_DIR)/rtl to take the patch from"; exit 1; }
	@rm -rf $(ECO_DIR)/diff && mkdir -p $(ECO_DIR)/diff/a $(ECO_DIR)/diff/b
	@cp -r rtl $(ECO_DIR)/diff/a/rtl && cp -r $(ECO_DIR)/rtl $(ECO_DIR)/diff/b/rtl
	@cd $(ECO_DIR)/diff && diff -Naur a/rtl b/rtl | sed -E 's/^(---|\+\+\+) ([^\t]*)\t.*/\1 \2/' > rtl.patch; \
	  test $${PIPESTATUS[0]} -le 1
	@if cmp -s $(ECO_DIR)/diff/rtl.patch $(ECO_PATCH); then echo "$(ECO_PATCH) is up to date"; \
	  else cp $(ECO_DIR)/diff/rtl.patch $(ECO_PATCH); echo "wrote $(ECO_PATCH)"; fi
	@echo "$(ECO_PATCH): $$(grep -c '^+[^+]' $(ECO_PATCH)) lines added, $$(grep -c '^-[^-]' $(ECO_PATCH)) removed"

# Synthesize the base and the ECO bank at the slow corner and compare cells and flops per unit
ECO_BANK_FILES = $(shell jq -r '.files[]' designs/mshr_bank.json)

eco-size: $(ECO_DIR)/rtl.stamp
	@mkdir -p $(ECO_DIR)/size
	@set -o pipefail; for revision in base eco; do \
	  root=$$([ $$revision = base ] && echo . || echo $(ECO_DIR)); \
	  files=""; for pattern in $(ECO_BANK_FILES); do files="$$files $$(ls $$root/$$pattern | sort)"; done; \
	  echo "synthesizing the $$revision bank"; \
	  ASAP7_LIB_DIR=$(FLOW_HOME)/platforms/asap7/lib/NLDM SIZE_FILES="$$files" SIZE_REPORT=$(ECO_DIR)/size/$$revision \
	    yosys -q -c eco/size.tcl > $(ECO_DIR)/size/$$revision.log 2>&1 \
	    || { tail -n 20 $(ECO_DIR)/size/$$revision.log; exit 1; }; \
	  for stage in generic mapped; do \
	    sed -n '/^{/,$$p' $(ECO_DIR)/size/$${revision}_$$stage.json | jq -r -f eco/size.jq | sort \
	      > $(ECO_DIR)/size/$${revision}_$$stage.tsv || exit 1; \
	  done; \
	done
	@for stage in generic mapped; do \
	  echo "$$stage cells and flops per unit, base against ECO"; \
	  join -t "$$(printf '\t')" $(ECO_DIR)/size/base_$$stage.tsv $(ECO_DIR)/size/eco_$$stage.tsv \
	    | awk -F '\t' '{ printf "  %-30s %6d %6d %+5d   flops %5d %5d %+3d\n", $$1, $$2, $$4, $$4 - $$2, $$3, $$5, $$5 - $$3; \
	                     cells += $$4 - $$2; flops += $$5 - $$3 } END { printf "  %-30s %13s %+5d   %17s %+3d\n", "total", "", cells, "", flops }'; \
	done
