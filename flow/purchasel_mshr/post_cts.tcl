# Purchasel-MSHR top clock tree: after the tree

source $::env(PROJECT_DIR)/flow/common/cts.tcl

# Read the constraints again with the tree built
retime_after_tree

# Return the median clock arrival at the top's own registers, in ps
proc register_clock_median {} {
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# Balance the top's own branches, then time the ports from the new mean
source $::env(PROJECT_DIR)/flow/purchasel_mshr/balance.tcl
balance_clock_tree
retime_after_tree

# Start each partition clock pin early by the partition's own insertion delay
# The tree builder hangs the partitions on the gates' and RAMs' tree, which
# reaches their pins far earlier than that, so the partitions would launch
# into the top's registers too early and hold repair would fill the spine.
# Delay buffers ahead of each pin close the gap at the slow corner.
set channel [open $::env(BANK_VIEWS)/mshr_bank_slow.insertion]
set bank_insertion [string trim [read $channel]]
close $channel
set target [expr {[register_clock_median] - $bank_insertion}]
puts "Clock tree: top registers at [format %.1f [register_clock_median]] ps, partition insertion $bank_insertion ps"
set banks {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  lappend banks [list $bank [get_pins $bank/clk] ""]
}
balance_branches_to $banks $target [balance_step [lindex $banks 0]]
foreach bank $banks {
  puts "Clock tree: [lindex $bank 0]/clk at [format %.1f [balance_branch_arrival $bank]] ps\
    against [format %.1f $target] ps"
}
retime_after_tree

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
