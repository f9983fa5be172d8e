# Gate netlist of the ECO edit's patch logic
yosys -import

# Map to the kit's regular-threshold logic cells, without the flow's unused cells
set platform $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend libraries -liberty [lindex [lsort [glob $platform/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib*]] 0]
}

read_verilog $::env(PATCH_SOURCE)
synth -flatten -top mshr_bank_eco_patch
abc {*}$libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt_clean -purge
stat
write_verilog -noattr -noexpr $::env(PATCH_NETLIST)
