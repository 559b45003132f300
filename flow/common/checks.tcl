# STAGE CHECKS
# Each failure stops the run with an error, so that make and CI see it.
set report_dir $::env(REPORTS)
file mkdir $report_dir
set block [ord::get_db_block]

# Unconstrained endpoints
# Two kinds count as constrained, as the sign-off counts them: an output port that carries a
# generated clock (the forwarded clock), and a register input fed from an input port through
# buffers alone, which is a synchronizer's first stage that the SDC bounds by set_max_delay.
proc fed_by_input_port {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set inputs {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin [[$iterm getInst] getITerms] {
          if {[$pin isInputSignal]} {
            lappend inputs $pin
          }
        }
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

check_setup -unconstrained_endpoints -verbose > $report_dir/unconstrained.rpt
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set unconstrained {}
set reader [open $report_dir/unconstrained.rpt]
foreach line [split [read $reader] "\n"] {
  if {![regexp {^\s+(\S+)$} $line -> endpoint] || $endpoint in $clock_sources} {
    continue
  }
  set slash [string last / $endpoint]
  if {$slash > 0} {
    set inst [$block findInst [string map {[ \\[ ] \\]} [string range $endpoint 0 [expr {$slash - 1}]]]]
    if {$inst ne "NULL" && [fed_by_input_port [[$inst findITerm [string range $endpoint [expr {$slash + 1}] end]] getNet]]} {
      continue
    }
  }
  lappend unconstrained $endpoint
}
close $reader
if {[llength $unconstrained] > 0} {
  error "[llength $unconstrained] unconstrained endpoints, such as [lrange $unconstrained 0 4]"
}

# Macros placed, fixed, inside the die, on the manufacturing grid and apart
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    error "macro $name is not fixed: [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "macro $name lies outside the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    error "macro $name is off the manufacturing grid at $x $y"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# Supplies: every supply pin on a net, and each supply net whole
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr floating
    }
  }
}
if {$floating > 0} {
  error "$floating supply pins are on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    check_power_grid -net [$net getName]
  }
}
