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
