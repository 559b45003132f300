# SCAN STITCH
# Chains are cut from each clock domain's flops in the order of a Hilbert curve over the die, whose
# two ends lie on the edge that holds the scan ports. SDFH has only QN, so each flop holds its
# predecessor's value inverted, and a chain of odd length inverts as a whole.
set block [ord::get_db_block]
set die [$block getDieArea]

proc location {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Index along a Hilbert curve of 2^order cells a side. The curve starts at (0, 0) and ends at
# (2^order - 1, 0).
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# SCAN PORTS
set scan_in_ports {}
set scan_out_ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
    dict set scan_${direction}_ports $index $bterm
  }
}
if {[dict size $scan_in_ports] == 0 || [dict size $scan_in_ports] != [dict size $scan_out_ports]} {
  error "scan ports: [dict size $scan_in_ports] inputs and [dict size $scan_out_ports] outputs"
}
set scan_enable_net [$block findNet scan_en]
if {$scan_enable_net eq "NULL"} {
  error "no scan_en net"
}

# This level's own chains are those whose scan output the netlist ties low, through buffers or
# not. The others carry a block's chain, which is stitched inside the block.
proc tied_off {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] == 0} {
      return [string match TIE* [[$driver getMaster] getName]]
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

set chain_ports {}
foreach index [lsort -integer [dict keys $scan_out_ports]] {
  if {[tied_off [[dict get $scan_out_ports $index] getNet]]} {
    lappend chain_ports $index
  }
}
set chain_count [llength $chain_ports]
if {$chain_count == 0} {
  error "no scan port pair is left for this level's chains"
}

# Edge of the scan ports, and the curve's orientation that puts both its ends there
set pin_x 0
set pin_y 0
foreach index $chain_ports {
  lassign [location [dict get $scan_in_ports $index]] x y
  set pin_x [expr {$pin_x + $x / $chain_count}]
  set pin_y [expr {$pin_y + $y / $chain_count}]
}
set edge_distance [dict create \
  south [expr {$pin_y - [$die yMin]}] north [expr {[$die yMax] - $pin_y}] \
  west [expr {$pin_x - [$die xMin]}] east [expr {[$die xMax] - $pin_x}]]
set port_edge [lindex [lsort -stride 2 -index 1 -real $edge_distance] 0]
puts "scan stitch: $chain_count chains, ports on the $port_edge edge"

# CLOCK DOMAINS
# Each flop belongs to the nearest defined clock up its clock net, found through buffers,
# inverters and clock gates, so the divider's gate output counts as cfg_clk. Its root is the clock
# of the port that the net finally reaches. Flops of one root share chains, with a lockup latch
# where the clock changes. A root asynchronous to the others gets chains of its own, because
# the functional mode times SI whatever scan_en holds, and a chain from one root into another
# would add a timed path between asynchronous clocks.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_sources [get_full_name $source] [get_name $clock]
  }
}

proc clock_of {net clock_sources} {
  set nearest ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [dict exists $clock_sources [$bterm getName]]} {
        set root [dict get $clock_sources [$bterm getName]]
        return [list [expr {$nearest eq "" ? $root : $nearest}] $root]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set pin_name "[$inst getName]/[[$driver getMTerm] getName]"
    if {$nearest eq "" && [dict exists $clock_sources $pin_name]} {
      set nearest [dict get $clock_sources $pin_name]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dict set inputs [[$iterm getMTerm] getName] $iterm
      }
    }
    if {[dict exists $inputs CLK]} {
      set net [[dict get $inputs CLK] getNet]
    } elseif {[dict size $inputs] == 1} {
      set net [[lindex [dict values $inputs] 0] getNet]
    } else {
      break
    }
  }
  error "no clock port found up the clock net [$net getName]"
}

set roots {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_of [[$inst findITerm CLK] getNet] $clock_sources] clock root
  dict lappend roots $root [list $inst $clock]
}
foreach root [dict keys $roots] {
  set counts {}
  foreach member [dict get $roots $root] {
    dict incr counts [lindex $member 1]
  }
  puts "scan stitch: [llength [dict get $roots $root]] flops under $root ([join [lmap {clock count} $counts {list $count on $clock}] {, }])"
}

# Synchronizer first stages
# A flop whose D comes from an input port through buffers alone is treated as a first stage. It is
# kept off both chain ends, so that no scan port joins it to a synchronizer's input.
proc fed_by_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

# CHAIN ORDER
proc curve_position {x y edge} {
  set order 10
  set side [expr {1 << $order}]
  set die [[ord::get_db_block] getDieArea]
  set u [expr {min($side - 1, int(($x - [$die xMin]) * $side / [$die dx]))}]
  set v [expr {min($side - 1, int(($y - [$die yMin]) * $side / [$die dy]))}]
  switch $edge {
    south {return [hilbert_index $order $u $v]}
    north {return [hilbert_index $order $u [expr {$side - 1 - $v}]]}
    west {return [hilbert_index $order $v $u]}
    east {return [hilbert_index $order $v [expr {$side - 1 - $u}]]}
  }
}

