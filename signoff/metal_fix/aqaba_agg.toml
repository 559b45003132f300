kind = "block"
kit = "asap7"
name = "aqaba_agg-metal-fix"
design = "designs/aqaba_agg.json"

# The rehearsal's output folder; -D rehearsal=FOLDER judges another one
[vars]
rehearsal = "build/metal_fix/aqaba_agg"

[files]
def = "$rehearsal/6_final.def"

# Only metal and vias may change. The level's own configuration keeps every other check and the
# locked limits.
[frozen]
start = "build/aqaba_agg/change/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a spare-cell fix may change metal and vias only"

# The specification's layers for the top, which a rerouted net must keep to as well
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The kit's memory views and the routed slice, for reading the layout
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeregfile_128x64"

[[macro]]
name = "agg_slice"
lef = "build/agg_slice/6_final.lef"
gds = "build/agg_slice/6_final.gds"
lib = { slow = "build/agg_slice/6_final_ss.lib", typical = "build/agg_slice/6_final_tt.lib", fast = "build/agg_slice/6_final_ff.lib" }

