# CORE CLOCK
# The speed grade sets the period (core_period, in ps).
source [file join [file dirname [file normalize [info script]]] grade.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# FUNCTIONAL MODE
# Scan enable is low in functional operation, so every flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The bank macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# BOUNDARY
# Every port has a register on both sides. The top's 550 ps cover its register, the channel and the
# skew between the two clock trees, and the slice keeps the rest of the period, less the uncertainty,
# between its pin and its own register (329 ps at 909 ps).
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Requests
set_input_delay {*}$core -max 550 [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 550 [get_ports req_credit]
set_output_delay {*}$core -min 0 [get_ports req_credit]

# Completions and drops
set_output_delay {*}$core -max 550 [get_ports {cpl_valid cpl_data[*] drop_valid drop_cause[*]}]
set_output_delay {*}$core -min 0 [get_ports {cpl_valid cpl_data[*] drop_valid drop_cause[*]}]
set_input_delay {*}$core -max 550 [get_ports cpl_credit]
set_input_delay {*}$core -min 0 [get_ports cpl_credit]

# Reset, ageing and BIST
set_input_delay {*}$core -max 550 [get_ports {slice_rst_n age_now[*] age_limit[*] bist_start}]
set_input_delay {*}$core -min 0 [get_ports {slice_rst_n age_now[*] age_limit[*] bist_start}]
set_output_delay {*}$core -max 550 [get_ports {clear_done bist_done bist_fail[*]}]
set_output_delay {*}$core -min 0 [get_ports {clear_done bist_done bist_fail[*]}]

# Scan ports show the chain ends in this mode and get the same budget as the functional ports
set_input_delay {*}$core -max 550 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 550 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]
