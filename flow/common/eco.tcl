# HOLD ECO ON EXTRACTED WIRES
# Extraction drops the router's patches in this session, so the routed database is never written
# from here before the closing detailed route has restored them.
set report_dir $::env(REPORTS)
set block [ord::get_db_block]
# The timer and the repair read the extraction only through SPEF.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_eco.spef
read_spef $::env(RESULTS)/5_eco.spef
set hold_before [worst_slack -min]
puts "eco: hold WNS before [format %.1f $hold_before]"

# With hold met, the routed database goes on unchanged.
if {$hold_before >= 0} {
  file copy -force $::env(RESULTS)/5_route.odb $::env(RESULTS)/5_eco.odb
  file mtime $::env(RESULTS)/5_eco.odb [clock seconds]
  return
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin $hold_margin

# New cells are placed among the routed ones, and the nets at their pins lose their wires.
set added {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added"
global_route -start_incremental
detailed_placement
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
  -output_drc $report_dir/eco_drc.rpt -verbose 1
write_db $::env(RESULTS)/5_eco.odb
