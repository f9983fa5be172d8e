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

# Start each partition clock pin early by the partition's own insertion delay
# The tree builder hangs the partitions on a macro tree that reaches their
# pins far earlier than that, so the partitions launch into the top's
# registers too early and hold repair fills the spine. Delay buffers ahead of
# each pin close the gap to within one buffer at the slow corner.
set channel [open $::env(BANK_VIEWS)/mshr_bank_slow.insertion]
set bank_insertion [string trim [read $channel]]
close $channel
set target [expr {[register_clock_median] - $bank_insertion}]
puts "Clock tree: top registers at [format %.1f [register_clock_median]] ps, partition insertion $bank_insertion ps"
set block [ord::get_db_block]
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [get_pins $bank/clk]
  set added 0
  while {[get_property $pin arrival_max_rise] < $target - 12.0 && $added < 16} {
    set inst [$block findInst $bank]
    set term [$inst findITerm clk]
    lassign [$term getAvgXY] found x y
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name ${bank}_clock_delay_$added -net_name ${bank}_clock_delay_$added
    estimate_parasitics -placement
    incr added
  }
  puts "Clock tree: $bank/clk at [format %.1f [get_property $pin arrival_max_rise]] ps\
    against [format %.1f $target] ps after $added delay buffers"
}

# Repair setup and hold
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
