set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
read_liberty $::env(SLICE_LIB)
read_db $::env(RESULTS)/3_place.odb
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# GLOBAL ROUTE OF THE PLACEMENT
set report_dir $::env(REPORTS)
global_route -allow_congestion -guide_file $report_dir/place.guide \
  -congestion_report_file $report_dir/place_congestion.rpt -verbose

# TRACKS ACROSS THE TABLES
# Counts the nets whose horizontal guides cross the middle of each table, by layer, against the
# tracks that the table's height holds on that layer. Over a table only M6 is open.
set block [ord::get_db_block]
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend tables $inst
  }
}

set guides [open $report_dir/place.guide]
set crossings [dict create]
set net ""
while {[gets $guides line] >= 0} {
  set words [split [string trim $line]]
  if {[llength $words] == 1 && $line ni {( )}} {
    set net $line
    continue
  }
  if {[llength $words] != 5} {
    continue
  }
  lassign $words x0 y0 x1 y1 layer
  foreach table $tables {
    set box [$table getBBox]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    if {$x0 < $middle && $x1 > $middle && $y1 > [$box yMin] && $y0 < [$box yMax]} {
      dict set crossings [$table getName] $layer $net 1
    }
  }
}
close $guides

set report [open $report_dir/table_crossings.rpt w]
foreach table $tables {
  set box [$table getBBox]
  set height [expr {([$box yMax] - [$box yMin]) / 1000.0}]
  set name [$table getName]
  foreach layer {M2 M4 M6} {
    set pitch [expr {[[[ord::get_db_tech] findLayer $layer] getPitch] / 1000.0}]
    set tracks [expr {int($height / $pitch)}]
    set nets [expr {[dict exists $crossings $name $layer] ? [dict size [dict get $crossings $name $layer]] : 0}]
    puts $report [format "%-40s %-3s %5d nets %5d tracks %5.1f%%" $name $layer $nets $tracks [expr {100.0 * $nets / $tracks}]]
  }
}
close $report
