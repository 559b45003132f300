# INPUT PORT BUFFERS
# Every input port that switches must meet a buffer first, as the sign-off asks. Each port that
# still meets logic gets a buffer at its loads, kept from later removal. Clock ports are left to the
# tree.
proc buffer_bare_inputs {buffer_cell} {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND} ||
        [$bterm getName] in $clock_ports} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set loads [$net getITerms]
    set bare 0
    foreach load $loads {
      if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set x 0
    set y 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
    }
    set location [list [expr {$x / 1000.0 / [llength $loads]}] [expr {$y / 1000.0 / [llength $loads]}]]
    set buffer [insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] \
      -location $location -buffer_name port_buffer -net_name port_net]
    set_dont_touch $buffer
    incr count
  }
  puts "port buffers: $count inputs buffered"
}

# OUTPUT PORT BUFFERS
set ::driver_side_buffers {}

# An output port that a gate drives directly, such as a forwarded clock, gets a buffer of its own:
# the port moves to the buffer's output net and the gate keeps its other loads. The buffer stands
# beside the port (at port) or beside the gate (at driver), where it also drives the wire to the port.
proc buffer_output_port {port_name buffer_cell {at port}} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "no output port $port_name to buffer"
  }
  set net [$bterm getNet]
  set master [[ord::get_db] findMaster $buffer_cell]
  # A bus bit's brackets would read as a bus index in the netlist and the parasitics, so the
  # buffer's name takes the bit as a suffix: port_buffer_bist_fail_0 (run 091 could not match the
  # power check's parasitics to port_buffer_bist_fail[0]).
  set buffer [odb::dbInst_create $block $master port_buffer_[regsub -all {\[(\d+)\]} $port_name {_\1}]]

  # The net keeps the port's name in the netlist, so the gate's net is renamed first.
  $net rename ${port_name}_source
  set port_net [odb::dbNet_create $block $port_name]
  $port_net setSigType [$net getSigType]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
  set box [$bterm getBBox]
  if {$at eq "driver"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
      }
    }
    lappend ::driver_side_buffers [$buffer getName]
  } elseif {$at ne "port"} {
    error "buffer_output_port: at is port or driver, not $at"
  }
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch true
  puts "port buffers: $port_name driven through [$buffer getName]"
}

# Every output port that a gate drives gets a buffer, as the sign-off asks. A port driven by a tie
# cell does not switch and keeps it. The repairs gave most outputs a buffer of their own up to
# release 1.3, but in run 085 a clamp drove scan_out[22] through 25 um of bare wire. Behind a
# register, or the inverter that follows a scan flop's only output, the buffer stands beside the
# port, as in run 087. Behind a logic gate it stands beside the gate and drives the wire: beside the
# port it left the gate (an OA21x2 behind the slices' scan-out clamps) on the wire, and scan_out[22]
# at +5.2 ps of setup at SS (run 087). Placed beside every driver, the 544 bus_out buffers stood
# beside the bus's second stage, and the top took 826 hold buffers (runs 088 and 089) against 734.
proc buffer_bare_outputs {buffer_cell} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND} || [$bterm getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getMaster]
      }
    }
    if {$driver eq "" || [string match BUF* [$driver getName]] || [string match TIE* [$driver getName]]} {
      continue
    }
    if {[$driver findMTerm CLK] ne "NULL" || [string match INV* [$driver getName]]} {
      buffer_output_port [$bterm getName] $buffer_cell port
    } else {
      buffer_output_port [$bterm getName] $buffer_cell driver
    }
    incr count
  }
  puts "port buffers: $count outputs buffered"
}

