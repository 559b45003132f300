kind = "block"
kit = "asap7"
name = "agg_slice-metal-fix"
design = "designs/agg_slice.json"

# The rehearsal's output folder; -D rehearsal=FOLDER judges another one
[vars]
rehearsal = "build/metal_fix/agg_slice"

[files]
def = "$rehearsal/6_final.def"

# Only metal and vias may change. The level's own configuration keeps every other check and the
# locked limits.
[frozen]
start = "build/agg_slice/6_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "a spare-cell fix may change metal and vias only"

# The specification's layers for the slice, which a rerouted net must keep to as well
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# The kit's memory views, for reading the layout
[[macro]]
name = "fakeregfile_128x64"
