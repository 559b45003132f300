set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/technology.tcl
read_lef $::env(SLICE_LEF)
source $flow_dir/common/libraries.tcl
read_liberty $::env(SLICE_LIB)

read_verilog $::env(NETLIST)
link_design aqaba_agg
read_sdc $::env(SDC)
source $flow_dir/common/design.tcl

# OUTLINE
# Two rows of two slices with a channel of 219 sites (11.826 um) between the slices of a row, and the
# spine of 356 rows (96.12 um) between the rows: the tables' 84 um and 6 um above and below them.
# The eastern slices then stand at 2,312 sites, a multiple of 0.144 um, so that their pins fall on
# the top's M3 and M5 tracks.
set db [ord::get_db]
set slice_master [$db findMaster agg_slice]
set site_width 0.054
set row_height 0.27
set slice_sites [expr {round([$slice_master getWidth] / 1000.0 / $site_width)}]
set slice_rows [expr {round([$slice_master getHeight] / 1000.0 / $row_height)}]
set channel_sites 219
set spine_rows 356

initialize_floorplan -site asap7sc7p5t -core_space 0 \
  -sites [expr {2 * $slice_sites + $channel_sites}] -rows [expr {2 * $slice_rows + $spine_rows}]
source $platform/openRoad/make_tracks.tcl
align_tracks
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set die_width [expr {[[$block getDieArea] dx] / 1000.0}]
set die_height [expr {[[$block getDieArea] dy] / 1000.0}]
set slice_width [expr {$slice_sites * $site_width}]
set slice_height [expr {$slice_rows * $row_height}]
set spine_bottom $slice_height
set spine_top [expr {$die_height - $slice_height}]
set channel_west $slice_width
set channel_east [expr {$die_width - $slice_width}]

# SCAN FLOPS
source $flow_dir/common/scan_swap.tcl

# SLICES
# North-row slices are R0 with their pins facing south, south-row slices MX with pins facing north.
set slice_places {
  u_slice0 {west north}
  u_slice1 {east north}
  u_slice2 {west south}
  u_slice3 {east south}
}
dict for {name place} $slice_places {
  lassign $place column row
  set x [expr {$column eq "west" ? 0 : $channel_east}]
  if {$row eq "north"} {
    place_inst -name $name -location [list $x $spine_top] -orientation R0 -status FIRM
  } else {
    place_inst -name $name -location [list $x 0] -orientation MX -status FIRM
  }
}

# GROUP TABLES
# The four copies stand in the spine in lane order from west to east. The western two are mirrored,
# so that every pin edge faces the centre, where the lanes meet the contributions' channel. The lanes
# are left to the placer: fenced against their own tables' pin edges, they sent their contributions
# and requests across the inner tables and crowded M6 there more than the read data does.
set table_master [$db findMaster fakeram_256x128]
set table_width [expr {[$table_master getWidth] / 1000.0}]
set table_height [expr {[$table_master getHeight] / 1000.0}]
set table_y [expr {$spine_bottom + ($spine_top - $spine_bottom - $table_height) / 2}]
set lane_width 25.002                                  ;# 463 sites
set west_table_x [list 30.024 [expr {30.024 + $table_width + $lane_width}]]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp {g_copy\[([0-3])\]} $name -> copy]} {
    error "table macro [$inst getName] has no copy number in its name"
  }
  if {$copy < 2} {
    set x [lindex $west_table_x $copy]
    set orientation MY
  } else {
    set x [expr {$die_width - [lindex $west_table_x [expr {3 - $copy}]] - $table_width}]
    set orientation R0
  }
  place_macro -macro_name [$inst getName] -location [list $x $table_y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Keep standard cells 1 um off the tables and the slices.
set macro_halo 1.0

# BUS STAGES
# The first stage stands at the west end of the spine beside bus_in, the second at the east end
# beside bus_out, so the one long hop between them runs straight along the spine and the table
# margins stay free for the lanes. Each stage is held to a band of 12 um at the die's edge. Over the
# whole 29 um before the tables, the placer packed the second stage against the band's inner side,
# and every bus_out wire crossed it to the ports (44 router violations left there, run 013).
set stage_band 12.0
set first_stage {}
set second_stage {}
foreach register [all_registers -clock bus_clk -cells] {
  set inst [$block findInst [get_full_name $register]]
  if {[llength [[[$inst findITerm D] getNet] getBTerms]] > 0} {
    lappend first_stage $inst
  } else {
    lappend second_stage $inst
  }
}
set stage_regions [list \
  bus_first_stage $first_stage [list 0 $spine_bottom $stage_band $spine_top] \
  bus_second_stage $second_stage [list [expr {$die_width - $stage_band}] $spine_bottom $die_width $spine_top]]
foreach {name cells area} $stage_regions {
  if {[llength $cells] == 0} {
    error "no register found for $name"
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap value $area {expr {round($value * 1000)}}] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "$name: [llength $cells] registers in $area"
}

# CHANNEL ENDS
# VDD reaches the channels only from the spine's bumps, so a cell at a channel's far end sees the
# grid's worst drop: 1.47% at the north end in release 1.2, where the lanes' skid registers stood
# beside the contribution ports. The rows beyond 25 um from the spine are removed before the taps,
# so the rest of each channel carries only wires.
set channel_reach 25.0
set kept_below [expr {round(($spine_top + $channel_reach) * 1000)}]
set kept_above [expr {round(($spine_bottom - $channel_reach) * 1000)}]
set removed 0
foreach row [$block getRows] {
  set row_y [[$row getBBox] yMin]
  if {$row_y >= $kept_below || [[$row getBBox] yMax] <= $kept_above} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "channel ends: $removed rows removed"

# TAPS
# Taps 25 um apart in a checkerboard keep every cell within the kit's 30 um of one.
tapcell -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R -distance 25 \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER GRID
source $flow_dir/aqaba_agg/power_grid.tcl

# PINS
# Contributions enter through the north channel and completions leave through the south one.
# The bus enters on the west edge and leaves on the east, within the spine, with the AXI, power
# control, test, clock and reset ports on the west edge beside it. The ports are placed after the
# grid, so that the pin placer leaves out the slots on or beside its straps. A pin closer to a strap
# than its layer's spacing is a fault that the router cannot mend, so any that is left fails the
# stage below.
set channel_pins [format "%.3f-%.3f" [expr {$channel_west + 0.5}] [expr {$channel_east - 0.5}]]
set spine_pins [format "%.3f-%.3f" [expr {$spine_bottom + 1}] [expr {$spine_top - 1}]]
set contribution_ports [get_ports in*]
set completion_ports [get_ports out_*]
set bus_out_ports [get_ports bus_out*]
set west_ports [get_ports *]
set supply_ports [get_ports -quiet {VDD VDD_AGG VSS}]
foreach group [list $contribution_ports $completion_ports $bus_out_ports $supply_ports] {
  set west_ports [delete_from_list $west_ports $group]
}
set_io_pin_constraint -region top:$channel_pins -pin_names $contribution_ports
set_io_pin_constraint -region bottom:$channel_pins -pin_names $completion_ports
set_io_pin_constraint -region right:$spine_pins -pin_names $bus_out_ports
set_io_pin_constraint -region left:$spine_pins -pin_names $west_ports
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5 M7} -min_distance 2 -min_distance_in_tracks \

# Ports against the grid
source $flow_dir/aqaba_agg/port_grid.tcl
check_ports_against_grid

write_db $::env(RESULTS)/2_floorplan.odb
