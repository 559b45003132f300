# SPARE CELLS PICTURE
# The DEF holds only the spares, their ties and the macros, each spare marked by a blockage
# (scripts/spare_def.py). Wires and vias would hide the marks, so none is drawn.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
foreach lef [split [string trim [expr {[info exists ::env(BLOCK_LEFS)] ? $::env(BLOCK_LEFS) : ""}]]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(DEF)

set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] > 0 || [$layer getType] eq "CUT"} {
    lappend hidden -display_option [list Layers/[$layer getName] false]
  }
}
save_image -width 800 {*}$hidden $::env(PICTURE)
