# SPARE CELLS
# Clusters of unused gates for metal-only fixes, one on each point of a checkerboard lattice over
# the rows. A checkerboard of pitch P leaves no point farther than P from a lattice point (Manhattan
# distance), and a cluster's cells spread a few microns along their rows, so a pitch of 17 um keeps
# every row site within about 21 um of a spare of each kind, where 25 um is allowed.
set block [ord::get_db_block]
set spare_pitch 17.0

# Kind, cell and the cluster's tie that holds its inputs. The kit has no 2:1 mux: an AO22 with the
# cluster's inverter on the select stands in.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R    0
  buf   BUFx4_ASAP7_75t_R    0
  nand2 NAND2xp5_ASAP7_75t_R 0
  nor2  NOR2xp33_ASAP7_75t_R 0
  ao21  AO21x1_ASAP7_75t_R   0
  xnor2 XNOR2xp5_ASAP7_75t_R 1
  mux   AO22x1_ASAP7_75t_R   1
  flop  SDFHx1_ASAP7_75t_R   1
}
set tie_master TIELOx1_ASAP7_75t_R
foreach {kind master tie_index} [concat $spare_kinds [list tie $tie_master 0]] {
  if {[[ord::get_db] findMaster $master] eq "NULL" || [get_lib_cells -quiet $master] eq ""} {
    error "spares: no view or no timing model of $master"
  }
}

# The flops take the clock port's own net, so the tree reaches them as sinks of core_clk.
set clock_port [$block findBTerm core_clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
  error "spares: no core_clk port net"
}
set clock_net [$clock_port getNet]

# ROWS
# Each row as {x_min x_max y orient site_width height origin_x}, cut where a region's fence
# crosses it, since no other cell may stand inside a fence. Sites count from the row's origin.
set fences {}
foreach region [$block getRegions] {
  foreach boundary [$region getBoundaries] {
    lappend fences [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
  }
}
set spare_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach fence $fences {
    lassign $fence fence_x0 fence_y0 fence_x1 fence_y1
    if {[$box yMin] >= $fence_y1 || [$box yMax] <= $fence_y0} {
      continue
    }
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$fence_x0 > $x0} {
        lappend cut [list $x0 [expr {min($x1, $fence_x0)}]]
      }
      if {$fence_x1 < $x1} {
        lappend cut [list [expr {max($x0, $fence_x1)}] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 - $x0 >= $site_width} {
      lappend spare_rows [list $x0 $x1 [$box yMin] [$row getOrient] $site_width [$box dy] [$box xMin]]
    }
  }
}
set spare_row_height [lindex $spare_rows 0 5]

# Occupied spans at each row height, from every placed instance. The rows of a level share one
# vertical grid.
set spare_occupied {}
set row_base [tcl::mathfunc::min {*}[lmap row $spare_rows {lindex $row 2}]]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set y [expr {$row_base + max(0, ([$box yMin] - $row_base) / $spare_row_height) * $spare_row_height}]
  for {} {$y < [$box yMax]} {incr y $spare_row_height} {
    dict lappend spare_occupied $y [list [$box xMin] [$box xMax]]
  }
}

