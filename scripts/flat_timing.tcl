set flow_dir [file dirname [file dirname [file normalize [info script]]]]/flow

# PLACEMENT ESTIMATE
# Before the top is routed, its wires are estimated from the placed DEF in a session of openroad,
# which writes them as SPEF for the timing session. The summary marks such a run as estimated.
if {[info exists ::env(ESTIMATE_SPEF)]} {
  source $flow_dir/common/technology.tcl
  read_lef $::env(SLICE_LEF)
  source $flow_dir/common/libraries.tcl
  read_def $::env(TOP_DEF)
  source $flow_dir/common/design.tcl
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  exit
}

set corner $::env(CORNER)
set mode $::env(MODE)
set run [string tolower ${corner}_$mode]
set reports $::env(REPORTS)
set check [dict get {SS setup FF hold} $corner]
set key flat_timing_${check}_$run
set misses {}
set budget_notes {}
file mkdir $reports
file delete -force $reports/${run}_summary.txt $reports/${run}_pending.txt $reports/${run}_notes.txt

proc finish {} {
  global reports run key misses
  set pending [open $reports/${run}_pending.txt w]
  if {[llength $misses]} {
    puts $pending "$key  [join $misses {, }]"
  }
  close $pending
  foreach miss $misses {
    puts "FAIL  $miss"
  }
  exit [expr {[llength $misses] > 0}]
}

# INPUTS
set top_spef $::env(TOP_SPEF)
set sdc $::env(SDC_DIR)/aqaba_agg.$mode.sdc
set inputs [list $::env(TOP_NETLIST) $::env(SLICE_NETLIST) $::env(SLICE_SPEF) $sdc]
if {$top_spef ne "none"} {
  lappend inputs $top_spef
}
foreach path $inputs {
  if {![file readable $path]} {
    lappend misses "missing input $path"
  }
}

# Development runs on the placed top
if {$top_spef eq "none"} {
  set top_spef $reports/${run}_top_estimate.spef
  file delete -force $top_spef
  foreach path [list $::env(TOP_DEF) $::env(SLICE_LEF)] {
    if {![file readable $path]} {
      lappend misses "missing input $path"
    }
  }
  set ::env(ESTIMATE_SPEF) $top_spef
  if {![llength $misses] && [catch {
    exec openroad -no_splash -exit -threads 1 [info script] >& $reports/${run}_estimate.log
  } error]} {
    lappend misses "placement estimate of the top failed, see ${run}_estimate.log"
  }
  unset ::env(ESTIMATE_SPEF)
  if {![llength $misses] && ![file readable $top_spef]} {
    lappend misses "no estimated SPEF of the top"
  }
  set parasitics estimated_top
} else {
  set parasitics extracted
}
if {[llength $misses]} {
  finish
}

# LIBRARIES AND NETLISTS
source $flow_dir/common/libraries.tcl
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design aqaba_agg
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
foreach slice $slices {
  if {[get_cells -quiet $slice] eq "" || [get_property [get_cells $slice] ref_name] ne "agg_slice"} {
    lappend misses "$slice is not an instance of agg_slice"
  }
}

# Fillers and taps have no Liberty view and are linked as empty black boxes. Any other cell
# without a view would hide its paths, so it is a miss.
set empty {}
set macros {}
set gates {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf]} {
    continue
  }
  set reference [[$cell cell] name]
  if {[string match fake* $reference]} {
    lappend macros $cell
  }
  if {[string match ICG* $reference]} {
    lappend gates $cell
  }
  if {[$cell liberty_cell] eq "NULL" && ![regexp {^(FILLER|TAPCELL|DECAP)} $reference]} {
    dict incr empty $reference
  }
}
dict for {reference count} $empty {
  lappend misses "$count cells of $reference have no timing view"
}

# PARASITICS
# The finish stage writes one SPEF a level from the kit's only extraction rules, so the same SPEF
# serves both corners.
read_spef $top_spef
foreach slice $slices {
  read_spef -path $slice $::env(SLICE_SPEF)
}

