# Purchasel-MSHR top-level placement hook, ECO-ready base

source $::env(PROJECT_DIR)/flow/purchasel_mshr/place.tcl

# Place the spare cells after the ports are buffered
source $::env(PROJECT_DIR)/flow/purchasel_mshr/spares.tcl
global_connect
estimate_parasitics -placement
