# Purchasel-MSHR top global route: before the route and its repair

# Bound the hold repair after global routing to 220 passes
# One PE input register (g_port[14].u_buffer.entry1[7]) stayed at -5.4 ps of
# hold, which the repair could not mend within its setup slack, while it
# added a buffer a pass for it and so never stopped: twice it ran past 240
# passes, one with a 10 ps margin and one with 4 ps, on the same slacks. By
# pass 220 every other endpoint had been repaired.
rename repair_timing_helper repair_timing_helper_unbounded
proc repair_timing_helper {args} {
  repair_timing_helper_unbounded -max_passes 220 {*}$args
}
