# Hand-off constraints of one mode

source $::env(SCRIPTS_DIR)/load.tcl
set design $::env(DESIGN_NAME)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_LEVEL_DIR)

# Load the final layout with its parasitics at every corner
# The port delays count from the register nearest the mean clock arrival at
# every corner loaded, so one file holds at each of them.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out_dir/${design}_$corner.spef
}

# Read the constraints in this mode with the clock tree built
set ::clock_tree_built 1
set ::env(MODE) $mode
read_sdc $::env(SDC_FILE)
if {[llength [all_clocks]] != 1} {
  error "write_sdc: mode $mode defines [llength [all_clocks]] clocks, one expected"
}
puts "handoff: mode $mode, clock [get_name [all_clocks]], propagated [get_property [all_clocks] is_propagated]"

# Write the constraints as read
set sdc $out_dir/${design}_$mode.sdc
write_sdc -no_timestamp $sdc
puts "handoff: wrote $sdc"
