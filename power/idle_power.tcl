# LAYOUT, VIEWS AND CORNER
# The power corner is the sign-off's typical one: every cell at TT, the table macros by their only
# view, and a hardened slice by the view written from its typical extraction, which has no power.
set design $::env(POWER_DESIGN)
set out $::env(POWER_OUT)
file mkdir $out

source flow/common/technology.tcl
foreach lef $::env(POWER_LEFS) {
  read_lef $lef
}
set ::env(CORNER) TT
source flow/common/libraries.tcl
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_def $::env(POWER_DEF)
if {[[ord::get_db_block] getName] ne $design} {
  error "the layout is of [[ord::get_db_block] getName], not $design"
}
read_sdc $::env(POWER_SDC)

# PARASITICS
# The clamp cells of the top keep a slash in their flat names, which the router's parasitics write
# unescaped. The copy read here names another divider, so those names stay whole.
set_hierarchy_separator |
read_spef $::env(POWER_SPEF)
set_hierarchy_separator /

report_parasitic_annotation -report_unannotated > $out/parasitics.txt
set file [open $out/parasitics.txt]
set lines [split [read $file] \n]
close $file

# A driver without wires passes only if its net has no load. An output left open has the net NULL.
set wireless 0
set missing {}
set reading 0
foreach line $lines {
  set line [string trim $line]
  if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    if {$count != 0} {
      lappend missing "$count partially annotated drivers"
    }
    set reading 0
  } elseif {[regexp {^Found \d+ unannotated drivers} $line]} {
    set reading 1
  } elseif {$reading && $line ne ""} {
    set pin [get_pins -quiet $line]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    if {$pin eq "" || $net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] != 0} {
      lappend missing $line
    } else {
      incr wireless
    }
  }
}
if {[llength $missing] != 0} {
  error "parasitics missing on driven nets: [lrange $missing 0 9]"
}
puts "FIGURE $design parasitics: every driven net annotated, $wireless drivers without load or wire"

# SIMULATED ACTIVITY
# The simulator writes each net of a scope once, with its time at 0, 1 and X and its toggle count.
# Each net's activity goes onto its driver, and the loads take it from there.
proc read_activity {path scope} {
  set file [open $path]
  set stack {}
  set nets {}
  set timescale ""
  set duration ""
  set in_scope 0
  set in_net 0
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    set line [string trim $line]
    if {$in_net && [regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name t0 t1 tx tc]} {
      if {$in_scope} {
        dict set nets [string map {\\ {}} $name] [list $t0 $t1 $tx $tc]
      }
    } elseif {$line eq ")"} {
      if {$in_net} {
        set in_net 0
      } else {
        set stack [lrange $stack 0 end-1]
        set in_scope [expr {[join $stack /] eq $scope}]
      }
    } elseif {$in_net} {
      error "$path line $number: not read: $line"
    } elseif {$line eq "(NET"} {
      set in_net 1
    } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack [string map {\\ {}} $name]
      set in_scope [expr {[join $stack /] eq $scope}]
    } elseif {[regexp {^\(TIMESCALE (\d+) ?([munpf]?s)\)$} $line -> size unit]} {
      set timescale [expr {$size * [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> value]} {
      set duration $value
    } elseif {$line ne "(SAIFILE" && ![regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER) [^()]*\)$} $line]} {
      error "$path line $number: not read: $line"
    }
  }
  close $file
  if {$timescale eq "" || $duration eq "" || [dict size $nets] == 0} {
    error "$path: no timescale, duration or nets for scope $scope"
  }
  return [list [expr {$duration * $timescale * 1e9}] $nets]
}

proc annotate {path scope} {
  lassign [read_activity $path $scope] window_ns nets
  if {abs($window_ns - $::env(POWER_WINDOW_NS)) > 0.001} {
    error "$path covers $window_ns ns, the window is $::env(POWER_WINDOW_NS) ns"
  }
  set_cmd_units -time ns
  set annotated 0
  set unknown_time 0.0
  set unknown_nets 0
  set left {}
  set objects {}
  # Clock ports keep the constraints' waveform.
  foreach port [all_inputs -no_clocks] {
    lappend objects -input_ports $port [get_full_name $port]
  }
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 0} {
      lappend objects -pins $drivers [get_full_name $net]
    }
  }
  foreach {option object name} $objects {
    set name [string map {\\ {}} $name]
    if {![dict exists $nets $name]} {
      lappend left $name
      continue
    }
    lassign [dict get $nets $name] t0 t1 tx tc
    set density [expr {$tc / $window_ns}]
    set duty [expr {$t0 + $t1 > 0 ? double($t1) / ($t0 + $t1) : 0.5}]
    set_power_activity $option $object -density $density -duty $duty
    incr annotated
    if {$tx > 0} {
      incr unknown_nets
      set unknown_time [expr {$unknown_time + double($tx) / ($t0 + $t1 + $tx)}]
    }
  }
  if {[llength $left] != 0} {
    error "[llength $left] driven nets or inputs have no activity in $path, first [lrange $left 0 9]"
  }
  puts [format "FIGURE %s activity: %d driven nets and inputs over %.1f ns, unknown for %.2f%% of their time (%d of them at times)" \
          $scope $annotated $window_ns [expr {100.0 * $unknown_time / $annotated}] $unknown_nets]
}

