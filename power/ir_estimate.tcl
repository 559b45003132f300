set platform $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set report_dir $::env(REPORTS)
file mkdir $report_dir

# VIEWS
# Power and drop are taken at TT (0.70 V, 25 C), the sign-off's corner for them.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeram_256x128.lef
set ::env(CORNER) TT
source [file join [file dirname [file dirname [file normalize [info script]]]] flow common libraries.tcl]
if {$level eq "aqaba_agg"} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
read_def $::env(DEF)
read_sdc $::env(SDC)

# The generated clocks get their periods only from a report like this one. Without it every net
# on cfg_clk comes out with infinite power.
report_clock_properties > $report_dir/ir_clocks.rpt

# PEAK ACTIVITY
# A flat 0.2 toggles a cycle on every net and input, and 0.5 on the passing bus, which toggles at
# random. The workload's own activity replaces this at sign-off.
set flat_activity 0.2
set_power_activity -global -activity $flat_activity
set_power_activity -input -activity $flat_activity
if {$level eq "aqaba_agg"} {
  set_power_activity -input_ports [get_ports bus_in*] -activity 0.5
}

# WIRES
# The kit gives M8, M9 and V9 no resistance, so they take the values that the sign-off uses for
# M8 and M9 (0.4 ohm a square at the layers' 40 nm width) and V8's for V9. Their capacitance is
# M7's, since without one the power of every net estimated across them turns NaN.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 0.01 -capacitance 1.47030E-01
set_layer_rc -via V9 -resistance 6.3E-03
estimate_parasitics -placement

# MACRO POWER
# Each macro draws the specification's figure. The drop analysis leaves the macros' own Liberty
# power out, and so does the total below.
set macro_mw {fakeregfile_128x64 1.2 fakeram_256x128 2.0}
set block [ord::get_db_block]
set macro_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $macro_mw $master]} {
    continue
  }
  set name [$inst getName]
  set_pdnsim_inst_power -inst $name -power [expr {[dict get $macro_mw $master] * 1e-3}]
  set macro_total [expr {$macro_total + [dict get $macro_mw $master]}]
}

# Each slice draws what its own estimate found (SLICE_POWER_MW).
set slice_total 0.0
if {$level eq "aqaba_agg"} {
  set slice_mw $::env(SLICE_POWER_MW)
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "agg_slice"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$slice_mw * 1e-3}]
      set slice_total [expr {$slice_total + $slice_mw}]
    }
  }
}

# POWER
report_power > $report_dir/ir_power.rpt
set reader [open $report_dir/ir_power.rpt]
set cell_mw 0.0
foreach line [split [read $reader] "\n"] {
  if {[lindex $line 0] in {Sequential Combinational Clock}} {
    set cell_mw [expr {$cell_mw + [lindex $line 4] * 1e3}]
  }
}
close $reader
set total_mw [expr {$cell_mw + $macro_total + $slice_total}]
set summary [open $report_dir/ir_summary.txt w]
puts $summary [format "power_mw %.2f cells %.2f macros %.2f slices %.2f" $total_mw $cell_mw $macro_total $slice_total]

# DROP
# The slice is fed over its M6 supply pins, the top at the feed points under its bumps.
set volts 0.70
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[$net getSigType] eq "POWER"} {
    set_pdnsim_net_voltage -net $name -voltage $volts
  }
  if {$level eq "aqaba_agg"} {
    analyze_power_grid -net $name -vsrc $::env(VSRC_DIR)/$name.vsrc \
      -voltage_file $report_dir/ir_$name.voltage.csv
  } else {
    analyze_power_grid -net $name -voltage_file $report_dir/ir_$name.voltage.csv
  }
  set worst 0.0
  set reader [open $report_dir/ir_$name.voltage.csv]
  gets $reader
  while {[gets $reader line] >= 0} {
    set voltage [lindex [split $line ,] end]
    set drop [expr {[$net getSigType] eq "POWER" ? $volts - $voltage : $voltage}]
    set worst [expr {max($worst, $drop)}]
  }
  close $reader
  puts $summary [format "%s worst_drop_mv %.2f drop_pct %.3f" $name [expr {$worst * 1e3}] \
    [expr {100.0 * $worst / $volts}]]
}
close $summary
