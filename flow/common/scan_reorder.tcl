# SCAN REORDER BY CLOCK LEAF
# The stitch runs before the clock tree, so about a quarter of the hops join flops on two leaves of
# the tree. A hop from QN straight to SI has almost no data delay, and the skew between two leaves
# then takes most of its hold margin. Once the tree stands, the flops of each chain segment (between
# ports and lockup latches) are regrouped by leaf, and the groups keep their places along the curve.
# The ends of each segment stay where they are, so the ports, the lockup latches and the scan
# output buffers keep their nets.
proc clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

proc reorder_scan_chains {chain_file reordered_file} {
  set block [ord::get_db_block]

  # Chains as the stitch listed them
  set reader [open $chain_file]
  set chains {}
  set lockups {}
  while {[gets $reader line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch [lindex $fields 0] {
      chain {dict set chains [lindex $fields 1] {}}
      flop {dict lappend chains [lindex $fields 1] [lrange $fields 3 4]}
      lockup {dict lappend lockups [lindex $fields 1] [lrange $fields 2 4]}
    }
  }
  close $reader

  set crossings_before 0
  set crossings_after 0
  set lines {}
  foreach index [lsort -integer [dict keys $chains]] {
    set members [dict get $chains $index]
    set chain_lockups [expr {[dict exists $lockups $index] ? [dict get $lockups $index] : {}}]
    set insts {}
    foreach member $members {
      set inst [$block findInst [lindex $member 0]]
      if {$inst eq "NULL"} {
        error "scan reorder: [lindex $member 0] of chain $index is not in the design"
      }
      lappend insts $inst
    }

    # The net that carries each flop's bit to its successor, buffered or not
    set out_nets {}
    for {set position 1} {$position < [llength $insts]} {incr position} {
      set si_net [[[lindex $insts $position] findITerm SI] getNet]
      dict set out_nets [lindex $insts [expr {$position - 1}]] $si_net
    }

    # Segments between lockup latches, each regrouped by leaf inside its two ends
    set cuts [list 0]
    foreach lockup $chain_lockups {
      lappend cuts [lindex $lockup 0]
    }
    lappend cuts [llength $insts]
    set order {}
    foreach start [lrange $cuts 0 end-1] end [lrange $cuts 1 end] {
      set segment [lrange $insts $start [expr {$end - 1}]]
      if {[llength $segment] < 4} {
        lappend order {*}$segment
        continue
      }
      set groups {}
      set ranks {}
      set rank 0
      foreach inst [lrange $segment 1 end-1] {
        set leaf [clock_leaf $inst]
        dict lappend groups $leaf $inst
        dict lappend ranks $leaf $rank
        incr rank
      }
      set keyed [lmap leaf [dict keys $groups] {
        set ranked [dict get $ranks $leaf]
        list $leaf [expr {double([tcl::mathop::+ {*}$ranked]) / [llength $ranked]}]
      }]
      lappend order [lindex $segment 0]
      foreach item [lsort -real -index 1 $keyed] {
        lappend order {*}[dict get $groups [lindex $item 0]]
      }
      lappend order [lindex $segment end]
    }

    # Each moved flop's SI takes its new predecessor's net
    set segment_starts [lrange $cuts 0 end-1]
    for {set position 1} {$position < [llength $order]} {incr position} {
      set previous [lindex $order [expr {$position - 1}]]
      set inst [lindex $order $position]
      if {[clock_leaf $previous] ne [clock_leaf $inst]} {
        incr crossings_after
      }
      set old_previous [lindex $insts [expr {$position - 1}]]
      if {[clock_leaf $old_previous] ne [clock_leaf [lindex $insts $position]]} {
        incr crossings_before
      }
      if {$position in $segment_starts} {
        continue
      }
      set si [$inst findITerm SI]
      set net [dict get $out_nets $previous]
      if {[$si getNet] ne $net} {
        $si disconnect
        $si connect $net
      }
    }

    # Every bit net must feed exactly one scan input
    foreach net [dict values $out_nets] {
      set inputs 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          incr inputs
        }
      }
      if {$inputs != 1} {
        error "scan reorder: chain $index, net [$net getName] feeds $inputs scan inputs"
      }
    }

    set clocks {}
    foreach member $members {
      dict set clocks [lindex $member 0] [lindex $member 1]
    }
    lappend lines "chain $index [llength $order] [expr {[llength $order] % 2}]"
    set lockup_at {}
    foreach lockup $chain_lockups {
      dict set lockup_at [lindex $lockup 0] $lockup
    }
    set position 0
    foreach inst $order {
      if {[dict exists $lockup_at $position]} {
        lassign [dict get $lockup_at $position] at name clock
        lappend lines "lockup $index $position $name $clock"
      }
      set name [$inst getName]
      lappend lines "flop $index $position $name [dict get $clocks $name] [expr {$position % 2}]"
      incr position
    }
  }

  set writer [open $reordered_file w]
  puts $writer "# scan chains of [$block getName] after the clock tree, written by scan_reorder.tcl"
  puts $writer "# chain INDEX LENGTH INVERTED, then flop INDEX POSITION INSTANCE CLOCK INVERTED"
  puts $writer "# and lockup INDEX POSITION INSTANCE CLOCK, a latch ahead of the flop at POSITION"
  foreach line $lines {
    puts $writer $line
  }
  close $writer
  puts "scan reorder: hops across clock leaves $crossings_before before, $crossings_after after"
}
