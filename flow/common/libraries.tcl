# CORNER
# Setup is closed at SS (0.63 V, 100 C), and hold is repaired with the clock tree. A session loads
# one corner only, since the slice's timing views are written from it.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  foreach family {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $family].lib.gz
  }
}

# The macros have a typical view only, which serves every corner with the SDC's 10% derate.
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
