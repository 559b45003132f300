# SUPPLY NETS
# The top's cells and tables are on VDD. Each slice's VDD_AGG pins join the switched rail VDD_AGG.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AGG -inst_pattern {u_slice[0-3]} -pin_pattern {^VDD_AGG$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_AGG

# CORE GRID
# Rails on the spine's and channels' rows, then M5 and M6 straps up to M7, which is vertical like M5.
# The M6 straps are narrow and sparse, because the bus runs on M6 over the tables. The slices' own
# M5 and M6 cut the straps at their edges. M7 carries all three nets over the whole die, and M8 and
# M9 carry power only.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 10.8 -offset 1.0 \
  -nets {VDD_AGG VSS VDD}
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 2.0 -nets {VDD_AGG VSS VDD}
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 2.0 -nets {VDD_AGG VSS VDD}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The M7 straps land on the slices' M6 supply pins. The cut pitch keeps the V6 cuts 45 nm apart.
define_pdn_grid -name slices -macro -cells agg_slice -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# GROUP TABLES
# Their VDD and VSS pins run east to west on M4, and the M5 straps cross them.
define_pdn_grid -name tables -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1 1 1 1}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
