include = ["signoff/aqaba_agg.limits.toml", "signoff/aqaba_agg.power.toml"]
design = "designs/aqaba_agg.json"

# The slice's views: its routed ones (6_final) for a whole run, the placed ones (agg_slice) for the early
# check in CI, which places the slice but does not route it
[vars]
slice_views = "6_final"

[files]
synth = "build/aqaba_agg/synth/aqaba_agg.v"
def = "build/aqaba_agg/6_final.def"
gds = "build/aqaba_agg/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/aqaba_agg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aqaba_agg.shift.sdc"]

# PORT BUDGETS BEYOND THE SPECIFICATION'S
# The status output and the scan ports in functional mode get the contributions' budget.
[[timing.port]]
name = "agg_isolated"
modes = ["func"]
output_ns = [0.0, 0.50]

# Chains 6 and 7 run through the bus stages, so their ports count from bus_clk with the bus's budget.
[[timing.port]]
name = "scan_in[6]"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_in[7]"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out[6]"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_out[7]"
modes = ["func"]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

# The tester's budget in shift mode is 40% of the period at every port.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/agg_macro_fault_pkg.sv", "tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tests/models/agg_macro_fault_pkg.sv", "tests/models/fakeregfile_128x64.v"]

# The hardened slice, by the views of its routed layout, each corner written in a session of its own
[[macro]]
name = "agg_slice"
lef = "build/agg_slice/$slice_views.lef"
gds = "build/agg_slice/6_final.gds"
lib = { slow = "build/agg_slice/${slice_views}_ss.lib", typical = "build/agg_slice/${slice_views}_tt.lib", fast = "build/agg_slice/${slice_views}_ff.lib" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "layout swaps every flop for a scan flop and stitches the top's chains onto the scan ports, whose top bits the RTL ties to 0"

# CROSSINGS
# Shift mode only shifts the chains and is not searched for crossings, so every entry is functional.
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.first_stage*"]
reason = "reset pin from outside, two flops on core_clk, used as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["cfg_rst_n"]
to = ["u_reset_control.u_cfg_sync.first_stage*"]
reason = "reset pin from outside, two flops on core_clk, used as a synchronous reset of the configuration side"

[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["agg_power_good"]
to = ["u_power_good_sync.first_stage*"]
reason = "power-good from the board's regulator, two flops on core_clk for the sequencer"

# The raw pin also closes the clamps, in the cycle it falls, so the registers behind them can catch
# a slice output partly clamped. Each group of such registers has its own entry.
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["agg_power_good"]
to = ["u_completion_merge.g_slice*.cpl_in_valid*", "u_completion_merge.g_slice*.cpl_in_data*",
      "u_completion_merge.g_slice*.drop_in_valid*", "u_completion_merge.g_slice*.drop_in_cause*"]
reason = "a completion or drop event caught partly clamped is discarded by the two qualification stages unless the synchronized power-good and iso_data held through both"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["agg_power_good"]
to = ["u_bist_control.bist_done_in*", "u_bist_control.bist_fail_in*"]
reason = "the slices' BIST status ends a run only if the synchronized power-good and iso_data held at each of the three edges after its capture, and a run that loses them reports every bit of BIST_FAIL_SLICE as 1"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["agg_power_good"]
to = ["u_power_sequencer.clear_done_seen*"]
reason = "one bit a slice that the clamp can only force to 0, so a capture gives 0 or the slice's own value; the synchronized power-good closes both clamp groups within three edges whatever it opened, and the raw pin holds them closed meanwhile"

[[crossing]]
scheme = "other"
modes = ["func"]
from = ["agg_power_good"]
to = ["u_steer.credit_returned*"]
reason = "one bit a slice that the clamp can only force to 0, so a request credit is at most lost; the data clamps close within three edges of the fall, and the steering's credit counts reset to four while they are closed"

[[crossing]]
scheme = "static"
from = ["test_mode", "scan_en"]
reason = "set by the tester for the whole test and held by case analysis in each mode: both low in functional operation, both high in shift"

# The slice ties these outputs to 0, so its timing view has no arc from core_clk for them
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_slice*.cpl_data[95]", "u_slice*.cpl_data[64]"]
reason = "constant 0 from the slice: the completion's reserved bit and the upper bit of its kind, which is 0 for both kinds a slice sends"

# STRUCTURE
# The slot takes the sequence number modulo 2^window_log2, and window_log2 counts as 11 at most
[[allow]]
what = "unread_input"
names = ["in0_data[37]", "in0_data[36]", "in0_data[35]", "in0_data[34]", "in0_data[33]", "in0_data[32]", "in0_data[31]", "in0_data[30]", "in0_data[29]", "in0_data[28]", "in0_data[27]", "in0_data[26]", "in0_data[25]",
         "in1_data[37]", "in1_data[36]", "in1_data[35]", "in1_data[34]", "in1_data[33]", "in1_data[32]", "in1_data[31]", "in1_data[30]", "in1_data[29]", "in1_data[28]", "in1_data[27]", "in1_data[26]", "in1_data[25]",
         "in2_data[37]", "in2_data[36]", "in2_data[35]", "in2_data[34]", "in2_data[33]", "in2_data[32]", "in2_data[31]", "in2_data[30]", "in2_data[29]", "in2_data[28]", "in2_data[27]", "in2_data[26]", "in2_data[25]",
         "in3_data[37]", "in3_data[36]", "in3_data[35]", "in3_data[34]", "in3_data[33]", "in3_data[32]", "in3_data[31]", "in3_data[30]", "in3_data[29]", "in3_data[28]", "in3_data[27]", "in3_data[26]", "in3_data[25]"]
reason = "sequence bits 11 to 23 of each contribution select no slot, since the window holds at most 2^11 slots"

# The stitch puts a lockup latch where a chain passes from cfg_clk to core_clk.
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch of the scan chains, placed by the stitch where a chain changes clock, transparent while its clock is low"
