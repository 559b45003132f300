# CORE CLOCK
# The speed grade sets the period (core_period, in ps).
source [file join [file dirname [file normalize [info script]]] grade.tcl]
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CONFIGURATION CLOCK
set divider_gate [get_pins u_clock_divider.u_gate.u_cell/GCLK]
# cfg_clk is the divider's clock gate output, which passes every second core_clk pulse, so the
# timer sees it rise at 0, fall after half a core period and rise again after two core periods.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -edges {1 2 5} $divider_gate
set_clock_uncertainty -setup 60 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The AXI master is clocked by the forwarded copy, so the AXI budgets count from the cfg_clk_out pin
create_generated_clock -name cfg_clk_out -source $divider_gate -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 60 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]

# BUS CLOCK
# bus_clk is asynchronous to the core clocks but clocks only the two bus stages, and no path joins
# it to them. No clock group is declared, so a path added between them would be timed and fail.
create_clock -name bus_clk -period 909 [get_ports bus_clk]
set_clock_uncertainty -setup 27.3 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# FUNCTIONAL MODE
# Scan enable is low in functional operation, so every flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low in functional operation, so the divider's gate follows its phase flop.
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The table macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ASYNCHRONOUS INPUTS
set asynchronous [get_ports {agg_power_good core_rst_n cfg_rst_n}]
# Power-good and the resets are synchronized inside, and power-good also closes the clamps at once.
# Their paths are held to one core period from the pin, whatever the clock trees' latency.
set_max_delay $core_period -ignore_clock_latency -from $asynchronous
# An asynchronous pin has no hold relation to any clock edge.
set_false_path -hold -from $asynchronous

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival bus_clk]

# Contributions
set_input_delay {*}$core -max 500 [get_ports {in*_valid in*_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {in*_valid in*_data[*]}]
set_output_delay {*}$core -max 500 [get_ports in*_ready]
set_output_delay {*}$core -min 0 [get_ports in*_ready]

# Completions
set_input_delay {*}$core -max 450 [get_ports out_ready]
set_input_delay {*}$core -min 0 [get_ports out_ready]
set_output_delay {*}$core -max 450 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {out_valid out_data[*]}]

# Passing bus
set_input_delay {*}$bus -max 360 [get_ports {bus_in[*]}]
set_input_delay {*}$bus -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$bus -max 360 [get_ports {bus_out[*]}]
set_output_delay {*}$bus -min 0 [get_ports {bus_out[*]}]

# AXI4-Lite
set_input_delay -clock cfg_clk_out -max 1000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock cfg_clk_out -max 1000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == output" s_axi_*]

# Power control
set_output_delay {*}$core -max 500 [get_ports agg_isolated]
set_output_delay {*}$core -min 0 [get_ports agg_isolated]

# Scan ports show the chain ends in this mode. Chains 6 and 7 hold the bus stages, so their ports
# count from bus_clk with the passing bus's budget, and the others get the contributions' budget.
set core_chains {0 1 2 3 4 5 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23}
set core_scan_in [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]
set_input_delay {*}$core -max 500 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 500 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$bus -max 360 [get_ports {scan_in[6] scan_in[7]}]
set_input_delay {*}$bus -min 0 [get_ports {scan_in[6] scan_in[7]}]
set_output_delay {*}$bus -max 360 [get_ports {scan_out[6] scan_out[7]}]
set_output_delay {*}$bus -min 0 [get_ports {scan_out[6] scan_out[7]}]
