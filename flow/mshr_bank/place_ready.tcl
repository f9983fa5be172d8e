# MSHR bank placement hook, ECO-ready base

# Place the spare and ECO-ready cells first, so that the stitch takes the
# spare flops into the chains that pass them
source $::env(PROJECT_DIR)/flow/mshr_bank/spares.tcl

# Then the base's hook: chains stitched by location, ports buffered
source $::env(PROJECT_DIR)/flow/mshr_bank/place.tcl
spare_chain_ends
global_connect
estimate_parasitics -placement