# Chains per root: one each, and every further chain to the root with the longest chains
set by_size [lsort -integer -decreasing -index 1 [lmap root [dict keys $roots] {
  list $root [llength [dict get $roots $root]]
}]]
if {[llength $by_size] > $chain_count} {
  error "[llength $by_size] asynchronous clock roots for $chain_count chains"
}
set shares {}
foreach entry $by_size {
  dict set shares [lindex $entry 0] 1
}
for {set extra [llength $by_size]} {$extra < $chain_count} {incr extra} {
  set longest ""
  foreach entry $by_size {
    lassign $entry root size
    set per_chain [expr {double($size) / [dict get $shares $root]}]
    if {$longest eq "" || $per_chain > $longest_length} {
      set longest $root
      set longest_length $per_chain
    }
  }
  dict incr shares $longest
}

# Within a root the largest clock leads. Successive clocks run the curve in turns of direction,
# so that one clock's last flop lies near the next one's first. Each root's sequence is cut into
# chains whose lengths differ by one at most.
set chains {}
foreach entry $by_size {
  set root [lindex $entry 0]
  set clocks {}
  foreach member [dict get $roots $root] {
    dict lappend clocks [lindex $member 1] [lindex $member 0]
  }
  set sequence {}
  set forward 1
  foreach clock [lsort -command {apply {{a b} {expr {[lindex $b 1] - [lindex $a 1]}}}} \
      [lmap clock [dict keys $clocks] {list $clock [llength [dict get $clocks $clock]]}]] {
    set clock [lindex $clock 0]
    set keyed {}
    foreach inst [dict get $clocks $clock] {
      lappend keyed [list [curve_position {*}[location $inst] $port_edge] $inst $clock]
    }
    set keyed [lsort -integer -index 0 $keyed]
    if {!$forward} {
      set keyed [lreverse $keyed]
    }
    foreach item $keyed {
      lappend sequence [lrange $item 1 2]
    }
    set forward [expr {!$forward}]
  }
  set count [dict get $shares $root]
  set size [llength $sequence]
  set start 0
  for {set chain 0} {$chain < $count} {incr chain} {
    set length [expr {$size / $count + ($chain < $size % $count)}]
    lappend chains [list $root [lrange $sequence $start [expr {$start + $length - 1}]]]
    incr start $length
  }
}

# Each chain starts at its end nearer the scan ports, and no chain starts or ends on a first stage
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

set oriented {}
foreach entry $chains {
  lassign $entry root members
  set head [location [lindex $members 0 0]]
  set tail [location [lindex $members end 0]]
  if {[distance $tail [list $pin_x $pin_y]] < [distance $head [list $pin_x $pin_y]]} {
    set members [lreverse $members]
  }
  foreach end {0 end} {
    set last [expr {[llength $members] - 1}]
    set position [expr {$end eq "0" ? 0 : $last}]
    set step [expr {$end eq "0" ? 1 : -1}]
    set other $position
    while {$other >= 0 && $other <= $last &&
           [fed_by_port [[[lindex $members $other 0] findITerm D] getNet]]} {
      incr other $step
    }
    if {$other < 0 || $other > $last} {
      error "a chain holds first stages only"
    }
    if {$other != $position} {
      set moved [lindex $members $position]
      lset members $position [lindex $members $other]
      lset members $other $moved
    }
  }
  lappend oriented [list $root $members]
}

# Each root takes the next scan ports in index order, the largest root the lowest. Within a root,
# chains take its ports in the order of the ports along their edge and of the chain heads.
set along [expr {$port_edge in {south north} ? 0 : 1}]
set assignment {}
set next_port 0
foreach entry $by_size {
  set root [lindex $entry 0]
  set count [dict get $shares $root]
  set ports [lrange $chain_ports $next_port [expr {$next_port + $count - 1}]]
  incr next_port $count
  set ports_along [lsort -real -index 1 [lmap index $ports {
    list $index [lindex [location [dict get $scan_in_ports $index]] $along]
  }]]
  set heads_along {}
  foreach item $oriented {
    lassign $item chain_root members
    if {$chain_root eq $root} {
      lappend heads_along [list $members [lindex [location [lindex $members 0 0]] $along]]
    }
  }
  foreach head [lsort -real -index 1 $heads_along] port $ports_along {
    lappend assignment [list [lindex $port 0] [lindex $head 0]]
  }
}

