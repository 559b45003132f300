# MACRO CLOCK PINS
# The tree builder would give the memories a tree of their own, clocked well ahead of the registers,
# which costs hold buffers on every macro input. Their clock pins are taken off before the tree and
# each is joined to the nearest leaf of the register tree of its own clock afterwards.
proc clock_source_nets {} {
  set block [ord::get_db_block]
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        lappend nets [[$bterm getNet] getName]
      }
    }
  }
  return $nets
}

proc detach_macro_clocks {masters} {
  set sources [clock_source_nets]
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getName] in $sources} {
        lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
    }
  }
  puts "macro clocks: [llength $detached] pins taken off the clock nets"
  return $detached
}

# The source net of a clock net, found by walking up through buffers and inverters
proc clock_root_net {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [$net getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return [$net getName]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [$net getName]
}

# The net that feeds the driver of a clock net, or NULL at the root
proc clock_parent_net {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [$input getNet]
        }
      }
    }
  }
  return NULL
}

# The x of a buffer centred on the nearest M5 strap of VSS, within a row at its y. A macro's clock
# buffer draws more current than any cell around it, and its rows often end at a macro, so it goes
# under a strap pair rather than at the end of a long rail.
proc strap_column {x y width} {
  set block [ord::get_db_block]
  set straps {}
  foreach wire [[$block findNet VSS] getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set site [[lindex [$block getRows] 0] getSpacing]
  foreach centre [lsort -command [list apply {{x a b} {expr {abs($a - $x) - abs($b - $x) > 0 ? 1 : -1}}} $x] \
      [lsort -unique -integer $straps]] {
    set left [expr {$centre - $width / 2}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      set origin [lindex [$row getOrigin] 0]
      set left_site [expr {$origin + (($left - $origin) / $site) * $site}]
      if {$y >= [$box yMin] && $y < [$box yMax] && $left_site >= [$box xMin] &&
          $left_site + $width <= [$box xMax]} {
        return $left_site
      }
    }
  }
  return $x
}

# Leaf buffers of the register trees: the drivers of nets that reach register clock pins, each with
# its place, its clock's source net and the net the given number of levels above the leaf
proc register_clock_leaves {levels} {
  set block [ord::get_db_block]
  set leaves {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      lassign [$driver getLocation] x y
      set feed $net
      for {set level 0} {$level < $levels && $feed ne "NULL"} {incr level} {
        set feed [clock_parent_net $feed]
      }
      if {$feed ne "NULL"} {
        dict set leaves [$net getName] [list $x $y [clock_root_net $net] [$feed getName]]
      }
    }
  }
  return $leaves
}

# The feed of the leaf of the source's tree nearest to a point, and its distance
proc nearest_feed {leaves source x y} {
  set best ""
  set best_distance 0
  dict for {name place} $leaves {
    lassign $place leaf_x leaf_y root feed
    if {$root ne $source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feed
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no leaf of the $source tree near the macro clock pins at $x $y"
  }
  return [list $best $best_distance]
}

# The pins of each macro get a buffer of their own beside them, fed from the given number of levels
# above the nearest leaf of their clock. With two, its long feed and its own delay stand in for the
# two levels it skips, so the macros are clocked about when the registers are; each level more
# clocks them earlier.
proc attach_macro_clocks {detached levels buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set leaves [register_clock_leaves $levels]

  # Groups of pins by place and clock
  set groups {}
  foreach item $detached {
    lassign $item inst_name pin_name source
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y group_source
      if {$group_source eq $source && abs($x - $group_x) + abs($y - $group_y) < 3000} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $x $y $source [list $iterm]]
    } else {
      lassign [lindex $groups $found] group_x group_y group_source pins
      lset groups $found [list $group_x $group_y $source [concat $pins [list $iterm]]]
    }
  }

  set core [$block getCoreArea]
  set count 0
  foreach group $groups {
    lassign $group x y source pins
    lassign [nearest_feed $leaves $source $x $y] best best_distance
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$count]
    set net [odb::dbNet_create $block macro_clknet_$count]
    $net setSigType CLOCK
    set place_x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set place_y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    set place_x [strap_column $place_x $place_y [$master getWidth]]
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $best]
    [$buffer findITerm Y] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    puts [format "macro clocks: %d pins on macro_clkbuf_%d, fed from %s %.1f um away" [llength $pins] \
      $count $best [expr {$best_distance / 1000.0}]]
    incr count
  }
}