# POWER
# Sums come from the per-instance report, read back at six digits.
proc instance_power {instances report} {
  set sums {0.0 0.0 0.0 0.0}
  if {[llength $instances] == 0} {
    return $sums
  }
  report_power -instances $instances -digits 6 > $report
  set file [open $report]
  set rows 0
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+\S} $line -> internal switching leakage total]} {
      set sums [lmap sum $sums value [list $internal $switching $leakage $total] { expr {$sum + $value} }]
      incr rows
    }
  }
  close $file
  if {$rows != [llength $instances]} {
    error "$report: $rows rows for [llength $instances] instances"
  }
  return $sums
}

proc figure {label sums {count ""}} {
  lassign $sums internal switching leakage total
  set cells [expr {$count eq "" ? "" : " ($count)"}]
  puts [format "FIGURE %s: %.4f mW%s, internal %.4f, switching %.4f, leakage %.4f" $label \
          [expr {1e3 * $total}] $cells [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
}

# The table macros' view gives each address pin an energy per transition (pJ, from 1 V and 1 pF),
# which the power report leaves out on the macros' bus pins.
proc address_pin_energy {lib} {
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regexp {voltage_unit\s*:\s*"1V"} $text] || ![regexp {capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)} $text]} {
    error "$lib: energy in other units than pJ"
  }
  set start [string first "bus(addr_in)" $text]
  set start [expr {$start < 0 ? -1 : [string first "internal_power()" $text $start]}]
  if {$start < 0 || ![regexp {^internal_power\(\)\s*\{\s*rise_power\([^)]*\)\s*\{[^\}]*values\s*\(\s*"([^"]*)"\s*\)\s*\}\s*fall_power\([^)]*\)\s*\{[^\}]*values\s*\(\s*"([^"]*)"} [string range $text $start end] -> rise fall]} {
    error "$lib: no internal power on addr_in"
  }
  set values [concat [split $rise ,] [split $fall ,]]
  return [expr {1e-12 * [tcl::mathfunc::max {*}$values]}]
}

# Cells without a Liberty view (fill and tap cells) draw no power and are left out.
set macros {agg_slice fakeram_256x128 fakeregfile_128x64}
set viewed {}
set groups [dict create cells {}]
foreach instance [get_cells *] {
  set master [get_property $instance ref_name]
  if {![dict exists $viewed $master]} {
    dict set viewed $master [expr {[llength [get_lib_cells -quiet */$master]] != 0}]
  }
  if {[lsearch -exact $macros $master] >= 0} {
    dict lappend groups $master $instance
  } elseif {[dict get $viewed $master]} {
    dict lappend groups cells $instance
  }
}

set index 0
foreach scope $::env(POWER_SCOPES) {
  annotate $::env(POWER_SAIF) $scope
  set report $out/$design.$index.rpt
  report_power -digits 6 > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {![regexp -line {^Total\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)\s+([-+.eE0-9]+)} $text -> internal switching leakage total]} {
    error "$report: no total"
  }
  figure "$scope total" [list $internal $switching $leakage $total]
  set summed 0.0
  dict for {group instances} $groups {
    set sums [instance_power $instances $out/$design.$index.$group.txt]
    figure "$scope $group" $sums "[llength $instances] instances"
    set summed [expr {$summed + [lindex $sums 3]}]
  }
  if {abs($summed - $total) > 1e-6 * max(1.0, 1e3 * $total)} {
    error [format "the groups add up to %.6f mW, the total is %.6f mW" [expr {1e3 * $summed}] [expr {1e3 * $total}]]
  }

  # TABLE ADDRESS
  # The cells from the lanes' registers to the table copies' address pins, with those registers,
  # and apart the last cells, which drive the address nets themselves.
  if {$design eq "aqaba_agg"} {
    set pins [get_pins -quiet -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "name =~ addr_in*"]
    if {[llength $pins] != 32} {
      error "[llength $pins] table address pins, 32 expected"
    }
    set cone [get_cells -quiet [get_fanin -to $pins -flat -only_cells]]
    set cone [get_cells -quiet -filter "ref_name != fakeram_256x128" $cone]
    set drivers [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pins] -filter "direction == output"]]
    set registers [lsearch -all -inline -regexp [lmap cell $cone { get_property $cell ref_name }] {DF|DHL|DLL}]
    figure "$scope table address cone" [instance_power $cone $out/$design.$index.address_cone.txt] \
      "[llength $cone] cells, [llength $registers] of them registers"
    figure "$scope table address drivers" [instance_power $drivers $out/$design.$index.address_drivers.txt] \
      "[llength $drivers] cells"
    set energy [address_pin_energy $::lib_dir/fakeram_256x128.lib]
    set pin_power 0.0
    foreach pin $pins {
      set pin_power [expr {$pin_power + [lindex [get_property $pin activity] 0] * $energy}]
    }
    puts [format "FIGURE %s table address pins: %.4f mW at %.3f pJ a transition, outside the totals" $scope \
            [expr {1e3 * $pin_power}] [expr {1e12 * $energy}]]
  }
  incr index
}
puts "POWER DONE"
