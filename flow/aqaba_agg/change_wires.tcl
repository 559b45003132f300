# A net's regular wiring, drawn again from DEF statements (see scripts/change_wires.py)
proc wire_path {name statements} {
  set net [$::block findNet $name]
  set tech [[ord::get_db] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach statement $statements {
    if {![regexp {^(M\d)(?: TAPER)? \( (-?\d+) (-?\d+) \) (.*)$} $statement -> layer_name x y rest]} {
      error "change: cannot encode '$statement' of $name"
    }
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    $encoder addPoint $x $y
    if {[regexp {^\( (-?\d+|\*) (-?\d+|\*) \)$} $rest -> x2 y2]} {
      $encoder addPoint [expr {$x2 eq "*" ? $x : $x2}] [expr {$y2 eq "*" ? $y : $y2}]
    } elseif {[regexp {^(VIA\d\d)$} $rest -> via_name]} {
      $encoder addTechVia [$tech findVia $via_name]
    } elseif {[regexp {^RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)$} $rest -> x0 y0 x1 y1]} {
      $encoder addRect $x0 $y0 $x1 $y1
    } else {
      error "change: cannot encode '$statement' of $name"
    }
  }
  $encoder end
}
