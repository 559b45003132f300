# CORNERS
# Stages behind the clock tree time setup at SS and hold at FF in one session. The macros' typical
# view serves both corners, with the SDC's 10% derate. A hardened block's views come from
# BLOCK_LIB_SS and BLOCK_LIB_FF.
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Options of the hold repair that only some tools have; the tool's settings may add them.
set ::hold_repair_options {}

# HOLD REPAIR
# The kit's delay cells (HB1xp67 to HB4xp67) are barred with the other xp cells, but each gives 12
# to 34 ps at FF for the area of a BUFx2 to a BUFx4. The hold repair alone may use them, so that one
# cell stands where release 1.3 put a chain of three buffers, and the other repairs never do.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_dont_use $delay_cells
}

proc corner_libraries {corner} {
  global lib_dir
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    foreach family {AO_%_nldm_211120 INVBUF_%_nldm_220122 OA_%_nldm_211120 SIMPLE_%_nldm_211120} {
      lappend files $lib_dir/asap7sc7p5t_[string map [list % ${vt}_$corner] $family].lib.gz
    }
  }
  lappend files $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
  if {[info exists ::env(BLOCK_LIB_$corner)]} {
    lappend files $::env(BLOCK_LIB_$corner)
  }
  return $files
}

# Clocks are propagated behind the tree.
proc propagate_clocks {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

if {![info exists hold_modes]} {
  define_corners ss ff
  foreach {scene corner} {ss SS ff FF} {
    foreach file [corner_libraries $corner] {
      read_liberty -corner $scene $file
    }
  }
  proc read_modes {} {
    read_sdc $::env(SDC)
    propagate_clocks
  }
  return
}

# SCENES BY MODE
# Stages that set hold_modes time hold at FF in each mode it names, and setup at SS in func. The
# port budgets' reference register (at_mean_arrival) is chosen over every scene whose mode has
# clocks when the SDC is read, so a fast scene that shared its constraints with the slow one would
# count from the slow corner's choice, 18 ps early at the top's inputs and 22 ps late at its outputs
# against the sign-off, which times one corner a session. Every scene therefore has a mode of its
# own, and read_modes constrains the fast ones first. The slow one, read last, counts from a
# register chosen over both corners, which moves its port budgets by up to 7 ps.
set libraries [dict create SS [corner_libraries SS] FF [corner_libraries FF]]
set loaded {}
foreach file [concat [dict get $libraries SS] [dict get $libraries FF]] {
  if {[dict exists $loaded $file]} {
    continue
  }
  read_liberty $file
  dict set loaded $file 1
}
foreach mode $hold_modes {
  set scene [expr {$mode eq "func" ? "ff" : "${mode}_ff"}]
  set_mode ${mode}_ff
  define_scene $scene -mode ${mode}_ff -liberty [dict get $libraries FF]
}
set_mode func_ss
define_scene ss -mode func_ss -liberty [dict get $libraries SS]

# The SDC of each mode lies beside the functional one (SDC), named by the mode. The reference register
# is chosen by the clock arrivals at hand, so the tree's wires are estimated or extracted first, as
# the sign-off reads its SPEF ahead of the SDC. Chosen with no wires, it came 2 ps late at the top.
proc read_modes {} {
  global hold_modes
  foreach mode [concat [lmap name $hold_modes { format %s_ff $name }] func_ss] {
    set name [lindex [split $mode _] 0]
    set sdc [string map [list .func.sdc .$name.sdc] $::env(SDC)]
    if {![file readable $sdc]} {
      error "no constraints of mode $name ($sdc)"
    }
    read_sdc -mode $mode $sdc
    set_mode $mode
    propagate_clocks
    if {[info exists ::hold_allowance]} {
      foreach {launch capture uncertainty} $::hold_allowance {
        set_clock_uncertainty -hold $uncertainty -from [get_clocks $launch] -to [get_clocks $capture]
      }
    }
    if {[info exists ::input_hold_allowance]} {
      foreach {ports uncertainty} $::input_hold_allowance {
        set clock_pins {}
        foreach endpoint [get_fanout -from [get_ports $ports] -endpoints_only] {
          foreach pin [get_pins -of_objects [get_cells -of_objects $endpoint]] {
            if {[get_property $pin is_register_clock]} {
              lappend clock_pins $pin
            }
          }
        }
        if {[llength $clock_pins] == 0} {
          error "no register captures $ports"
        }
        set_clock_uncertainty -hold $uncertainty $clock_pins
        puts "mode $mode: hold uncertainty $uncertainty at [llength $clock_pins] registers behind $ports"
      }
    }
    puts "mode $mode: $sdc"
  }
}
