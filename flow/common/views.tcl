# VIEWS OF THE ROUTED LEVEL
# One session a corner, from the SDC without set_driving_cell (ABSTRACT_SDC), on extracted wires.
# A level that holds hardened blocks reads their view of the same corner from BLOCK_LIB.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(RESULTS)/6_final.odb
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
source $flow_dir/common/design.tcl
set design [[ord::get_db_block] getName]
set view [string tolower $corner]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final_$view.spef
read_spef $::env(RESULTS)/6_final_$view.spef
write_timing_model -library_name ${design}_$view -cell_name $design $::env(RESULTS)/6_final_$view.lib
# ABSTRACT_OPTIONS chooses how the abstract draws the level's own metal. The edge rails' via stacks
# stand 23 nm beyond the outline, so an abstract that blocks whole layers also covers the ports.
# ABSTRACT_LEF names the file when the abstract is redrawn at its pins afterwards.
if {$corner eq "SS"} {
  set abstract_lef $::env(RESULTS)/6_final.lef
  if {[info exists ::env(ABSTRACT_LEF)]} {
    set abstract_lef $::env(ABSTRACT_LEF)
  }
  write_abstract_lef {*}$::env(ABSTRACT_OPTIONS) $abstract_lef
}

# EDGE METAL
# The signal ports, and every drawn shape within 1 um of the outline on their layers with its net,
# in database units, go to EDGE_METAL. The abstract is redrawn around the pins from this file.
if {$corner eq "SS" && [info exists ::env(EDGE_METAL)]} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set band [[ord::get_db_tech] getDbUnitsPerMicron]
  set inner [list [expr {[$die xMin] + $band}] [expr {[$die yMin] + $band}] \
    [expr {[$die xMax] - $band}] [expr {[$die yMax] - $band}]]
  set edge_metal [open $::env(EDGE_METAL) w]
  puts $edge_metal "outline [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $edge_metal "band $band"
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set rect "[$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        dict set pin_layers $layer 1
        puts $edge_metal "port [$bterm getName] [[$bterm getNet] getName] $layer $rect"
      }
    }
  }

  proc write_edge_shape {net layer x0 y0 x1 y1} {
    if {$layer eq "NULL" || ![dict exists $::pin_layers [$layer getName]]} {
      return
    }
    lassign $::inner ix0 iy0 ix1 iy1
    if {$x0 >= $ix0 && $y0 >= $iy0 && $x1 <= $ix1 && $y1 <= $iy1} {
      return
    }
    puts $::edge_metal "metal [$layer getName] $net $x0 $y0 $x1 $y1"
  }

  # Signal and clock wiring, vias included
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set name [$net getName]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {![$shape isVia]} {
        write_edge_shape $name [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      foreach box [$via getBoxes] {
        write_edge_shape $name [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
      }
    }
  }

  # Supply wiring
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          write_edge_shape [$net getName] [$sbox getTechLayer] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
          continue
        }
        foreach box [$sbox getViaBoxes] {
          write_edge_shape [$net getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Ports
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        write_edge_shape [[$bterm getNet] getName] [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }

  # Pins and obstructions of the cells and memories near the outline
  lassign $inner ix0 iy0 ix1 iy1
  foreach inst [$block getInsts] {
    set bbox [$inst getBBox]
    if {[$bbox xMin] >= $ix0 && [$bbox yMin] >= $iy0 && [$bbox xMax] <= $ix1 && [$bbox yMax] <= $iy1} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        write_edge_shape $net $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
    }
    set transform [$inst getTransform]
    foreach obstruction [[$inst getMaster] getObstructions] {
      set rect [$obstruction getBox]
      $transform apply $rect
      write_edge_shape - [$obstruction getTechLayer] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
  }
  close $edge_metal
}
