# Routed ECO: repair what the routed layout still misses
#
# Reads the routed and filled layout (5_route.odb), extracts it, and repairs
# in this order, each from the routed wires' parasitics:
#   1. clock pins with a slow edge: the leaf buffer ahead of them is upsized
#   2. slew and capacitance: repair_design
#   3. setup: repair_timing -setup
#   4. hold: delay buffers ahead of each missing endpoint, one pass at a
#      time, only where the endpoint's setup slack pays for them
# Cells that were there before and kept their size are locked while the new
# and resized ones are legalized. Every net that touches a new, resized or
# moved cell loses its wires, and the router routes those again. The result
# is written as 6_1_fill.odb, from which ORFS's finish writes the final
# layout, its report and the GDS.
#
# Not part of the build (mk/signoff.mk): on run 016's routed top, the detailed
# route of this script reported about 1.07 and 1.09 million violations a
# third of the way through its first pass, for 977 and for 22 changed cells
# alike (run 017), and a third trial with the extraction in a separate
# OpenROAD grew the same way.
#
# Settings (environment, with defaults):
#   ECO_HOLD_TARGET     hold slack that the hold pass aims at (ps), 6
#   ECO_SETUP_RESERVE   setup slack that a hold buffer must leave (ps), 15
#   ECO_CLOCK_SLEW      slow-corner register clock slew that upsizes its
#                       driver (ps), 58
#   ECO_ROUNDS          edit and route rounds, 2

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
set ::eco_block [ord::get_db_block]
source $::env(PROJECT_DIR)/flow/common/repair.tcl

set ::eco_hold_target [eco_setting ECO_HOLD_TARGET 6.0]
set ::eco_rounds [eco_setting ECO_ROUNDS 2]
set ::eco_hold_prefix eco_hold
set ::eco_route_args [list -verbose 1]

# Extract the routed wires in a session of its own and read them at every
# corner
# With the extraction in the ECO's own session and no edit, the router's
# memory grew to 29 GB a fifth of the way through its first pass, where the
# same route without extraction stayed near 9 GB (run 017). With the
# extraction moved to a separate OpenROAD and the edits made, it grew to
# 27 GB at the same point and was stopped, so the extraction alone does not
# explain it.
proc eco_extract {tag} {
  set odb $::env(RESULTS_DIR)/6_eco_$tag.odb
  set spef $::env(RESULTS_DIR)/6_eco_$tag.spef
  set script $::env(RESULTS_DIR)/6_eco_extract.tcl
  write_db $odb
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec $::env(OPENROAD_EXE) -no_init -no_splash -exit $script >@ stdout 2>@ stderr
  file delete $odb
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# Report the figures that the ECO works on, at each corner
proc eco_report {tag} {
  foreach corner $::env(CORNERS) {
    puts "ECO $tag: worst setup slack [eco_worst max $corner] ps,\
      hold slack [eco_worst min $corner] ps at $corner"
    puts "ECO $tag: setup endpoints missing at $corner:\
      [llength [eco_endpoints max $corner 0.0]], hold: [llength [eco_endpoints min $corner 0.0]]"
  }
  set slews [eco_clock_pins_over $::eco_clock_slew]
  puts "ECO $tag: [llength $slews] register clock pins over $::eco_clock_slew ps at the slow corner"
  report_check_types -max_slew -max_capacitance -violators
}

# Legalize the new and resized cells around the others, then unroute the
# nets of every cell that is new, resized or moved
proc eco_place_and_unroute {before} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed 0
  set nets {}
  foreach inst [$::eco_block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master x y
      lassign [$inst getLocation] nx ny
      if {$master eq [[$inst getMaster] getName] && $x == $nx && $y == $ny} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set unrouted [eco_unroute $nets]
  puts "ECO: $changed cells new, resized or moved, $unrouted nets unrouted"
}

proc eco_unroute {nets} {
  set unrouted 0
  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr unrouted
    }
  }
  return $unrouted
}

# Route the changed nets; a pin that the router finds without an access point
# (DRT-1231) has its net unrouted too, and the route starts again
proc eco_route {round} {
  for {set attempt 0} {$attempt < 4} {incr attempt} {
    set failed [catch {
      detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_${round}_drc.rpt {*}$::eco_route_args
    } message]
    if {!$failed} {
      return
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $message -> pin_name]} {
      error "ECO route: $message"
    }
    puts "ECO route: $pin_name has no access point; its net is routed again"
    set iterm [$::eco_block findITerm $pin_name]
    if {$iterm eq "NULL"} {
      error "ECO route: $message"
    }
    eco_unroute [list [$iterm getNet]]
  }
  error "ECO route: pins without access points after $attempt attempts"
}

proc eco_round {round} {
  eco_extract $round
  eco_report "before round $round"
  set before [dict create]
  foreach inst [$::eco_block getInsts] {
    lassign [$inst getLocation] x y
    dict set before [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }

  remove_fillers
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
  set resized [eco_clock_slew]
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 3 -skip_gate_cloning
  set held [eco_hold $::eco_hold_target]
  puts "ECO round $round: $resized clock buffers upsized, $held hold buffers added"
  eco_place_and_unroute $before
  global_connect
  global_route -end_incremental
  eco_route $round
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

for {set round 0} {$round < $::eco_rounds} {incr round} {
  eco_round $round
}
eco_extract final
eco_report "after $::eco_rounds rounds"
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
