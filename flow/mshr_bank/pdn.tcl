# MSHR bank power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Rails on M1 and M2 follow the rows. Straps on M5 and M6 carry the supply,
# and the M6 straps are the partition's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Feed the rows before the subentry RAM's pins from a strap pair of their own
# The RAM's east edge and its row halo end just past an M5 strap, so the rows
# beside its pins, where hold and clock delay buffers sit, were fed from one
# side only, 5 um away. Their static drop reached 1.07% there.
source $::env(PROJECT_DIR)/flow/common/macros.tcl
lassign [core_box] core_xmin
lassign [macro_box [find_macro fakeregfile_128x64]] ram_xmin ram_ymin ram_xmax
set ram_strap_x [expr {$ram_xmax + $::env(MACRO_ROWS_HALO_X) + 0.4}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 \
  -offset [expr {$ram_strap_x - $core_xmin}] -number_of_straps 1
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the SRAMs' M4 supply pins from the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
