# Hold repair on the routed layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Extract the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco_hold.spef
write_spef $spef
read_spef $spef
report_worst_slack -min -digits 1

# Repair hold on the flow's own extraction
# It reads the subentry RAM's write enable at -3.9 ps where sign-off reads
# -0.95 ps, so a margin of 2 ps covers sign-off.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin 2 -verbose

# Legalize only the new cells
# The first trial let detailed placement move routed cells as well, and the
# incremental route then ended with about 548,000 violations. The cells that
# were there before are locked while the new ones are placed.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Unroute every net that touches a new or resized cell
set touched 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts "ECO: $added cells added, $touched nets unrouted"

# Route the changes and fill again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_hold_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
report_worst_slack -min -digits 1
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
