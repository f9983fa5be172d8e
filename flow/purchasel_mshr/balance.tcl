# Purchasel-MSHR top clock tree: balance the branches after the tree
#
# The tree builder hangs the clock gates, the response RAMs and the partitions
# on a tree of their own and balances the gates as sinks, without the 90 to
# 145 ps of the gated branch behind each gate. The gated registers then reach
# from 100 ps before to 110 ps after the ungated ones, which breaks the port
# registers' skew limit and fills the spine with hold buffers. Each branch is
# therefore started late, by delay buffers ahead of its root, so that the mean
# arrival of its registers meets the latest branch's:
#   - the ungated registers, at the root of their own tree
#   - each clock gate, at its clock pin
#   - each response RAM clock pin
# The partitions' clock pins follow in post_cts.tcl, from this balanced
# arrival.

set ::balance_cell BUFx2_ASAP7_75t_R
set ::balance_tolerance 8.0

# Rising arrival of a pin at the slow corner, in ps
proc balance_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc balance_mean {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [expr {$sum / [llength $values]}]
}

# Registers reached from a clock net through clock buffers and inverters only
proc balance_registers {net} {
  set registers {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach pin [get_pins -quiet -of_objects $current -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        set ref [get_property $cell ref_name]
        if {[string match BUF* $ref] || [string match INV* $ref]} {
          lappend next {*}[get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
        } elseif {[get_property $pin is_register_clock]} {
          lappend registers $pin
        }
      }
    }
    set nets $next
  }
  return $registers
}

proc balance_register_mean {net} {
  set arrivals {}
  foreach pin [balance_registers $net] {
    lappend arrivals [balance_arrival $pin]
  }
  if {[llength $arrivals] == 0} {
    return ""
  }
  return [balance_mean $arrivals]
}

# Put a chain of delay buffers ahead of one pin
proc balance_delay {pin count name} {
  set block [ord::get_db_block]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set term [$inst findITerm [get_property $pin lib_pin_name]]
  lassign [$term getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::balance_cell -load_pins $pin -location $location \
      -buffer_name ${name}_$i -net_name ${name}_$i
  }
  set ::balance_added [expr {$::balance_added + $count}]
}

# The branches of the clock: a name, the pin ahead of which delay goes, and
# the net whose registers it times (empty for a RAM pin, timed at the pin)
proc balance_branches {} {
  set branches {}
  set index 0
  foreach pin [get_pins -hierarchical */CLK] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend branches [list gate$index $pin $gated]
      incr index
    }
  }
  foreach pin [get_pins -hierarchical {*/rclk */wclk}] {
    lappend branches [list ram$index $pin ""]
    incr index
  }
  # The ungated registers hang on the tree that the builder roots at clk_regs
  set root_net [get_nets clk_regs]
  set root_pins [get_pins -of_objects $root_net -filter "direction == output"]
  set root_cell [get_cells -of_objects [lindex $root_pins 0]]
  set root_in [get_pins -of_objects $root_cell -filter "direction == input"]
  lappend branches [list free $root_in $root_net]
  return $branches
}

proc balance_branch_arrival {branch} {
  lassign $branch name pin net
  if {$net eq ""} {
    return [balance_arrival $pin]
  }
  return [balance_register_mean $net]
}