# STITCH
proc new_inst {master_name name x y group} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master_name] $name]
  if {$inst eq "NULL"} {
    error "cannot create $name of $master_name"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  return $inst
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

set chain_report {}
set lockups 0
foreach pair $assignment {
  lassign $pair index members

  # Scan input port to the first flop
  set scan_in_net [[dict get $scan_in_ports $index] getNet]
  if {$scan_in_net eq "NULL"} {
    set scan_in_net [odb::dbNet_create $block "scan_in\[$index\]"]
    [dict get $scan_in_ports $index] connect $scan_in_net
  }

  set previous_net $scan_in_net
  set previous_clock ""
  set previous_inst ""
  set lines {}
  set position 0
  foreach member $members {
    lassign $member inst clock
    set si [$inst findITerm SI]

    # Lockup latch where the clock changes, transparent while the launching clock is low
    if {$previous_clock ne "" && $clock ne $previous_clock} {
      lassign [$previous_inst getLocation] x y
      set latch [new_inst DLLx1_ASAP7_75t_R "scan_lockup_${index}_$position" $x $y [$previous_inst getGroup]]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      set previous_net [odb::dbNet_create $block "scan_lockup_${index}_${position}_q"]
      [$latch findITerm Q] connect $previous_net
      lappend lines "lockup $index $position [$latch getName] $previous_clock"
      incr lockups
    }

    $si disconnect
    $si connect $previous_net
    lappend lines "flop $index $position [$inst getName] $clock [expr {$position % 2}]"
    set previous_net [output_net $inst QN]
    set previous_clock $clock
    set previous_inst $inst
    incr position
  }

  # Last flop to the scan output port through a buffer of its own
  set bterm [dict get $scan_out_ports $index]
  set old_net [$bterm getNet]
  $bterm disconnect
  lassign [$previous_inst getLocation] x y
  set buffer [new_inst BUFx2_ASAP7_75t_R "scan_out_buffer_$index" $x $y [$previous_inst getGroup]]
  [$buffer findITerm A] connect $previous_net
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net

  # The tie that held the port low goes, with the buffers that served it alone
  while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      break
    }
    set input_net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input_net [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    set old_net $input_net
  }

  set inverted [expr {$position % 2}]
  lappend chain_report [list $index $position $inverted $lines]
  puts "scan stitch: chain $index, $position flops, [expr {$inverted ? {inverting} : {not inverting}}]"
}
puts "scan stitch: $lockups lockup latches"

# SCAN ENABLE TREE
# Clusters of at most 24 loads along the same curve, each driven by a BUFx4 at its centre, and
# clusters of those buffers above them until the port drives 24 or fewer.
set fanout 24
set loads {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set level 0
set buffers 0
while {[llength $loads] > $fanout} {
  set keyed {}
  foreach iterm $loads {
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      lassign [location $inst] x y
    }
    lappend keyed [list [curve_position $x $y south] $iterm $x $y]
  }
  set keyed [lsort -integer -index 0 $keyed]
  set clusters [expr {([llength $keyed] + $fanout - 1) / $fanout}]
  set per_cluster [expr {([llength $keyed] + $clusters - 1) / $clusters}]
  set next_loads {}
  for {set cluster 0} {$cluster < $clusters} {incr cluster} {
    set members [lrange $keyed [expr {$cluster * $per_cluster}] [expr {($cluster + 1) * $per_cluster - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 2]}]
      set sum_y [expr {$sum_y + [lindex $member 3]}]
    }
    set name "scan_en_buffer_${level}_$cluster"
    set buffer [new_inst BUFx4_ASAP7_75t_R $name [expr {round($sum_x / [llength $members])}] \
      [expr {round($sum_y / [llength $members])}] "NULL"]
    set net [odb::dbNet_create $block "scan_en_${level}_$cluster"]
    [$buffer findITerm Y] connect $net
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $scan_enable_net
    lappend next_loads [$buffer findITerm A]
    incr buffers
  }
  set loads $next_loads
  incr level
}
puts "scan stitch: scan_en tree of $buffers buffers in $level levels"

# CHAIN LIST
# The scan simulation reads the lengths and the polarity of each flop from this file.
set writer [open $::env(RESULTS)/scan_chains.txt w]
puts $writer "# scan chains of [$block getName], written by scan_stitch.tcl"
puts $writer "# chain INDEX LENGTH INVERTED, then flop INDEX POSITION INSTANCE CLOCK INVERTED"
puts $writer "# and lockup INDEX POSITION INSTANCE CLOCK, a latch ahead of the flop at POSITION"
foreach entry [lsort -integer -index 0 $chain_report] {
  lassign $entry index length inverted lines
  puts $writer "chain $index $length $inverted"
  foreach line $lines {
    puts $writer $line
  }
}
close $writer

# New cells take their supplies from the level's global connection rules
global_connect
