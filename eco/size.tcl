# Bank size at the slow corner
yosys -import

set libraries {}
foreach group {AO INVBUF OA SEQ SIMPLE} {
  lappend libraries {*}[glob $::env(ASAP7_LIB_DIR)/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib*]
}
set macros [list $::env(ASAP7_LIB_DIR)/fakeram7_64x256.lib $::env(ASAP7_LIB_DIR)/fakeregfile_128x64.lib]

# The clock gate wrapper names the RVT gate
lappend macros {*}[glob $::env(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set dont_use {-dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*}

# Read the kit cells and macros as black boxes
foreach library [concat $libraries $macros] {
  read_liberty -lib $library
}

# Elaborate the partition with its units kept apart
read_slang {*}$::env(SIZE_FILES) --top mshr_bank --keep-hierarchy
chformal -remove
hierarchy -check -top mshr_bank
synth -top mshr_bank -noabc

# Report generic gates per unit before mapping
tee -q -o $::env(SIZE_REPORT)_generic.json stat -json

# Map flops, then logic for the 1.111 ns clock
set seq [lsearch -inline $libraries *SEQ*]
dfflibmap -liberty $seq {*}$dont_use
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
abc {*}$liberty_args {*}$dont_use -D 1111
opt_clean

# Report mapped cells per unit
tee -q -o $::env(SIZE_REPORT)_mapped.json stat -json
