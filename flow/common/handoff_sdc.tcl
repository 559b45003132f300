# STAND-ALONE SDC OF ONE MODE
# The project's SDC takes its port budgets from the mean clock arrival through a helper script. The
# timer resolves them on the routed database, and write_sdc then gives plain commands and numbers.
set flow_dir [file dirname [file dirname [file normalize [info script]]]]
source $flow_dir/common/corners.tcl
read_db $::env(RESULTS)/6_final.odb
read_spef -corner ss $::env(RESULTS)/6_final_ss.spef
read_spef -corner ff $::env(RESULTS)/6_final_ff.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set written $::env(OUT).written
write_sdc -digits 4 $written

# CLEAN-UP
# The driving cell loses its library, which names the SS corner, so that the file serves every
# corner. The tool's own comments are replaced by one line on where the file comes from.
set reader [open $written]
set lines [split [read $reader] "\n"]
close $reader
set design [[ord::get_db_block] getName]
set writer [open $::env(OUT) w]
puts $writer "# $design in $::env(MODE) mode, written from the routed database and [file tail $::env(SDC)] after the clock tree. Times in ps, capacitances in fF."
foreach line $lines {
  if {[string match #* $line] || [string trim $line] eq ""} {
    continue
  }
  if {[string match set_driving_cell* $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $writer $line
}
close $writer
file delete $written
