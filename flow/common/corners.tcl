# CORNERS
# Stages behind the clock tree repair setup at SS and hold at FF in one session. The macros' typical
# view serves both corners, with the SDC's 10% derate. A hardened block's views come from
# BLOCK_LIB_SS and BLOCK_LIB_FF.
define_corners ss ff
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

foreach {scene corner} {ss SS ff FF} {
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $scene $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
      read_liberty -corner $scene $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $family].lib.gz
    }
  }
  read_liberty -corner $scene $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $scene $lib_dir/fakeram_256x128.lib
  if {[info exists ::env(BLOCK_LIB_$corner)]} {
    read_liberty -corner $scene $::env(BLOCK_LIB_$corner)
  }
}
