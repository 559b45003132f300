# Handed-off SDC of one level, mode and corner, timed in a fresh session with the handed-off views.
set sdc $::env(HANDOFF_SDC)
set corner $::env(CORNER)
set out $::env(OUT)
file mkdir [file dirname $out]

# PLAIN SDC ONLY
# Every command must be an SDC command, and every bracket an object query. A sourced file, a
# variable or a procedure of the project would leave the SDC unreadable outside it. A reference pin
# is refused too, because timers count a budget from different arrivals at it.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_propagated_clock set_clock_groups set_clock_sense set_input_delay
  set_output_delay set_driving_cell set_input_transition set_load set_case_analysis set_timing_derate
  set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing
  set_max_transition set_max_capacitance set_max_fanout set_clock_gating_check set_ideal_network
}
set queries {get_ports get_pins get_clocks get_cells get_nets get_lib_cells all_inputs all_outputs all_clocks list}
set reader [open $sdc]
set physical [split [read $reader] "\n"]
close $reader
set commands 0
set objects [dict create]
for {set index 0} {$index < [llength $physical]} {incr index} {
  set number [expr {$index + 1}]
  set line [lindex $physical $index]
  while {[string index $line end] eq "\\" && $index + 1 < [llength $physical]} {
    incr index
    set line "[string range $line 0 end-1] [lindex $physical $index]"
  }
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  regsub -all {\{[^{}]*\}} $line {{}} bare
  set command [lindex [split [string trim $bare]] 0]
  if {$command ni $sdc_commands} {
    error "$sdc line $number: '$command' is no SDC command"
  }
  if {[regexp {[$;]} $bare]} {
    error "$sdc line $number: a variable or a second command: $line"
  }
  foreach {match query} [regexp -all -inline {\[\s*(\S+)} $bare] {
    if {$query ni $queries} {
      error "$sdc line $number: '$query' is no object query"
    }
  }
  foreach {match query braced bare_name} [regexp -all -inline \
      {\[(get_ports|get_pins|get_clocks|get_cells|get_nets|get_lib_cells) (?:\{([^{}]*)\}|([^\s{}\[\]]+))\]} $line] {
    dict set objects [list $query "$braced$bare_name"] $number
  }
  if {[regexp {\s-reference_pin\M} $bare]} {
    error "$sdc line $number: a budget against a reference pin: $line"
  }
  incr commands
}
if {$commands == 0} {
  error "$sdc holds no command"
}

# VIEWS OF THE CORNER
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set corner_upper [string toupper $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner_upper}_nldm_220123.lib
  foreach family {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner_upper] $family].lib.gz
  }
}
read_liberty $lib_dir/fakeregfile_128x64.lib
read_liberty $lib_dir/fakeram_256x128.lib
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(LEVEL)
read_sdc $sdc
read_spef $::env(HANDOFF_SPEF)

# Every object that the SDC names must exist, since a timer only warns of one that does not.
set missing {}
dict for {key number} $objects {
  lassign $key query name
  if {![llength [$query -quiet $name]]} {
    lappend missing "line $number: $query {$name}"
  }
}
if {[llength $missing]} {
  error "[llength $missing] objects of $sdc match nothing: [join [lrange $missing 0 9] {, }]"
}

# UNCONSTRAINED ENDPOINTS
# Three kinds pass, each shown by name in the report: an output that carries a clock (the forwarded
# clock), a pin or input that starts or ends a path bounded by set_max_delay (the asynchronous
# inputs and their synchronizers' first stages), and an input that drives nothing.
set setup_report $out.check_setup
check_setup -verbose > $setup_report

set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set passed [dict create]
set failed {}
set section ""
set reader [open $setup_report]
foreach line [split [read $reader] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> section]} {
    if {$section ni {"unconstrained endpoints" "input ports missing set_input_delay"
        "input port missing set_input_delay" "output ports missing set_output_delay"
        "output port missing set_output_delay" "unconstrained endpoint"}} {
      error "check_setup: $line"
    }
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> name] || $section eq ""} {
    error "check_setup: unexpected line '$line'"
  }
  set port [get_ports -quiet $name]
  if {$name in $clock_sources && [llength $port] && [get_property $port direction] eq "output"} {
    dict lappend passed "carries a generated clock" $name
  } elseif {[llength $port] && [get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name]]
    if {![llength $loads]} {
      dict lappend passed "input with no load" $name
    } elseif {[llength [find_timing_paths -from $port -path_delay max]]} {
      dict lappend passed "starts a path bounded by set_max_delay" $name
    } else {
      lappend failed "$name ($section)"
    }
  } elseif {![llength $port] && [llength [get_pins -quiet $name]]} {
    set paths [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $paths]} {
      set start [get_full_name [get_property [lindex $paths 0] startpoint]]
      dict lappend passed "ends a path bounded by set_max_delay" "$name (from $start)"
    } else {
      lappend failed "$name ($section)"
    }
  } else {
    lappend failed "$name ($section)"
  }
}
close $reader
if {[llength $failed]} {
  error "[llength $failed] unconstrained: [join [lrange $failed 0 9] {, }]"
}

# ENDPOINTS
# The worst path to every endpoint, setup and hold, for the comparison with the sign-off
set writer [open $out.ends.tsv.partial w]
puts $writer "side\tslack_ps\tendpoint\tstartpoint"
foreach side {max min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    error "no $side path"
  }
  foreach end $ends {
    set slack [get_property $end slack]
    set endpoint [get_property $end endpoint]
    puts $writer [format "%s\t%.4f\t%s\t%s" $side $slack [get_full_name $endpoint] \
      [get_full_name [get_property $end startpoint]]]
    lappend slacks($side) [list $slack $endpoint]
  }
}
close $writer

# Ten worst paths each way
set paths $out.paths.txt.partial
close [open $paths w]
foreach {side check} {max setup min hold} {
  set shown {}
  foreach item [lsort -real -index 0 $slacks($side)] {
    set name [get_full_name [lindex $item 1]]
    if {$name in $shown} {
      continue
    }
    lappend shown $name
    set writer [open $paths a]
    puts $writer "# $check [llength $shown]: $name"
    close $writer
    report_checks -path_delay $side -to [lindex $item 1] -format full_clock_expanded -fields {slew cap} -digits 2 >> $paths
    if {[llength $shown] == 10} {
      break
    }
  }
}

# SUMMARY
set clocks [lmap clock [all_clocks] {get_name $clock}]
set writer [open $out.facts.partial w]
puts $writer "$::env(LEVEL) $::env(MODE) $corner: [llength $clocks] clocks ([join $clocks {, }]), $commands SDC commands, no unconstrained endpoint"
dict for {kind names} $passed {
  set names [lsort -unique -dictionary $names]
  puts $writer "  [llength $names] passed as $kind: [join $names {, }]"
}
close $writer
foreach suffix {ends.tsv paths.txt facts} {
  file rename -force $out.$suffix.partial $out.$suffix
}