# An unannotated driver is accepted only on a dangling net, such as a full adder's unused carry
# output or an input port whose bits the design does not read, or on an output pin with no net.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set counts [regexp -all -inline {Found (\d+) (unannotated|partially unannotated) drivers} $annotation]
if {[llength $counts] != 6} {
  lappend misses "unparsed parasitic annotation report"
  finish
}
set partial [lindex $counts 4]
set dangling 0
set unannotated 0
set first ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ partially} $line]} {
    break
  }
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
  } else {
    set net [get_nets -quiet $name]
  }
  set terminals [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
  if {$terminals <= 1} {
    incr dangling
  } else {
    incr unannotated
    if {$first eq ""} {
      set first $name
    }
  }
}
if {$dangling + $unannotated != [lindex $counts 1]} {
  lappend misses "unparsed list of unannotated drivers"
}
if {$unannotated || $partial} {
  lappend misses "$unannotated unannotated drivers (first $first) and $partial partly annotated"
}

# CLOCK GATES
# In shift mode scan_en and test_mode hold every clock gate open through its test enable. The gate's
# conditional clock arc has a falling edge only, and the timer disables the full arc while that
# condition is true, so no rising edge passes the gate. cfg_clk would then start at the divider's gate
# without the gate and the tree ahead of it, and the registers and macros behind a bank's gate would
# have no rising clock. The test enables are therefore held at 0 in both modes, before the
# constraints are read: the full arc stays on and the enable is timed as in functional mode. The
# timer warns on each test enable that the mode holds at 1 (1521).
set gate_tests [get_pins -of_objects $gates -filter "name == SE"]
if {[llength $gate_tests] != [llength $gates]} {
  lappend misses "[llength $gates] clock gates, [llength $gate_tests] test enables found"
  finish
}
set_case_analysis 0 $gate_tests

# CONSTRAINTS
# The port budgets count from the mean clock arrival at the top's own registers, as in the top's
# sign-off, where the slices are timing views. The slices' clock pins and the tables' clock pins are
# held at 0 while the constraints are read, so the budgets' reference is taken from the top's
# registers alone, and released afterwards.
set budget_clocks {core_clk bus_clk}
set masked [get_pins [lmap slice $slices {format %s/core_clk $slice}]]
foreach macro $macros {
  if {![string match u_slice* [get_full_name $macro]]} {
    set masked [concat $masked [get_pins -of_objects $macro -filter "name == clk"]]
  }
}
set_case_analysis 0 $masked
set ::clock_tree_built 1
read_sdc $sdc
set top_mean {}
foreach clock $budget_clocks {
  dict set top_mean $clock [mean_clock_arrival $clock]
}
unset_case_analysis $masked
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The slices' bank macros have a typical view only and keep the 10% of the slice's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Every gate must pass a rising edge after its clock pin, and the notes give the gates that the mode
# holds open and cfg_clk's arrival at the divider's gate.
set held_open 0
foreach gate $gates {
  set test [get_pins -of_objects $gate -filter "name == SE"]
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $test] -filter "direction == output"]
  if {[llength $driver] == 1 && [sta::pin_sim_logic_value $driver] eq "1"} {
    incr held_open
  }
  set clock_in [get_property [get_pins -of_objects $gate -filter "name == CLK"] arrival_max_rise]
  set clock_out [get_property [get_pins -of_objects $gate -filter "name == GCLK"] arrival_max_rise]
  if {![string is double -strict $clock_out] || ![string is double -strict $clock_in] || $clock_out <= $clock_in} {
    lappend misses "clock gate [get_full_name $gate] passes no rising edge ($clock_in ps in, $clock_out ps out)"
  }
}
set divider_out [get_pins u_clock_divider.u_gate.u_cell/GCLK]
set gate_note [format "%d clock gates timed with the test enable at 0, %d of them held open by the mode;\
  cfg_clk leaves the divider's gate at %.1f to %.1f ps" [llength $gates] $held_open \
  [get_property $divider_out arrival_min_rise] [get_property $divider_out arrival_max_rise]]

