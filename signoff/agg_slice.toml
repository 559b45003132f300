include = "signoff/agg_slice.limits.toml"
design = "designs/agg_slice.json"

[files]
synth = "build/agg_slice/synth/agg_slice.v"
def = "build/agg_slice/6_final.def"
gds = "build/agg_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/agg_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/agg_slice.shift.sdc"]

# PORT BUDGETS
# Derived from the top's register-to-register paths across the boundary (Constraints, section Slice port budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/agg_macro_fault_pkg.sv", "tests/models/fakeregfile_128x64.v"]

# The top's table macros stand in the testbench around the slice
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/agg_macro_fault_pkg.sv", "tests/models/fakeram_256x128.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps every flop for a scan flop and stitches the chains onto the scan ports, which the RTL declares unused"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cpl_data[95]", "cpl_data[84]", "cpl_data[83]", "cpl_data[64]"]
reason = "0 in every completion that a slice sends: the upper bit of the kind, the slot's low two bits, which the top's merge fills with the slice number, and the reserved bit"
