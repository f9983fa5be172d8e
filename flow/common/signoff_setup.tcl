# Routed ECO edit: buffers at the partition output pins of the paths that sign-off's setup reports name
#
# Sourced by a routed round (ECO_ROUND_EDIT) after sign-off's parasitics are read. A partition
# drives each output pin through the flow's port buffer (BUFx2), and its view times the pin with
# the load that the top hangs on it. On the ECO-ready top of run 032, u_bank0's scan_out[2] ran
# about 80 um of top wire to the first top buffer: 28.0 fF on the pin, 254.8 ps of slew at that
# buffer, and 502 ps from the partition's clock pin to its output pin, the top's worst path in
# sign-off at +5.6 ps at SS. Each path of ECO_SIGNOFF_SETUP_REPORTS (sign-off's setup.rpt files)
# whose slack is under ECO_SIGNOFF_SETUP_TARGET ps and that leaves a partition by an output pin
# gets one buffer (ECO_SIGNOFF_SETUP_CELL) at that pin, which then drives the pin's top net, so
# that the partition's port buffer sees one short wire. A path that starts elsewhere is listed and
# left alone.

# Return a dict of partition output pins and their worst setup slack (ps), and list the rest
proc eco_signoff_setup_pins {reports target} {
  set worst [dict create]
  set read 0
  foreach report $reports {
    if {![file exists $report]} {
      error "ECO sign-off setup: no report $report"
    }
    set channel [open $report]
    set start ""
    set block 0
    set output ""
    while {[gets $channel line] >= 0} {
      if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set output ""
        set instance [get_cells -quiet $start]
        set block [expr {$instance ne "" && [[[sta::sta_to_db_inst $instance] getMaster] isBlock]}]
      } elseif {$block && $output eq ""
                && [regexp {[v^] (\S+) \(\S+\)$} $line -> pin]
                && [string first $start/ $pin] == 0
                && [get_property [get_pins $pin] direction] eq "output"} {
        # The partition's output pin that the path leaves by
        set output $pin
      } elseif {[regexp {^\s+([-\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
        incr read
        set ps [expr {$slack * 1000.0}]
        if {$output eq ""} {
          if {$ps < $target} {
            puts "ECO sign-off setup: the path from $start at [format %.1f $ps] ps leaves no partition, left alone"
          }
        } elseif {![dict exists $worst $output] || $ps < [dict get $worst $output]} {
          dict set worst $output $ps
        }
        set start ""
        set block 0
        set output ""
      }
    }
    close $channel
  }
  if {$read == 0} {
    error "ECO sign-off setup: no path read from $reports"
  }
  set pins [dict create]
  dict for {pin ps} $worst {
    if {$ps < $target} {
      dict set pins $pin $ps
    }
  }
  return $pins
}

# Put one buffer at each pin, driving the pin's net
proc eco_signoff_setup_apply {pins cell} {
  set added 0
  dict for {name ps} $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "ECO sign-off setup: $name has no shape to place a buffer at"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer_name ${::eco_setup_prefix}_$added
    insert_buffer -buffer_cell $cell -net $net -location $location \
      -buffer_name $buffer_name -net_name $buffer_name
    lappend ::eco_touched_nets [get_full_name $net] $buffer_name
    puts "ECO sign-off setup: $name at [format %.1f $ps] ps drives $buffer_name ($cell) at $location"
    incr added
  }
  return $added
}

set ::eco_setup_prefix eco_signoff_setup_$::env(FLOW_VARIANT)
set pins [eco_signoff_setup_pins $::env(ECO_SIGNOFF_SETUP_REPORTS) [eco_setting ECO_SIGNOFF_SETUP_TARGET 30.0]]
set cell [eco_setting ECO_SIGNOFF_SETUP_CELL BUFx6f_ASAP7_75t_L]
puts "ECO: [eco_signoff_setup_apply $pins $cell] buffers added at partition output pins of sign-off's setup reports"