# SLACK BY LEVEL
# Endpoints are grouped by the level that holds them: registers, the macros' inputs and the ports.
set delay [dict get {setup max hold min} $check]
set groups [dict create aqaba_agg [all_outputs]]
foreach pin [concat [all_registers -data_pins] [get_pins -of_objects $macros -filter "direction == input"]] {
  set level aqaba_agg
  regexp {^(u_slice[0-3])/} [get_full_name $pin] -> level
  dict lappend groups $level $pin
}
set summary [open $reports/${run}_summary.txt w]
set negative 0
foreach level [concat aqaba_agg $slices] {
  set worst ""
  set where ""
  if {[dict exists $groups $level]} {
    set ends [find_timing_paths -to [dict get $groups $level] -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends]} {
      set end [lindex $ends 0]
      set worst [format %.1f [sta::time_sta_ui [$end slack]]]
      set where [get_full_name [[$end path] pin]]
    }
  }
  if {![string is double -strict $worst]} {
    lappend misses "no timed path ends in $level"
    set worst none
  } elseif {$worst < 0} {
    lappend misses "$level $worst ps at $where"
    set negative 1
  }
  puts $summary [format "%-10s %-6s %-6s %-6s %10s  %s" $level $corner $mode $check $worst $parasitics]
}
close $summary

set total [worst_slack -$delay]
if {![string is double -strict $total] || $total > 1e20} {
  lappend misses "no worst $check slack"
} elseif {$total < 0 && !$negative} {
  lappend misses "worst $check slack [format %.1f $total] ps outside the grouped endpoints"
}

# PORT BUDGET REFERENCE
# The reference of every budget clock, found on its worst paths from an input and to an output, must
# be a register of the top within 2 ps of the top's mean. An input path names its reference as the
# last pin of the launch clock's path, ahead of the input delay.
set references {}
foreach end [find_timing_paths -to [all_outputs] -path_delay $delay -group_path_count 20 -endpoint_path_count 1] {
  if {![$end is_output_delay]} {
    continue
  }
  set clock [get_name [$end target_clk]]
  if {$clock in $budget_clocks && ![dict exists $references $clock output]} {
    dict set references $clock output [get_full_name [[$end target_clk_path] pin]]
  }
}
# The report runs in a scope of its own, which does not see this script's variables.
with_output_to_variable text [list report_checks -from [all_inputs] -path_delay $delay -group_path_count 20 \
  -endpoint_path_count 1 -format full_clock_expanded]
set clock ""
set pin ""
foreach line [split $text \n] {
  if {[regexp {^Startpoint: \S+ \(input port clocked by (\S+)\)} $line -> clock]} {
    set pin ""
  } elseif {[regexp {^\s*-?[\d.]+\s+-?[\d.]+\s+[\^v]\s+(\S+)\s+\(} $line -> name]} {
    set pin $name
  } elseif {[string match "*input external delay" $line] && $clock in $budget_clocks && $pin ne ""} {
    if {![dict exists $references $clock input]} {
      dict set references $clock input $pin
    }
    set clock ""
  }
}
foreach clock $budget_clocks {
  set mean [dict get $top_mean $clock]
  if {![string is double -strict $mean] || $mean <= 0} {
    lappend misses "no mean clock arrival of $clock at the top's registers"
    continue
  }
  foreach side {input output} {
    if {![dict exists $references $clock $side]} {
      lappend misses "no $side path timed against $clock"
      continue
    }
    set name [dict get $references $clock $side]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      lappend misses "$clock $side budgets count from $name, not from a register"
      continue
    }
    set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    if {[regexp {^u_slice[0-3]/} $name] || abs($latency - $mean) > 2.0} {
      lappend misses [format "%s %s budgets count from %s at %.1f ps, not the top's mean of %.1f ps" $clock $side $name \
        $latency $mean]
    }
    lappend budget_notes [format "%s %s budgets count from %s at %.1f ps, top mean %.1f ps" $clock $side $name $latency $mean]
  }
}

# UNCONSTRAINED ENDPOINTS
# The top's own unconstrained endpoints (synchronizer inputs, the forwarded clock) are judged by its
# own sign-off with the same constraints. One inside a slice would be a path that this run misses.
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set unconstrained 0
if {[string trim $text] ne "" && ![regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained]} {
  lappend misses "unparsed unconstrained endpoint report"
}
set in_slices [llength [regexp -all -inline -line {^\s+u_slice[0-3]/\S+$} $text]]
if {$in_slices} {
  lappend misses "$in_slices unconstrained endpoints in the slices"
}

# REPORTS
set paths $reports/${run}_paths.rpt
report_checks -path_delay $delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap input_pins} -digits 1 > $paths
report_worst_slack -$delay -digits 1 >> $paths

