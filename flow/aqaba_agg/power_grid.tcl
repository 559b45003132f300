source $flow_dir/aqaba_agg/supply_nets.tcl
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_AGG

# BUMP ARRAY
# Columns and rows of the bump map. The M9 and M8 straps stand under them, so that every 16 um pad
# covers two straps of its own rail whichever rail it carries.
set bump_file [file join [file dirname $flow_dir] power bumps.csv]
set bumps {}
set bump_columns {}
set bump_rows {}
set reader [open $bump_file]
foreach line [split [read $reader] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "name,*" $line]} {
    continue
  }
  lassign [split $line ,] name x y rail pad
  lappend bumps [list $name $x $y $rail $pad]
  lappend bump_columns $x
  lappend bump_rows $y
}
close $reader
set bump_columns [lsort -real -unique $bump_columns]
set bump_rows [lsort -real -unique $bump_rows]
if {[llength $bump_columns] < 2 || [llength $bump_rows] < 2} {
  error "no bump array in $bump_file"
}
# BUMP STRAPS
# M8 and M9 carry nothing but supply, so they are filled with straps of 2.0 um (the layers' widest)
# at 1.125 um spacing (over 1.0 um, the wide-metal rule), alternating the power rail and VSS every
# 3.125 um. The pattern repeats every 6.25 um, eight times the bump pitch, and stands the same under
# every bump: the power rail at -1.56 and +4.69 um from a bump line, VSS at +1.565 and -4.685 um
# (on the 5 nm grid), so each 16 um pad covers two whole straps of whichever rail it carries. Each
# rail then has 32% of both layers (doc/power.rst, section Grids).
set strap_width 2.0
set strap_spacing 1.125
set pattern_pitch 6.25

# Offset of the pattern's first power strap from a grid's low edge, its centre at least a width in
proc pattern_offset {first_line low} {
  set centre [expr {$first_line - 1.56}]
  set centre [expr {$centre - $::pattern_pitch * floor(($centre - $low - $::strap_width) / $::pattern_pitch)}]
  return [format %.4f [expr {$centre - $low}]]
}

proc add_bump_straps {grid layer first_line low high power_net} {
  add_pdn_stripe -grid $grid -layer $layer -width $::strap_width -spacing $::strap_spacing \
    -pitch $::pattern_pitch -offset [pattern_offset $first_line $low] -nets [list $power_net VSS] \
    -extend_to_boundary
}
set first_row [lindex $bump_rows 0]
set first_column [lindex $bump_columns 0]

# CORE GRID
# VDD and VSS over the spine and the channels. Rails on the rows, then M5 and M6 straps up to M7,
# which is vertical like M5. The M5 straps stand every 2.7 um, as in the slices, since the bus
# stages along the spine's ends draw most of VDD's current through the rails. The M6 straps are
# narrow and sparse, because the bus runs on M6 over the tables. The slices' own grids below take
# the place of M7 to M9 over them.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0 -nets {VSS VDD}
add_bump_straps top M8 $first_row 0 $die_height VDD
add_bump_straps top M9 $first_column 0 $die_width VDD

# CHANNELS
# The channels' cells are fed from the spine over the M9 straps of the middle bump column and two
# more VDD straps on M7. The four slices' VDD_AGG grids are tied together along the channels (see
# VDD_AGG TIE below).
set channel_middle [expr {($channel_west + $channel_east) / 2}]
foreach shift {-3.5 3.5} {
  add_pdn_stripe -grid top -layer M7 -width 0.544 -pitch 10.8 -number_of_straps 1 -nets VDD \
    -offset [format %.3f [expr {$channel_middle + $shift}]] -extend_to_boundary
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# VDD_AGG and VSS from M9 down to the slices' M6 supply pins, one grid a slice. The sign-off takes a
# slice's current at the middle and both ends of each supply pin. M7 over a slice carries nothing
# of the top's but supply, so it alternates VSS and VDD_AGG every 0.675 um (0.544 um straps, 40% of
# the layer for each rail), with VDD_AGG on the slice's middle line and the outer VSS straps 0.47 um
# from the pins' ends. The cut pitch keeps the V6 cuts 45 nm apart.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "agg_slice"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / 1000.0}]
  set y0 [expr {[$box yMin] / 1000.0}]
  set x1 [expr {[$box xMax] / 1000.0}]
  set y1 [expr {[$box yMax] / 1000.0}]
  define_pdn_grid -name slice_$name -macro -instances $name -voltage_domains CORE \
    -grid_over_boundary -halo {0 0 0 0}
  set middle [expr {($x0 + $x1) / 2}]
  set first [expr {$middle - 0.675 - 1.35 * floor(($middle - 0.675 - $x0 - 0.272) / 1.35)}]
  add_pdn_stripe -grid slice_$name -layer M7 -width 0.544 -spacing 0.131 -pitch 1.35 \
    -offset [format %.3f [expr {$first - $x0}]] -nets {VSS VDD_AGG}
  add_bump_straps slice_$name M8 $first_row $y0 $y1 VDD_AGG
  add_bump_straps slice_$name M9 $first_column $x0 $x1 VDD_AGG
  add_pdn_connect -grid slice_$name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid slice_$name -layers {M7 M8}
  add_pdn_connect -grid slice_$name -layers {M8 M9} -cut_pitch 0.114
}

