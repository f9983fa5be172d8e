# Purchasel-MSHR top level

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../common/asap7.mk
TOP_DIR = $(PROJECT_DIR)/flow/purchasel_mshr

export DESIGN_NAME = purchasel_mshr
export DESIGN_NICKNAME = purchasel_mshr

# Sources and constraints
# The partition enters as a black box through its Liberty view.
export VERILOG_FILES = $(PROJECT_DIR)/rtl/mshr_pkg.sv \
                       $(PROJECT_DIR)/rtl/common/clock_gate.sv \
                       $(PROJECT_DIR)/rtl/common/response_ram.sv \
                       $(sort $(wildcard $(PROJECT_DIR)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/purchasel_mshr.sdc

# Partition views and the response RAM
export BANK_VIEWS = $(WORK_HOME)/mshr_bank/views
export MACRO_LEFS = $(ASAP7_DIR)/lef/fakeregfile_32x46.lef $(BANK_VIEWS)/mshr_bank.lef
export ADDITIONAL_GDS = $(WORK_HOME)/results/asap7/mshr_bank/base/6_final.gds
export MACRO_LIBS = $(ASAP7_DIR)/lib/NLDM/fakeregfile_32x46.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(BANK_VIEWS)/mshr_bank_slow.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/mshr_bank_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS) $(BANK_VIEWS)/mshr_bank_fast.lib

# Outline
# An 18 um routing column west of the banks, two banks a row, a spine between
# the rows and a 2 um margin elsewhere. The channel between the banks of a
# row is the least from 5.4 um that keeps the east banks' M5 pins on the
# top's 48 nm tracks. The bank's size is its own outline.
export TOP_COLUMN = 18.0
# The spine is 100 um high. The global route of the placed top ended its
# first three congestion passes with 2 overflowed edges at 100 um and 5,524
# at 81 um, nearly all in the spine's west half, where the response RAM rows
# leave M2 and M4 only between them while every drain row, fill line and
# response word crosses towards the RAMs and the west edge.
export TOP_SPINE = 100.0
export TOP_MARGIN = 2.0
BANK_SIZE = $(shell awk '/^export DIE_AREA/ {print $$(NF-1), $$NF}' $(PROJECT_DIR)/flow/mshr_bank/config.mk)
export TOP_CHANNEL = $(shell echo $(BANK_SIZE) | awk '{x = $(TOP_COLUMN) + $$1 + 5.4; printf "%.3f", 5.4 + (48 - int(x * 1000 + 0.5) % 48) % 48 / 1000}')
DIE_SIZE = $(shell echo $(BANK_SIZE) | awk '{printf "%.3f %.3f", $(TOP_COLUMN) + 2 * $$1 + $(TOP_CHANNEL) + $(TOP_MARGIN), 2 * $$2 + $(TOP_SPINE) + 2 * $(TOP_MARGIN)}')
export DIE_AREA = 0 0 $(DIE_SIZE)
export CORE_AREA = 0.540 0.540 $(shell echo $(DIE_SIZE) | awk '{printf "%.3f %.3f", $$1 - 0.54, $$2 - 0.54}')

# Floorplan hooks
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(TOP_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(TOP_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.55
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/place.tcl
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 400}

# Clock tree
# Timing repair waits for the hook after the tree, which reads the
# constraints again so that port delays follow the tree.
export PRE_CTS_TCL = $(TOP_DIR)/cts.tcl
export POST_CTS_TCL = $(TOP_DIR)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# Keep each leaf within 40 um
# Clustered by the buffers' load alone, one gated leaf of the response
# buffer of port 12 spread its nine registers over 52 by 20 um, and their
# clock pins read 61.2 ps at the typical corner after routing (run 018)
# against the specification's 60 ps.
export CTS_CLUSTER_SIZE = 24
export CTS_CLUSTER_DIAMETER = 40

# Units coloured in the placement picture
export REPORT_UNITS = g_port g_request g_drain g_response u_fill u_memory u_crossbar u_config

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_DIR)/grt.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Final report
export PRE_FINAL_REPORT_TCL = $(TOP_DIR)/final.tcl
