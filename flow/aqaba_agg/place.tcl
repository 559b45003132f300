set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS)/2_floorplan.odb
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl
source $flow_dir/aqaba_agg/clamp_nets.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL PLACEMENT
# The placer's own buffering on a rough placement added 12,000 buffers here, which took the top near
# its cell ceiling. With the netlist left alone until the placement repair below, 3,700 cells were
# added for 64 ps less slack.
global_placement -timing_driven -routability_driven -density 0.6 -keep_resize_below_overflow 0

# SCAN CHAINS
source $flow_dir/common/scan_stitch.tcl

# CLAMPS
# The nets from the slices' outputs take no buffer, so each cell that a slice output drives (a
# clamp) is moved to 2 um inside the spine in front of that pin. Only the clamped signal then has
# far to go, and the repairs below buffer it.
set block [ord::get_db_block]
set spine_step 2000
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_slice"} {
    continue
  }
  set slice_box [$inst getBBox]
  set spine_below [expr {[$inst getOrient] eq "R0"}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {$spine_below ? [$slice_box yMin] - $spine_step : [$slice_box yMax] + $spine_step}]
    foreach load [$net getITerms] {
      set clamp [$load getInst]
      if {$clamp ne $inst && ![[$clamp getMaster] isBlock]} {
        $clamp setLocation [expr {$x - [[$clamp getMaster] getWidth] / 2}] $y
        incr moved
      }
    }
  }
}
puts "clamps: $moved cells moved to their slice pins"

source $flow_dir/common/place.tcl
