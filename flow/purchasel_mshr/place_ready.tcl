# Purchasel-MSHR top-level placement hook, ECO-ready base

# Place the spare cells first, so that the stitch takes the spare flops into
# the top's chains that pass them
source $::env(PROJECT_DIR)/flow/purchasel_mshr/spares.tcl

# Then the base's hook: the top's chains stitched by location, ports buffered
source $::env(PROJECT_DIR)/flow/purchasel_mshr/place.tcl
spare_chain_ends
global_connect
estimate_parasitics -placement