# GROUP TABLES
# Their VDD and VSS pins run east to west on M4, and the M5 straps cross them.
define_pdn_grid -name tables -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tables -layers {M4 M5}

# Straps are kept whole to the edges of their grids, so that the bridges below can join them. The
# supply pins are made at the bumps below, not where straps meet the die's edges.
pdngen -skip_trim -dont_add_pins

# VDD_AGG TIE
# The four slices' VDD_AGG grids must be joined in metal for the grid check, although the package
# alone would join their bumps. Every second VDD strap on M8 in a channel beside the slices is given
# to VDD_AGG, without its vias, and joins the slices on either side (see BRIDGES). A VDD_AGG strap on
# M7 along the channel's middle joins those across the spine. It carries only the difference between
# the slices' currents.
proc move_box {box net_name} {
  set wire [odb::dbSWire_create [[ord::get_db_block] findNet $net_name] ROUTED]
  odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$box getWireShapeType]
  odb::dbSBox_destroy $box
}
proc overlaps {box other} {
  expr {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
        [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]}
}
proc via_layers {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}
set vdd [$block findNet VDD]
set tie_straps {}
set vdd_vias {}
foreach wire [$vdd getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia]} {
      if {"M8" in [via_layers $box]} {
        lappend vdd_vias $box
      }
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2000.0}]
    if {[[$box getTechLayer] getName] eq "M8" && $centre > $channel_west && $centre < $channel_east &&
        ($middle < $spine_bottom || $middle > $spine_top)} {
      lappend tie_straps [list $middle $box]
    }
  }
}
set tie_straps [lsort -real -index 0 $tie_straps]
set moved {}
for {set index 0} {$index < [llength $tie_straps]} {incr index 2} {
  lappend moved [lindex $tie_straps $index 1]
}
foreach via $vdd_vias {
  foreach box $moved {
    if {[overlaps $via $box]} {
      odb::dbSBox_destroy $via
      break
    }
  }
}
set agg_via ""
foreach wire [[$block findNet VDD_AGG] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] && [$box getBlockVia] ne "NULL" && [via_layers $box] eq {M7 M8}} {
      set agg_via [$box getBlockVia]
    }
  }
}
if {$agg_via eq ""} {
  error "no M7 to M8 via of VDD_AGG to copy for the tie"
}
set tie [odb::dbSWire_create [$block findNet VDD_AGG] ROUTED]
set tie_x [expr {round($channel_middle * 1000 / 4) * 4}]
odb::dbSBox_create $tie [[ord::get_db_tech] findLayer M7] [expr {$tie_x - 272}] 0 [expr {$tie_x + 272}] \
  [[$block getDieArea] yMax] STRIPE
foreach box $moved {
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  move_box $box VDD_AGG
  odb::dbSBox_create $tie $agg_via $tie_x $y STRIPE
}
puts "VDD_AGG tie: [llength $moved] channel straps on M8 and one on M7"

