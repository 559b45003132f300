set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow
set reports $::env(REPORTS)
file mkdir $reports
file delete -force $reports/m6_use.rpt

foreach path [list $::env(DEF) $::env(SLICE_LEF) $::env(SLICE_LIB) $::env(SPEF) $::env(SDC)] {
  if {![file readable $path]} {
    error "missing input $path"
  }
}

# ROUTED TOP
source $flow_dir/common/technology.tcl
read_lef $::env(SLICE_LEF)
source $flow_dir/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_def $::env(DEF)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
set grid [$block findTrackGrid $m6]
if {$grid eq "NULL"} {
  error "no M6 track grid in the DEF"
}
set tracks [$grid getGridY]

# REGIONS
# Each table, and each gap between two neighbouring tables, over the tables' own height
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $tables] != 4} {
  error "found [llength $tables] table macros, expected 4"
}
set tables [lmap entry [lsort -integer -index 0 $tables] {lindex $entry 1}]

set regions {}
set index 0
foreach table $tables {
  set box [$table getBBox]
  if {$index > 0} {
    lappend regions [list "gap [expr {$index - 1}]-$index" $east [$box xMin] [$box yMin] [$box yMax]]
  }
  lappend regions [list "table $index" [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
  set east [$box xMax]
  incr index
}

# The centre line of a wire shape, from end to end of its long side
proc centre_line {rect} {
  set x0 [$rect xMin]
  set y0 [$rect yMin]
  set x1 [$rect xMax]
  set y1 [$rect yMax]
  if {$x1 - $x0 >= $y1 - $y0} {
    set half [expr {($y1 - $y0) / 2}]
    return [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x1 - $half}] [expr {$y0 + $half}]]
  }
  set half [expr {($x1 - $x0) / 2}]
  return [list [expr {$x0 + $half}] [expr {$y0 + $half}] [expr {$x0 + $half}] [expr {$y1 - $half}]]
}

# The length of a centre line inside a region
proc inside {line region} {
  lassign $line x0 y0 x1 y1
  lassign $region name left right bottom top
  if {$y0 == $y1} {
    if {$y0 < $bottom || $y0 > $top} {
      return 0
    }
    return [expr {max(0, min($x1, $right) - max($x0, $left))}]
  }
  if {$x0 < $left || $x0 > $right} {
    return 0
  }
  return [expr {max(0, min($y1, $top) - max($y0, $bottom))}]
}

# READ DATA NETS
# The nets on each table's rd_out pins, by name, with their table
set read_data {}
set index 0
foreach table $tables {
  foreach term [$table getITerms] {
    if {[string match rd_out* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      dict set read_data [[$term getNet] getName] $index
    }
  }
  incr index
}

# SIGNAL WIRES ON M6
foreach region $regions {
  set signal([lindex $region 0]) 0
}
foreach table $tables {
  set crossing([$table getName]) 0
}
set shapes 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  set owner ""
  if {[dict exists $read_data $name]} {
    set owner [dict get $read_data $name]
    set read_length($name) 0
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set rect [odb::dbWirePathShape_shape_get $shape]
      if {[$rect isVia]} {
        continue
      }
      set line [centre_line $rect]
      lassign $line x0 y0 x1 y1
      if {$owner ne ""} {
        set read_length($name) [expr {$read_length($name) + ($x1 - $x0) + ($y1 - $y0)}]
      }
      if {[odb::dbWirePathShape_layer_get $shape] ne $m6} {
        continue
      }
      incr shapes
      foreach region $regions {
        set length [inside $line $region]
        if {$length <= 0} {
          continue
        }
        set label [lindex $region 0]
        set signal($label) [expr {$signal($label) + $length}]
        if {$owner ne "" && [string match table* $label] && $label ne "table $owner"} {
          set read_over($owner) [expr {([info exists read_over($owner)] ? $read_over($owner) : 0) + $length}]
        }
      }
      foreach table $tables {
        set box [$table getBBox]
        set middle [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$y0 == $y1 && $x0 < $middle && $x1 > $middle && $y0 >= [$box yMin] && $y0 <= [$box yMax]} {
          incr crossing([$table getName])
        }
      }
    }
  }
}
if {!$shapes} {
  error "no signal wire on M6"
}

# SUPPLY STRAPS ON M6
# A track is taken by a strap when a wire of the layer's width on it would come closer to the strap
# than the layer's spacing.
set keep [expr {[$m6 getSpacing] + [$m6 getWidth] / 2}]
set straps {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m6 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# REPORT
set report [open $reports/m6_use.rpt w]
puts $report [format "%-10s %9s %7s %11s %13s %7s %8s %13s" region width_um tracks strap_tracks signal_m6_um use_pct free_pct crossing_pct]
foreach region $regions {
  lassign $region label left right bottom top
  set near [lmap strap $straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {$sx0 >= $right || $sx1 <= $left} continue
    list $sy0 $sy1
  }]
  set free 0
  set taken 0
  foreach y $tracks {
    if {$y < $bottom || $y > $top} {
      continue
    }
    set blocked 0
    foreach strap $near {
      lassign $strap sy0 sy1
      if {$y > $sy0 - $keep && $y < $sy1 + $keep} {
        set blocked 1
        break
      }
    }
    if {$blocked} {
      incr taken
    } else {
      incr free
    }
  }
  set count [expr {$free + $taken}]
  set width [expr {($right - $left) / double($micron)}]
  set length [expr {$signal($label) / double($micron)}]
  set use [expr {100.0 * $length / ($count * $width)}]
  set free_use [expr {$free ? 100.0 * $length / ($free * $width) : 0}]
  set middle "-"
  if {[string match table* $label]} {
    set table [lindex $tables [lindex $label 1]]
    set middle [format %.1f [expr {100.0 * $crossing([$table getName]) / $count}]]
  }
  puts $report [format "%-10s %9.2f %7d %11d %13.1f %7.1f %8.1f %13s" $label $width $count $taken $length $use $free_use $middle]
}
puts $report ""

# TIMING OF THE READ DATA
# The top's own timing at SS with the slices as their Liberty views, as the top is signed off
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

puts $report [format "%-6s %5s %13s %13s %15s %11s  %s" table nets mean_len_um max_len_um over_tables_um slack_ps endpoint]
set index 0
foreach table $tables {
  set lengths {}
  foreach name [array names read_length] {
    if {[dict get $read_data $name] == $index} {
      lappend lengths [expr {$read_length($name) / double($micron)}]
    }
  }
  if {![llength $lengths]} {
    error "no routed read data net on table $index"
  }
  set pins [get_pins -quiet [$table getName]/rd_out*]
  if {[llength $pins] != [llength $lengths]} {
    error "table $index has [llength $pins] read data pins in the timer and [llength $lengths] routed nets"
  }
  set ends [find_timing_paths -through $pins -path_delay max -sort_by_slack]
  if {![llength $ends]} {
    error "no timed path through the read data of table $index"
  }
  set end [lindex $ends 0]
  set slack [format %.1f [sta::time_sta_ui [$end slack]]]
  set over [expr {[info exists read_over($index)] ? $read_over($index) / double($micron) : 0}]
  puts $report [format "%-6d %5d %13.1f %13.1f %15.1f %11s  %s" $index [llength $lengths] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}] [tcl::mathfunc::max {*}$lengths] $over $slack \
    [get_full_name [[$end path] pin]]]
  incr index
}
close $report
puts [read [open $reports/m6_use.rpt]]
