set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set project_dir [file dirname $flow_dir]
set output_dir $::env(RESULTS)
set report_dir $::env(REPORTS)
file mkdir $output_dir $report_dir

read_db $::env(START_ODB)
set block [ord::get_db_block]
if {[$block getName] ne "aqaba_agg"} {
  error "change: $::env(START_ODB) holds [$block getName]"
}

# PATCH
# The patch connects spare cells and moves input pins (see the release 1.5 section of the
# specification). Nothing is changed until every line has been read and checked.
set spare_edits {}
set pin_moves {}
set new_nets {}

proc find_iterm {inst_name pin} {
  set inst [$::block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "change: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "change: no pin $inst_name/$pin"
  }
  return $iterm
}

proc spare_cell {inst_name pins} {
  if {![string match spare_* $inst_name]} {
    error "change: $inst_name is no spare"
  }
  foreach {pin net_name} $pins {
    set iterm [find_iterm $inst_name $pin]
    set old [$iterm getNet]
    if {[$iterm isInputSignal] && ($old eq "NULL" || ![string match spare_*_tielo* [$old getName]])} {
      error "change: $inst_name/$pin is not on its tie"
    }
    if {[$iterm isOutputSignal] && $old ne "NULL"} {
      error "change: $inst_name/$pin drives [$old getName] already"
    }
    lappend ::spare_edits [list $iterm $old $net_name]
  }
}

proc move_pin {inst_name pin new_name old_name} {
  set iterm [find_iterm $inst_name $pin]
  set old [$iterm getNet]
  if {$old eq "NULL" || [$old getName] ne $old_name} {
    error "change: $inst_name/$pin is not on $old_name"
  }
  lappend ::pin_moves [list $iterm $old $new_name]
}

source $::env(CHANGE_PATCH)

# NETS
# Nets whose pins change are routed again in full where their wiring keeps to M1 to M4. A net with
# wiring above M4 keeps it: where it only gains pins, a branch is routed from the new pins to its
# nearest old pin, and where it only loses pins, the branches to those pins are cut. A net with
# wiring above M4 that gains and loses pins stops the stage. Cutting every net left small pieces
# under the M2 minimum area (run 102), and branches on nets of M1 to M4 left spacing faults at the
# pins where they ended (run 106).
proc upper_wiring {names} {
  set upper {}
  foreach line [split [exec python3 $::project_dir/scripts/change_wires.py layers --def $::env(START_DEF) {*}$names] "\n"] {
    set layers [lrange $line 1 end]
    if {[llength [lsearch -all -inline -regexp $layers {^M[5-9]$}]] > 0} {
      lappend upper [lindex $line 0]
    }
  }
  return $upper
}

proc find_or_create_net {name} {
  set net [$::block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![regexp {^lane\d_} $name]} {
    error "change: no net $name"
  }
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $name
  return $net
}

set losing {}
set gaining {}
foreach edit [concat $spare_edits $pin_moves] {
  lassign $edit iterm old new_name
  if {$old ne "NULL"} {
    dict lappend losing [$old getName] $iterm
  }
  if {[$iterm isInputSignal] && ![regexp {^lane\d_} $new_name]} {
    dict set gaining $new_name 1
  }
}
set upper [upper_wiring [lsort -unique [concat [dict keys $losing] [dict keys $gaining]]]]
set cut_nets {}
set routed_nets {}
dict for {name iterms} $losing {
  if {[dict exists $gaining $name]} {
    continue
  }
  if {[lsearch -exact $upper $name] >= 0} {
    lappend cut_nets $name
  } else {
    lappend routed_nets $name
  }
}
set branch_nets {}
foreach name [dict keys $gaining] {
  if {[$block findNet $name] eq "NULL"} {
    error "change: no net $name"
  }
  if {![dict exists $losing $name] && [lsearch -exact $upper $name] >= 0} {
    lappend branch_nets $name
  } elseif {[lsearch -exact $upper $name] >= 0} {
    error "change: $name gains and loses pins and has wiring above M4"
  } else {
    lappend routed_nets $name
  }
}

