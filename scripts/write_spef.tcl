# Hand-off parasitics of one level

set design $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/6_final.odb
set out_dir $::env(HANDOFF_LEVEL_DIR)
set rules $::env(RCX_RULES)

# Check that the rules hold exactly one model
# ASAP7 ships one rules file with one density model, which every corner
# takes, as sign-off does. A kit with a model per corner needs each corner's
# index here, so such a file stops the hand-off.
set channel [open $rules]
set text [read $channel]
close $channel
if {![regexp -line {^DensityRate\s+(\d+)} $text -> models]} {
  error "write_spef: no DensityRate line in $rules"
}
if {$models != 1} {
  error "write_spef: $rules holds $models models, and the hand-off gives every corner model 0"
}

# Extract the final layout as the flow's final report does
# The Liberty sets the units in which the platform's RC file gives the via
# resistances.
puts "handoff: extracting $database with $rules"
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file delete $design.totCap

# Write one file a corner
foreach corner $::env(HANDOFF_CORNERS) {
  set spef $out_dir/${design}_$corner.spef
  write_spef $spef
  puts "handoff: wrote $spef"
}