# BRIDGES
# The core grid stops 1 um short of each slice's grid. VSS and VDD_AGG straps on M8 and M9 that
# meet end to end across that gap are joined with a piece of the same strap, which joins the two
# halves of VSS and the slices' VDD_AGG to the channels' tie in metal.
set bridge_gap 1500
foreach net_name {VSS VDD_AGG} {
  set net [$block findNet $net_name]
  set straps {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M8 M9}} {
        lappend straps $box
      }
    }
  }
  set bridges [odb::dbSWire_create $net ROUTED]
  foreach low $straps {
    foreach high $straps {
      if {[$low getTechLayer] ne [$high getTechLayer]} {
        continue
      }
      if {[[$low getTechLayer] getName] eq "M9"} {
        set aligned [expr {[$low xMin] == [$high xMin] && [$low xMax] == [$high xMax]}]
        set gap [expr {[$high yMin] - [$low yMax]}]
        set corners [list [$low xMin] [$low yMax] [$low xMax] [$high yMin]]
      } else {
        set aligned [expr {[$low yMin] == [$high yMin] && [$low yMax] == [$high yMax]}]
        set gap [expr {[$high xMin] - [$low xMax]}]
        set corners [list [$low xMax] [$low yMin] [$high xMin] [$low yMax]]
      }
      if {$aligned && $gap > 0 && $gap <= $bridge_gap} {
        odb::dbSBox_create $bridges [$low getTechLayer] {*}$corners STRIPE
      }
    }
  }
}

# CHANNEL BUMP STRAPS
# Each bump of the channels' column covers two VSS straps on M9. The outer one lies within the
# slices' keep-off at their height, so the core grid keeps it only over the spine. Its two ends
# are continued to the die's edges, so that the bump lands on it there too.
set die_box [$block getDieArea]
set cut_straps {}
foreach wire [[$block findNet VSS] getSWires] {
  foreach box [$wire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
      continue
    }
    set centre [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    if {$centre > $channel_west && $centre < $channel_east &&
        ([$box yMin] > [$die_box yMin] || [$box yMax] < [$die_box yMax])} {
      lappend cut_straps $box
    }
  }
}
set ends [odb::dbSWire_create [$block findNet VSS] ROUTED]
foreach box $cut_straps {
  if {[$box yMin] > [$die_box yMin]} {
    odb::dbSBox_create $ends [$box getTechLayer] [$box xMin] [$die_box yMin] [$box xMax] [$box yMin] STRIPE
  }
  if {[$box yMax] < [$die_box yMax]} {
    odb::dbSBox_create $ends [$box getTechLayer] [$box xMin] [$box yMax] [$box xMax] [$die_box yMax] STRIPE
  }
}

# DIE EDGE
# Straps that run to the edge rails of the channel end half a rail width beyond the die, so the
# straps from M5 up are cut back to the die. The rails and their vias stay as they are.
set die [$block getDieArea]
foreach net_name {VDD VDD_AGG VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getRoutingLevel] < 5} {
        continue
      }
      set x0 [expr {max([$box xMin], [$die xMin])}]
      set y0 [expr {max([$box yMin], [$die yMin])}]
      set x1 [expr {min([$box xMax], [$die xMax])}]
      set y1 [expr {min([$box yMax], [$die yMax])}]
      if {[list $x0 $y0 $x1 $y1] ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set layer [$box getTechLayer]
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $wire $layer $x0 $y0 $x1 $y1 $type
      }
    }
  }
}

# BUMP PINS
# Each bump becomes a pin of its rail on the M9 straps of that rail under its pad, so that the
# level is fed where its bumps stand.
set m9 [[ord::get_db_tech] findLayer M9]
foreach bump $bumps {
  lassign $bump name x y rail pad
  set net [$block findNet $rail]
  set bterm [$block findBTerm $rail]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pad_box [lmap value [list [expr {$x - $pad / 2}] [expr {$y - $pad / 2}] \
    [expr {$x + $pad / 2}] [expr {$y + $pad / 2}]] {expr {round($value * 1000)}}]
  lassign $pad_box pad_x0 pad_y0 pad_x1 pad_y1
  set pins 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m9 || [$box xMin] < $pad_x0 || [$box xMax] > $pad_x1 ||
          [$box yMax] <= $pad_y0 || [$box yMin] >= $pad_y1} {
        continue
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [$box xMin] [expr {max([$box yMin], $pad_y0)}] \
        [$box xMax] [expr {min([$box yMax], $pad_y1)}]
      $pin setPlacementStatus FIRM
      incr pins
    }
  }
  if {$pins == 0} {
    error "bump $name has no $rail strap on M9 under its pad"
  }
}