# WORST ENDPOINTS
# The worst endpoints of the check for the table beside the sign-off's level runs
# (scripts/flat_compare.py): those in the top, those reached from a slice's output or through a
# slice's input, and those in the slices. Each comes with the slice pins that its path crosses. A path's pins run back from the
# endpoint through the launching clock, so they are taken up to the startpoint. A level changes only
# on a wire, and the pin on the slice's side of it sits on the slice's port net, which has the port's
# name.
set slice_pins [lmap slice $slices {format %s/* $slice}]
set slice_inputs [get_pins -filter "direction == input" $slice_pins]
set slice_outputs [get_pins -filter "direction == output" $slice_pins]
set slice_ends {}
foreach slice $slices {
  if {[dict exists $groups $slice]} {
    set slice_ends [concat $slice_ends [dict get $groups $slice]]
  }
}
# One line a path end: its set, slack, endpoint, startpoint, clock and the slice pins that it crosses
proc write_end {worst set end} {
  set path [$end path]
  set start [[$path start_path] pin]
  set pins {}
  foreach pin [$path pins] {
    set pins [linsert $pins 0 $pin]
    if {$pin eq $start} {
      break
    }
  }
  set crossings {}
  set previous ""
  set previous_level ""
  foreach pin $pins {
    set level top
    regexp {^(u_slice[0-3])/} [get_full_name $pin] -> level
    if {$previous ne "" && $level ne $previous_level} {
      foreach side [list $previous $pin] {
        set net [get_full_name [get_nets -of_objects $side]]
        if {[regexp {^u_slice[0-3]/[^/]+$} $net] && [get_pins -quiet $net] ne ""} {
          lappend crossings $net
        }
      }
    }
    set previous $pin
    set previous_level $level
  }
  set clock [expr {[$end target_clk] eq "NULL" ? "none" : [get_name [$end target_clk]]}]
  puts $worst [format "%s\t%.2f\t%s\t%s\t%s\t%s" $set [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]] \
    [get_full_name [lindex $pins 0]] $clock [join [lsort -unique $crossings] ,]]
}

set worst [open $reports/${run}_worst.tsv w]
puts $worst "set\tslack_ps\tendpoint\tstartpoint\tclock\tcrossings"
# A search frees the paths of the one before, so each set is written before the next is searched.
foreach {set through to} [list top {} [dict get $groups aqaba_agg] from_slice $slice_outputs [dict get $groups aqaba_agg] \
  into_slice $slice_inputs $slice_ends slice {} $slice_ends] {
  set options [list -to $to -path_delay $delay -group_path_count 60 -endpoint_path_count 1]
  if {[llength $through]} {
    lappend options -through $through
  }
  foreach end [find_timing_paths {*}$options] {
    write_end $worst $set $end
  }
}

# NAMED ENDPOINTS
# A run on other parasitics gives a figure for every endpoint of the first run's lists, which its own
# worst lists may leave out, so that the comparison has both figures for each pair.
if {[info exists ::env(NAMED_WORST)] && $::env(NAMED_WORST) ne ""} {
  set named_path $::env(NAMED_WORST)/${run}_worst.tsv
  if {![file readable $named_path]} {
    error "no worst endpoints of $run in $named_path to name"
  }
  set named [open $named_path]
  gets $named
  set names {}
  while {[gets $named line] >= 0} {
    dict set names [lindex [split $line \t] 2] 1
  }
  close $named
  foreach name [dict keys $names] {
    set pattern [string map {[ \\[ ] \\]} $name]
    set target [get_pins -quiet $pattern]
    if {$target eq ""} {
      # A port's brackets are its bus index, so its name goes unescaped.
      set target [get_ports -quiet $name]
    }
    if {$target eq ""} {
      error "named endpoint $name not found"
    }
    foreach end [find_timing_paths -to $target -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
      write_end $worst named $end
    }
  }
}
close $worst

set notes [open $reports/${run}_notes.txt w]
puts $notes "$run: worst $check slack [format %.1f $total] ps with $parasitics parasitics,\
  $dangling unannotated drivers on dangling nets, $unannotated elsewhere,\
  $unconstrained unconstrained endpoints ($in_slices in the slices)"
puts $notes "$run: $gate_note"
foreach line $budget_notes {
  puts $notes "$run: $line"
}
close $notes
puts $text
finish
