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

# Drive the top's tree from one root buffer at the clock port
# The port's driver otherwise runs 120 um of wire to the gates' tree root in
# the spine, whose input then sees about 230 ps of slew, and the roots share
# nothing but the port.
set block [ord::get_db_block]
set port_box [[$block findBTerm clk] getBBox]
set port_location [list [expr {[ord::dbu_to_microns [$port_box xMax]] + 2}] \
  [ord::dbu_to_microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins [get_pins -of_objects [get_nets clk] -filter "direction == input"] \
  -location $port_location -buffer_name clock_root -net_name clock_root
set top_root [get_pins -of_objects [get_nets clk] -filter "direction == input"]
if {[llength $top_root] != 1} {
  error "Clock tree: the clock port drives [llength $top_root] pins after the root buffer"
}
estimate_parasitics -placement

# Balance the top's own branches, then time the ports from the new mean
source $::env(PROJECT_DIR)/flow/purchasel_mshr/balance.tcl
balance_clock_tree
retime_after_tree

# Give the partition clock pins a trunk of their own from the clock port
# Repeaters run along the spine's centre line to a split between the west
# and east pairs, so that the four pins see the same path. With the west
# pair on the way east, the east pins came 40 to 50 ps after the west ones.
# The trunk shares only the port with the top's tree.
proc trunk_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}
set bank_pins {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  set pin [[$block findInst $bank] findITerm clk]
  lassign [$pin getAvgXY] found x y
  dict set bank_pins $bank [list $pin [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
set west_x [lindex [dict get $bank_pins u_bank0] 1]
set east_x [lindex [dict get $bank_pins u_bank1] 1]
lassign $port_location port_x centre_y
set centre_x [expr {($west_x + $east_x) / 2}]
set net [trunk_buffer partition_clock_port $port_x $centre_y [[$block findBTerm clk] getNet]]
set net [trunk_buffer partition_clock_repeater [expr {($port_x + $centre_x) / 2}] $centre_y $net]
set split [trunk_buffer partition_clock_split $centre_x $centre_y $net]
set west [trunk_buffer partition_clock_west $west_x $centre_y $split]
set east [trunk_buffer partition_clock_east $east_x $centre_y $split]
foreach bank {u_bank0 u_bank2} {
  [lindex [dict get $bank_pins $bank] 0] connect $west
}
foreach bank {u_bank1 u_bank3} {
  [lindex [dict get $bank_pins $bank] 0] connect $east
}
retime_after_tree

# Start the partitions early by their own insertion delay
# Where the trunk's latest pin is late for that, the top's tree starts later
# by delay buffers ahead of its root; where it is early, the trunk gets them
# at its first repeater.
set channel [open $::env(BANK_VIEWS)/mshr_bank_slow.insertion]
set bank_insertion [string trim [read $channel]]
close $channel
set banks {}
foreach bank {u_bank0 u_bank1 u_bank2 u_bank3} {
  lappend banks [list $bank [get_pins $bank/clk] ""]
}
proc bank_latest {banks} {
  return [tcl::mathfunc::max {*}[lmap bank $banks {balance_branch_arrival $bank}]]
}
set step [balance_step [list trunk [get_pins partition_clock_repeater/A] ""]]
set target [expr {[register_clock_median] - $bank_insertion}]
set trunk [bank_latest $banks]
puts [format "Clock tree: top registers at %.1f ps, partition insertion %s ps, trunk at %.1f ps" \
  [register_clock_median] $bank_insertion $trunk]

# Round each chain to whole buffers, so that neither side overshoots by one
set count [expr {int(round(($trunk - $target) / $step))}]
if {$count > 0} {
  balance_delay $top_root $count clock_balance_root
  estimate_parasitics -placement
  set target [expr {[register_clock_median] - $bank_insertion}]
  puts [format "Clock tree: %d delay buffers ahead of the top's root, top registers at %.1f ps" \
    $count [register_clock_median]]
}
set count [expr {int(round(($target - [bank_latest $banks]) / $step))}]
if {$count > 0} {
  balance_delay [get_pins partition_clock_repeater/A] $count clock_balance_trunk
  estimate_parasitics -placement
  puts "Clock tree: $count delay buffers on the partition trunk"
}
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
