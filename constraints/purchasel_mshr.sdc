# Purchasel-MSHR top-level constraints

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
  error "purchasel_mshr.sdc: unknown mode $mode"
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

# Widen the derate on the typical-only response RAM view
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Group the ports by interface
set pe_in [get_ports {pe_req_valid pe_req_line pe_req_word pe_req_pe pe_req_tag pe_req_op pe_resp_credit}]
set pe_out [get_ports {pe_req_ready pe_resp_valid pe_resp_data pe_resp_tag pe_resp_status}]
set mem_in [get_ports {mem_req_ready mem_fill_valid mem_fill_data mem_fill_tag}]
set mem_out [get_ports {mem_req_valid mem_req_line mem_req_tag mem_req_prio mem_fill_ready}]
set test_in [get_ports {rst_n scan_in}]
set test_out [get_ports scan_out]

# Drive and load the ports
# The hand-off views leave the driver out, so that their input arcs hold the
# top's own delay only.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 $pe_out
set_load 10 [concat $mem_out $test_out]

# Count budgets from the mean clock arrival at the registers
# PE ports get 445 ps and memory ports 555 ps outside in func. Reset and
# scan ports on the east edge get half the period, as the memory port does.
# In shift, every port gets the same shares of the 10 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]
if {$mode eq "shift"} {
  set pe_budget [expr {0.4 * $period}]
  set mem_budget [expr {0.5 * $period}]
} else {
  set pe_budget 445
  set mem_budget 555
}

# PE-cluster ports
set_input_delay {*}$outside -max $pe_budget $pe_in
set_input_delay {*}$outside -min 0 $pe_in
set_output_delay {*}$outside -max $pe_budget $pe_out
set_output_delay {*}$outside -min 0 $pe_out

# Memory port
set_input_delay {*}$outside -max $mem_budget $mem_in
set_input_delay {*}$outside -min 0 $mem_in
set_output_delay {*}$outside -max $mem_budget $mem_out
set_output_delay {*}$outside -min 0 $mem_out

# Reset and scan
set_input_delay {*}$outside -max $mem_budget $test_in
set_input_delay {*}$outside -min 0 $test_in
set_output_delay {*}$outside -max $mem_budget $test_out
set_output_delay {*}$outside -min 0 $test_out

# Time scan_en in the flow for setup only, within one shift period
# Both sign-off modes hold scan_en still, so no path from it is checked there.
# It changes only between shift sequences, so nine cycles (9.999 ns) stand for
# the 10 ns scan clock. Held to one cycle, the placer's repair strung about
# 120 buffers in series on its 7,400 pins (4.7 ns), and setup repair after the
# tree then worked on those pins first. Hold from the port is left out, since
# it would pit the port against the latest flops of the tree.
set scan_enable [get_ports scan_en]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0 $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
  set_multicycle_path -setup 9 -from $scan_enable
  set_false_path -hold -from $scan_enable
} else {
  set_input_delay {*}$outside -max $mem_budget $scan_enable
  set_input_delay {*}$outside -min 0 $scan_enable
}
