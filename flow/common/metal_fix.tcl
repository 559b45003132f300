set level $::env(LEVEL)
set input_dir $::env(INPUT_DIR)
set output_dir $::env(OUTPUT_DIR)
set top_routing_layer [dict get {agg_slice M6 aqaba_agg M7} $level]
set reach_um 10.0

read_db $input_dir/6_final.odb
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "metal_fix: $input_dir/6_final.odb holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
file mkdir $output_dir

# CHOICE OF CLUSTER AND HOP
# Every SI pin of a scan flop that a cell drives is paired with every cluster whose inverter and
# NAND2 still sit on their tie. The pair of least Manhattan distance between the flop's centre and
# the two spares' centre wins, names breaking ties, so the same database gives the same change.
proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc on_tie {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" ||
        ![string match spare_*_tielo* [[$iterm getNet] getName]])} {
      return 0
    }
  }
  return 1
}

set clusters {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_nand2$} [$inst getName] -> index]} {
    continue
  }
  set inverter [$block findInst spare_${index}_inv]
  if {$inverter eq "NULL" || ![on_tie $inst] || ![on_tie $inverter]} {
    continue
  }
  lassign [centre [$inst getBBox]] x0 y0
  lassign [centre [$inverter getBBox]] x1 y1
  lappend clusters [list $index [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

set hops {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [expr {$si eq "NULL" ? "NULL" : [$si getNet]}]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [string match spare_* [$net getName]]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength [$net getBTerms]] > 0} {
    continue
  }
  lappend hops [list $inst $net {*}[centre [$inst getBBox]] $driver]
}

set candidates {}
foreach cluster $clusters {
  lassign $cluster index cluster_x cluster_y
  foreach hop $hops {
    lassign $hop flop net x y driver
    set distance [expr {abs($x - $cluster_x) + abs($y - $cluster_y)}]
    if {$distance <= $reach_um * $dbu} {
      lappend candidates [list $distance $index [$flop getName] $flop $net $driver]
    }
  }
}
if {[llength $candidates] == 0} {
  error "metal_fix: no scan flop within $reach_um um of a free spare NAND2 and inverter"
}
set candidates [lsort -integer -index 0 [lsort -integer -index 1 [lsort -dictionary -index 2 $candidates]]]
lassign [lindex $candidates 0] distance index flop_name flop hop_net driver
set nand [$block findInst spare_${index}_nand2]
set inverter [$block findInst spare_${index}_inv]
set tie_net [$block findNet spare_${index}_tielo0]
puts [format "metal_fix: cluster spare_%d, flop %s (%s) %.2f um from it, hop net %s from %s/%s" $index \
  [$flop getName] [[$flop getMaster] getName] [expr {double($distance) / $dbu}] [$hop_net getName] \
  [[$driver getInst] getName] [[$driver getMTerm] getName]]

# EDIT
# The hop becomes SI <- INV(NAND2(x, x)), which is x again, so the netlist keeps its function while
# two spares, the hop, the tie and two new nets change. The spares and their tie net are dont_touch
# from placement on, and the database refuses to rewire them (ODB-0370) until that is lifted. It is
# set again once they are wired.
set touched [list $hop_net $tie_net]
set hop_kept [$hop_net isDoNotTouch]
foreach net $touched {
  $net setDoNotTouch 0
}
foreach inst [list $nand $inverter] {
  $inst setDoNotTouch 0
}

set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
global_route -start_incremental

set si [$flop findITerm SI]
$si disconnect
foreach pin {A B} {
  set iterm [$nand findITerm $pin]
  $iterm disconnect
  $iterm connect $hop_net
}
set nand_net [odb::dbNet_create $block spare_${index}_nand2_y]
[$nand findITerm Y] connect $nand_net
set iterm [$inverter findITerm A]
$iterm disconnect
$iterm connect $nand_net
set inverter_net [odb::dbNet_create $block spare_${index}_inv_y]
[$inverter findITerm Y] connect $inverter_net
$si connect $inverter_net

foreach inst [list $nand $inverter] {
  $inst setDoNotTouch 1
}
$tie_net setDoNotTouch 1
$hop_net setDoNotTouch $hop_kept

puts "metal_fix: cells changed: [$nand getName] [$inverter getName] [$flop getName]/SI"
puts "metal_fix: nets rewired: [$hop_net getName] (SI out, [$nand getName]/A and B in),\
  [$tie_net getName] ([$nand getName]/A B, [$inverter getName]/A out)"
puts "metal_fix: nets created: [$nand_net getName] [$inverter_net getName]"

# ROUTE
# Only the two rewired nets lose their wires. The new nets have none yet.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# DRT-1231 (a pin without an access point) can stop the router on nets that were not touched.
# Their wires are destroyed as well and the router runs once more.
proc route_detailed {} {
  global top_routing_layer output_dir
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_routing_layer \
    -output_drc $output_dir/metal_fix_drc.rpt -verbose 1
}
if {[catch route_detailed message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "metal_fix: detailed route stopped: $message"
  set retried {}
  foreach {match pin} [regexp -all -inline {No access point for (\S+?)\.?(?:\s|$)} $message] {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      continue
    }
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
      odb::dbWire_destroy [[$iterm getNet] getWire]
      lappend retried [[$iterm getNet] getName]
    }
  }
  if {[llength $retried] == 0} {
    error "metal_fix: DRT-1231 named no pin whose net could be rerouted"
  }
  puts "metal_fix: wires destroyed after DRT-1231: $retried"
  route_detailed
}

# DELIBERATE FAULT
# MOVE_CELL=NAME shifts that cell one site right after routing, a bad input for the frozen check.
if {[info exists ::env(MOVE_CELL)] && $::env(MOVE_CELL) ne ""} {
  set moved [$block findInst $::env(MOVE_CELL)]
  if {$moved eq "NULL"} {
    error "metal_fix: no cell $::env(MOVE_CELL)"
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  lassign [$moved getLocation] x y
  set status [$moved getPlacementStatus]
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + $site_width}] $y
  $moved setPlacementStatus $status
  puts "metal_fix: $::env(MOVE_CELL) moved one site ([expr {double($site_width) / $dbu}] um) right, deliberately"
}

# OUTPUT
# The database and the DEF are written before any extraction, which would drop the router's patches.
write_db $output_dir/6_final.odb
write_def $output_dir/6_final.def
