# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 300 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# CONFIGURATION CLOCK
set divider_gate [get_pins u_clock_divider.u_gate.u_cell/GCLK]
# In shift mode test_mode holds the divider's clock gate open, so cfg_clk follows every core_clk pulse.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 1 $divider_gate
set_clock_uncertainty -setup 300 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# The AXI master is clocked by the forwarded copy, so the AXI budgets count from the cfg_clk_out pin
create_generated_clock -name cfg_clk_out -source $divider_gate -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 300 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]

# BUS CLOCK
# The tester shifts every chain from one clock, so bus_clk is timed with core_clk in this mode.
create_clock -name bus_clk -period 10000 [get_ports bus_clk]
set_clock_uncertainty -setup 300 [get_clocks bus_clk]
set_clock_uncertainty -hold 8 [get_clocks bus_clk]

# SHIFT MODE
# Scan enable is high for the whole shift, so every flop takes SI and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode is high in shift, which holds the divider's gate open and keeps the clamps open.
set_case_analysis 1 [get_ports test_mode]
# The slice ties these completion bits low. With the clamps held open nothing else reaches the
# registers behind them, so the constants are stated to keep those registers out of the
# unconstrained endpoints.
set_case_analysis 0 [get_pins {u_slice*/cpl_data[64] u_slice*/cpl_data[83] u_slice*/cpl_data[84] u_slice*/cpl_data[95]}]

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
# Power-good and the resets are synchronized inside, and power-good also drives the clamps.
# Their paths are held to one shift period from the pin, whatever the clock trees' latency.
set_max_delay 10000 -ignore_clock_latency -from $asynchronous
# An asynchronous pin has no hold relation to any clock edge.
set_false_path -hold -from $asynchronous

# PORT BUDGETS
# The tester's budget is 40% of the shift period at every port.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set bus [at_mean_arrival bus_clk]

set core_inputs [get_ports {in*_valid in*_data[*] out_ready scan_in[*]}]
set core_outputs [get_ports {in*_ready out_valid out_data[*] agg_isolated scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set_input_delay {*}$bus -max 4000 [get_ports {bus_in[*]}]
set_input_delay {*}$bus -min 0 [get_ports {bus_in[*]}]
set_output_delay {*}$bus -max 4000 [get_ports {bus_out[*]}]
set_output_delay {*}$bus -min 0 [get_ports {bus_out[*]}]

set_input_delay -clock cfg_clk_out -max 4000 [get_ports -filter "direction == input" s_axi_*]
set_input_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == input" s_axi_*]
set_output_delay -clock cfg_clk_out -max 4000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay -clock cfg_clk_out -min 0 [get_ports -filter "direction == output" s_axi_*]
