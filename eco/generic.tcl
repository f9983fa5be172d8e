# RTL-named generic netlist of the partition
yosys -import

# Read the macros and the kit's clock gate as black boxes
set platform $::env(PLATFORM_DIR)/lib/NLDM
read_liberty -lib $platform/fakeram7_64x256.lib $platform/fakeregfile_128x64.lib
read_liberty -lib [lindex [glob $platform/asap7sc7p5t_SEQ_RVT_TT_nldm_*.lib] 0]

# Elaborate as the flow does, flatten, and map to single-bit gates without optimization
read_slang {*}$::env(GENERIC_FILES) --top mshr_bank -D SYNTHESIS --compat=vcs --ignore-assertions \
  --blackboxed-module fakeram7_64x256 --blackboxed-module fakeregfile_128x64
hierarchy -check -top mshr_bank
yosys proc
yosys flatten
opt_clean
techmap
opt_clean

# Turn enables and resets into logic ahead of plain flops, as the gate netlist has them
dffunmap
opt_clean
write_blif -impltf -cname $::env(GENERIC_BLIF)
