# The changed nets are routed in a session of their own, in which every other net's wiring is held
# as fixed metal, so that the router can move nothing else. The new wiring keeps to M2 to M4.
set output_dir $::env(RESULTS)
read_db $output_dir/change_edit.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc freeze_net {name shapes} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "change route: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  set swire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "VIA"} {
      lassign $shape - via_name x y
      odb::dbSBox_create $swire [$::tech findVia $via_name] $x $y NONE
    } else {
      lassign $shape layer_name x0 y0 x1 y1
      odb::dbSBox_create $swire [$::tech findLayer $layer_name] $x0 $y0 $x1 $y1 NONE
    }
  }
}
# A branch net keeps its old wiring as fixed metal, less the via onto the old pin where the branch
# will end, and a scratch net takes that pin and the new ones, so that the router draws the branch
# alone.
proc freeze_branch {index name shapes} {
  freeze_net $name $shapes
  set branch [odb::dbNet_create $::block change_branch_$index]
  foreach pin [dict get $::branch_pins $name] {
    set split [string last / $pin]
    set iterm [[$::block findInst [string range $pin 0 [expr {$split - 1}]]] findITerm [string range $pin [expr {$split + 1}] end]]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $name} {
      error "change route: $pin is not on $name"
    }
    [$iterm getInst] setDoNotTouch 0
    [$iterm getNet] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
  }
}

set branch_pins [dict create]
set reader [open $output_dir/change_branches.txt]
foreach line [split [read $reader] "\n"] {
  if {[llength $line] > 0} {
    dict set branch_pins [lindex $line 0] [concat [lindex $line 1] [lrange $line 6 end]]
  }
}
close $reader
source $output_dir/change_freeze.tcl

set_routing_layers -signal M2-M4 -clock M3-M4
global_route -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $::env(REPORTS)/change_route_drc.rpt -verbose 1 \
  {*}[expr {[info exists ::env(CHANGE_ROUTE_OPTIONS)] ? $::env(CHANGE_ROUTE_OPTIONS) : ""}]
set reader [open $::env(REPORTS)/change_route_drc.rpt]
set violations [regexp -all {violation type} [read $reader]]
close $reader
if {$violations > 0} {
  error "change route: $violations violations left (change_route_drc.rpt)"
}
write_def $output_dir/change_route.def
