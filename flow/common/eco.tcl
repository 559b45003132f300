# ECO ON EXTRACTED WIRES
# Extraction drops the router's patches in this session, so the routed database is never written
# from here before the closing detailed route has restored them.
set report_dir $::env(REPORTS)
set block [ord::get_db_block]
# The timer and the repair read the extraction only through SPEF, and the constraints after it
# (see read_modes).
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/5_eco.spef
read_spef $::env(RESULTS)/5_eco.spef
read_modes
set hold_before [worst_slack -min]
puts "eco: hold WNS before [format %.1f $hold_before]"

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# SCAN ENABLE DRIVERS
# Both modes hold scan_en by case analysis, so no repair sees the slews of its tree, while the
# sign-off times them at the slow corner, where one INVx1 of the repair's drove four scan-enable
# pins at 0.37 ns against the 0.32 ns limit. Every INVx1 that drives scan-enable pins becomes an
# INVx3 of its flavor.
foreach net [$block getNets] {
  set driver ""
  set enables 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enables
    }
  }
  if {$enables == 0 || $driver eq "" ||
      ![regexp {^INVx1_ASAP7_75t_(\w+)$} [[$driver getMaster] getName] -> flavor]} {
    continue
  }
  $driver swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_$flavor]
}

# SLEW AND CAPACITANCE
# The router's detours can push a weak driver's slew over the limit at the slow corner, where the
# placement's estimate left it just under. Nets within 15% of a limit are repaired on the
# extracted wires.
# The modes hold scan_en and test_mode by case analysis (low in func, high in shift), which leaves
# their nets without slews, so the repair takes them free in every mode, and each mode gets its
# values back before the hold repair.
set held [get_ports -quiet {scan_en test_mode}]
set modes [lmap mode [get_modes] { get_name $mode }]
foreach mode $modes {
  set_mode $mode
  foreach port $held {
    unset_case_analysis $port
  }
}
repair_design -slew_margin 15 -cap_margin 15
foreach mode $modes {
  set_mode $mode
  foreach port $held {
    set_case_analysis [string match shift* $mode] $port
  }
}
set_mode [lindex $modes end]

# Hold is repaired up to hold_margin in every scene, and no further (see route.tcl). It is measured
# again here, since the slew repair can take some of it.
if {[worst_slack -min] < $hold_margin} {
  repair_hold $hold_margin
}
foreach scene [get_scenes] {
  puts "eco: hold wns [format %.1f [worst_slack -min -scene $scene]] at scene [get_name $scene]"
}

# New and resized cells are placed among the routed ones, and the nets at their pins lose their
# wires.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend added $inst
  }
}
puts "eco: [llength $added] cells added or resized"

# With nothing to mend, the routed database goes on unchanged.
if {[llength $added] == 0} {
  file copy -force $::env(RESULTS)/5_route.odb $::env(RESULTS)/5_eco.odb
  file mtime $::env(RESULTS)/5_eco.odb [clock seconds]
  return
}
# Only the new and resized cells may move in legalization.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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
