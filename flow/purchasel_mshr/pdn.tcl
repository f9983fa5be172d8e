# Purchasel-MSHR top-level power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the top grid
# Rails on M1 and M2 and straps on M5 and M6 serve the spine and the column.
# M7 straps cross the whole die and take the banks' M6 pins. The M8 and M9
# mesh carries the supply from the bumps.
# The 16 response RAMs draw 80 mW in two rows in the spine's west half. With
# M7 at a 10.8 um pitch and M8 and M9 at 21.6 um, the clean build's sign-off
# read 8.4% static drop at a RAM and 40 mV over the cells around the rows.
# M7 is the top's least used routing layer (5.8% after global routing), and
# M8 and M9 carry no signals: M7 at 2.7 um, M8 at 5.4 um and M9 at 10.8 um
# (1.8 um wide on M8 and M9), and straps of their own over the RAMs' M4 pins,
# brought the same power map to 1.15% in a drop estimate of the routed
# layout (the bumps unchanged).
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 2.7 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.8 -spacing 0.4 -pitch 5.4 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.8 -spacing 0.4 -pitch 10.8 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Space the upper vias as the rule deck wants
# pdngen's default arrays between M6 and M7 and between M8 and M9 break the
# deck's cut spacing.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each bank's M6 supply pins from the M7 straps
define_pdn_grid -name bank -voltage_domains CORE -macro -cells mshr_bank \
  -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

# Reach the response RAMs' M4 supply pins from straps of their own
# Each RAM is 6.08 um wide, so the core's M5 straps at 5.4 um crossed it once
# a net and fed its 7 mA through that single strap.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_32x46 \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 1.536 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
