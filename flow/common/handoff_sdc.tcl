# Stand-alone SDC of one level, mode and corner, with the port budgets as plain delays.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/libraries.tcl
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
set view [string tolower $corner]
set spef $::env(RESULTS)/6_final_$view.spef
read_db $::env(RESULTS)/6_final.odb
read_spef $spef

# PROJECT SDC
# One corner is loaded, as in each session of the sign-off, so the budgets' helper picks the
# register that the sign-off picks on these parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The SDC's set_load comes after the first SPEF, and the timer only takes it up with a second read.
read_spef $spef

set written $::env(OUT).written
write_sdc -digits 4 $written

# REFERENCE ARRIVALS
# A budget against a reference register counts, in the sign-off's timer, from the register's late
# clock arrival for -max and its early arrival for -min, at inputs and outputs alike. Timers differ
# here: the router's counts an output's setup from the early arrival and its hold from the late one,
# each with the common clock path credited, which put the top's scan outputs 43 ps short at SS. The
# arrival is therefore folded into the delay.
proc clock_arrival {pin clock} {
  set report $::env(OUT).arrival
  report_arrival -digits 4 [get_pins $pin] > $report
  set reader [open $report]
  set text [read $reader]
  close $reader
  file delete $report
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "no rising arrival of $clock at $pin: [string trim $text]"
  }
  return [list $early $late]
}

set reader [open $written]
set lines [split [read $reader] "\n"]
close $reader
file delete $written

# Budgets are resolved against the clock's rising edge, which must stand at 0.
foreach line $lines {
  if {[regexp {^create_(?:generated_)?clock .*-waveform \{(\S+)} $line -> rise] && $rise != 0} {
    error "a clock that does not rise at 0: $line"
  }
}

set references [dict create]
set plain {}
set resolved 0
foreach line $lines {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }

  # The driving cell loses its library, which names the corner.
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }

  if {![regexp { -reference_pin \[get_pins \{([^\}]*)\}\]} $line match pin]} {
    if {[string match *-reference_pin* $line]} {
      error "unread reference pin: $line"
    }
    lappend plain $line
    continue
  }
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{([^\}]*)\}\](.*)$} $line -> command delay clock rest]} {
    error "unread budget: $line"
  }
  if {[string match {*-clock_fall*} $rest]} {
    error "a budget against a falling edge is not resolved here: $line"
  }
  if {![dict exists $references $clock $pin]} {
    dict set references $clock $pin [clock_arrival $pin $clock]
  }
  lassign [dict get $references $clock $pin] early late
  set rest [string map [list $match ""] $rest]
  set sides [regexp -all -inline -- {-min|-max} $rest]
  if {[llength $sides] == 0} {
    set sides {-min -max}
  }
  regsub -all -- { -(min|max)(?= )} $rest {} rest
  foreach side $sides {
    set arrival [expr {$side eq "-max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
    lappend plain [format "%s %.4f -clock \[get_clocks {%s}\] %s%s" $command $value $clock $side $rest]
  }
  incr resolved
}

# WRITE
set design [[ord::get_db_block] getName]
set writer [open $::env(OUT) w]
puts $writer "# $design in $::env(MODE) mode at $corner, written from the routed database, [file tail $spef] and\
  [file tail $::env(SDC)] after the clock tree. Times in ps, capacitances in fF."
if {[dict size $references]} {
  puts $writer "# Port budgets include the clock arrival at a reference register at $corner, the late one in -max\
    and the early one in -min delays:"
}
dict for {clock pins} $references {
  dict for {pin times} $pins {
    puts $writer [format "#   %s at %s, early %.4f, late %.4f" $clock $pin {*}$times]
  }
}
foreach line $plain {
  puts $writer $line
}
close $writer
puts "handoff_sdc: $resolved budgets resolved against [dict size $references] clocks, [llength $plain] commands"
