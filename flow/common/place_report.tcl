# Placed design report: timing, cells, utilization and a picture

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/common/macros.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
set report_dir $::env(REPORTS_DIR)

# Load the placed design with the func constraints
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
set ::env(MODE) func
if {[string index $stage 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "5_1_grt"} {
  # Estimate from the global route, which has no wires to extract
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} elseif {[string index $stage 0] >= 5} {
  # Extract the routed wires, since estimates no longer apply
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$stage.spef
  read_spef $::env(RESULTS_DIR)/$stage.spef
} else {
  if {[string index $stage 0] >= 4} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}

# Report setup at the slow corner and hold at both
puts "== Timing, mode func, stage $stage"
report_checks -path_delay max -scenes slow -group_path_count 10 -format end
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Count cells by kind and threshold voltage
set counts [dict create total 0 flops 0 clock_gates 0 macros 0 physical 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict incr counts macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name] || [string match DECAP* $name]} {
    dict incr counts physical
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts total
  if {[string match SDFH* $name] || [string match DFF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts clock_gates
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    dict incr counts [dict get {L LVT R RVT SL SLVT} $flavor]
  }
}
lassign [core_box] xmin ymin xmax ymax
set core_area [expr {($xmax - $xmin) * ($ymax - $ymin)}]
puts "== Cells"
dict for {kind count} $counts {
  puts [format "%-12s %7d" $kind $count]
}
puts [format "SLVT share   %6.1f %%" [expr {100.0 * [dict get $counts SLVT] / [dict get $counts total]}]]
puts [format "cell area    %8.1f um2 (taps included, fill left out)" $cell_area]
puts [format "macro area   %8.1f um2" $macro_area]
puts [format "core area    %8.1f um2, %.2f by %.2f um" $core_area [expr {$xmax - $xmin}] [expr {$ymax - $ymin}]]
puts [format "utilization  %6.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# Check legality and the grid on the legalized placement
puts "== Placement"
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report the clock tree
if {[string index $stage 0] >= 4} {
  puts "== Clock tree"
  report_clock_skew -setup
  report_clock_skew -hold
  report_clock_min_period
}

# Save a picture of the placement
if {[info exists ::env(REPORT_PICTURE)]} {
  gui::show "source $::env(PROJECT_DIR)/flow/common/picture.tcl" false
}
