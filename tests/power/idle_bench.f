tests/models/agg_macro_fault_pkg.sv
tests/models/fakeram_256x128.v
tests/models/fakeregfile_128x64.v
tests/netlist/netlist_rail_pkg.sv
tests/netlist/agg_slice.sv
tests/power/idle_workload_tb.sv
