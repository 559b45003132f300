set flow_dir [file dirname [file dirname [file normalize [info script]]]]
set hold_modes {func shift}
source $flow_dir/common/corners.tcl

# HOLD ALLOWANCE
# The router's extraction puts 12% more capacitance on the AXI registers' cfg_clk leaf net than the
# sign-off's, so it sees the cfg_clk launch late, and hold from the AXI registers into the group
# table's core_clk access registers 2.2 to 4.0 ps better than the sign-off does (16 ends, run 094).
# The flow alone times that crossing with 4 ps more hold uncertainty than the SDC's 8 ps.
set hold_allowance {cfg_clk core_clk 12}

# INPUT HOLD ALLOWANCE
# The router counts the contribution inputs' budgets from a later reference arrival than the
# sign-off, so it reads their hold 5 to 7 ps kinder: +6.5 ps where the sign-off read -0.7 ps at
# in3_data[46] (run 121). The registers behind those inputs get 10 ps of hold uncertainty at their
# clock pins in the flow alone, which the timer adds to the SDC's 8 ps. Left to the ECO alone, the
# repair ran on the extraction from before its own buffers and left one end at -1.6 ps (run 123).
set input_hold_allowance {{in*_data[*] in*_valid} 10}
read_db $::env(RESULTS)/4_cts.odb
source $flow_dir/common/design.tcl
source $flow_dir/aqaba_agg/clamp_nets.tcl
if {[info exists ::env(TOOL_SETTINGS)]} {
  source $::env(TOOL_SETTINGS)
}
set ::clock_tree_built 1
estimate_parasitics -placement
read_modes

source $flow_dir/common/macro_pins.tcl
block_macro_pin_edges fakeram_256x128
source $flow_dir/common/pin_clearance.tcl
clear_grid_at_pins agg_slice 0

# FORWARDED CLOCK
# cfg_clk_out leaves through a buffer of its own, fed from the cfg_clk tree one level above the AXI
# slave's register leaves. Straight from the clock gate it left 46 to 58 ps ahead of the slave's
# registers at FF, and the AXI inputs, whose budgets count from it, took 188 hold buffers (run 080).
# The AXI outputs had 68 ps of hold slack to give.
source $flow_dir/common/port_buffers.tcl
buffer_output_port cfg_clk_out BUFx4_ASAP7_75t_R
set block [ord::get_db_block]
set upper_nets {}
foreach inst [$block getInsts] {
  if {![string match u_axi_regs.* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set leaf [[$inst findITerm CLK] getNet]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
      dict incr upper_nets [[[[$iterm getInst] findITerm A] getNet] getName]
    }
  }
}
set upper_net [lindex [lsort -stride 2 -index 1 -integer -decreasing $upper_nets] 0]
if {$upper_net eq "" || [string match *_source $upper_net]} {
  error "no cfg_clk tree level above the AXI leaves to feed cfg_clk_out from"
}
set forward_buffer [$block findInst port_buffer_cfg_clk_out]
$forward_buffer setDoNotTouch false
[$forward_buffer findITerm A] disconnect
[$forward_buffer findITerm A] connect [$block findNet $upper_net]
$forward_buffer setDoNotTouch true
puts "port buffers: cfg_clk_out fed from $upper_net"

# ROUTE SETTINGS
set top_routing_layer M7
set hold_margin 2

source $flow_dir/common/route.tcl
