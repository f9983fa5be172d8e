# Equivalence of the edited partition with the ECO netlist, register by register
yosys -import

# Read the kit's logic cells with their functions
set platform $::env(PLATFORM_DIR)/lib/NLDM
foreach group {AO INVBUF OA SIMPLE} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -ignore_miss_func [lindex [lsort [glob $platform/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib*]] 0]
  }
}

# Read both register-cut netlists and reduce them to and-inverter graphs
read_verilog $::env(EQUIV_GOLD)
read_verilog $::env(EQUIV_GATE)
hierarchy -check
yosys flatten gold gate
yosys rename -hide */w:* */x:* %d
opt_clean
techmap
aigmap
opt_clean

# Write each side with its port names, which ABC matches
design -save cut
foreach side {gold gate} {
  design -load cut
  hierarchy -top $side
  opt_clean
  write_aiger -symbols $::env(EQUIV_DIR)/$side.aig
}
