# Gate netlist of the ECO edit's patch logic
yosys -import

# Keep the patch's instantiated cells as they are
set platform $::env(PLATFORM_DIR)/lib/NLDM
set groups {AO INVBUF OA SIMPLE}
foreach group $groups {
  read_liberty -lib [lindex [lsort [glob $platform/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib*]] 0]
}

# Map by cell count, not area
# The size limit of the ECO counts cells, so each cell of the kit's regular-threshold libraries is
# given unit area in a copy in the build folder.
set libraries {}
foreach group $groups {
  set source [lindex [lsort [glob $platform/asap7sc7p5t_${group}_RVT_TT_nldm_2*.lib*]] 0]
  set copy $::env(PATCH_LIBRARY_DIR)/unit_area_$group.lib
  set text [exec zcat -f $source]
  regsub -all -line {^(\s*)area\s*:\s*[0-9.eE+-]+\s*;} $text {\1area : 1;} text
  set file [open $copy w]
  puts $file $text
  close $file
  lappend libraries -liberty $copy
}

read_verilog $::env(PATCH_SOURCE)
synth -flatten -top mshr_bank_eco_patch
abc {*}$libraries -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -script "+strash;&get,-n;&dch,-f;&nf,-a;&put"
opt_clean -purge
stat
write_verilog -noattr -noexpr $::env(PATCH_NETLIST)
