# Purchasel-MSHR top global route: before the route and its repair

source $::env(PROJECT_DIR)/flow/common/repair.tcl

# Repair setup with the stock repair, then hold with the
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
# (repair.tcl). Clock leaves are not upsized here: replace_cell on the
# placement's estimate inside the incremental route stopped with EST-0104,
# and the tree stage keeps each leaf within 40 um instead.
# In the clean build of commit b64a365 the first plan found 757 endpoints
# under 10 ps (worst -27.6 ps slow, -23.1 ps fast) and gave all of them
# buffers; the insertion then stopped with EST-0104.
set ::eco_hold_prefix grt_hold
rename repair_timing_helper repair_timing_helper_both
proc repair_timing_helper {args} {
  repair_timing_helper_both -setup {*}$args
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    puts "Global route repair: setup [eco_worst max $corner] ps, hold [eco_worst min $corner] ps at $corner"
  }
  # Plan hold to 15 ps here, above the flow's 10 ps
  # Run 018 planned to 10 ps, and four scan input paths still missed hold by
  # up to 2.4 ps at the fast corner on the routed wires.
  set plan [eco_hold_plan 15.0]
  # Edits outside the resizer stop with EST-0104 while the parasitics come
  # from the global route, and the global route tracks only the nets changed
  # while it is incremental. The edits are therefore made on the placement's
  # estimate, inside an incremental global route that routes their nets.
  estimate_parasitics -placement
  global_route -start_incremental
  set added [eco_hold_apply $plan]
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "Global route repair: $added hold buffers added"

  # Repair slew and setup again around the hold buffers
  # In run 018 the hold buffers went onto the far loads of PE input nets
  # after the slew repair, which left 17 pins up to 411 ps against 320 and
  # a BUFx2 input buffer driving 36 fF at 243 ps into the worst setup path.
  # Buffer removal stays off, so that setup repair keeps the hold buffers.
  repair_design_helper
  repair_timing_helper_both -setup -skip_buffer_removal
  estimate_parasitics -global_routing
  foreach corner $::env(CORNERS) {
    puts "Global route repair: after the hold buffers, setup [eco_worst max $corner] ps,\
      hold [eco_worst min $corner] ps at $corner"
  }
  report_check_types -max_slew -max_capacitance -violators
}
