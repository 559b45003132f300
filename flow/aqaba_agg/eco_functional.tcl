set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
read_db $::env(START_ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/design.tcl
source $flow_dir/aqaba_agg/clamp_nets.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set_routing_layers -signal M2-M7 -clock M4-M7

set db [ord::get_db]
set block [ord::get_db_block]
set report_dir $::env(REPORTS)
file mkdir $report_dir

# FILL
remove_fillers

# PATCH
# The patch names each leaf by the register or port that drives it, and each changed register pin by
# its instance. Cells and nets of the patch are new.
set patch_nets [dict create]
set patch_cells {}
set touched_nets {}
set freed_nets {}

proc patch_net {local} {
  if {![dict exists $::patch_nets $local]} {
    set net [odb::dbNet_create $::block "eco11_$local"]
    if {$net eq "NULL"} {
      error "patch: net eco11_$local exists already"
    }
    dict set ::patch_nets $local $net
  }
  return [dict get $::patch_nets $local]
}

proc eco_port {local port} {
  set bterm [$::block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "patch: no port $port"
  }
  dict set ::patch_nets $local [$bterm getNet]
  lappend ::touched_nets [$bterm getNet]
}

proc eco_leaf {local inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "patch: $inst_name has no net on $pin"
  }
  dict set ::patch_nets $local [$iterm getNet]
  lappend ::touched_nets [$iterm getNet]
}

proc eco_constant {local value} {
  error "patch: constant leaves are not handled"
}

proc eco_cell {name master_name pins} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  if {$inst eq "NULL"} {
    error "patch: instance $name exists already"
  }
  foreach {pin local} $pins {
    set net [patch_net $local]
    [$inst findITerm $pin] connect $net
    lappend ::touched_nets $net
  }
  lappend ::patch_cells $inst
}

proc eco_endpoint {inst_name pin local} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "patch: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::freed_nets $old
  }
  set net [patch_net $local]
  $iterm connect $net
  lappend ::touched_nets $net
}

source $::env(ECO_PATCH)

# DEAD GATES
# A gate whose outputs drive nothing after the patch goes, and so, in turn, do the gates behind it.
# Registers, macros and the slices stay whatever they drive.
proc has_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      return 1
    }
  }
  return 0
}

set removed {}
set destroyed {}
set queue $freed_nets
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[lsearch -exact $destroyed $net] >= 0 || [has_sinks $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$iterm isOutputSignal] || [$master isBlock] ||
        [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
      continue
    }
    # A cell goes only when none of its outputs drives anything.
    set live 0
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [has_sinks [$output getNet]]} {
        set live 1
      }
    }
    if {$live} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
          [[$input getNet] getSigType] ni {POWER GROUND}} {
        lappend queue [$input getNet]
        lappend freed_nets [$input getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    set freed_nets [lsearch -all -inline -not -exact $freed_nets $net]
    set queue [lsearch -all -inline -not -exact $queue $net]
    lappend destroyed $net
    odb::dbNet_destroy $net
  }
}
global_connect

# PLACEMENT
# Each new cell starts at the middle of the placed pins on its nets, or of the new cells beside it,
# and legalization moves only the new cells.
proc pin_centre {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst ne $inst && [$other_inst getPlacementStatus] ni {NONE UNPLACED}} {
        set box [$other_inst getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced $patch_cells
for {set pass 0} {$pass < 4 && [llength $unplaced] > 0} {incr pass} {
  set placed_now {}
  foreach inst $unplaced {
    set centre [pin_centre $inst]
    if {$centre ne {}} {
      lappend placed_now [list $inst {*}$centre]
    }
  }
  foreach entry $placed_now {
    lassign $entry inst x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set unplaced [lsearch -all -inline -not -exact $unplaced $inst]
  }
}
if {[llength $unplaced] > 0} {
  error "patch: [llength $unplaced] new cells with no placed neighbour"
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $patch_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# Every net whose pins changed loses its wires and is routed again.
set rerouted {}
foreach net [concat $touched_nets $freed_nets] {
  set name [$net getName]
  if {[lsearch -exact $rerouted $name] >= 0} {
    continue
  }
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $report_dir/eco_functional_drc.rpt -verbose 1

# REPORT
set report [open $report_dir/eco_functional.rpt w]
puts $report "cells added [llength $patch_cells]"
puts $report "cells removed [llength $removed] [lsort $removed]"
puts $report "nets rerouted [llength $rerouted] [lsort $rerouted]"
close $report
puts "eco functional: [llength $patch_cells] cells added, [llength $removed] removed, [llength $rerouted] nets rerouted"

write_db $::env(RESULTS)/5_route.odb
