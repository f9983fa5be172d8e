# Purchasel-MSHR top global route: before the route and its repair

source $::env(PROJECT_DIR)/flow/common/repair.tcl

# Repair setup with the stock repair, then clock edges and hold with the
# bounded repairs of repair.tcl, all from the global route's parasitics
# The stock hold repair here did not end: one PE input register
# (g_port[14].u_buffer.entry1[7]) stayed at -5.357 ps while the repair added
# a buffer a pass for it. It ran past 240 passes three times, with a 10 ps
# and a 4 ps margin and with -max_passes 220, on the same slacks (run 016).
# Run 016 then missed hold by up to 26.4 ps at FF on the routed layout, most
# of it at response RAM inputs whose clock pins the routed wires made late,
# which the placement's estimate after the tree had not shown.
# The bounded hold repair plans a number of buffers for each endpoint under
# the target from the timing after the setup repair, as far as its setup
# slack pays for them, and inserts them with no timing in between
# (repair.tcl). The clock leaves with slow edges are upsized after the plan.
set ::eco_hold_prefix grt_hold
rename repair_timing_helper repair_timing_helper_both
proc repair_timing_helper {args} {
  repair_timing_helper_both -setup {*}$args
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    puts "Global route repair: setup [eco_worst max $corner] ps, hold [eco_worst min $corner] ps at $corner"
  }
  set plan [eco_hold_plan [eco_setting HOLD_SLACK_MARGIN 10.0]]
  set resized [eco_clock_slew]
  set added [eco_hold_apply $plan]
  puts "Global route repair: $resized clock buffers upsized, $added hold buffers added"
}
