# MACRO PIN EDGES
# The memories' signal pins are 24 nm squares on M4 along one edge, one on each M4 track. Where an
# M5 track crosses the pins, the router drops a via on each, and the M5 landings of neighbouring
# pins break spacing and end-of-line rules faster than it can mend them. An M5 obstruction along the
# pin column sends every pin out on M4 instead.
proc block_macro_pin_edges {masters} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set margin 40
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    set box {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      }
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
        [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
    }
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr {$x0 - $margin}] $y0 [expr {$x1 + $margin}] $y1
  }
}
