# MSHR bank partition constraints

# Pick the mode
# The flow runs mode "flow", which is func with scan_en left free, so that
# shift paths get hold repair too.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {$mode ni {func shift flow}} {
  error "mshr_bank.sdc: unknown mode $mode"
}

# Clock on port clk (ps)
if {$mode eq "shift"} {
  set clock_name scan_clk
  set period 10000.0
} else {
  set clock_name clk
  set period 1111.0
}
create_clock -name $clock_name -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]

# Hold scan_en by mode
# The scan enable is static within each mode: low in func, high in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the typical-only SRAM views
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Drive and load every port
# The partition's timing views are written without drivers, since the
# driver's own delay would count into every arc of the view.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Count budgets from the mean clock arrival at the registers
# Every port is registered at the partition edge and gets 70% of the period
# outside, which leaves 30% for the pin-to-register side.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
set budget [expr {0.7 * $period}]

# Request in, credit and blocked mask out
set request_in [get_ports {req_valid req_line req_word req_pe req_tag req_op}]
set request_out [get_ports {req_credit port_blocked}]
set_input_delay {*}$outside -max $budget $request_in
set_input_delay {*}$outside -min 0 $request_in
set_output_delay {*}$outside -max $budget $request_out
set_output_delay {*}$outside -min 0 $request_out

# Configuration and idle
set config_in [get_ports cfg_subentry_limit]
set config_out [get_ports idle]
set_input_delay {*}$outside -max $budget $config_in
set_input_delay {*}$outside -min 0 $config_in
set_output_delay {*}$outside -max $budget $config_out
set_output_delay {*}$outside -min 0 $config_out

# Read request out, read credit in
set read_out [get_ports {rd_valid rd_line rd_entry rd_prio}]
set read_in [get_ports rd_credit]
set_output_delay {*}$outside -max $budget $read_out
set_output_delay {*}$outside -min 0 $read_out
set_input_delay {*}$outside -max $budget $read_in
set_input_delay {*}$outside -min 0 $read_in

# Fill in
set fill_in [get_ports {fill_valid fill_entry fill_data}]
set_input_delay {*}$outside -max $budget $fill_in
set_input_delay {*}$outside -min 0 $fill_in

# Drain rows out, drain credit in
set drain_out [get_ports {drain_valid drain_pe drain_tag drain_data drain_merged drain_last}]
set drain_in [get_ports drain_credit]
set_output_delay {*}$outside -max $budget $drain_out
set_output_delay {*}$outside -min 0 $drain_out
set_input_delay {*}$outside -max $budget $drain_in
set_input_delay {*}$outside -min 0 $drain_in

# Reset and scan
set test_in [get_ports {rst_n scan_in}]
set test_out [get_ports scan_out]
set_input_delay {*}$outside -max $budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $budget $test_out
set_output_delay {*}$outside -min 0 $test_out

# Time scan_en in the flow for setup only, within one shift period
# Both sign-off modes hold scan_en still, so no path from it is checked there.
# It changes only between shift sequences, so nine cycles (9.999 ns) stand for
# the 10 ns scan clock. Held to one cycle, its tree of 4,200 pins missed setup
# by 272 ps, and setup repair stripped buffers from it until one leaf net drove
# 96 pins and broke the slew limit once routed. Hold from the port is left
# out, since it would pit the port against the latest flops of the tree.
set scan_enable [get_ports scan_en]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
  set_multicycle_path -setup 9 -from $scan_enable
  set_false_path -hold -from $scan_enable
} else {
  set_input_delay {*}$outside -max $budget $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
}