# LATTICE
# Points centred on the core. Each point whose diamond reaches a row moves to the nearest row
# point, which puts clusters into the narrow rows between macros as well.
proc nearest_row_point {x y} {
  global spare_rows spare_row_height
  set nearest ""
  foreach row $spare_rows {
    lassign $row x0 x1 row_y
    set row_x [expr {min(max($x, $x0), $x1)}]
    set row_mid [expr {$row_y + $spare_row_height / 2}]
    set distance [expr {abs($row_x - $x) + abs($row_mid - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance $row_x $row_mid]
    }
  }
  return $nearest
}

set core [$block getCoreArea]
set pitch [expr {round($spare_pitch * 1000)}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set columns [list [expr {([$core xMin] - $centre_x) / $pitch - 1}] [expr {([$core xMax] - $centre_x) / $pitch + 1}]]
set lines [list [expr {([$core yMin] - $centre_y) / $pitch - 1}] [expr {([$core yMax] - $centre_y) / $pitch + 1}]]
set anchors {}
for {set i [lindex $columns 0]} {$i <= [lindex $columns 1]} {incr i} {
  for {set j [lindex $lines 0]} {$j <= [lindex $lines 1]} {incr j} {
    if {($i + $j) % 2} {
      continue
    }
    set nearest [nearest_row_point [expr {$centre_x + $i * $pitch}] [expr {$centre_y + $j * $pitch}]]
    if {$nearest ne "" && [lindex $nearest 0] < $pitch} {
      lappend anchors [lrange $nearest 1 2]
    }
  }
}
set lattice_clusters [llength $anchors]

# FILL-IN
# A moved point covers less than its diamond, most of all where a fence keeps clusters out of the
# row ends (the bus registers' bands at the top). Row sites, every 2 um along every other row and
# fences included, that stay farther than 20 um from every cluster get a cluster of their own at
# the nearest free row point, the farthest site first. That leaves the cells' spread along their
# rows within the 25 um.
set fill_reach 20000
set sites {}
set site_distances {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {(([$box yMin] - $row_base) / $spare_row_height) % 2} {
    continue
  }
  set y [expr {[$box yMin] + $spare_row_height / 2}]
  for {set x [$box xMin]} {$x < [$box xMax] + 2000} {incr x 2000} {
    set x [expr {min($x, [$box xMax])}]
    set nearest ""
    foreach anchor $anchors {
      set distance [expr {abs([lindex $anchor 0] - $x) + abs([lindex $anchor 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    lappend sites [list $x $y]
    lappend site_distances $nearest
  }
}
while {[set farthest [tcl::mathfunc::max {*}$site_distances]] > $fill_reach} {
  lassign [lindex $sites [lsearch -exact $site_distances $farthest]] x y
  set anchor [lrange [nearest_row_point $x $y] 1 2]
  lappend anchors $anchor
  lassign $anchor anchor_x anchor_y
  set site_distances [lmap site $sites distance $site_distances {
    expr {min($distance, abs([lindex $site 0] - $anchor_x) + abs([lindex $site 1] - $anchor_y))}
  }]
}

# PLACEMENT
# The free span nearest to (x, y) that fits width, searched in rows up to reach rows away
proc free_spot {x y width reach} {
  global spare_rows spare_occupied spare_row_height
  set best ""
  foreach row $spare_rows {
    lassign $row x0 x1 row_y orient site_width height origin
    if {abs($row_y + $spare_row_height / 2 - $y) > $reach * $spare_row_height} {
      continue
    }
    set spans {}
    if {[dict exists $spare_occupied $row_y]} {
      set spans [lsort -integer -index 0 [dict get $spare_occupied $row_y]]
    }
    set start $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span busy_x0 busy_x1
      set gap_x0 [expr {$origin + (max($start, $x0) - $origin + $site_width - 1) / $site_width * $site_width}]
      set gap_x1 [expr {$origin + (min($busy_x0, $x1) - $width - $origin) / $site_width * $site_width}]
      if {$gap_x0 <= $gap_x1} {
        set wanted [expr {$origin + ($x - $width / 2 - $origin) / $site_width * $site_width}]
        set cell_x [expr {min(max($wanted, $gap_x0), $gap_x1)}]
        set cost [expr {abs($cell_x + $width / 2 - $x) + abs($row_y + $spare_row_height / 2 - $y)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $cell_x $row_y $orient]
        }
      }
      set start [expr {max($start, $busy_x1)}]
    }
  }
  return $best
}

proc place_spare {name master_name x y} {
  global spare_occupied
  set master [[ord::get_db] findMaster $master_name]
  # Crowded rows, such as a channel's last rows, send the search further out.
  foreach reach {2 6 20} {
    set spot [free_spot $x $y [$master getWidth] $reach]
    if {$spot ne ""} {
      break
    }
  }
  if {$spot eq ""} {
    error "spares: no free sites for $name near ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um"
  }
  lassign $spot cost cell_x row_y orient
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient $orient
  $inst setLocation $cell_x $row_y
  $inst setPlacementStatus FIRM
  dict lappend spare_occupied $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
  return $inst
}

# The widest cells go first, nearest the cluster's point, and the ties last.
set placing_order [lsort -stride 3 -index 1 -decreasing -command {apply {{first second} {
  expr {[[[ord::get_db] findMaster $first] getWidth] - [[[ord::get_db] findMaster $second] getWidth]}
}}} $spare_kinds]

set cluster 0
set kept_cells {}
set tie_nets {}
foreach anchor $anchors {
  lassign $anchor x y
  set ties [lmap index {0 1} {odb::dbNet_create $block spare_${cluster}_tielo$index}]
  foreach {kind master tie_index} $placing_order {
    set inst [place_spare spare_${cluster}_$kind $master $x $y]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock_net
      } else {
        $iterm connect [lindex $ties $tie_index]
      }
    }
    if {$kind ne "flop"} {
      lappend kept_cells [$inst getName]
    }
  }
  foreach net $ties index {0 1} {
    set tie [place_spare spare_${cluster}_tie$index $tie_master $x $y]
    [$tie findITerm L] connect $net
    lappend kept_cells [$tie getName]
    lappend tie_nets [$net getName]
  }
  incr cluster
}

# New cells take their supplies from the level's global connection rules.
global_connect

# KEEP
# No later repair may resize, buffer or remove the spares or their ties. The flops are kept from
# the clock tree on (see cts.tcl), since a tree builder may refuse to move a dont_touch clock pin.
set_dont_touch [get_cells $kept_cells]
set_dont_touch [get_nets $tie_nets]

puts [format "spares: %d clusters, %d on a %.1f um checkerboard and %d filled in, %d ties" $cluster \
  $lattice_clusters $spare_pitch [expr {$cluster - $lattice_clusters}] [llength $tie_nets]]
foreach {kind master tie_index} $spare_kinds {
  puts [format "spares: %-5s %-22s %d" $kind $master $cluster]
}
