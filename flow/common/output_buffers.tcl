# Routed ECO edit: buffers at partition output pins that start slow setup paths
#
# Sourced by a routed round (ECO_ROUND_EDIT) after sign-off's parasitics are read, whose constraints
# were read after those parasitics (flow/purchasel_mshr/round.sdc), so that the output budgets count
# from sign-off's register. A partition
# drives each output pin through the flow's port buffer (BUFx2), and its view times the pin with the
# load that the top hangs on it. On the ECO-ready top of run 032, u_bank0's scan_out[2] ran about
# 80 um of top wire to the first top buffer: 28.0 fF on the pin, 254.8 ps of slew at that buffer and
# 502 ps from the partition's clock pin to its output pin, the top's worst path in sign-off at
# +5.6 ps at SS (-4.0 ps in flat timing, which counts the budget from another register). Every
# partition output pin that starts a setup path under ECO_OUTPUT_BUFFER_TARGET ps at some corner
# gets one buffer (ECO_OUTPUT_BUFFER_CELL) at the pin, which then drives the pin's top net, so that
# the partition's port buffer sees one short wire.

# Return a dict of partition output pins and the worst setup slack (ps) of the paths they start
proc eco_output_buffer_pins {target} {
  set worst [dict create]
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay max -scenes $corner -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $target] {
      set start [get_property $path startpoint]
      if {[get_property $start direction] ne "output"} {
        continue
      }
      set name [get_full_name $start]
      set instance [get_cells -quiet [string range $name 0 [expr {[string last / $name] - 1}]]]
      if {$instance eq "" || ![[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
        continue
      }
      set ps [get_property $path slack]
      if {![dict exists $worst $name] || $ps < [dict get $worst $name]} {
        dict set worst $name $ps
      }
    }
  }
  return $worst
}

# Put one buffer at each pin, driving the pin's net
proc eco_output_buffer_apply {pins cell} {
  set added 0
  dict for {name ps} $pins {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set term [$inst findITerm [get_property $pin lib_pin_name]]
    lassign [$term getAvgXY] found x y
    if {!$found} {
      error "ECO output buffers: $name has no shape to place a buffer at"
    }
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer_name eco_output_$::env(FLOW_VARIANT)_$added
    insert_buffer -buffer_cell $cell -net $net -location $location \
      -buffer_name $buffer_name -net_name $buffer_name
    lappend ::eco_touched_nets [get_full_name $net] $buffer_name
    puts "ECO output buffers: $name at [format %.1f $ps] ps drives $buffer_name ($cell) at $location"
    incr added
  }
  return $added
}

if {![info exists ::eco_sdc_after_parasitics]} {
  error "ECO output buffers: the round read its constraints before sign-off's parasitics"
}
set pins [eco_output_buffer_pins [eco_setting ECO_OUTPUT_BUFFER_TARGET 60.0]]
set cell [eco_setting ECO_OUTPUT_BUFFER_CELL BUFx6f_ASAP7_75t_L]
puts "ECO: [eco_output_buffer_apply $pins $cell] buffers added at partition output pins"