# Delay each branch until it reaches the target arrival
# The first pass stops one buffer short, since a delay buffer's slew also
# slows the gate or RAM pin behind it. The later passes fill the rest with
# the delay that each branch showed per buffer.
proc balance_branches_to {branches target step} {
  array set per_buffer {}
  array set added {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach branch $branches {
      set name [lindex $branch 0]
      set arrival [balance_branch_arrival $branch]
      if {$arrival eq "" || $target - $arrival <= $::balance_tolerance} {
        continue
      }
      if {[info exists per_buffer($name)]} {
        set delay $per_buffer($name)
      } else {
        set delay $step
      }
      set count [expr {int(floor(($target - $arrival) / $delay + 0.5))}]
      if {$pass == 0} {
        set count [expr {max(1, $count - 1)}]
      }
      if {$count > 0} {
        set ::balance_start($name) $arrival
        balance_delay [lindex $branch 1] $count clock_balance_${name}_$pass
        set added($name) $count
        incr moved
      }
    }
    estimate_parasitics -placement
    foreach name [array names added] {
      foreach branch $branches {
        if {[lindex $branch 0] eq $name} {
          set gain [expr {([balance_branch_arrival $branch] - $::balance_start($name)) / $added($name)}]
          if {$gain > 5.0} {
            set per_buffer($name) $gain
          }
        }
      }
    }
    array unset added
    puts [format "Clock balance pass %d: target %.1f ps, %d branches delayed" $pass $target $moved]
    if {$moved == 0} {
      break
    }
  }
}

proc balance_spread {branches} {
  set low 1e9
  set high 0.0
  foreach branch $branches {
    set arrival [balance_branch_arrival $branch]
    if {$arrival ne ""} {
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
    }
  }
  return [list $low $high]
}

# Measure one delay buffer ahead of a branch, in ps
proc balance_step {branch} {
  set before [balance_branch_arrival $branch]
  balance_delay [lindex $branch 1] 1 clock_balance_probe_[lindex $branch 0]
  estimate_parasitics -placement
  set step [expr {[balance_branch_arrival $branch] - $before}]
  if {$step < 5.0} {
    error "balance_step: one $::balance_cell adds only $step ps"
  }
  puts [format "Clock balance: one %s adds %.1f ps" $::balance_cell $step]
  return $step
}

# Upsize the clock buffers whose registers see a slow clock edge
# The routed layout of the clean build had five registers behind one gated
# leaf at 61.3 ps at the typical corner, against the 60 ps limit of the
# specification's clock slew; they read 70.5 ps at the slow corner there,
# and under 55 ps with the placement's estimate.
set ::balance_slew_limit 45.0
set ::balance_sizes {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
proc balance_clock_slew {} {
  estimate_parasitics -placement
  set drivers {}
  set worst 0.0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![get_property $pin is_register_clock]} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    if {[get_property $pin slew_max] <= $::balance_slew_limit} {
      continue
    }
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1} {
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  set resized 0
  foreach name [lsort -unique $drivers] {
    set cell [get_cells $name]
    set index [lsearch -exact $::balance_sizes [get_property $cell ref_name]]
    if {$index >= 0 && $index < [llength $::balance_sizes] - 1} {
      replace_cell $cell [lindex $::balance_sizes [expr {$index + 1}]]
      incr resized
    }
  }
  estimate_parasitics -placement
  puts "Clock slew: [llength [lsort -unique $drivers]] clock buffers drive registers over\
    $::balance_slew_limit ps at the slow corner (worst [format %.1f $worst] ps), $resized upsized"
}

# Balance the gates, the RAM pins and the ungated registers to the latest
proc balance_clock_tree {} {
  set ::balance_added 0
  balance_clock_slew
  set branches [balance_branches]
  set step [balance_step [lindex $branches 0]]
  set target 0.0
  foreach branch $branches {
    set arrival [balance_branch_arrival $branch]
    if {$arrival ne ""} {
      set target [expr {max($target, $arrival)}]
    }
  }
  balance_branches_to $branches $target $step
  foreach branch $branches {
    set arrival [balance_branch_arrival $branch]
    if {$arrival ne "" && abs($arrival - $target) > 2 * $::balance_tolerance} {
      puts [format "Clock balance: %s (%s) at %.1f ps" [lindex $branch 0] \
        [get_full_name [lindex $branch 1]] $arrival]
    }
  }
  lassign [balance_spread $branches] low high
  puts [format "Clock balance: %d delay buffers, branch arrivals %.1f to %.1f ps" \
    $::balance_added $low $high]
}
