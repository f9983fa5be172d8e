# Purchasel-MSHR top global route: before the route and its repair

# Repair setup only after global routing
# The hold repair there did not end: one PE input register
# (g_port[14].u_buffer.entry1[7]) stayed at -5.357 ps while the repair added
# a buffer a pass for it. It ran past 240 passes three times, with a 10 ps
# and a 4 ps margin and with -max_passes 220, on the same slacks. Hold was
# repaired to 10 ps after the tree with placement parasitics; what the routed
# layout still misses is left to sign-off's list and the routed hold ECO.
rename repair_timing_helper repair_timing_helper_both
proc repair_timing_helper {args} {
  repair_timing_helper_both -setup {*}$args
}
