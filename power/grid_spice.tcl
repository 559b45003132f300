set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)

# RESISTANCE
# The values of the extraction rules for every layer and cut, as the sign-off's drop check takes
# them, so that the resistors match the edges of its current file.
set tech [ord::get_db_tech]
foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463
    V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}

# GRID
# One net a session: a second write_pg_spice in the same session stops with an error.
foreach net {VDD VDD_AGG VSS} {
  set_pdnsim_net_voltage -net $net -voltage 0.7
}
write_pg_spice -net $::env(NET) -vsrc $::env(VSRC_DIR)/$::env(NET).vsrc $::env(OUT)