# MACRO CLOCK GATES
# A clock gate that drives a macro clock pin is taken off the source net before the tree, as the
# macros' own clock pins are, and hung on the register tree afterwards. Left in, the gated branches
# set the tree's latency, and every register was clocked 45 ps later at SS.
proc detach_macro_clock_gates {masters} {
  set sources [clock_source_nets]
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal]} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set gate [$driver getInst]
        set clock_pin [$gate findITerm CLK]
        if {![string match ICG* [[$gate getMaster] getName]] || $clock_pin eq "NULL" ||
            [$clock_pin getNet] eq "NULL" || [[$clock_pin getNet] getName] ni $sources} {
          continue
        }
        lappend detached [list [$gate getName] [[$clock_pin getNet] getName] [$inst getName] \
          [[$iterm getMTerm] getName]]
        $clock_pin disconnect
      }
    }
  }
  puts "macro clock gates: [llength $detached] gates taken off the clock nets"
  return $detached
}

# Each gate stands beside the pin it drives, behind a buffer of its own: an ICGx2 alone drives the
# pin's 25 fF with a slew of 90 ps at TT and 190 ps at SS, near the macro's limit of 227 ps. The
# gates of a bank share a feed buffer beside the driver of the net the given number of levels above
# the nearest leaf, so that the long wire to the channel hangs on the feed buffer and not on the
# tree. Hung straight on the second-level nets, the gates' wires spread the registers by 30 ps at
# SS, and on the root they delayed every register by 30 ps. Legalization puts the cells in the
# nearest free sites.
proc attach_macro_clock_gates {detached levels buffer_master} {
  if {[llength $detached] == 0} {
    return
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $buffer_master]
  set width [$master getWidth]
  set height [$master getHeight]
  set leaves [register_clock_leaves $levels]

  # Pin buffers, and the gates beside them
  set groups {}
  set count 0
  foreach item $detached {
    lassign $item gate_name source macro_name pin_name
    set gate [$block findInst $gate_name]
    set macro [$block findInst $macro_name]
    set pin [$macro findITerm $pin_name]
    set gated_net [$pin getNet]
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set west [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]

    set buffer [odb::dbInst_create $block $master macro_gclkbuf_$count]
    set net [odb::dbNet_create $block macro_gclknet_$count]
    $net setSigType CLOCK
    set place_x [expr {$west ? [$macro_box xMin] - $width : [$macro_box xMax]}]
    set place_x [expr {min(max($place_x, [$core xMin]), [$core xMax] - $width)}]
    set place_y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set place_x [strap_column $place_x $place_y $width]
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    $pin disconnect
    [$buffer findITerm A] connect $gated_net
    [$buffer findITerm Y] connect $net
    $pin connect $net

    set gate_width [[$gate getMaster] getWidth]
    set gate_x [expr {$west ? $place_x - $gate_width : $place_x + $width}]
    set gate_x [expr {min(max($gate_x, [$core xMin]), [$core xMax] - $gate_width)}]
    $gate setLocation $gate_x $place_y
    $gate setPlacementStatus PLACED
    incr count

    # Groups by bank, whose pins face each other across a channel of 6 um
    set found -1
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] group_x group_y group_source
      if {$group_source eq $source && abs($x - $group_x) + abs($y - $group_y) < 10000} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      lappend groups [list $x $y $source [list $gate]]
    } else {
      lassign [lindex $groups $found] group_x group_y group_source gates
      lset groups $found [list $group_x $group_y $source [concat $gates [list $gate]]]
    }
  }

  # Feed buffers
  set count 0
  foreach group $groups {
    lassign $group x y source gates
    lassign [nearest_feed $leaves $source $x $y] feed distance
    set place_x $x
    set place_y $y
    foreach iterm [[$block findNet $feed] getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] place_x place_y
      }
    }
    set place_y [expr {min(max($place_y, [$core yMin]), [$core yMax] - $height)}]
    set place_x [strap_column $place_x $place_y $width]
    set buffer [odb::dbInst_create $block $master macro_gfeedbuf_$count]
    set net [odb::dbNet_create $block macro_gfeednet_$count]
    $net setSigType CLOCK
    $buffer setLocation $place_x $place_y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [$block findNet $feed]
    [$buffer findITerm Y] connect $net
    foreach gate $gates {
      [$gate findITerm CLK] connect $net
    }
    puts [format "macro clock gates: %d gates on macro_gfeedbuf_%d, fed from %s %.1f um away" \
      [llength $gates] $count $feed [expr {$distance / 1000.0}]]
    incr count
  }
}
