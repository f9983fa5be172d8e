# Partition views for the top: abstract LEF and Liberty of one corner

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(VIEW_SOURCE)
set view_corner $::env(CORNERS)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# Load the design at one corner only
# With several corners loaded, every view gets the slow clock-to-output.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(MODE) func
set ::env(VIEW_SDC) 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[file exists $::env(RESULTS_DIR)/$stage.spef]} {
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  estimate_parasitics -placement
}
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}

# Record the median clock arrival at the registers
# The top starts each partition clock pin early by this much.
if {[string index $stage 0] >= 4} {
  report_worst_slack -max
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  if {[llength $arrivals] == 0} {
    error "no register clock arrivals found"
  }
  set arrivals [lsort -real $arrivals]
  set insertion [lindex $arrivals [expr {[llength $arrivals] / 2}]]
  puts "Clock insertion at $view_corner: [format %.1f $insertion] ps median over [llength $arrivals] registers"
  set channel [open $view_dir/$::env(DESIGN_NAME)_$view_corner.insertion w]
  puts $channel [format %.1f $insertion]
  close $channel
}

# Write the timing model without source latency
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $view_corner $view_dir/$::env(DESIGN_NAME)_$view_corner.lib

# Write the abstract once, with the slow corner
if {$view_corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
}
