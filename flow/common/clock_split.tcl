# Routed ECO edit: split clock leaves whose far sinks have slow edges
#
# Sourced by a routed round (ECO_ROUND_EDIT) after sign-off's parasitics are read. Every register
# clock pin whose edge at the slow corner is slower than ECO_CLOCK_SPLIT_SLEW ps is grouped by the leaf
# net that drives it, and each group is moved behind one new clock buffer placed at the group's
# centre. On the ECO-ready top of run 031 the closure round's route left seven sinks of one leaf
# 25 to 30 um from its BUFx12 at 84 to 85 ps at SS (78 ps at TT, the limit 60), where every other
# register clock pin read 54 ps or less at SS; a larger driver does not shorten that wire.

set ::eco_clock_split_slew [eco_setting ECO_CLOCK_SPLIT_SLEW 65.0]
set ::eco_clock_split_cell BUFx4_ASAP7_75t_L

proc eco_clock_split {} {
  set groups [dict create]
  foreach pin [eco_clock_pins_over $::eco_clock_split_slew] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set split 0
  dict for {net pins} $groups {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [ord::dbu_to_microns [expr {$sum_x / [llength $pins]}]] \
      [ord::dbu_to_microns [expr {$sum_y / [llength $pins]}]]]
    set name eco_clock_split_$split
    insert_buffer -buffer_cell $::eco_clock_split_cell -load_pins $pins -location $location \
      -buffer_name $name -net_name $name
    # The new net is the one that the first sink now sits on (insert_buffer may number its name)
    set pin [lindex $pins 0]
    set sink [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set new_net [[$sink findITerm [get_property $pin lib_pin_name]] getNet]
    if {$new_net eq "NULL" || [$new_net getName] eq $net} {
      error "ECO clock split: [get_full_name $pin] is not behind the new buffer"
    }
    $new_net setSigType CLOCK
    puts "ECO clock split: $name ($::eco_clock_split_cell) at $location takes [llength $pins] sinks of $net onto [$new_net getName]"
    incr split
  }
  return $split
}

puts "ECO: [eco_clock_split] clock leaves split"
