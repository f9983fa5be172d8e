# ECO edit on the routed partition, outside the routed round

read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

# Record every cell before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
puts "ECO apply: [dict size $before] cells in $::env(ECO_START_DB)"

source $::env(ECO_EDIT_TCL)
puts "ECO apply: the edit touched [llength $::eco_touched_nets] nets"

# Count cells added, removed and resized against the start
set added 0
set resized 0
set after [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set after $name $master
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $master} {
    incr resized
  }
}
set removed 0
dict for {name master} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set counts [open $::env(ECO_COUNTS) w]
puts $counts "cells_added $added"
puts $counts "cells_removed $removed"
puts $counts "cells_resized $resized"
close $counts
puts "ECO apply: cells_added $added, cells_removed $removed, cells_resized $resized"

write_verilog $::env(ECO_EDITED_NETLIST)
write_db $::env(ECO_EDITED_DB)