# CUT
# The pins of each net to cut, kept or dropped, go to the script that trims the routed DEF's wiring.
set pin_file $output_dir/change_pins.txt
set writer [open $pin_file w]
foreach name $cut_nets {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    error "change: $name has a port"
  }
  set dropped [dict get $losing $name]
  foreach iterm [$net getITerms] {
    set state [expr {[lsearch -exact $dropped $iterm] >= 0 ? "DROP" : "KEEP"}]
    set inst [$iterm getInst]
    set transform [$inst getTransform]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [odb::Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $transform apply $rect
        puts $writer [format "%s %s %s/%s %s %d %d %d %d" $name $state [$inst getName] [[$iterm getMTerm] getName] \
          [[$box getTechLayer] getName] \
          [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }
}
close $writer
set cut_file $output_dir/change_cut.tcl
exec python3 $project_dir/scripts/change_wires.py prune --def $::env(START_DEF) --pins $pin_file --out $cut_file \
  >@ stdout 2>@ stderr


proc lift_dont_touch {iterm} {
  set inst [$iterm getInst]
  set ::held_insts($inst) [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach net [list [$iterm getNet]] {
    if {$net ne "NULL"} {
      set ::held_nets($net) [$net isDoNotTouch]
      $net setDoNotTouch 0
    }
  }
}

array set held_insts {}
array set held_nets {}
foreach name $cut_nets {
  foreach iterm [dict get $losing $name] {
    lift_dont_touch $iterm
    $iterm disconnect
  }
}
source $flow_dir/aqaba_agg/change_wires.tcl
proc reroute_net {name} {
  if {[lsearch -exact $::upper $name] >= 0} {
    error "change: $name must be routed again and has wiring above M4"
  }
  set ::cut_nets [lsearch -all -inline -not -exact $::cut_nets $name]
  lappend ::routed_nets $name
}
source $cut_file

# CONNECT
foreach edit [concat $spare_edits $pin_moves] {
  lassign $edit iterm old new_name
  lift_dont_touch $iterm
  set net [find_or_create_net $new_name]
  if {[$net isDoNotTouch]} {
    set held_nets($net) 1
    $net setDoNotTouch 0
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
foreach inst [array names held_insts] {
  $inst setDoNotTouch $held_insts($inst)
}
foreach net [array names held_nets] {
  $net setDoNotTouch $held_nets($net)
}

# UNROUTE
# Nets that gained or lost pins and kept no wiring above M4 lose their wiring, and the routing
# session draws it again with every other net held (change_route.tcl).
foreach name [concat $routed_nets $new_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set writer [open $output_dir/change_nets.txt w]
puts $writer [join [lsort [concat $routed_nets $new_nets]] "\n"]
close $writer

# Each branch net with its old pin nearest the new pins, where the branch will end, that pin's
# box, and the new pins
set writer [open $output_dir/change_branches.txt w]
foreach name [lsort $branch_nets] {
  set net [$block findNet $name]
  set new_pins {}
  foreach edit [concat $spare_edits $pin_moves] {
    lassign $edit iterm old new_name
    if {$new_name eq $name} {
      lappend new_pins $iterm
    }
  }
  set origin [[lindex $new_pins 0] getBBox]
  set best ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $new_pins $iterm] >= 0} {
      continue
    }
    set box [$iterm getBBox]
    set distance [expr {abs([$box xCenter] - [$origin xCenter]) + abs([$box yCenter] - [$origin yCenter])}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $iterm]
    }
  }
  if {$best eq ""} {
    error "change: $name has no old pin for its branch"
  }
  set anchor [lindex $best 1]
  set box [$anchor getBBox]
  puts $writer [format "%s %s/%s %d %d %d %d %s" $name [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [lmap iterm $new_pins { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}
close $writer

# REPORT
set report [open $report_dir/change.rpt w]
puts $report "spare pins connected [llength $spare_edits]"
puts $report "pins moved [llength $pin_moves]"
puts $report "nets created [llength $new_nets] [lsort $new_nets]"
puts $report "nets cut [llength $cut_nets] [lsort $cut_nets]"
puts $report "nets routed again [llength $routed_nets] [lsort $routed_nets]"
puts $report "nets with a new branch [llength $branch_nets] [lsort $branch_nets]"
close $report
puts "change: [llength $spare_edits] spare pins, [llength $pin_moves] pins moved, [llength $new_nets] nets\
  created, [llength $cut_nets] cut, [llength $routed_nets] routed again, [llength $branch_nets] branched"

write_db $output_dir/change_edit.odb
write_def $output_dir/change_edit.def
